module thp_retri_datapath
    import thp_retri_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         slot,
    input  logic [1:0]   step,
    input  mac_op_t      mac_op [2],
    input  logic         step_start,
    input  logic         load_start,
    input  logic         pack,

    // each MAC unit's own copy of mac_op[unit], slot, step and step_start, which steers its operands
    input  mac_op_t      unit_op [2],
    input  logic         unit_slot [2],
    input  logic [1:0]   unit_step [2],
    input  logic         unit_step_start [2],

    // what those copies load at the next edge
    input  mac_op_t      program_op [2],
    input  logic         program_slot,
    input  logic         program_step_start,

    input  logic [383:0] matrix_in,
    input  logic [7:0]   order_in,
    input  logic [15:0]  column_shift_in,

    output logic [21:0]  sort_flags,
    output logic         sort_flags_valid,
    output logic [1:0]   sort_flags_line,
    output logic         sort_valid,
    output logic [1:0]   sort_line,
    output logic [24:0]  sort_sum,

    input  logic         word_context,
    input  logic [2:0]   word_number,
    output logic [63:0]  word_data,

    output logic         saturated,
    output logic         zero_diagonal
);

    function automatic logic [3:0] vector_slot(input logic [1:0] step_number, input logic [1:0] row);
        case (step_number)
            2'd0:    return 4'd5 + 4'(row);
            2'd1:    return 4'd1 + 4'(row);
            default: return 4'(row) - 4'd2;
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

    // operand sources of each opcode, one-hot; a_im takes zero where a_re takes the root terms
    typedef struct packed {
        logic shifted;
        logic element;
        logic phase;
        logic normalized;
        logic root;
        logic dot;
        logic input_element;
        logic loaded;
    } a_source_t;

    // the sort and load operands of b come from the a-side decode, which has the same bits
    typedef struct packed {
        logic mantissa;
        logic high;
        logic factor;
        logic vector;
    } b_source_t;

    function automatic a_source_t a_source_of(input opcode_t opcode);
        a_source_t source;
        source = '0;
        case (opcode)
            OP_PIVOT, OP_NORM, OP_PHASE, OP_UNIT:     source.shifted = 1'b1;
            OP_VECTOR, OP_TRIAL, OP_FEEDBACK, OP_DOT: source.element = 1'b1;
            OP_FACTOR, OP_VECTOR_PHASE:               source.phase = 1'b1;
            OP_ROOT:                                  source.normalized = 1'b1;
            OP_RATIO:                                 source.root = 1'b1;
            OP_UPDATE:                                source.dot = 1'b1;
            OP_SORT:                                  source.input_element = 1'b1;
            OP_LOAD:                                  source.loaded = 1'b1;
            default: begin
            end
        endcase
        return source;
    endfunction

    function automatic b_source_t b_source_of(input opcode_t opcode);
        b_source_t source;
        source = '0;
        case (opcode)
            OP_PIVOT, OP_NORM:      source.high = 1'b1;
            OP_TRIAL, OP_FEEDBACK:  source.factor = 1'b1;
            OP_DOT, OP_UPDATE:      source.vector = 1'b1;
            OP_SORT, OP_LOAD: begin
            end
            default:                source.mantissa = 1'b1;
        endcase
        return source;
    endfunction

    // context state
    logic signed [15:0] matrix_re [2][4][4];
    logic signed [15:0] matrix_im [2][4][4];
    logic signed [11:0] vector_re [2][9];
    logic signed [11:0] vector_im [2][9];
    logic signed [11:0] lower_re [2][6];
    logic signed [11:0] lower_im [2][6];
    logic signed [15:0] dot_re [2][1:3];
    logic signed [15:0] dot_im [2][1:3];
    logic [1:0]         order [2][4];
    logic [7:0]         set_order [2];
    logic [1:0]         exponent [2][3];
    logic [3:0]         fits [2];
    logic               saturated_seen [2];
    logic               zero_seen [2];
    logic [3:0]         sigma [2];
    logic [3:0]         tau [2];
    logic               pivot_zero [2];
    logic               column_zero [2];
    logic [14:0]        next_flags [2];
    logic               next_nonzero [2];
    logic [14:0]        next_pivot_flags [2];
    logic               next_pivot_nonzero [2];
    logic [3:0]         pivot_exponent [2];
    logic [3:0]         norm_exponent [2];
    logic signed [15:0] phase_re [2];
    logic signed [15:0] phase_im [2];
    logic signed [15:0] root [2];
    logic signed [13:0] factor_re [2];
    logic signed [13:0] factor_im [2];

    logic [12:0] rsqrt_mantissa [2];
    logic [3:0]  rsqrt_exponent [2];
    logic [14:0] rsqrt_normalized [2];

    // measure of the active column, ready when its step starts
    logic [3:0] sigma_now;
    logic [3:0] tau_now;

    logic [3:0] next_sigma [2];
    logic [3:0] next_tau [2];

    always_comb begin
        sigma_now = step_start ? next_sigma[slot] : sigma[slot];
        tau_now = step_start ? next_tau[slot] : tau[slot];
    end

    // row exponent of the step from its trial products
    logic [1:0] row_exponent;

    always_comb begin
        if (fits[slot][0]) begin
            row_exponent = 2'd0;
        end else if (fits[slot][1]) begin
            row_exponent = 2'd1;
        end else if (fits[slot][2]) begin
            row_exponent = 2'd2;
        end else begin
            row_exponent = 2'd3;
        end
    end

    // operands
    logic               issue [2];
    mac_tag_t           tag [2];
    logic signed [15:0] a_re [2];
    logic signed [15:0] a_im [2];
    logic signed [13:0] b_re [2];
    logic signed [13:0] b_im [2];
    logic               conj_b [2];
    logic               conj_result [2];
    logic               negate [2];
    logic               round [2];
    logic [4:0]         shift [2];
    width_t             width [2];
    logic               preload [2];
    logic signed [15:0] element_re [2];
    logic signed [15:0] element_im [2];
    logic signed [11:0] input_re [2];
    logic signed [11:0] input_im [2];
    logic [3:0]         element_shift_ahead [2];

    for (genvar unit = 0; unit < 2; unit++) begin : g_operand
        logic [1:0]         row;
        logic [1:0]         column;
        logic [1:0]         k;
        logic [1:0]         line;
        logic [15:0]        element_select;
        a_source_t          a_source;
        b_source_t          b_source;
        logic [3:0]         element_shift;
        logic signed [15:0] shifted_re;
        logic signed [15:0] shifted_im;
        logic [3:0]         input_shift;
        logic signed [15:0] loaded_re;
        logic signed [15:0] loaded_im;
        logic [5:0]         ratio_shift;
        logic [3:0]         vector_index;
        logic [4:0]         lower_shift;
        logic [3:0]         unit_sigma;
        logic [3:0]         unit_tau;
        logic [1:0]         unit_row_exponent;

        // the measure of the active column and the row exponent as above, from the unit's own copies
        always_comb begin
            unit_sigma = unit_step_start[unit] ? next_sigma[unit_slot[unit]] : sigma[unit_slot[unit]];
            unit_tau = unit_step_start[unit] ? next_tau[unit_slot[unit]] : tau[unit_slot[unit]];
            if (fits[unit_slot[unit]][0]) begin
                unit_row_exponent = 2'd0;
            end else if (fits[unit_slot[unit]][1]) begin
                unit_row_exponent = 2'd1;
            end else if (fits[unit_slot[unit]][2]) begin
                unit_row_exponent = 2'd2;
            end else begin
                unit_row_exponent = 2'd3;
            end
        end

        // operand selects decoded from the program a cycle ahead, loaded with the unit's copies
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                element_select <= 16'd1;
                a_source <= a_source_of(OP_IDLE);
                b_source <= b_source_of(OP_IDLE);
            end else begin
                element_select <= 16'd1 << {program_slot, program_op[unit].row[1], program_op[unit].column};
                a_source <= a_source_of(program_op[unit].opcode);
                b_source <= b_source_of(program_op[unit].opcode);
            end
        end

        // no reset, as for sigma and tau: only the opcodes that shift the element read it
        always_ff @(posedge clk) begin
            element_shift <= element_shift_ahead[unit];
        end

        // element of the unit's row half, by context, row and column
        always_comb begin
            element_re[unit] = 16'sd0;
            element_im[unit] = 16'sd0;
            for (int c = 0; c < 2; c++) begin
                for (int half = 0; half < 2; half++) begin
                    for (int index = 0; index < 4; index++) begin
                        automatic logic [15:0] mask = {16{element_select[8 * c + 4 * half + index]}};
                        element_re[unit] |= matrix_re[c][2 * half + unit][index] & mask;
                        element_im[unit] |= matrix_im[c][2 * half + unit][index] & mask;
                    end
                end
            end
        end

        always_comb begin
            row = {unit_op[unit].row[1], 1'(unit)};
            column = unit_op[unit].column;
            k = unit_step[unit];
            shifted_re = element_re[unit] <<< element_shift;
            shifted_im = element_im[unit] <<< element_shift;

            // the next matrix, by line for the norms and in sorted order for the load
            line = a_source.loaded ? order_in[2 * column +: 2] : column;
            input_re[unit] = matrix_in[24 * (4 * line + row) +: 12];
            input_im[unit] = matrix_in[24 * (4 * line + row) + 12 +: 12];
            input_shift = column_shift_in[4 * line +: 4] + 4'd2;
            loaded_re = 16'(input_re[unit]) <<< input_shift;
            loaded_im = 16'(input_im[unit]) <<< input_shift;

            ratio_shift = 6'd10 + 6'(pivot_exponent[unit_slot[unit]]) - 6'(rsqrt_exponent[unit_slot[unit]])
                          + 6'(unit_tau) - 6'(unit_sigma);
            lower_shift = 5'd18 - 5'(unit_sigma) - 5'(norm_exponent[unit_slot[unit]]);
            vector_index = vector_slot(k, row);

            issue[unit] = (unit_op[unit].opcode != OP_IDLE);
            tag[unit].context_id = unit_slot[unit];
            tag[unit].opcode = unit_op[unit].opcode;
            tag[unit].step = k;
            tag[unit].row = row;
            tag[unit].column = column;
            tag[unit].last = unit_op[unit].last;

            a_re[unit] = ({16{a_source.shifted}} & shifted_re)
                       | ({16{a_source.element}} & element_re[unit])
                       | ({16{a_source.phase}} & phase_re[unit_slot[unit]])
                       | ({16{a_source.normalized}} & 16'(rsqrt_normalized[unit_slot[unit]]))
                       | ({16{a_source.root}} & root[unit_slot[unit]])
                       | ({16{a_source.dot}} & dot_re[unit_slot[unit]][column])
                       | ({16{a_source.input_element}} & 16'(input_re[unit]))
                       | ({16{a_source.loaded}} & loaded_re);
            a_im[unit] = ({16{a_source.shifted}} & shifted_im)
                       | ({16{a_source.element}} & element_im[unit])
                       | ({16{a_source.phase}} & phase_im[unit_slot[unit]])
                       | ({16{a_source.dot}} & dot_im[unit_slot[unit]][column])
                       | ({16{a_source.input_element}} & 16'(input_im[unit]))
                       | ({16{a_source.loaded}} & loaded_im);
            b_re[unit] = ({14{b_source.mantissa}} & 14'(rsqrt_mantissa[unit_slot[unit]]))
                       | ({14{b_source.high}} & high_part(shifted_re))
                       | ({14{b_source.factor}} & factor_re[unit_slot[unit]])
                       | ({14{b_source.vector}} & 14'(vector_re[unit_slot[unit]][vector_index]))
                       | ({14{a_source.input_element}} & 14'(input_re[unit]))
                       | 14'(a_source.loaded);
            b_im[unit] = ({14{b_source.high}} & high_part(shifted_im))
                       | ({14{b_source.factor}} & factor_im[unit_slot[unit]])
                       | ({14{b_source.vector}} & 14'(vector_im[unit_slot[unit]][vector_index]))
                       | ({14{a_source.input_element}} & 14'(input_im[unit]));

            conj_b[unit] = 1'b0;
            conj_result[unit] = 1'b0;
            negate[unit] = 1'b0;
            round[unit] = 1'b1;
            shift[unit] = 5'd0;
            width[unit] = WIDTH_16;
            preload[unit] = 1'b0;
            case (unit_op[unit].opcode)
                OP_PIVOT, OP_NORM: begin
                    conj_b[unit] = 1'b1;
                    round[unit] = 1'b0;
                    width[unit] = WIDTH_RAW;
                end
                OP_PHASE: begin
                    shift[unit] = 5'd15 - 5'(rsqrt_exponent[unit_slot[unit]]);
                end
                OP_ROOT: begin
                    shift[unit] = 5'd13;
                end
                OP_RATIO: begin
                    shift[unit] = ratio_shift[4:0];
                    width[unit] = WIDTH_18;
                end
                OP_FACTOR: begin
                    shift[unit] = 5'd14;
                    width[unit] = WIDTH_14;
                end
                OP_UNIT: begin
                    shift[unit] = 5'd15 - 5'(rsqrt_exponent[unit_slot[unit]]);
                end
                OP_VECTOR, OP_VECTOR_PHASE: begin
                    shift[unit] = 5'd17;
                    width[unit] = WIDTH_12;
                end
                OP_TRIAL, OP_FEEDBACK: begin
                    conj_b[unit] = 1'b1;
                    conj_result[unit] = 1'b1;
                    negate[unit] = (k != 2'd3);
                    if (unit_op[unit].opcode == OP_TRIAL) begin
                        round[unit] = 1'b0;
                        shift[unit] = lower_shift;
                        width[unit] = WIDTH_17;
                    end else begin
                        shift[unit] = lower_shift + 5'd1 + 5'(unit_row_exponent);
                        width[unit] = WIDTH_12;
                    end
                end
                OP_DOT: begin
                    conj_b[unit] = 1'b1;
                    shift[unit] = 5'd10;
                end
                OP_UPDATE: begin
                    negate[unit] = 1'b1;
                    round[unit] = 1'b0;
                    shift[unit] = 5'd10;
                    preload[unit] = 1'b1;
                end
                OP_SORT: begin
                    conj_b[unit] = 1'b1;
                    round[unit] = 1'b0;
                    width[unit] = WIDTH_RAW;
                end
                OP_LOAD: begin
                    round[unit] = 1'b0;
                end
                default: begin
                end
            endcase
        end
    end

    // column shift flags of the pair being squared
    always_comb begin
        sort_flags[10:0] = (11'(input_re[0]) ^ {11{input_re[0][11]}}) | (11'(input_im[0]) ^ {11{input_im[0][11]}});
        sort_flags[21:11] = (11'(input_re[1]) ^ {11{input_re[1][11]}}) | (11'(input_im[1]) ^ {11{input_im[1][11]}});
        sort_flags_valid = (mac_op[0].opcode == OP_SORT);
        sort_flags_line = mac_op[0].column;
    end

    // complex multiply-accumulators
    logic               term_valid [2];
    logic               term_conj [2];
    logic signed [29:0] term_rr [2];
    logic signed [29:0] term_ii [2];
    logic signed [29:0] term_ri [2];
    logic signed [29:0] term_ir [2];
    logic               result_valid [2];
    mac_tag_t           result_tag [2];
    logic signed [33:0] result_raw [2];
    logic signed [29:0] result_re [2];
    logic signed [17:0] result_im [2];

    for (genvar unit = 0; unit < 2; unit++) begin : g_mac
        thp_retri_cmac #(
            .SUMMING (unit == 1)
        ) u_mac (
            .clk           (clk),
            .rst_n         (rst_n),
            .issue         (issue[unit]),
            .tag_in        (tag[unit]),
            .a_re          (a_re[unit]),
            .a_im          (a_im[unit]),
            .b_re          (b_re[unit]),
            .b_im          (b_im[unit]),
            .conj_b        (conj_b[unit]),
            .conj_result   (conj_result[unit]),
            .negate        (negate[unit]),
            .first         (unit_op[unit].first),
            .pair          (unit_op[unit].pair),
            .round         (round[unit]),
            .shift         (shift[unit]),
            .width         (width[unit]),
            .preload       (preload[unit]),
            .minuend_re    (element_re[unit]),
            .minuend_im    (element_im[unit]),
            .partner_valid  (unit == 1 && term_valid[0]),
            .partner_conj   (term_conj[0]),
            .partner_rr     (term_rr[0]),
            .partner_ii     (term_ii[0]),
            .partner_ri     (term_ri[0]),
            .partner_ir     (term_ir[0]),
            .term_valid     (term_valid[unit]),
            .term_conj      (term_conj[unit]),
            .term_rr        (term_rr[unit]),
            .term_ii        (term_ii[unit]),
            .term_ri        (term_ri[unit]),
            .term_ir        (term_ir[unit]),
            .result_valid  (result_valid[unit]),
            .result_tag    (result_tag[unit]),
            .result_raw    (result_raw[unit]),
            .result_re     (result_re[unit]),
            .result_im     (result_im[unit])
        );
    end

    // result decode
    logic signed [15:0] bus_re [2];
    logic signed [15:0] bus_im [2];
    logic [3:0]         trial_fits [2];
    logic               write_matrix [2][4][4];
    logic               write_vector [2][9];
    logic               write_lower [2][6];
    logic               write_dot [2][1:3];

    for (genvar unit = 0; unit < 2; unit++) begin : g_result
        logic signed [16:0] trial_re;
        logic signed [16:0] trial_im;

        always_comb begin
            bus_re[unit] = 16'(result_re[unit]);
            bus_im[unit] = 16'(result_im[unit]);
            trial_re = 17'(result_re[unit]);
            trial_im = 17'(result_im[unit]);
        end

        thp_retri_row_exponent u_fits (
            .value_re (trial_re),
            .value_im (trial_im),
            .fits     (trial_fits[unit])
        );
    end

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            for (int row = 0; row < 4; row++) begin
                for (int column = 0; column < 4; column++) begin
                    write_matrix[c][row][column] = 1'b0;
                end
            end
            for (int index = 0; index < 9; index++) begin
                write_vector[c][index] = 1'b0;
            end
            for (int index = 0; index < 6; index++) begin
                write_lower[c][index] = 1'b0;
            end
            for (int index = 1; index < 4; index++) begin
                write_dot[c][index] = 1'b0;
            end
        end
        for (int unit = 0; unit < 2; unit++) begin
            if (result_valid[unit]) begin
                case (result_tag[unit].opcode)
                    OP_LOAD, OP_UNIT, OP_UPDATE: begin
                        write_matrix[result_tag[unit].context_id][result_tag[unit].row][result_tag[unit].column] = 1'b1;
                    end
                    OP_VECTOR: begin
                        write_vector[result_tag[unit].context_id][vector_slot(result_tag[unit].step, result_tag[unit].row)] = 1'b1;
                    end
                    OP_VECTOR_PHASE: begin
                        write_vector[result_tag[unit].context_id][vector_slot(result_tag[unit].step, result_tag[unit].step)] = 1'b1;
                    end
                    OP_FEEDBACK: begin
                        write_lower[result_tag[unit].context_id][lower_slot(result_tag[unit].step, result_tag[unit].row)] = 1'b1;
                    end
                    OP_DOT: begin
                        write_dot[result_tag[unit].context_id][result_tag[unit].column] = 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // registers written from the result buses, each group on its own clock gate
    for (genvar c = 0; c < 2; c++) begin : g_context
        for (genvar row = 0; row < 4; row++) begin : g_row
            for (genvar column = 0; column < 4; column++) begin : g_element
                logic               gated;
                logic signed [15:0] value_re;
                logic signed [15:0] value_im;

                thp_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write_matrix[c][row][column]),
                    .test_enable (test_enable),
                    .gated_clk   (gated)
                );

                always_ff @(posedge gated) begin
                    value_re <= bus_re[row % 2];
                    value_im <= bus_im[row % 2];
                end

                assign matrix_re[c][row][column] = value_re;
                assign matrix_im[c][row][column] = value_im;
            end
        end

        // the first element of every vector sums in unit 1
        for (genvar index = 0; index < 9; index++) begin : g_vector
            localparam int UNIT = (index == 3 || index == 7) ? 0 : 1;

            logic               gated;
            logic signed [11:0] value_re;
            logic signed [11:0] value_im;

            thp_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_vector[c][index]),
                .test_enable (test_enable),
                .gated_clk   (gated)
            );

            always_ff @(posedge gated) begin
                value_re <= column_zero[c] ? 12'sd0 : 12'(result_re[UNIT]);
                value_im <= column_zero[c] ? 12'sd0 : 12'(result_im[UNIT]);
            end

            assign vector_re[c][index] = value_re;
            assign vector_im[c][index] = value_im;
        end

        for (genvar index = 0; index < 6; index++) begin : g_lower
            localparam int UNIT = (index == 0 || index == 1 || index == 3 || index == 5) ? 0 : 1;

            logic               gated;
            logic signed [11:0] value_re;
            logic signed [11:0] value_im;

            thp_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_lower[c][index]),
                .test_enable (test_enable),
                .gated_clk   (gated)
            );

            always_ff @(posedge gated) begin
                value_re <= column_zero[c] ? 12'sd0 : 12'(result_re[UNIT]);
                value_im <= column_zero[c] ? 12'sd0 : 12'(result_im[UNIT]);
            end

            assign lower_re[c][index] = value_re;
            assign lower_im[c][index] = value_im;
        end

        for (genvar index = 1; index < 4; index++) begin : g_dot
            logic               gated;
            logic signed [15:0] value_re;
            logic signed [15:0] value_im;

            thp_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_dot[c][index]),
                .test_enable (test_enable),
                .gated_clk   (gated)
            );

            always_ff @(posedge gated) begin
                value_re <= bus_re[1];
                value_im <= bus_im[1];
            end

            assign dot_re[c][index] = value_re;
            assign dot_im[c][index] = value_im;
        end
    end

    // reciprocal square root, fed by the energies and the ratio
    logic        rsqrt_issue;
    logic        rsqrt_context;
    logic [29:0] rsqrt_operand;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsqrt_issue <= 1'b0;
        end else begin
            rsqrt_issue <= 1'b0;
            for (int unit = 0; unit < 2; unit++) begin
                if (result_valid[unit] && (result_tag[unit].opcode == OP_PIVOT || result_tag[unit].opcode == OP_NORM ||
                                           result_tag[unit].opcode == OP_RATIO)) begin
                    rsqrt_issue <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int unit = 0; unit < 2; unit++) begin
            if (result_valid[unit]) begin
                case (result_tag[unit].opcode)
                    OP_PIVOT, OP_NORM: begin
                        rsqrt_context <= result_tag[unit].context_id;
                        rsqrt_operand <= result_raw[unit][29:0];
                    end
                    OP_RATIO: begin
                        rsqrt_context <= result_tag[unit].context_id;
                        rsqrt_operand <= 30'd65536 + (pivot_zero[result_tag[unit].context_id] ? 30'd0 : 30'(result_re[unit][17:0]));
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    thp_rsqrt u_rsqrt (
        .clk               (clk),
        .rst_n             (rst_n),
        .issue             (rsqrt_issue),
        .context_in        (rsqrt_context),
        .operand           (rsqrt_operand),
        .result_mantissa   (rsqrt_mantissa),
        .result_exponent   (rsqrt_exponent),
        .result_normalized (rsqrt_normalized)
    );

    // norms of the next matrix
    always_comb begin
        sort_valid = result_valid[1] && (result_tag[1].opcode == OP_SORT);
        sort_line = result_tag[1].column;
        sort_sum = result_raw[1][24:0];
    end

    // scalars of the step
    always_ff @(posedge clk) begin
        for (int unit = 0; unit < 2; unit++) begin
            if (result_valid[unit]) begin
                automatic logic c = result_tag[unit].context_id;
                case (result_tag[unit].opcode)
                    OP_PHASE: begin
                        phase_re[c] <= pivot_zero[c] ? 16'sd16384 : bus_re[unit];
                        phase_im[c] <= pivot_zero[c] ? 16'sd0 : bus_im[unit];
                    end
                    OP_ROOT: begin
                        root[c] <= bus_re[unit];
                    end
                    OP_FACTOR: begin
                        factor_re[c] <= 14'(result_re[unit]);
                        factor_im[c] <= 14'(result_im[unit]);
                    end
                    default: begin
                    end
                endcase
            end
        end

        for (int unit = 0; unit < 2; unit++) begin
            if (mac_op[unit].opcode == OP_PHASE) begin
                pivot_exponent[slot] <= rsqrt_exponent[slot];
            end
            if (mac_op[unit].opcode == OP_FACTOR) begin
                norm_exponent[slot] <= rsqrt_exponent[slot];
            end
        end

        if (load_start) begin
            for (int column = 0; column < 4; column++) begin
                order[slot][column] <= order_in[2 * column +: 2];
            end
        end
        if (pack) begin
            set_order[slot] <= {order[slot][3], order[slot][2], order[slot][1], order[slot][0]};
        end
    end

    // column measure, collected as the next active column is written
    logic [14:0] written_flags [2];
    logic        written_nonzero [2];
    logic        column_written [2];
    logic        pivot_written [2];
    logic [14:0] pivot_flags [2];
    logic        pivot_nonzero [2];
    logic [3:0]  trial_mask [2];

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            written_flags[c] = 15'd0;
            written_nonzero[c] = 1'b0;
            column_written[c] = 1'b0;
            pivot_written[c] = 1'b0;
            pivot_flags[c] = 15'd0;
            pivot_nonzero[c] = 1'b0;
            trial_mask[c] = 4'b1111;
        end
        for (int unit = 0; unit < 2; unit++) begin
            if (result_valid[unit]) begin
                automatic logic        c = result_tag[unit].context_id;
                automatic logic [2:0]  k = 3'(result_tag[unit].step);
                automatic logic [2:0]  row = 3'(result_tag[unit].row);
                automatic logic [2:0]  column = 3'(result_tag[unit].column);
                automatic logic        load = (result_tag[unit].opcode == OP_LOAD);
                automatic logic        update = (result_tag[unit].opcode == OP_UPDATE);
                automatic logic [14:0] flags = sign_flags(bus_re[unit]) | sign_flags(bus_im[unit]);
                automatic logic        nonzero = (bus_re[unit] != 16'sd0) || (bus_im[unit] != 16'sd0);

                if ((load && column == 3'd0) || (update && column == k + 3'd1 && row > k)) begin
                    column_written[c] = 1'b1;
                    written_flags[c] = written_flags[c] | flags;
                    written_nonzero[c] = written_nonzero[c] | nonzero;
                end
                if ((load && column == 3'd0 && row == 3'd0) || (update && column == k + 3'd1 && row == k + 3'd1)) begin
                    pivot_written[c] = 1'b1;
                    pivot_flags[c] = flags;
                    pivot_nonzero[c] = nonzero;
                end
                if (result_tag[unit].opcode == OP_TRIAL && !column_zero[c]) begin
                    trial_mask[c] = trial_mask[c] & trial_fits[unit];
                end
            end
        end
    end

    // column measure of each context as its registers load it at this edge; sigma_after and
    // tau_after repeat the step start update below
    logic [3:0] sigma_count [2];
    logic [3:0] tau_count [2];
    logic [3:0] sigma_after [2];
    logic [3:0] tau_after [2];

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            sigma_count[c] = leading_zeros(next_flags[c] | written_flags[c]);
            tau_count[c] = leading_zeros(pivot_written[c] ? pivot_flags[c] : next_pivot_flags[c]);
            sigma_after[c] = (step_start && slot == 1'(c)) ? sigma_now : sigma[c];
            tau_after[c] = (step_start && slot == 1'(c)) ? tau_now : tau[c];
        end
    end

    // each unit's element shift for the next cycle, as unit_sigma or unit_tau will read it then
    always_comb begin
        for (int unit = 0; unit < 2; unit++) begin
            automatic logic by_tau = (program_op[unit].opcode == OP_PIVOT || program_op[unit].opcode == OP_PHASE);
            if (program_step_start) begin
                element_shift_ahead[unit] = by_tau ? tau_count[program_slot] : sigma_count[program_slot];
            end else begin
                element_shift_ahead[unit] = by_tau ? tau_after[program_slot] : sigma_after[program_slot];
            end
        end
    end

    // a context starts a step only in its own slot, when none of its results arrive
    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            next_sigma[c] <= sigma_count[c];
            next_tau[c] <= tau_count[c];
            if ((load_start || step_start) && slot == 1'(c)) begin
                next_flags[c] <= 15'd0;
                next_nonzero[c] <= 1'b0;
                next_pivot_flags[c] <= 15'd0;
                next_pivot_nonzero[c] <= 1'b0;
            end else begin
                if (column_written[c]) begin
                    next_flags[c] <= next_flags[c] | written_flags[c];
                    next_nonzero[c] <= next_nonzero[c] | written_nonzero[c];
                end
                if (pivot_written[c]) begin
                    next_pivot_flags[c] <= pivot_flags[c];
                    next_pivot_nonzero[c] <= pivot_nonzero[c];
                end
            end
            if (step_start && slot == 1'(c)) begin
                fits[c] <= 4'b1111;
            end else begin
                fits[c] <= fits[c] & trial_mask[c];
            end
        end

        if (step_start) begin
            sigma[slot] <= sigma_now;
            tau[slot] <= tau_now;
            pivot_zero[slot] <= !next_pivot_nonzero[slot];
            column_zero[slot] <= !next_nonzero[slot];
        end
    end

    always_ff @(posedge clk) begin
        if (load_start) begin
            saturated_seen[slot] <= 1'b0;
            zero_seen[slot] <= 1'b0;
        end
        if (step_start) begin
            zero_seen[slot] <= zero_seen[slot] || !next_nonzero[slot];
        end
        for (int unit = 0; unit < 2; unit++) begin
            if (mac_op[unit].opcode == OP_FEEDBACK) begin
                exponent[slot][step - 2'd1] <= row_exponent;
                saturated_seen[slot] <= saturated_seen[slot] || !fits[slot][3];
            end
        end
    end

    // flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
            zero_diagonal <= 1'b0;
        end else begin
            saturated <= pack && saturated_seen[slot];
            zero_diagonal <= pack && zero_seen[slot];
        end
    end

    // coefficient words
    logic [383:0] coefficient_set;

    always_comb begin
        coefficient_set = '0;
        coefficient_set[7:0] = set_order[word_context];
        for (int k = 0; k < 3; k++) begin
            coefficient_set[8 + 2 * k +: 2] = exponent[word_context][k];
        end
        for (int index = 0; index < 6; index++) begin
            coefficient_set[16 + 24 * index +: 12] = lower_re[word_context][index];
            coefficient_set[28 + 24 * index +: 12] = lower_im[word_context][index];
        end
        for (int index = 0; index < 9; index++) begin
            coefficient_set[160 + 24 * index +: 12] = vector_re[word_context][index];
            coefficient_set[172 + 24 * index +: 12] = vector_im[word_context][index];
        end
        word_data = coefficient_set[64 * word_number +: 64];
    end

endmodule
