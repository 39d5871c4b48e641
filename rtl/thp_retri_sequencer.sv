module thp_retri_sequencer
    import thp_retri_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,

    input  logic       enable,
    input  logic       input_ready,
    input  logic [1:0] set_free,
    input  logic       sort_request,
    input  logic [2:0] sort_index,

    output logic       sort_issue,

    output logic       issue_slot,
    output logic [1:0] issue_step,
    output mac_op_t    issue_op [2],
    output logic       issue_step_start,
    output logic       issue_load_start,
    output logic       issue_load_last,
    output logic       issue_pack,

    // a copy for each MAC unit of what steers its operand selection, equal to issue_op[unit],
    // issue_slot, issue_step and issue_step_start in every cycle
    output mac_op_t    unit_op [2],
    output logic       unit_slot [2],
    output logic [1:0] unit_step [2],
    output logic       unit_step_start [2],

    // the program of the next cycle, as the registers above load it, for the operand selects
    // that the datapath decodes a cycle ahead
    output mac_op_t    program_op [2],
    output logic       program_slot,
    output logic       program_step_start
);

    logic       slot;
    logic [1:0] step;
    mac_op_t    mac_op [2];
    logic       step_start;
    logic       load_start;
    logic       load_last;
    logic       pack;

    // two tones run interleaved, each on every other cycle
    logic [1:0] running;
    logic [1:0] loading;
    logic [1:0] step_of [2];
    logic [4:0] phase_of [2];
    logic       load_turn;

    logic [4:0] t;
    logic [4:0] last_phase;
    logic       load;
    logic       wait_words;

    always_comb begin
        step = step_of[slot];
        t = phase_of[slot];
        if (loading[slot]) begin
            last_phase = 5'd8;
        end else begin
            case (step)
                2'd0:    last_phase = 5'd25;
                2'd1:    last_phase = 5'd21;
                2'd2:    last_phase = 5'd16;
                default: last_phase = 5'd14;
            endcase
        end
        // the next tone loads while the words of the last one leave, and waits for them before its first step
        load = enable && !running[slot] && !loading[slot] && input_ready && !issue_load_start && (load_turn == slot);
        wait_words = running[slot] && (step == 2'd0) && (t == 5'd0) && !set_free[slot];
        load_start = load;
        load_last = loading[slot] && (t == 5'd7);
        step_start = running[slot] && (t == 5'd0) && !wait_words;
        pack = running[slot] && (step == 2'd3) && (t == 5'd14);
    end

    function automatic mac_op_t operation(input opcode_t opcode, input logic [1:0] row, input logic [1:0] column,
                                          input logic first, input logic last, input logic pair);
        operation.opcode = opcode;
        operation.row = row;
        operation.column = column;
        operation.first = first;
        operation.last = last;
        operation.pair = pair;
    endfunction

    function automatic mac_op_t single(input opcode_t opcode, input logic [1:0] row, input logic [1:0] column);
        return operation(opcode, row, column, 1'b1, 1'b1, 1'b0);
    endfunction

    // column reflected in the second half of step 0
    logic [1:0] reflected;

    always_comb begin
        case (t)
            5'd13, 5'd14, 5'd17, 5'd18: reflected = 2'd1;
            5'd15, 5'd16, 5'd21, 5'd22: reflected = 2'd2;
            default:                    reflected = 2'd3;
        endcase
    end

    // program of one step; unit 0 takes the even rows, unit 1 the odd rows and the sums of a pair
    always_comb begin
        mac_op[0] = '0;
        mac_op[1] = '0;
        sort_issue = 1'b0;

        if (load || loading[slot]) begin
            if (t[4:3] == 2'd0) begin
                mac_op[0] = single(OP_LOAD, {t[0], 1'b0}, t[2:1]);
                mac_op[1] = single(OP_LOAD, {t[0], 1'b1}, t[2:1]);
            end
        end else if (running[slot] && !wait_words) begin
            case (step)
                2'd0: begin
                    case (t)
                        5'd0: mac_op[0] = single(OP_PIVOT, 2'd0, 2'd0);
                        5'd1: begin
                            mac_op[0] = operation(OP_NORM, 2'd0, 2'd0, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = operation(OP_NORM, 2'd1, 2'd0, 1'b1, 1'b0, 1'b0);
                        end
                        5'd2: begin
                            mac_op[0] = operation(OP_NORM, 2'd2, 2'd0, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = operation(OP_NORM, 2'd3, 2'd0, 1'b0, 1'b1, 1'b0);
                        end
                        5'd4: begin
                            mac_op[0] = single(OP_PHASE, 2'd0, 2'd0);
                            mac_op[1] = single(OP_ROOT, 2'd1, 2'd0);
                        end
                        5'd6: begin
                            mac_op[0] = single(OP_UNIT, 2'd0, 2'd0);
                            mac_op[1] = single(OP_RATIO, 2'd1, 2'd0);
                        end
                        5'd7: begin
                            mac_op[0] = single(OP_UNIT, 2'd2, 2'd0);
                            mac_op[1] = single(OP_UNIT, 2'd1, 2'd0);
                        end
                        5'd8: mac_op[1] = single(OP_UNIT, 2'd3, 2'd0);
                        5'd10: begin
                            mac_op[0] = operation(OP_VECTOR, 2'd0, 2'd0, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = single(OP_VECTOR_PHASE, 2'd1, 2'd0);
                        end
                        5'd11: begin
                            mac_op[0] = single(OP_VECTOR, 2'd2, 2'd0);
                            mac_op[1] = single(OP_VECTOR, 2'd1, 2'd0);
                        end
                        5'd12: mac_op[1] = single(OP_VECTOR, 2'd3, 2'd0);
                        5'd13, 5'd15, 5'd19: begin
                            mac_op[0] = operation(OP_DOT, 2'd0, reflected, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = operation(OP_DOT, 2'd1, reflected, 1'b1, 1'b0, 1'b0);
                        end
                        5'd14, 5'd16, 5'd20: begin
                            mac_op[0] = operation(OP_DOT, 2'd2, reflected, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = operation(OP_DOT, 2'd3, reflected, 1'b0, 1'b1, 1'b0);
                        end
                        5'd17, 5'd21, 5'd23: begin
                            mac_op[0] = single(OP_UPDATE, 2'd0, reflected);
                            mac_op[1] = single(OP_UPDATE, 2'd1, reflected);
                        end
                        5'd18, 5'd22, 5'd24: begin
                            mac_op[0] = single(OP_UPDATE, 2'd2, reflected);
                            mac_op[1] = single(OP_UPDATE, 2'd3, reflected);
                        end
                        default: begin
                        end
                    endcase
                end
                2'd1: begin
                    case (t)
                        5'd0: mac_op[1] = single(OP_PIVOT, 2'd1, 2'd1);
                        5'd1: begin
                            mac_op[0] = operation(OP_NORM, 2'd2, 2'd1, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = operation(OP_NORM, 2'd1, 2'd1, 1'b1, 1'b0, 1'b0);
                        end
                        5'd2: mac_op[1] = operation(OP_NORM, 2'd3, 2'd1, 1'b0, 1'b1, 1'b0);
                        5'd4: begin
                            mac_op[0] = single(OP_ROOT, 2'd0, 2'd1);
                            mac_op[1] = single(OP_PHASE, 2'd1, 2'd1);
                        end
                        5'd6: begin
                            mac_op[0] = single(OP_RATIO, 2'd0, 2'd1);
                            mac_op[1] = single(OP_FACTOR, 2'd1, 2'd1);
                        end
                        5'd7: begin
                            mac_op[0] = single(OP_UNIT, 2'd2, 2'd1);
                            mac_op[1] = single(OP_UNIT, 2'd1, 2'd1);
                        end
                        5'd8: begin
                            mac_op[0] = single(OP_TRIAL, 2'd0, 2'd1);
                            mac_op[1] = single(OP_UNIT, 2'd3, 2'd1);
                        end
                        5'd10: begin
                            mac_op[0] = operation(OP_VECTOR_PHASE, 2'd0, 2'd1, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = single(OP_VECTOR, 2'd1, 2'd1);
                        end
                        5'd11: begin
                            mac_op[0] = single(OP_VECTOR, 2'd2, 2'd1);
                            mac_op[1] = single(OP_VECTOR, 2'd3, 2'd1);
                        end
                        5'd12: mac_op[0] = single(OP_FEEDBACK, 2'd0, 2'd1);
                        5'd13, 5'd15: begin
                            mac_op[0] = operation(OP_DOT, 2'd2, t[1] ? 2'd3 : 2'd2, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = operation(OP_DOT, 2'd1, t[1] ? 2'd3 : 2'd2, 1'b1, 1'b0, 1'b0);
                        end
                        5'd14: mac_op[1] = operation(OP_DOT, 2'd3, 2'd2, 1'b0, 1'b1, 1'b0);
                        5'd16: begin
                            mac_op[0] = single(OP_UPDATE, 2'd2, 2'd2);
                            mac_op[1] = operation(OP_DOT, 2'd3, 2'd3, 1'b0, 1'b1, 1'b0);
                        end
                        5'd17: mac_op[1] = single(OP_UPDATE, 2'd1, 2'd2);
                        5'd18: begin
                            mac_op[0] = single(OP_UPDATE, 2'd2, 2'd3);
                            mac_op[1] = single(OP_UPDATE, 2'd3, 2'd2);
                        end
                        5'd19: mac_op[1] = single(OP_UPDATE, 2'd1, 2'd3);
                        5'd20: mac_op[1] = single(OP_UPDATE, 2'd3, 2'd3);
                        default: begin
                        end
                    endcase
                end
                2'd2: begin
                    case (t)
                        5'd0: mac_op[0] = single(OP_PIVOT, 2'd2, 2'd2);
                        5'd1: begin
                            mac_op[0] = operation(OP_NORM, 2'd2, 2'd2, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = single(OP_NORM, 2'd3, 2'd2);
                        end
                        5'd4: begin
                            mac_op[0] = single(OP_PHASE, 2'd2, 2'd2);
                            mac_op[1] = single(OP_ROOT, 2'd3, 2'd2);
                        end
                        5'd5: begin
                            mac_op[0] = single(OP_UNIT, 2'd2, 2'd2);
                            mac_op[1] = single(OP_UNIT, 2'd3, 2'd2);
                        end
                        5'd6: begin
                            mac_op[0] = single(OP_FACTOR, 2'd2, 2'd2);
                            mac_op[1] = single(OP_RATIO, 2'd3, 2'd2);
                        end
                        5'd8: begin
                            mac_op[0] = single(OP_TRIAL, 2'd0, 2'd2);
                            mac_op[1] = single(OP_TRIAL, 2'd1, 2'd2);
                        end
                        5'd10: begin
                            mac_op[0] = operation(OP_VECTOR, 2'd2, 2'd2, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = single(OP_VECTOR_PHASE, 2'd3, 2'd2);
                        end
                        5'd11: mac_op[1] = single(OP_VECTOR, 2'd3, 2'd2);
                        5'd12: begin
                            mac_op[0] = single(OP_FEEDBACK, 2'd0, 2'd2);
                            mac_op[1] = single(OP_FEEDBACK, 2'd1, 2'd2);
                        end
                        5'd13: begin
                            mac_op[0] = operation(OP_DOT, 2'd2, 2'd3, 1'b1, 1'b0, 1'b1);
                            mac_op[1] = single(OP_DOT, 2'd3, 2'd3);
                        end
                        5'd15: begin
                            mac_op[0] = single(OP_UPDATE, 2'd2, 2'd3);
                            mac_op[1] = single(OP_UPDATE, 2'd3, 2'd3);
                        end
                        default: begin
                        end
                    endcase
                end
                default: begin
                    case (t)
                        5'd0: mac_op[1] = single(OP_NORM, 2'd3, 2'd3);
                        5'd4: mac_op[1] = single(OP_PHASE, 2'd3, 2'd3);
                        5'd6: mac_op[0] = single(OP_FACTOR, 2'd2, 2'd3);
                        5'd8: begin
                            mac_op[0] = single(OP_TRIAL, 2'd0, 2'd3);
                            mac_op[1] = single(OP_TRIAL, 2'd1, 2'd3);
                        end
                        5'd9: mac_op[0] = single(OP_TRIAL, 2'd2, 2'd3);
                        5'd11: begin
                            mac_op[0] = single(OP_FEEDBACK, 2'd0, 2'd3);
                            mac_op[1] = single(OP_FEEDBACK, 2'd1, 2'd3);
                        end
                        5'd12: mac_op[0] = single(OP_FEEDBACK, 2'd2, 2'd3);
                        default: begin
                        end
                    endcase
                end
            endcase
        end

        // idle slots square the next matrix for its column norms
        if (mac_op[0].opcode == OP_IDLE && mac_op[1].opcode == OP_IDLE && sort_request) begin
            mac_op[0] = operation(OP_SORT, {sort_index[0], 1'b0}, sort_index[2:1], 1'b1, 1'b0, 1'b1);
            mac_op[1] = operation(OP_SORT, {sort_index[0], 1'b1}, sort_index[2:1], 1'b1, 1'b1, 1'b0);
            sort_issue = 1'b1;
        end
    end

    assign program_op = mac_op;
    assign program_slot = slot;
    assign program_step_start = step_start;

    // the decoded program is registered before it reaches the operand multiplexers;
    // keep: synthesis must not merge these registers with the units' equal copies below
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_slot <= 1'b0;
            issue_step <= 2'd0;
            issue_op[0] <= '0;
            issue_op[1] <= '0;
            issue_step_start <= 1'b0;
            issue_load_start <= 1'b0;
            issue_load_last <= 1'b0;
            issue_pack <= 1'b0;
        end else begin
            issue_slot <= slot;
            issue_step <= step;
            issue_op[0] <= mac_op[0];
            issue_op[1] <= mac_op[1];
            issue_step_start <= step_start;
            issue_load_start <= load_start;
            issue_load_last <= load_last;
            issue_pack <= pack;
        end
    end

    // each MAC unit has its own copy of the registers that steer its operand multiplexers, so that
    // each copy is placed by the unit it drives; keep: synthesis must not merge the equal copies
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int unit = 0; unit < 2; unit++) begin
                unit_op[unit] <= '0;
                unit_slot[unit] <= 1'b0;
                unit_step[unit] <= 2'd0;
                unit_step_start[unit] <= 1'b0;
            end
        end else begin
            for (int unit = 0; unit < 2; unit++) begin
                unit_op[unit] <= mac_op[unit];
                unit_slot[unit] <= slot;
                unit_step[unit] <= step;
                unit_step_start[unit] <= step_start;
            end
        end
    end

    // context state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 1'b0;
            running <= 2'b00;
            loading <= 2'b00;
            step_of[0] <= 2'd0;
            step_of[1] <= 2'd0;
            phase_of[0] <= 5'd0;
            phase_of[1] <= 5'd0;
            load_turn <= 1'b0;
        end else begin
            slot <= !slot;
            if (load) begin
                loading[slot] <= 1'b1;
                step_of[slot] <= 2'd0;
                phase_of[slot] <= 5'd1;
                load_turn <= !load_turn;
            end else if (loading[slot] || (running[slot] && !wait_words)) begin
                if (t != last_phase) begin
                    phase_of[slot] <= t + 5'd1;
                end else begin
                    phase_of[slot] <= 5'd0;
                    if (loading[slot]) begin
                        loading[slot] <= 1'b0;
                        running[slot] <= 1'b1;
                    end else begin
                        step_of[slot] <= step + 2'd1;
                        if (step == 2'd3) begin
                            running[slot] <= 1'b0;
                        end
                    end
                end
            end
            if (!enable) begin
                load_turn <= 1'b0;
            end
        end
    end

endmodule
