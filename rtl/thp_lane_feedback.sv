module thp_lane_feedback #(
    parameter int LANE_MACS = 4
) (
    input  logic         clk,
    input  logic [15:4]  tone_at,
    input  logic [191:0] read_word,
    input  logic [95:0]  tone_data,
    input  logic [15:0]  tone_bitload,
    output logic [19:0]  y0,
    output logic [19:0]  y1,
    output logic [19:0]  y2,
    output logic [19:0]  y3,
    output logic [31:0]  dot_a,
    output logic [47:0]  dot_b_first,
    output logic [57:0]  product_a,
    output logic [215:0] reflection
);

    // with three MACs this one also forms the ua update products, which take p as the vector
    localparam int VECTOR_WIDTH = (LANE_MACS == 3) ? 14 : 10;
    localparam int PRODUCT_WIDTH = VECTOR_WIDTH + 13;
    localparam bit UPDATE_A = LANE_MACS == 3;

    logic [7:0]         order;
    logic [143:0]       feedback;
    logic [5:0]         exponent;
    logic [31:0]        reflection_low;
    logic [183:0]       reflection_high;
    logic [1:0]         line [4];
    logic [23:0]        sample [4];
    logic [3:0]         field [4];
    logic [3:0]         size_clamped [4];
    logic [19:0]        value1;
    logic [19:0]        value2;
    logic [19:0]        value3;
    logic [3:0]         size1;
    logic [3:0]         size2;
    logic [3:0]         size3;
    logic [19:0]        first_row;
    logic [19:0]        row_vector;
    logic [23:0]        coefficient;
    logic [2*VECTOR_WIDTH-1:0] vector;
    logic               vector_hold;
    logic               conjugate;
    logic signed [PRODUCT_WIDTH-1:0] product_re;
    logic signed [PRODUCT_WIDTH-1:0] product_im;
    logic [1:0]         shift;
    logic [23:0]        aligned_re;
    logic [23:0]        aligned_im;
    logic               start;
    logic [23:0]        base_re;
    logic [23:0]        base_im;
    logic [23:0]        accumulator_re;
    logic [23:0]        accumulator_im;
    logic [23:0]        sum_re;
    logic [23:0]        sum_im;
    logic [19:0]        row_value;
    logic [3:0]         row_size;
    logic [19:0]        difference_re;
    logic [19:0]        difference_im;
    logic [19:0]        row_result;

    function automatic logic [9:0] modulo(input logic [9:0] value, input logic [3:0] size);
        logic sign;
        sign = value[size];
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            if (size == 4'd0)
                modulo[bit_index] = 1'b0;
            else if (bit_index <= int'(size))
                modulo[bit_index] = value[bit_index];
            else
                modulo[bit_index] = sign;
        end
    endfunction

    // set words
    always_ff @(posedge clk) begin
        if (tone_at[4]) begin
            order <= read_word[7:0];
            exponent <= read_word[13:8];
            feedback <= read_word[159:16];
            reflection_low <= read_word[191:160];
        end
        if (tone_at[5])
            reflection_high <= read_word[183:0];
    end

    assign reflection = {reflection_high, reflection_low};

    // permute
    always_comb begin
        for (int row = 0; row < 4; row++) begin
            line[row] = order[2*row +: 2];
            sample[row] = tone_data[24*line[row] +: 24];
            field[row] = tone_bitload[4*line[row] +: 4];
            size_clamped[row] = (field[row] > 4'd9) ? 4'd9 : field[row];
        end
    end

    assign first_row = {modulo(sample[0][21:12], size_clamped[0]), modulo(sample[0][9:0], size_clamped[0])};

    always_ff @(posedge clk) begin
        if (tone_at[5]) begin
            y0 <= first_row;
            value1 <= {sample[1][21:12], sample[1][9:0]};
            value2 <= {sample[2][21:12], sample[2][9:0]};
            value3 <= {sample[3][21:12], sample[3][9:0]};
            size1 <= size_clamped[1];
            size2 <= size_clamped[2];
            size3 <= size_clamped[3];
        end
    end

    // operands, chosen a cycle ahead
    // a fresh row result goes straight into the operand register
    assign coefficient = ({24{tone_at[5]}} & feedback[23:0])
                       | ({24{tone_at[6]}} & feedback[47:24])
                       | ({24{tone_at[7]}} & feedback[71:48])
                       | ({24{tone_at[8]}} & feedback[95:72])
                       | ({24{tone_at[9]}} & feedback[143:120])
                       | ({24{tone_at[10]}} & feedback[119:96])
                       | ({24{tone_at[11] | (UPDATE_A & tone_at[14])}} & reflection_low[23:0])
                       | ({24{tone_at[12] | (UPDATE_A & tone_at[15])}} & {reflection_high[15:0], reflection_low[31:24]})
                       | ({24{tone_at[13]}} & reflection_high[39:16]);

    assign row_vector = ({20{tone_at[5]}} & first_row)
                      | ({20{tone_at[6] | tone_at[8]}} & y0)
                      | ({20{tone_at[7] | tone_at[9] | tone_at[12]}} & row_result)
                      | ({20{tone_at[10] | tone_at[13]}} & y1)
                      | ({20{tone_at[11]}} & y2);

    // ua2 p and ua3 p, with p held in the vector register for the second product
    generate
        if (LANE_MACS == 3) begin : g_three_macs
            assign vector = {{4{row_vector[19]}}, row_vector[19:10], {4{row_vector[9]}}, row_vector[9:0]}
                          | ({28{tone_at[14]}} & {sum_im[23:10], sum_re[23:10]});
            assign vector_hold = tone_at[15];
        end else begin : g_four_macs
            assign vector = row_vector;
            assign vector_hold = 1'b0;
        end
    endgenerate

    assign conjugate = tone_at[11] | tone_at[12] | tone_at[13];

    thp_lane_mac #(
        .COEFFICIENT_WIDTH (12),
        .VECTOR_WIDTH      (VECTOR_WIDTH),
        .PRODUCT_WIDTH     (PRODUCT_WIDTH)
    ) u_mac (
        .clk              (clk),
        .coefficient_next (coefficient),
        .vector_next      (vector),
        .vector_hold      (vector_hold),
        .conjugate_next   (conjugate),
        .product_re       (product_re),
        .product_im       (product_im)
    );

    // accumulate
    // the row exponent is applied to each product of its row, because only the low 20 bits of the row sum reach y
    always_comb begin
        if (tone_at[7])
            shift = exponent[1:0];
        else if (tone_at[8] | tone_at[9])
            shift = exponent[3:2];
        else if (tone_at[10] | tone_at[11] | tone_at[12])
            shift = exponent[5:4];
        else
            shift = 2'd0;
    end

    assign aligned_re = 24'(product_re) << shift;
    assign aligned_im = 24'(product_im) << shift;

    assign start = tone_at[7] | tone_at[8] | tone_at[10] | tone_at[13] | tone_at[15];

    assign base_re = start ? 24'd512 : accumulator_re;
    assign base_im = start ? 24'd512 : accumulator_im;
    assign sum_re = base_re + aligned_re;
    assign sum_im = base_im + aligned_im;

    always_ff @(posedge clk) begin
        accumulator_re <= sum_re;
        accumulator_im <= sum_im;
    end

    // row result
    // v - floor(x / 1024) is the upper half of v * 1024 + 1023 - x, which saves a carry chain
    always_comb begin
        if (tone_at[7]) begin
            row_value = value1;
            row_size = size1;
        end else if (tone_at[9]) begin
            row_value = value2;
            row_size = size2;
        end else begin
            row_value = value3;
            row_size = size3;
        end
    end

    assign difference_re = {row_value[9:0], 10'h3ff} - base_re[19:0] - aligned_re[19:0];
    assign difference_im = {row_value[19:10], 10'h3ff} - base_im[19:0] - aligned_im[19:0];
    assign row_result = {modulo(difference_im[19:10], row_size), modulo(difference_re[19:10], row_size)};

    always_ff @(posedge clk) begin
        if (tone_at[7])
            y1 <= row_result;
        if (tone_at[9])
            y2 <= row_result;
        if (tone_at[12])
            y3 <= row_result;
    end

    // the ua dot product needs no saturation because its sum stays within 24 bits
    assign dot_a = {{2{sum_im[23]}}, sum_im[23:10], {2{sum_re[23]}}, sum_re[23:10]};

    assign dot_b_first = {sum_im, sum_re};

    assign product_a = {{(29-PRODUCT_WIDTH){product_im[PRODUCT_WIDTH-1]}}, product_im, {(29-PRODUCT_WIDTH){product_re[PRODUCT_WIDTH-1]}}, product_re};

endmodule
