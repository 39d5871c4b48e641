module thp_lane_reflect #(
    parameter int LANE_MACS = 4
) (
    input  logic         clk,
    input  logic [28:13] tone_at,
    input  logic [215:0] reflection,
    input  logic [19:0]  y0,
    input  logic [19:0]  y1,
    input  logic [19:0]  y2,
    input  logic [19:0]  y3,
    input  logic [31:0]  dot_a,
    input  logic [47:0]  dot_b_first,
    input  logic [57:0]  product_a,
    output logic [95:0]  result
);

    logic [215:0]       vectors;
    logic [95:0]        vectors_late;
    logic [19:0]        y0_middle;
    logic [19:0]        y0_late;
    logic [19:0]        y1_late;
    logic [23:0]        b_coefficient;
    logic [31:0]        b_vector;
    logic               b_hold;
    logic               b_conjugate;
    logic signed [28:0] b_product_re;
    logic signed [28:0] b_product_im;
    logic [30:0]        b_sum_re;
    logic [30:0]        b_sum_im;
    logic [30:0]        b_accumulator_re;
    logic [30:0]        b_accumulator_im;
    logic signed [28:0] update_product_re;
    logic signed [28:0] update_product_im;
    logic [31:0]        b_minuend;
    logic [31:0]        b_update;
    logic [31:0]        z2_a;
    logic [31:0]        z3_a;
    logic [31:0]        dot_b;
    logic [31:0]        z1_b;
    logic [31:0]        z2_b;
    logic [31:0]        z3_b;
    logic [23:0]        c_coefficient;
    logic [31:0]        c_vector;
    logic               c_hold;
    logic               c_conjugate;
    logic signed [28:0] c_product_re;
    logic signed [28:0] c_product_im;
    logic               c_start;
    logic [30:0]        c_base_re;
    logic [30:0]        c_base_im;
    logic [30:0]        c_sum_re;
    logic [30:0]        c_sum_im;
    logic [30:0]        c_accumulator_re;
    logic [30:0]        c_accumulator_im;
    logic [31:0]        dot_c;
    logic [31:0]        c_minuend;
    logic [23:0]        c_update;
    logic signed [28:0] d_product_re;
    logic signed [28:0] d_product_im;
    logic [31:0]        d_minuend;
    logic [23:0]        d_update;

    function automatic logic [15:0] saturate16(input logic [21:0] value);
        if (value[21:15] == 7'b0000000 || value[21:15] == 7'b1111111)
            saturate16 = value[15:0];
        else if (value[21])
            saturate16 = 16'h8000;
        else
            saturate16 = 16'h7fff;
    endfunction

    function automatic logic [11:0] saturate12(input logic [21:0] value);
        if (value[21:11] == 11'b00000000000 || value[21:11] == 11'b11111111111)
            saturate12 = value[11:0];
        else if (value[21])
            saturate12 = 12'h800;
        else
            saturate12 = 12'h7ff;
    endfunction

    // z - rnd10(u p) as z + ~(u p >> 10) + ~bit 9, which takes the rounding into the carry in
    function automatic logic [21:0] update(input logic [15:0] minuend, input logic [28:0] product);
        update = {{6{minuend[15]}}, minuend} + {{3{~product[28]}}, ~product[28:10]} + {21'd0, ~product[9]};
    endfunction

    function automatic logic [15:0] widen(input logic [9:0] value);
        widen = {{6{value[9]}}, value};
    endfunction

    // holds, none kept longer than the tone interval
    // the 11-cycle interval lets the reflections and y0 be taken late enough to last to the end
    generate
        if (LANE_MACS == 3) begin : g_three_hold
            always_ff @(posedge clk) begin
                if (tone_at[15])
                    vectors <= reflection;
                if (tone_at[16])
                    y0_middle <= y0;
            end

            assign vectors_late = vectors[215:120];
            assign y0_late = y0_middle;
        end else begin : g_four_hold
            always_ff @(posedge clk) begin
                if (tone_at[13])
                    vectors <= reflection;
                if (tone_at[22])
                    vectors_late <= vectors[215:120];
                if (tone_at[14])
                    y0_middle <= y0;
                if (tone_at[23])
                    y0_late <= y0_middle;
            end
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (tone_at[16])
            y1_late <= y1;
    end

    // operands are chosen a cycle ahead, and a dot product stays in the operand register while it is used
    generate
        if (LANE_MACS == 3) begin : g_three_b
            // ub dot product, ub update and the uc update of rows 2 and 3, after the ua products of the feedback MAC
            assign b_coefficient = ({24{tone_at[16] | tone_at[20]}} & vectors[95:72])
                                 | ({24{tone_at[17] | tone_at[21]}} & vectors[119:96])
                                 | ({24{tone_at[19]}} & vectors[71:48])
                                 | ({24{tone_at[25]}} & vectors_late[71:48])
                                 | ({24{tone_at[26]}} & vectors_late[95:72]);

            assign b_vector = ({32{tone_at[16] | tone_at[17]}} & b_update)
                            | ({32{tone_at[19]}} & dot_b)
                            | ({32{tone_at[25]}} & dot_c);

            assign b_hold = tone_at[20] | tone_at[21] | tone_at[26];

            assign update_product_re = (tone_at[16] | tone_at[17]) ? product_a[28:0] : b_product_re;
            assign update_product_im = (tone_at[16] | tone_at[17]) ? product_a[57:29] : b_product_im;
        end else begin : g_four_b
            // ua update, ub dot product and ub update
            assign b_coefficient = ({24{tone_at[14]}} & vectors[23:0])
                                 | ({24{tone_at[15]}} & vectors[47:24])
                                 | ({24{tone_at[16] | tone_at[20]}} & vectors[95:72])
                                 | ({24{tone_at[17] | tone_at[21]}} & vectors[119:96])
                                 | ({24{tone_at[19]}} & vectors[71:48]);

            assign b_vector = ({32{tone_at[14]}} & dot_a)
                            | ({32{tone_at[16] | tone_at[17]}} & b_update)
                            | ({32{tone_at[19]}} & dot_b);

            assign b_hold = tone_at[15] | tone_at[20] | tone_at[21];

            assign update_product_re = b_product_re;
            assign update_product_im = b_product_im;
        end
    endgenerate

    assign b_conjugate = tone_at[16] | tone_at[17];

    thp_lane_mac #(
        .VECTOR_WIDTH (16)
    ) u_mac_b (
        .clk              (clk),
        .coefficient_next (b_coefficient),
        .vector_next      (b_vector),
        .vector_hold      (b_hold),
        .conjugate_next   (b_conjugate),
        .product_re       (b_product_re),
        .product_im       (b_product_im)
    );

    // the first ub term comes from the feedback unit with the rounding bias already added
    assign b_sum_re = b_accumulator_re + {{2{b_product_re[28]}}, b_product_re};
    assign b_sum_im = b_accumulator_im + {{2{b_product_im[28]}}, b_product_im};

    always_ff @(posedge clk) begin
        if (tone_at[15]) begin
            b_accumulator_re <= {{7{dot_b_first[23]}}, dot_b_first[23:0]};
            b_accumulator_im <= {{7{dot_b_first[47]}}, dot_b_first[47:24]};
        end else if (tone_at[18]) begin
            b_accumulator_re <= b_sum_re;
            b_accumulator_im <= b_sum_im;
        end
    end

    assign b_minuend = ({32{tone_at[16]}} & {widen(y2[19:10]), widen(y2[9:0])})
                     | ({32{tone_at[17]}} & {widen(y3[19:10]), widen(y3[9:0])})
                     | ({32{tone_at[21]}} & {widen(y1_late[19:10]), widen(y1_late[9:0])})
                     | ({32{tone_at[22]}} & z2_a)
                     | ({32{tone_at[23]}} & z3_a);

    assign b_update = {saturate16(update(b_minuend[31:16], update_product_im)), saturate16(update(b_minuend[15:0], update_product_re))};

    assign dot_b = {saturate16({b_sum_im[30], b_sum_im[30:10]}), saturate16({b_sum_re[30], b_sum_re[30:10]})};

    always_ff @(posedge clk) begin
        if (tone_at[16])
            z2_a <= b_update;
        if (tone_at[17])
            z3_a <= b_update;
        if (tone_at[21])
            z1_b <= b_update;
        if (tone_at[22])
            z2_b <= b_update;
        if (tone_at[23])
            z3_b <= b_update;
    end

    // uc dot product and uc update of rows 0 and 1
    assign c_coefficient = ({24{tone_at[20]}} & vectors[143:120])
                         | ({24{tone_at[21]}} & vectors[167:144])
                         | ({24{tone_at[22]}} & vectors[191:168])
                         | ({24{tone_at[23]}} & vectors_late[95:72])
                         | ({24{tone_at[25]}} & vectors_late[23:0])
                         | ({24{tone_at[26]}} & vectors_late[47:24]);

    assign c_vector = ({32{tone_at[20]}} & {widen(y0_middle[19:10]), widen(y0_middle[9:0])})
                    | ({32{tone_at[21] | tone_at[22] | tone_at[23]}} & b_update)
                    | ({32{tone_at[25]}} & dot_c);

    assign c_hold = tone_at[26];
    assign c_conjugate = tone_at[20] | tone_at[21] | tone_at[22] | tone_at[23];

    thp_lane_mac #(
        .VECTOR_WIDTH (16)
    ) u_mac_c (
        .clk              (clk),
        .coefficient_next (c_coefficient),
        .vector_next      (c_vector),
        .vector_hold      (c_hold),
        .conjugate_next   (c_conjugate),
        .product_re       (c_product_re),
        .product_im       (c_product_im)
    );

    assign c_start = tone_at[22];
    assign c_base_re = c_start ? 31'd512 : c_accumulator_re;
    assign c_base_im = c_start ? 31'd512 : c_accumulator_im;
    assign c_sum_re = c_base_re + {{2{c_product_re[28]}}, c_product_re};
    assign c_sum_im = c_base_im + {{2{c_product_im[28]}}, c_product_im};

    always_ff @(posedge clk) begin
        c_accumulator_re <= c_sum_re;
        c_accumulator_im <= c_sum_im;
    end

    assign dot_c = {saturate16({c_sum_im[30], c_sum_im[30:10]}), saturate16({c_sum_re[30], c_sum_re[30:10]})};

    assign c_minuend = ({32{tone_at[27]}} & {widen(y0_late[19:10]), widen(y0_late[9:0])})
                     | ({32{tone_at[28]}} & z1_b);

    assign c_update = {saturate12(update(c_minuend[31:16], c_product_im)), saturate12(update(c_minuend[15:0], c_product_re))};

    // uc update of rows 2 and 3
    generate
        if (LANE_MACS == 3) begin : g_three_d
            assign d_product_re = b_product_re;
            assign d_product_im = b_product_im;
        end else begin : g_four_d
            logic [23:0] d_coefficient;
            logic [31:0] d_vector;

            assign d_coefficient = ({24{tone_at[25]}} & vectors_late[71:48])
                                 | ({24{tone_at[26]}} & vectors_late[95:72]);

            assign d_vector = {32{tone_at[25]}} & dot_c;

            thp_lane_mac #(
                .VECTOR_WIDTH (16)
            ) u_mac_d (
                .clk              (clk),
                .coefficient_next (d_coefficient),
                .vector_next      (d_vector),
                .vector_hold      (tone_at[26]),
                .conjugate_next   (1'b0),
                .product_re       (d_product_re),
                .product_im       (d_product_im)
            );
        end
    endgenerate

    assign d_minuend = tone_at[27] ? z2_b : z3_b;

    assign d_update = {saturate12(update(d_minuend[31:16], d_product_im)), saturate12(update(d_minuend[15:0], d_product_re))};

    // output lines
    always_ff @(posedge clk) begin
        if (tone_at[27]) begin
            result[23:0] <= c_update;
            result[71:48] <= d_update;
        end
        if (tone_at[28]) begin
            result[47:24] <= c_update;
            result[95:72] <= d_update;
        end
    end

endmodule
