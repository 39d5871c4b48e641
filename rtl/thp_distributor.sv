module thp_distributor #(
    parameter int LANE_INTERVAL = thp_pkg::LANE_INTERVAL,
    parameter int TONES = thp_pkg::TONES
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tone_in_valid,
    input  logic        tone_in_sos,
    input  logic [9:0]  tone_in_index,
    input  logic [95:0] tone_in_data,

    output logic        symbol_start,
    input  logic        tone_set,
    input  logic        tone_zero,
    input  logic        set_flip,
    output logic        tone_dropped,

    output logic        bitload_read,
    output logic [9:0]  bitload_address,
    input  logic [31:0] bitload_data,

    output logic [3:0]  lane_in_valid,
    output logic        lane_in_sos,
    output logic [9:0]  lane_in_index,
    output logic [95:0] lane_in_data,
    output logic [15:0] lane_in_bitload,
    output logic        lane_in_set,
    output logic        coef_refresh,
    output logic        coef_active_set
);

    logic            input_valid;
    logic            input_sos;
    logic [9:0]      input_index;
    logic [95:0]     input_data;
    logic [1:0]      input_lane;
    logic [3:0][3:0] lane_wait;
    logic            in_range;
    logic            interval_met;
    logic            accept;

    logic            stage2_valid;
    logic            stage2_refresh;
    logic [1:0]      stage2_lane;
    logic            stage2_sos;
    logic [9:0]      stage2_index;
    logic [95:0]     stage2_data;
    logic            stage2_set;

    logic            stage3_valid;
    logic            stage3_refresh;
    logic [1:0]      stage3_lane;
    logic            stage3_sos;
    logic [9:0]      stage3_index;
    logic [95:0]     stage3_data;
    logic            stage3_set;

    // input port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= tone_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_sos <= tone_in_sos;
        input_index <= tone_in_index;
        input_data <= tone_in_data;
    end

    // input contract
    assign input_lane = input_index[1:0];
    assign in_range = input_index < 10'(TONES);
    assign interval_met = lane_wait[input_lane] == 4'd0;
    assign accept = input_valid & in_range & interval_met;

    // a lane takes its next tone LANE_INTERVAL cycles after an accepted one at the earliest
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_wait <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (accept && input_lane == 2'(lane)) begin
                    lane_wait[lane] <= 4'(LANE_INTERVAL - 1);
                end else if (lane_wait[lane] != 4'd0) begin
                    lane_wait[lane] <= lane_wait[lane] - 4'd1;
                end
            end
        end
    end

    // every valid tone with sos starts a symbol, dropped or not
    assign symbol_start = input_valid & input_sos;

    assign bitload_read = accept;
    assign bitload_address = input_index;

    // stage 2, bit-load read in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_refresh <= 1'b0;
            tone_dropped <= 1'b0;
        end else begin
            stage2_valid <= accept;
            stage2_refresh <= set_flip;
            tone_dropped <= input_valid & ~accept;
        end
    end

    always_ff @(posedge clk) begin
        stage2_lane <= input_lane;
        stage2_sos <= input_sos;
        stage2_index <= input_index;
        stage2_set <= tone_set;
        if (tone_zero) begin
            stage2_data <= '0;
        end else begin
            stage2_data <= input_data;
        end
    end

    // stage 3, bit-load word captured
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_refresh <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_refresh <= stage2_refresh;
        end
    end

    always_ff @(posedge clk) begin
        stage3_lane <= stage2_lane;
        stage3_sos <= stage2_sos;
        stage3_index <= stage2_index;
        stage3_data <= stage2_data;
        stage3_set <= stage2_set;
    end

    // lane bus
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_in_valid <= '0;
            coef_refresh <= 1'b0;
            coef_active_set <= 1'b0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                lane_in_valid[lane] <= stage3_valid & (stage3_lane == 2'(lane));
            end
            coef_refresh <= stage3_refresh;
            if (stage3_refresh) begin
                coef_active_set <= stage3_set;
            end
        end
    end

    always_ff @(posedge clk) begin
        lane_in_sos <= stage3_sos;
        lane_in_index <= stage3_index;
        lane_in_data <= stage3_data;
        lane_in_set <= stage3_set;
        if (stage3_set) begin
            lane_in_bitload <= bitload_data[31:16];
        end else begin
            lane_in_bitload <= bitload_data[15:0];
        end
    end

endmodule
