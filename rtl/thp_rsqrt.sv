module thp_rsqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        issue,
    input  logic        context_in,
    input  logic [29:0] operand,
    output logic [12:0] result_mantissa [2],
    output logic [3:0]  result_exponent [2],
    output logic [14:0] result_normalized [2]
);

    // seed table
    function automatic logic [69:0] integer_root(input logic [69:0] value);
        logic [69:0] root;
        logic [69:0] trial;
        root = '0;
        for (int position = 34; position >= 0; position--) begin
            trial = root | (70'd1 << position);
            if (trial * trial <= value) begin
                root = trial;
            end
        end
        return root;
    endfunction

    function automatic logic [9:0] seed_of(input int index);
        logic [69:0] difference;
        difference = integer_root(70'(2 * index + 2) << 60) - integer_root(70'(2 * index) << 60);
        return 10'((difference + (70'd1 << 16)) >> 17);
    endfunction

    function automatic logic [15:0] cube_of(input int index);
        logic [39:0] seed;
        seed = 40'(seed_of(index));
        return 16'((seed * seed * seed + (40'd1 << 13)) >> 14);
    endfunction

    logic [9:0]  seed_table [128];
    logic [15:0] cube_table [128];

    for (genvar index = 0; index < 128; index++) begin : g_table
        if (index < 32) begin : g_unused
            assign seed_table[index] = seed_of(index + 32);
            assign cube_table[index] = cube_of(index + 32);
        end else begin : g_used
            assign seed_table[index] = seed_of(index);
            assign cube_table[index] = cube_of(index);
        end
    end

    // stage 1: normalize to an even shift
    logic [4:0]  leading_zeros;
    logic [3:0]  exponent;
    logic [29:0] shifted;

    always_comb begin
        leading_zeros = 5'd30;
        for (int position = 0; position < 30; position++) begin
            if (operand[position]) begin
                leading_zeros = 5'(29 - position);
            end
        end
        exponent = leading_zeros[4:1];
        shifted = operand << {exponent, 1'b0};
    end

    logic        valid_1;
    logic        valid_2;
    logic        valid_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end else begin
            valid_1 <= issue;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
        end
    end

    logic        context_1;
    logic [3:0]  exponent_1;
    logic [15:0] mantissa_1;

    always_ff @(posedge clk) begin
        context_1 <= context_in;
        exponent_1 <= exponent;
        mantissa_1 <= shifted[29:14];
    end

    // stage 2: table
    logic        context_2;
    logic [3:0]  exponent_2;
    logic [15:0] mantissa_2;
    logic [9:0]  seed_2;
    logic [15:0] cube_2;

    always_ff @(posedge clk) begin
        context_2 <= context_1;
        exponent_2 <= exponent_1;
        mantissa_2 <= mantissa_1;
        seed_2 <= seed_table[mantissa_1[15:9]];
        cube_2 <= cube_table[mantissa_1[15:9]];
    end

    // stage 3: newton product
    logic        context_3;
    logic [3:0]  exponent_3;
    logic [14:0] normalized_3;
    logic [9:0]  seed_3;
    logic [31:0] product_3;

    always_ff @(posedge clk) begin
        context_3 <= context_2;
        exponent_3 <= exponent_2;
        normalized_3 <= mantissa_2[15:1];
        seed_3 <= seed_2;
        product_3 <= mantissa_2 * cube_2;
    end

    // stage 4: newton step and operand rounding
    // y = (3 * seed * 2^15 - m * c + 2^15) >> 16, seed on the model's scale of 2^5, with every
    // operand widened and made signed first; the >> 16 of a two's-complement value keeps its
    // upper bits, and a result above 32767 saturates while a negative one keeps its low bits
    logic [11:0]        seed_times_3;
    logic signed [34:0] newton_sum;
    logic signed [18:0] newton;
    logic [14:0]        mantissa;
    logic [15:0]        rounded;

    assign seed_times_3 = {2'b00, seed_3} + {1'b0, seed_3, 1'b0};
    assign newton_sum = $signed({3'b000, seed_times_3, 20'd0})
                      - $signed({3'b000, product_3})
                      + 35'sd32768;
    assign newton = newton_sum[34:16];
    assign mantissa = (!newton[18] && (newton[17:15] != 3'b000)) ? 15'd32767 : newton[14:0];
    assign rounded = (16'(mantissa) + 16'd2) >> 2;

    // results are kept per context because the two contexts interleave
    always_ff @(posedge clk) begin
        if (valid_3) begin
            result_exponent[context_3] <= exponent_3;
            result_normalized[context_3] <= normalized_3;
            result_mantissa[context_3] <= (rounded > 16'd8191) ? 13'd8191 : rounded[12:0];
        end
    end

endmodule
