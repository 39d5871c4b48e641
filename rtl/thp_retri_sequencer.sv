module thp_retri_sequencer
    import thp_retri_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,

    input  logic       enable,
    input  logic       input_ready,
    input  logic [1:0] set_free,

    output logic       slot,
    output logic [1:0] step [2],
    output mac_op_t    mac_op [2],
    output logic       rsqrt_issue,
    output logic       measure,
    output logic       load,
    output logic       pack
);

    // two tones run interleaved, each on every other cycle
    logic [1:0] running;
    logic [4:0] phase [2];
    logic       load_turn;

    logic [1:0] k;
    logic [4:0] t;
    logic [2:0] rows;
    logic [4:0] last_phase;
    logic       active;

    always_comb begin
        k = step[slot];
        t = phase[slot];
        rows = 3'd4 - 3'(k);
        active = running[slot];
        case (k)
            2'd0:    last_phase = 5'd25;
            2'd1:    last_phase = 5'd21;
            2'd2:    last_phase = 5'd17;
            default: last_phase = 5'd12;
        endcase
        load = enable && !active && input_ready && (load_turn == slot) && set_free[slot];
    end

    function automatic mac_op_t operation(input opcode_t opcode, input logic [1:0] row, input logic [1:0] column,
                                          input logic first, input logic last, input logic pair);
        operation.valid = 1'b1;
        operation.opcode = opcode;
        operation.row = row;
        operation.column = column;
        operation.first = first;
        operation.last = last;
        operation.pair = pair;
    endfunction

    // program of one step
    logic [1:0] dot_column;
    logic       dot_first_half;
    logic       update_first_half;
    logic       dot_cycle;
    logic       update_cycle;

    always_comb begin
        mac_op[0] = '0;
        mac_op[1] = '0;
        rsqrt_issue = 1'b0;
        measure = 1'b0;
        pack = 1'b0;
        dot_column = 2'd0;
        dot_cycle = 1'b0;
        update_cycle = 1'b0;
        dot_first_half = 1'b0;
        update_first_half = 1'b0;

        if (active) begin
            if (t == 5'd0) begin
                measure = 1'b1;
            end

            // norms
            if (k == 2'd3) begin
                if (t == 5'd1) begin
                    mac_op[0] = operation(OP_NORM, 2'd0, 2'd0, 1'b1, 1'b1, 1'b0);
                end
                if (t == 5'd3) begin
                    rsqrt_issue = 1'b1;
                end
            end else begin
                if (t == 5'd1) begin
                    mac_op[0] = operation(OP_PIVOT, 2'd0, 2'd0, 1'b1, 1'b1, 1'b0);
                end
                if (t == 5'd2 && rows == 3'd2) begin
                    mac_op[0] = operation(OP_NORM, 2'd0, 2'd0, 1'b1, 1'b1, 1'b1);
                    mac_op[1] = operation(OP_NORM, 2'd1, 2'd0, 1'b1, 1'b0, 1'b1);
                end
                if (t == 5'd2 && rows != 3'd2) begin
                    mac_op[0] = operation(OP_NORM, 2'd0, 2'd0, 1'b1, 1'b0, 1'b0);
                    mac_op[1] = operation(OP_NORM, 2'd2, 2'd0, 1'b1, 1'b0, 1'b1);
                end
                if (t == 5'd3 && rows != 3'd2) begin
                    mac_op[0] = operation(OP_NORM, 2'd1, 2'd0, 1'b0, 1'b1, 1'b1);
                    if (rows == 3'd4) begin
                        mac_op[1] = operation(OP_NORM, 2'd3, 2'd0, 1'b0, 1'b0, 1'b1);
                    end
                end
                if (t == 5'd3) begin
                    rsqrt_issue = 1'b1;
                end
                if ((t == 5'd4 && rows == 3'd2) || (t == 5'd5 && rows != 3'd2)) begin
                    rsqrt_issue = 1'b1;
                end
            end

            // pivot phase, ratio and feedback factor
            if (t == 5'd5) begin
                mac_op[0] = operation(OP_PHASE, 2'd0, 2'd0, 1'b1, 1'b1, 1'b0);
                if (k != 2'd3) begin
                    mac_op[1] = operation(OP_ROOT, 2'd0, 2'd0, 1'b1, 1'b1, 1'b0);
                end
            end
            if (t == 5'd7) begin
                if (k != 2'd3) begin
                    mac_op[0] = operation(OP_RATIO, 2'd0, 2'd0, 1'b1, 1'b1, 1'b0);
                end
                mac_op[1] = operation(OP_FACTOR, 2'd0, 2'd0, 1'b1, 1'b1, 1'b0);
            end

            // unit vector and reflection vector
            if (k != 2'd3) begin
                if (t == 5'd8) begin
                    mac_op[0] = operation(OP_UNIT, 2'd0, 2'd0, 1'b1, 1'b1, 1'b0);
                    mac_op[1] = operation(OP_UNIT, 2'd1, 2'd0, 1'b1, 1'b1, 1'b0);
                end
                if (t == 5'd9) begin
                    rsqrt_issue = 1'b1;
                    if (rows >= 3'd3) begin
                        mac_op[0] = operation(OP_UNIT, 2'd2, 2'd0, 1'b1, 1'b1, 1'b0);
                    end
                    if (rows == 3'd4) begin
                        mac_op[1] = operation(OP_UNIT, 2'd3, 2'd0, 1'b1, 1'b1, 1'b0);
                    end
                end
                if (t == 5'd11) begin
                    mac_op[0] = operation(OP_VECTOR, 2'd0, 2'd0, 1'b1, 1'b1, 1'b1);
                    mac_op[1] = operation(OP_VECTOR_PHASE, 2'd0, 2'd0, 1'b1, 1'b0, 1'b1);
                end
                if (t == 5'd12) begin
                    mac_op[0] = operation(OP_VECTOR, 2'd1, 2'd0, 1'b1, 1'b1, 1'b0);
                    if (rows >= 3'd3) begin
                        mac_op[1] = operation(OP_VECTOR, 2'd2, 2'd0, 1'b1, 1'b1, 1'b0);
                    end
                end
                if (t == 5'd13 && rows == 3'd4) begin
                    mac_op[0] = operation(OP_VECTOR, 2'd3, 2'd0, 1'b1, 1'b1, 1'b0);
                end
            end

            // feedback row
            if (k == 2'd3) begin
                if (t == 5'd9) begin
                    mac_op[0] = operation(OP_FEEDBACK, 2'd0, 2'd0, 1'b1, 1'b1, 1'b0);
                    mac_op[1] = operation(OP_FEEDBACK, 2'd0, 2'd1, 1'b1, 1'b1, 1'b0);
                end
                if (t == 5'd10) begin
                    mac_op[0] = operation(OP_FEEDBACK, 2'd0, 2'd2, 1'b1, 1'b1, 1'b0);
                end
                if (t == 5'd12) begin
                    pack = 1'b1;
                end
            end else if (k != 2'd0 && t == 5'd10) begin
                mac_op[0] = operation(OP_FEEDBACK, 2'd0, 2'd0, 1'b1, 1'b1, 1'b0);
                if (k == 2'd2) begin
                    mac_op[1] = operation(OP_FEEDBACK, 2'd0, 2'd1, 1'b1, 1'b1, 1'b0);
                end
            end

            // reflection of the columns to the right
            case (rows)
                3'd4: begin
                    case (t)
                        5'd14, 5'd15: begin
                            dot_cycle = 1'b1;
                            dot_column = 2'd1;
                        end
                        5'd16, 5'd17: begin
                            dot_cycle = 1'b1;
                            dot_column = 2'd2;
                        end
                        5'd18, 5'd19: begin
                            update_cycle = 1'b1;
                            dot_column = 2'd1;
                        end
                        5'd20, 5'd21: begin
                            dot_cycle = 1'b1;
                            dot_column = 2'd3;
                        end
                        5'd22, 5'd23: begin
                            update_cycle = 1'b1;
                            dot_column = 2'd2;
                        end
                        5'd24, 5'd25: begin
                            update_cycle = 1'b1;
                            dot_column = 2'd3;
                        end
                        default: begin
                        end
                    endcase
                    dot_first_half = !t[0];
                    update_first_half = !t[0];
                end
                3'd3: begin
                    case (t)
                        5'd14, 5'd15: begin
                            dot_cycle = 1'b1;
                            dot_column = 2'd2;
                        end
                        5'd16, 5'd17: begin
                            dot_cycle = 1'b1;
                            dot_column = 2'd3;
                        end
                        5'd18, 5'd19: begin
                            update_cycle = 1'b1;
                            dot_column = 2'd2;
                        end
                        5'd20, 5'd21: begin
                            update_cycle = 1'b1;
                            dot_column = 2'd3;
                        end
                        default: begin
                        end
                    endcase
                    dot_first_half = !t[0];
                    update_first_half = !t[0];
                end
                3'd2: begin
                    dot_cycle = (t == 5'd14);
                    update_cycle = (t == 5'd16);
                    dot_column = 2'd3;
                    dot_first_half = 1'b1;
                    update_first_half = 1'b1;
                end
                default: begin
                end
            endcase

            if (dot_cycle && rows == 3'd2) begin
                mac_op[0] = operation(OP_DOT, 2'd0, dot_column, 1'b1, 1'b1, 1'b1);
                mac_op[1] = operation(OP_DOT, 2'd1, dot_column, 1'b1, 1'b0, 1'b1);
            end else if (dot_cycle && dot_first_half) begin
                mac_op[0] = operation(OP_DOT, 2'd0, dot_column, 1'b1, 1'b0, 1'b0);
                mac_op[1] = operation(OP_DOT, 2'd2, dot_column, 1'b1, 1'b0, 1'b1);
            end else if (dot_cycle) begin
                mac_op[0] = operation(OP_DOT, 2'd1, dot_column, 1'b0, 1'b1, 1'b1);
                if (rows == 3'd4) begin
                    mac_op[1] = operation(OP_DOT, 2'd3, dot_column, 1'b0, 1'b0, 1'b1);
                end
            end
            if (update_cycle && update_first_half) begin
                mac_op[0] = operation(OP_UPDATE, 2'd0, dot_column, 1'b1, 1'b1, 1'b0);
                mac_op[1] = operation(OP_UPDATE, 2'd1, dot_column, 1'b1, 1'b1, 1'b0);
            end else if (update_cycle) begin
                mac_op[0] = operation(OP_UPDATE, 2'd2, dot_column, 1'b1, 1'b1, 1'b0);
                if (rows == 3'd4) begin
                    mac_op[1] = operation(OP_UPDATE, 2'd3, dot_column, 1'b1, 1'b1, 1'b0);
                end
            end
        end
    end

    // context state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 1'b0;
            running <= 2'b00;
            step[0] <= 2'd0;
            step[1] <= 2'd0;
            phase[0] <= 5'd0;
            phase[1] <= 5'd0;
            load_turn <= 1'b0;
        end else begin
            slot <= !slot;
            if (load) begin
                running[slot] <= 1'b1;
                step[slot] <= 2'd0;
                phase[slot] <= 5'd0;
                load_turn <= !load_turn;
            end else if (active) begin
                if (t != last_phase) begin
                    phase[slot] <= t + 5'd1;
                end else begin
                    phase[slot] <= 5'd0;
                    step[slot] <= k + 2'd1;
                    if (k == 2'd3) begin
                        running[slot] <= 1'b0;
                    end
                end
            end
            if (!enable) begin
                load_turn <= 1'b0;
            end
        end
    end

endmodule
