module thp_retri
    import thp_retri_pkg::*;
(
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        start,
    input  logic [9:0]  first_tone,
    input  logic [10:0] tone_count,

    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    output logic        beat_ready,

    output logic [3:0]  coef_valid,
    output logic [7:0]  coef_row,
    output logic [2:0]  coef_word,
    output logic [63:0] coef_data,
    input  logic [3:0]  coef_ready,

    output logic        busy,
    output logic        saturated,
    output logic        zero_diagonal
);

    // ungated control
    logic        active;
    logic        launch;
    logic        finished;
    logic [9:0]  launch_tone;
    logic [10:0] launch_count;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            launch <= 1'b0;
            launch_tone <= 10'd0;
            launch_count <= 11'd0;
        end else begin
            launch <= start;
            if (start) begin
                active <= 1'b1;
                launch_tone <= first_tone;
                launch_count <= tone_count;
            end else if (finished) begin
                active <= 1'b0;
            end
        end
    end

    assign busy = active;

    logic clk;

    // the clock also runs while the reset is asserted, so that the gated registers see
    // clock edges under reset as the ungated ones do; a register whose asynchronous reset
    // is held from power-up without an edge otherwise keeps its start value in simulation
    thp_clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (active || !rst_n),
        .test_enable (test_mode || scan_en),
        .gated_clk   (clk)
    );

    // tone bookkeeping
    logic        running;
    logic [10:0] fill_remaining;
    logic [10:0] send_remaining;
    logic [9:0]  fill_tone;

    assign finished = running && (send_remaining == 11'd0);

    // input buffer
    typedef enum logic [2:0] {
        BUFFER_EMPTY,
        BUFFER_FILLING,
        BUFFER_SORTING,
        BUFFER_READY,
        BUFFER_LOADING
    } buffer_state_t;

    buffer_state_t buffer_state;
    logic [2:0]    beat_number;
    logic [383:0]  buffer;
    logic [9:0]    buffer_tone;
    logic          sort_start;
    logic          sort_done;
    logic          sort_request;
    logic [2:0]    sort_index;
    logic          sort_issue;
    logic [21:0]   sort_flags;
    logic          sort_flags_valid;
    logic [1:0]    sort_flags_line;
    logic          sort_valid;
    logic [1:0]    sort_line;
    logic [24:0]   sort_sum;
    logic [7:0]    sorted_order;
    logic [15:0]   column_shift;
    logic          load_start;
    logic          load_last;
    logic          beat_taken;

    assign beat_ready = (buffer_state == BUFFER_FILLING);
    assign beat_taken = beat_valid && beat_ready;
    assign sort_start = beat_taken && (beat_number == 3'd5);

    for (genvar beat = 0; beat < 6; beat++) begin : g_beat
        logic        gated;
        logic [63:0] value;

        thp_clock_gate u_gate (
            .clk         (clk),
            .enable      (beat_taken && beat_number == 3'(beat)),
            .test_enable (test_mode || scan_en),
            .gated_clk   (gated)
        );

        always_ff @(posedge gated) begin
            value <= beat_data;
        end

        assign buffer[64 * beat +: 64] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            fill_remaining <= 11'd0;
            fill_tone <= 10'd0;
            buffer_state <= BUFFER_EMPTY;
            beat_number <= 3'd0;
            buffer_tone <= 10'd0;
        end else begin
            if (launch) begin
                running <= 1'b1;
                fill_remaining <= launch_count;
                fill_tone <= launch_tone;
                buffer_state <= BUFFER_FILLING;
                beat_number <= 3'd0;
            end else begin
                if (finished) begin
                    running <= 1'b0;
                end
                case (buffer_state)
                    BUFFER_FILLING: begin
                        if (beat_taken) begin
                            beat_number <= beat_number + 3'd1;
                            if (beat_number == 3'd5) begin
                                beat_number <= 3'd0;
                                buffer_state <= BUFFER_SORTING;
                                buffer_tone <= fill_tone;
                                fill_tone <= (fill_tone == 10'(thp_pkg::TONES - 1)) ? 10'd0 : fill_tone + 10'd1;
                                fill_remaining <= fill_remaining - 11'd1;
                            end
                        end
                    end
                    BUFFER_SORTING: begin
                        if (sort_done) begin
                            buffer_state <= BUFFER_READY;
                        end
                    end
                    BUFFER_READY: begin
                        if (load_start) begin
                            buffer_state <= BUFFER_LOADING;
                        end
                    end
                    BUFFER_LOADING: begin
                        if (load_last) begin
                            buffer_state <= (fill_remaining != 11'd0) ? BUFFER_FILLING : BUFFER_EMPTY;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    thp_norm_sort u_norm_sort (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (sort_start),
        .request       (sort_request),
        .request_index (sort_index),
        .issued        (sort_issue),
        .flags_valid   (sort_flags_valid),
        .flags_line    (sort_flags_line),
        .issued_flags  (sort_flags),
        .sum_valid     (sort_valid),
        .sum_line      (sort_line),
        .sum           (sort_sum),
        .done          (sort_done),
        .order         (sorted_order),
        .column_shift  (column_shift)
    );

    // sequencer and arithmetic
    logic       slot;
    logic [1:0] step;
    mac_op_t    mac_op [2];
    logic       step_start;
    logic       pack;
    mac_op_t    unit_op [2];
    logic       unit_slot [2];
    logic [1:0] unit_step [2];
    logic       unit_step_start [2];
    mac_op_t    program_op [2];
    logic       program_slot;
    logic       program_step_start;
    logic [1:0] pending;
    logic [9:0] tone [2];
    logic [9:0] set_tone [2];
    logic       send_turn;
    logic [2:0] send_word;
    logic [63:0] word_data;

    thp_retri_sequencer u_sequencer (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (running),
        .input_ready  (buffer_state == BUFFER_READY),
        .set_free     (~pending),
        .sort_request (sort_request),
        .sort_index   (sort_index),
        .sort_issue       (sort_issue),
        .issue_slot       (slot),
        .issue_step       (step),
        .issue_op         (mac_op),
        .issue_step_start (step_start),
        .issue_load_start (load_start),
        .issue_load_last  (load_last),
        .issue_pack       (pack),
        .unit_op          (unit_op),
        .unit_slot        (unit_slot),
        .unit_step        (unit_step),
        .unit_step_start  (unit_step_start),
        .program_op         (program_op),
        .program_slot       (program_slot),
        .program_step_start (program_step_start)
    );

    thp_retri_datapath u_datapath (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_mode || scan_en),
        .slot            (slot),
        .step            (step),
        .mac_op          (mac_op),
        .step_start      (step_start),
        .load_start      (load_start),
        .pack            (pack),
        .unit_op         (unit_op),
        .unit_slot       (unit_slot),
        .unit_step       (unit_step),
        .unit_step_start (unit_step_start),
        .program_op         (program_op),
        .program_slot       (program_slot),
        .program_step_start (program_step_start),
        .matrix_in       (buffer),
        .order_in        (sorted_order),
        .column_shift_in (column_shift),
        .sort_flags      (sort_flags),
        .sort_flags_valid (sort_flags_valid),
        .sort_flags_line (sort_flags_line),
        .sort_valid      (sort_valid),
        .sort_line       (sort_line),
        .sort_sum        (sort_sum),
        .word_context    (send_turn),
        .word_number     (send_word),
        .word_data       (word_data),
        .saturated       (saturated),
        .zero_diagonal   (zero_diagonal)
    );

    always_ff @(posedge clk) begin
        if (load_start) begin
            tone[slot] <= buffer_tone;
        end
        if (pack) begin
            set_tone[slot] <= tone[slot];
        end
    end

    // coefficient words, in tone order
    logic [1:0] send_lane;
    logic       word_taken;

    assign send_lane = set_tone[send_turn][1:0];
    assign coef_row = set_tone[send_turn][9:2];
    assign coef_word = send_word;
    assign coef_data = word_data;
    assign word_taken = pending[send_turn] && coef_ready[send_lane];

    always_comb begin
        coef_valid = 4'b0000;
        coef_valid[send_lane] = pending[send_turn];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 2'b00;
            send_turn <= 1'b0;
            send_word <= 3'd0;
            send_remaining <= 11'd0;
        end else begin
            if (launch) begin
                pending <= 2'b00;
                send_turn <= 1'b0;
                send_word <= 3'd0;
                send_remaining <= launch_count;
            end else begin
                if (pack) begin
                    pending[slot] <= 1'b1;
                end
                if (word_taken) begin
                    send_word <= send_word + 3'd1;
                    if (send_word == 3'd5) begin
                        send_word <= 3'd0;
                        pending[send_turn] <= 1'b0;
                        send_turn <= !send_turn;
                        send_remaining <= send_remaining - 11'd1;
                    end
                end
            end
        end
    end

endmodule
