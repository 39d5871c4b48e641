module thp_retri_datapath
    import thp_retri_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         slot,
    input  logic [1:0]   step [2],
    input  mac_op_t      mac_op [2],
    input  logic         rsqrt_issue,
    input  logic         measure,
    input  logic         load,
    input  logic         pack,

    input  logic [383:0] matrix_in,
    input  logic [7:0]   order_in,
    input  logic [15:0]  column_shift_in,

    input  logic         word_context,
    input  logic [2:0]   word_number,
    output logic [63:0]  word_data,

    output logic         saturated,
    output logic         zero_diagonal
);

    // context state
    logic signed [15:0] matrix_re [2][4][4];
    logic signed [15:0] matrix_im [2][4][4];
    logic [1:0]         order [2][4];
    logic [3:0]         column_shift [2][4];
    logic [3:0]         sigma [2];
    logic [3:0]         tau [2];
    logic               pivot_zero [2];
    logic               column_zero [2];
    logic               zero_seen [2];
    logic [29:0]        rsqrt_operand [2];
    logic [3:0]         pivot_exponent [2];
    logic signed [15:0] phase_re [2];
    logic signed [15:0] phase_im [2];
    logic signed [15:0] root [2];
    logic signed [13:0] factor_re [2];
    logic signed [13:0] factor_im [2];
    logic signed [15:0] dot_re [2][1:3];
    logic signed [15:0] dot_im [2][1:3];
    logic signed [11:0] vector_re [2][9];
    logic signed [11:0] vector_im [2][9];
    logic signed [16:0] lower_re [2][6];
    logic signed [16:0] lower_im [2][6];
    logic [1:0]         exponent [2][3];

    logic [12:0] rsqrt_mantissa [2];
    logic [3:0]  rsqrt_exponent [2];
    logic [14:0] rsqrt_normalized [2];

    function automatic logic [3:0] vector_slot(input logic [1:0] step_number, input logic [1:0] row);
        case (step_number)
            2'd0:    return 4'd5 + 4'(row);
            2'd1:    return 4'd2 + 4'(row);
            default: return 4'(row);
        endcase
    endfunction

    function automatic logic [2:0] lower_slot(input logic [1:0] step_number, input logic [1:0] column);
        case (step_number)
            2'd1:    return 3'd0;
            2'd2:    return 3'd1 + 3'(column);
            default: return 3'd3 + 3'(column);
        endcase
    endfunction

    function automatic logic [14:0] sign_flags(input logic signed [15:0] value);
        return value[14:0] ^ {15{value[15]}};
    endfunction

    function automatic logic [3:0] leading_zeros(input logic [14:0] value);
        logic [3:0] count;
        count = 4'd15;
        for (int position = 0; position < 15; position++) begin
            if (value[position]) begin
                count = 4'(14 - position);
            end
        end
        return count;
    endfunction

    function automatic logic signed [13:0] high_part(input logic signed [15:0] value);
        logic signed [16:0] rounded;
        rounded = (17'(value) + 17'sd8) >>> 4;
        return (rounded > 17'sd2047) ? 14'sd2047 : 14'(rounded);
    endfunction

    // operands
    logic               issue [2];
    mac_tag_t           tag [2];
    logic signed [15:0] a_re [2];
    logic signed [15:0] a_im [2];
    logic signed [13:0] b_re [2];
    logic signed [13:0] b_im [2];
    logic               conj_a [2];
    logic               conj_b [2];
    logic               negate [2];
    logic               round [2];
    logic [4:0]         shift [2];
    width_t             width [2];
    logic               preload [2];

    for (genvar unit = 0; unit < 2; unit++) begin : g_operand
        logic [1:0]         k;
        logic [1:0]         row;
        logic [1:0]         column;
        logic [1:0]         physical_column;
        logic [3:0]         element_shift;
        logic signed [15:0] element_re;
        logic signed [15:0] element_im;
        logic [3:0]         slot_vector;
        logic [5:0]         ratio_shift;
        logic [4:0]         lower_shift;

        always_comb begin
            k = step[slot];
            column = mac_op[unit].column;
            row = (mac_op[unit].opcode == OP_FEEDBACK) ? column : k + mac_op[unit].row;
            physical_column = (mac_op[unit].opcode == OP_DOT) ? order[slot][column] : order[slot][k];
            case (mac_op[unit].opcode)
                OP_PIVOT, OP_PHASE: element_shift = tau[slot];
                OP_NORM, OP_UNIT:   element_shift = sigma[slot];
                OP_DOT:             element_shift = (k == 2'd0) ? column_shift[slot][physical_column] + 4'd2 : 4'd0;
                default:            element_shift = 4'd0;
            endcase
            element_re = matrix_re[slot][row][physical_column] <<< element_shift;
            element_im = matrix_im[slot][row][physical_column] <<< element_shift;
            slot_vector = vector_slot(k, mac_op[unit].row);
            ratio_shift = 6'd10 + 6'(pivot_exponent[slot]) - 6'(rsqrt_exponent[slot]) + 6'(tau[slot]) - 6'(sigma[slot]);
            lower_shift = 5'd18 - 5'(sigma[slot]) - 5'(rsqrt_exponent[slot]);

            issue[unit] = mac_op[unit].valid;
            tag[unit].context_id = slot;
            tag[unit].opcode = mac_op[unit].opcode;
            tag[unit].step = k;
            tag[unit].row = mac_op[unit].row;
            tag[unit].column = column;

            a_re[unit] = element_re;
            a_im[unit] = element_im;
            b_re[unit] = 14'(rsqrt_mantissa[slot]);
            b_im[unit] = 14'sd0;
            conj_a[unit] = 1'b0;
            conj_b[unit] = 1'b0;
            negate[unit] = 1'b0;
            round[unit] = 1'b1;
            shift[unit] = 5'd0;
            width[unit] = WIDTH_16;
            preload[unit] = 1'b0;
            case (mac_op[unit].opcode)
                OP_PIVOT, OP_NORM: begin
                    b_re[unit] = high_part(element_re);
                    b_im[unit] = high_part(element_im);
                    conj_a[unit] = 1'b1;
                    round[unit] = 1'b0;
                    width[unit] = WIDTH_RAW;
                end
                OP_PHASE: begin
                    shift[unit] = 5'd15 - 5'(rsqrt_exponent[slot]);
                end
                OP_ROOT: begin
                    a_re[unit] = 16'(rsqrt_normalized[slot]);
                    a_im[unit] = 16'sd0;
                    shift[unit] = 5'd13;
                end
                OP_RATIO: begin
                    a_re[unit] = root[slot];
                    a_im[unit] = 16'sd0;
                    shift[unit] = ratio_shift[4:0];
                    width[unit] = WIDTH_18;
                end
                OP_FACTOR: begin
                    a_re[unit] = phase_re[slot];
                    a_im[unit] = phase_im[slot];
                    shift[unit] = 5'd14;
                    width[unit] = WIDTH_14;
                end
                OP_UNIT: begin
                    shift[unit] = 5'd15 - 5'(rsqrt_exponent[slot]);
                end
                OP_VECTOR: begin
                    shift[unit] = 5'd17;
                    width[unit] = WIDTH_12;
                end
                OP_VECTOR_PHASE: begin
                    a_re[unit] = phase_re[slot];
                    a_im[unit] = phase_im[slot];
                    round[unit] = 1'b0;
                end
                OP_FEEDBACK: begin
                    b_re[unit] = factor_re[slot];
                    b_im[unit] = factor_im[slot];
                    conj_a[unit] = 1'b1;
                    negate[unit] = (k != 2'd3);
                    round[unit] = 1'b0;
                    shift[unit] = lower_shift;
                    width[unit] = WIDTH_17;
                end
                OP_DOT: begin
                    b_re[unit] = 14'(vector_re[slot][slot_vector]);
                    b_im[unit] = 14'(vector_im[slot][slot_vector]);
                    conj_b[unit] = 1'b1;
                    round[unit] = (unit == 0);
                    shift[unit] = 5'd10;
                end
                OP_UPDATE: begin
                    a_re[unit] = dot_re[slot][column];
                    a_im[unit] = dot_im[slot][column];
                    b_re[unit] = 14'(vector_re[slot][slot_vector]);
                    b_im[unit] = 14'(vector_im[slot][slot_vector]);
                    negate[unit] = 1'b1;
                    round[unit] = 1'b0;
                    shift[unit] = 5'd10;
                    preload[unit] = 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    // complex multiply-accumulators
    logic               term_valid [2];
    logic signed [35:0] term_re [2];
    logic signed [35:0] term_im [2];
    mac_tag_t           accumulate_tag [2];
    logic signed [15:0] minuend_re [2];
    logic signed [15:0] minuend_im [2];
    logic               result_valid [2];
    mac_tag_t           result_tag [2];
    logic signed [31:0] result_re [2];
    logic signed [31:0] result_im [2];

    for (genvar unit = 0; unit < 2; unit++) begin : g_mac
        thp_retri_cmac u_mac (
            .clk          (clk),
            .rst_n        (rst_n),
            .issue        (issue[unit]),
            .tag_in       (tag[unit]),
            .a_re         (a_re[unit]),
            .a_im         (a_im[unit]),
            .b_re         (b_re[unit]),
            .b_im         (b_im[unit]),
            .conj_a       (conj_a[unit]),
            .conj_b       (conj_b[unit]),
            .negate       (negate[unit]),
            .first        (mac_op[unit].first),
            .last         (mac_op[unit].last),
            .pair         (unit == 1 && mac_op[unit].pair),
            .round        (round[unit]),
            .shift        (shift[unit]),
            .width        (width[unit]),
            .preload      (preload[unit]),
            .partner_valid (unit == 0 && term_valid[1]),
            .partner_re   (term_re[1]),
            .partner_im   (term_im[1]),
            .term_valid   (term_valid[unit]),
            .term_re      (term_re[unit]),
            .term_im      (term_im[unit]),
            .accumulate_tag (accumulate_tag[unit]),
            .preload_re   (minuend_re[unit]),
            .preload_im   (minuend_im[unit]),
            .result_valid (result_valid[unit]),
            .result_tag   (result_tag[unit]),
            .result_re    (result_re[unit]),
            .result_im    (result_im[unit])
        );

        // the update reads its old element in the accumulation stage
        logic       minuend_context;
        logic [1:0] minuend_row;
        logic [1:0] minuend_column;
        logic [3:0] minuend_shift;

        always_comb begin
            minuend_context = accumulate_tag[unit].context_id;
            minuend_row = accumulate_tag[unit].step + accumulate_tag[unit].row;
            minuend_column = order[minuend_context][accumulate_tag[unit].column];
            minuend_shift = (accumulate_tag[unit].step == 2'd0) ? column_shift[minuend_context][minuend_column] + 4'd2 : 4'd0;
            minuend_re[unit] = matrix_re[minuend_context][minuend_row][minuend_column] <<< minuend_shift;
            minuend_im[unit] = matrix_im[minuend_context][minuend_row][minuend_column] <<< minuend_shift;
        end
    end

    // reciprocal square root
    thp_rsqrt u_rsqrt (
        .clk               (clk),
        .rst_n             (rst_n),
        .issue             (rsqrt_issue),
        .context_in        (slot),
        .operand           (rsqrt_operand[slot]),
        .result_mantissa   (rsqrt_mantissa),
        .result_exponent   (rsqrt_exponent),
        .result_normalized (rsqrt_normalized)
    );

    // active column normalization
    logic [1:0]  measure_step;
    logic [1:0]  measure_column;
    logic [14:0] column_flags;
    logic [14:0] pivot_flags;
    logic        column_nonzero;
    logic        pivot_nonzero;

    always_comb begin
        measure_step = step[slot];
        measure_column = order[slot][measure_step];
        column_flags = '0;
        column_nonzero = 1'b0;
        for (int row = 0; row < 4; row++) begin
            if (2'(row) >= measure_step) begin
                column_flags |= sign_flags(matrix_re[slot][row][measure_column]);
                column_flags |= sign_flags(matrix_im[slot][row][measure_column]);
                column_nonzero |= (matrix_re[slot][row][measure_column] != 16'sd0);
                column_nonzero |= (matrix_im[slot][row][measure_column] != 16'sd0);
            end
        end
        pivot_flags = sign_flags(matrix_re[slot][measure_step][measure_column]) |
                      sign_flags(matrix_im[slot][measure_step][measure_column]);
        pivot_nonzero = (matrix_re[slot][measure_step][measure_column] != 16'sd0) ||
                        (matrix_im[slot][measure_step][measure_column] != 16'sd0);
    end

    // feedback rows of the context being packed
    logic [1:0]         row_exponent [3];
    logic               row_saturated [3];
    logic signed [11:0] row_re [3][3];
    logic signed [11:0] row_im [3][3];

    for (genvar row = 0; row < 3; row++) begin : g_row
        logic signed [16:0] input_re [3];
        logic signed [16:0] input_im [3];

        always_comb begin
            for (int column = 0; column < 3; column++) begin
                if (column <= row) begin
                    input_re[column] = lower_re[slot][lower_slot(2'(row + 1), 2'(column))];
                    input_im[column] = lower_im[slot][lower_slot(2'(row + 1), 2'(column))];
                end else begin
                    input_re[column] = 17'sd0;
                    input_im[column] = 17'sd0;
                end
            end
        end

        thp_retri_row_exponent u_row (
            .value_re  (input_re),
            .value_im  (input_im),
            .exponent  (row_exponent[row]),
            .saturated (row_saturated[row]),
            .result_re (row_re[row]),
            .result_im (row_im[row])
        );
    end

    // state updates
    always_ff @(posedge clk) begin
        if (load) begin
            for (int column = 0; column < 4; column++) begin
                for (int row = 0; row < 4; row++) begin
                    matrix_re[slot][row][column] <= 16'(signed'(matrix_in[24 * (4 * column + row) +: 12]));
                    matrix_im[slot][row][column] <= 16'(signed'(matrix_in[24 * (4 * column + row) + 12 +: 12]));
                end
                order[slot][column] <= order_in[2 * column +: 2];
                column_shift[slot][column] <= column_shift_in[4 * column +: 4];
            end
            zero_seen[slot] <= 1'b0;
        end

        if (measure) begin
            sigma[slot] <= leading_zeros(column_flags);
            tau[slot] <= leading_zeros(pivot_flags);
            pivot_zero[slot] <= !pivot_nonzero;
            column_zero[slot] <= !column_nonzero;
            zero_seen[slot] <= zero_seen[slot] || !column_nonzero;
        end

        if (mac_op[0].valid && mac_op[0].opcode == OP_PHASE) begin
            pivot_exponent[slot] <= rsqrt_exponent[slot];
        end

        for (int unit = 0; unit < 2; unit++) begin
            if (result_valid[unit]) begin
                automatic logic       context_id = result_tag[unit].context_id;
                automatic logic [1:0] k = result_tag[unit].step;
                automatic logic [1:0] row = result_tag[unit].row;
                automatic logic [1:0] column = result_tag[unit].column;
                case (result_tag[unit].opcode)
                    OP_PIVOT, OP_NORM: begin
                        rsqrt_operand[context_id] <= result_re[unit][29:0];
                    end
                    OP_PHASE: begin
                        phase_re[context_id] <= pivot_zero[context_id] ? 16'sd16384 : 16'(result_re[unit]);
                        phase_im[context_id] <= pivot_zero[context_id] ? 16'sd0 : 16'(result_im[unit]);
                    end
                    OP_ROOT: begin
                        root[context_id] <= 16'(result_re[unit]);
                    end
                    OP_RATIO: begin
                        rsqrt_operand[context_id] <= 30'd65536 + (pivot_zero[context_id] ? 30'd0 : 30'(result_re[unit][17:0]));
                    end
                    OP_FACTOR: begin
                        factor_re[context_id] <= 14'(result_re[unit]);
                        factor_im[context_id] <= 14'(result_im[unit]);
                    end
                    OP_UNIT: begin
                        matrix_re[context_id][k + row][order[context_id][k]] <= 16'(result_re[unit]);
                        matrix_im[context_id][k + row][order[context_id][k]] <= 16'(result_im[unit]);
                    end
                    OP_VECTOR: begin
                        vector_re[context_id][vector_slot(k, row)] <= column_zero[context_id] ? 12'sd0 : 12'(result_re[unit]);
                        vector_im[context_id][vector_slot(k, row)] <= column_zero[context_id] ? 12'sd0 : 12'(result_im[unit]);
                    end
                    OP_FEEDBACK: begin
                        lower_re[context_id][lower_slot(k, column)] <= column_zero[context_id] ? 17'sd0 : 17'(result_re[unit]);
                        lower_im[context_id][lower_slot(k, column)] <= column_zero[context_id] ? 17'sd0 : 17'(result_im[unit]);
                    end
                    OP_DOT: begin
                        dot_re[context_id][column] <= 16'(result_re[unit]);
                        dot_im[context_id][column] <= 16'(result_im[unit]);
                    end
                    OP_UPDATE: begin
                        matrix_re[context_id][k + row][order[context_id][column]] <= 16'(result_re[unit]);
                        matrix_im[context_id][k + row][order[context_id][column]] <= 16'(result_im[unit]);
                    end
                    default: begin
                    end
                endcase
            end
        end

        // final rows replace the unrounded ones
        if (pack) begin
            for (int row = 0; row < 3; row++) begin
                exponent[slot][row] <= row_exponent[row];
                for (int column = 0; column <= row; column++) begin
                    lower_re[slot][lower_slot(2'(row + 1), 2'(column))] <= 17'(row_re[row][column]);
                    lower_im[slot][lower_slot(2'(row + 1), 2'(column))] <= 17'(row_im[row][column]);
                end
            end
        end
    end

    // flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
            zero_diagonal <= 1'b0;
        end else begin
            saturated <= pack && (row_saturated[0] || row_saturated[1] || row_saturated[2]);
            zero_diagonal <= pack && zero_seen[slot];
        end
    end

    // coefficient words
    logic [383:0] coefficient_set;

    always_comb begin
        coefficient_set = '0;
        for (int k = 0; k < 4; k++) begin
            coefficient_set[2 * k +: 2] = order[word_context][k];
        end
        for (int k = 0; k < 3; k++) begin
            coefficient_set[8 + 2 * k +: 2] = exponent[word_context][k];
        end
        for (int index = 0; index < 6; index++) begin
            coefficient_set[16 + 24 * index +: 12] = lower_re[word_context][index][11:0];
            coefficient_set[28 + 24 * index +: 12] = lower_im[word_context][index][11:0];
        end
        for (int index = 0; index < 9; index++) begin
            coefficient_set[160 + 24 * index +: 12] = vector_re[word_context][index];
            coefficient_set[172 + 24 * index +: 12] = vector_im[word_context][index];
        end
        word_data = coefficient_set[64 * word_number +: 64];
    end

endmodule
