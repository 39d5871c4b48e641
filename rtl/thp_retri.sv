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

    thp_clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (active),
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
    typedef enum logic [1:0] {
        BUFFER_EMPTY,
        BUFFER_FILLING,
        BUFFER_SORTING,
        BUFFER_READY
    } buffer_state_t;

    buffer_state_t buffer_state;
    logic [2:0]    beat_number;
    logic [383:0]  buffer;
    logic [9:0]    buffer_tone;
    logic          sort_start;
    logic          sort_done;
    logic [3:0]    element_index;
    logic [7:0]    sorted_order;
    logic [15:0]   column_shift;
    logic          load;
    logic          beat_taken;

    assign beat_ready = (buffer_state == BUFFER_FILLING);
    assign beat_taken = beat_valid && beat_ready;
    assign sort_start = beat_taken && (beat_number == 3'd5);

    always_ff @(posedge clk) begin
        if (beat_taken) begin
            buffer[64 * beat_number +: 64] <= beat_data;
        end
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
                        if (load) begin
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
        .element_index (element_index),
        .element       (buffer[24 * element_index +: 24]),
        .done          (sort_done),
        .order         (sorted_order),
        .column_shift  (column_shift)
    );

    // sequencer and arithmetic
    logic       slot;
    logic [1:0] step [2];
    mac_op_t    mac_op [2];
    logic       rsqrt_issue;
    logic       measure;
    logic       pack;
    logic [1:0] pending;
    logic [9:0] tone [2];
    logic       send_turn;
    logic [2:0] send_word;
    logic [63:0] word_data;

    thp_retri_sequencer u_sequencer (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (running),
        .input_ready (buffer_state == BUFFER_READY),
        .set_free    (~pending),
        .slot        (slot),
        .step        (step),
        .mac_op      (mac_op),
        .rsqrt_issue (rsqrt_issue),
        .measure     (measure),
        .load        (load),
        .pack        (pack)
    );

    thp_retri_datapath u_datapath (
        .clk             (clk),
        .rst_n           (rst_n),
        .slot            (slot),
        .step            (step),
        .mac_op          (mac_op),
        .rsqrt_issue     (rsqrt_issue),
        .measure         (measure),
        .load            (load),
        .pack            (pack),
        .matrix_in       (buffer),
        .order_in        (sorted_order),
        .column_shift_in (column_shift),
        .word_context    (send_turn),
        .word_number     (send_word),
        .word_data       (word_data),
        .saturated       (saturated),
        .zero_diagonal   (zero_diagonal)
    );

    always_ff @(posedge clk) begin
        if (load) begin
            tone[slot] <= buffer_tone;
        end
    end

    // coefficient words, in tone order
    logic [1:0] send_lane;
    logic       word_taken;

    assign send_lane = tone[send_turn][1:0];
    assign coef_row = tone[send_turn][9:2];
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
