module thp_update_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        upd_valid,
    input  logic [63:0] upd_data,
    output logic        upd_ready,

    input  logic        start,
    input  logic [10:0] tone_count,

    output logic        beat_valid,
    output logic [63:0] beat_data,
    input  logic        beat_ready
);

    logic             data_clk;
    logic             data_enable;

    logic             input_valid;
    logic [63:0]      input_data;
    logic             ready_sent;
    logic             take;
    logic [12:0]      beats_remaining;
    logic [12:0]      remaining_after_take;
    logic [8:0]       stored;
    logic [7:0]       write_pointer;
    logic [7:0]       read_pointer;
    logic             read_wanted;
    logic             read;
    logic             read_sent;
    logic             capture_valid;
    logic [63:0]      capture_data;
    logic [63:0]      read_data;

    logic [1:0][63:0] out_data;
    logic [1:0]       out_count;
    logic             out_write_pointer;
    logic             out_read_pointer;
    logic             pop;

    // data registers run only while beats can arrive or move
    assign data_enable = upd_ready | read_sent | capture_valid;

    thp_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (test_mode | scan_en),
        .gated_clk   (data_clk)
    );

    // input port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            ready_sent <= 1'b0;
        end else begin
            input_valid <= upd_valid;
            ready_sent <= upd_ready;
        end
    end

    always_ff @(posedge data_clk) begin
        input_data <= upd_data;
    end

    // a beat moved at the pins in the previous cycle
    assign take = input_valid & ready_sent;

    // writes take every beat at once, and reads use the cycles between
    assign read_wanted = (stored != 9'd0) & (({1'b0, out_count} + {2'd0, capture_valid} + {2'd0, read_sent}) < 3'd2);
    assign read = read_wanted & ~take;

    thp_sram_256x64 u_sram (
        .clk          (clk),
        .enable       (take | read),
        .write_enable (take),
        .address      (take ? write_pointer : read_pointer),
        .write_data   (input_data),
        .write_mask   ({64{1'b1}}),
        .read_data    (read_data)
    );

    // beats expected and room
    assign remaining_after_take = beats_remaining - {12'd0, take};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_remaining <= '0;
            stored <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
            upd_ready <= 1'b0;
        end else begin
            if (start) begin
                beats_remaining <= {tone_count, 2'b00} + {1'b0, tone_count, 1'b0};
            end else begin
                beats_remaining <= remaining_after_take;
            end
            stored <= stored + {8'd0, take} - {8'd0, read};
            if (take) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 8'd1;
            end
            // a beat may still arrive in this cycle and the next, and a read that waits for a write gets the
            // cycle after next
            upd_ready <= (remaining_after_take > {12'd0, upd_ready}) & (stored <= 9'd253) & ~(read_wanted & take & upd_ready);
        end
    end

    // read capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sent <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_sent <= read;
            capture_valid <= read_sent;
        end
    end

    always_ff @(posedge data_clk) begin
        capture_data <= read_data;
    end

    // two-word output buffer
    assign beat_valid = out_count != 2'd0;
    assign beat_data = out_data[out_read_pointer];
    assign pop = beat_valid & beat_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count <= '0;
            out_write_pointer <= 1'b0;
            out_read_pointer <= 1'b0;
        end else begin
            out_count <= out_count + {1'b0, capture_valid} - {1'b0, pop};
            if (capture_valid) begin
                out_write_pointer <= ~out_write_pointer;
            end
            if (pop) begin
                out_read_pointer <= ~out_read_pointer;
            end
        end
    end

    always_ff @(posedge data_clk) begin
        if (capture_valid) begin
            out_data[out_write_pointer] <= capture_data;
        end
    end

endmodule
