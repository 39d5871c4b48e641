module thp_lane #(
    parameter int LANE_MACS = thp_pkg::LANE_MACS
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic        lane_in_valid,
    input  logic        lane_in_sos,
    input  logic [9:0]  lane_in_index,
    input  logic [95:0] lane_in_data,
    input  logic [15:0] lane_in_bitload,
    input  logic        lane_in_set,
    output logic        lane_out_valid,
    output logic        lane_out_sos,
    output logic [9:0]  lane_out_index,
    output logic [95:0] lane_out_data,
    input  logic        coef_valid,
    input  logic [7:0]  coef_row,
    input  logic [2:0]  coef_word,
    input  logic [63:0] coef_data,
    output logic        coef_ready,
    input  logic        coef_active_set,
    input  logic        coef_refresh,
    output logic        coef_write_busy,
    output logic        coef_copy_busy
);

    logic         lane_rst_n;
    logic [30:1]  tone_at;
    logic         datapath_enable;
    logic         gated_clk;
    logic         copy_active;
    logic         tone_sos;
    logic [9:0]   tone_index;
    logic [95:0]  tone_data;
    logic [15:0]  tone_bitload;
    logic         tone_set;
    logic [10:0]  tag_middle;
    logic [10:0]  tag_late;
    logic         sram_enable;
    logic         sram_write;
    logic [9:0]   sram_address;
    logic [191:0] sram_write_data;
    logic [191:0] sram_read_data;
    logic [191:0] read_word;
    logic [19:0]  y0;
    logic [19:0]  y1;
    logic [19:0]  y2;
    logic [19:0]  y3;
    logic [31:0]  dot_a;
    logic [47:0]  dot_b_first;
    logic [57:0]  product_a;
    logic [215:0] reflection;

    // scan chains are stitched in the netlist
    assign scan_out = 4'd0;

    thp_reset_sync u_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (lane_rst_n)
    );

    // tone position, bit n is high n cycles after lane_in_valid
    always_ff @(posedge clk_core or negedge lane_rst_n) begin
        if (!lane_rst_n)
            tone_at <= '0;
        else
            tone_at <= {tone_at[29:1], lane_in_valid};
    end

    assign lane_out_valid = tone_at[30];

    // datapath clock gate
    assign datapath_enable = (|tone_at[28:3]) | copy_active;

    thp_clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (datapath_enable),
        .test_enable (test_mode | scan_en),
        .gated_clk   (gated_clk)
    );

    // input registers
    always_ff @(posedge clk_core) begin
        if (lane_in_valid) begin
            tone_sos <= lane_in_sos;
            tone_index <= lane_in_index;
            tone_data <= lane_in_data;
            tone_bitload <= lane_in_bitload;
            tone_set <= lane_in_set;
        end
    end

    // index and start of symbol
    always_ff @(posedge gated_clk) begin
        if (tone_at[9])
            tag_middle <= {tone_sos, tone_index};
        if (tone_at[18])
            tag_late <= tag_middle;
        if (tone_at[27])
            {lane_out_sos, lane_out_index} <= tag_late;
    end

    // coefficient store
    thp_lane_store u_store (
        .clk             (clk_core),
        .gated_clk       (gated_clk),
        .rst_n           (lane_rst_n),
        .read_first      (tone_at[1]),
        .read_second     (tone_at[2]),
        .tone_set        (tone_set),
        .tone_row        (tone_index[9:2]),
        .coef_valid      (coef_valid),
        .coef_row        (coef_row),
        .coef_word       (coef_word),
        .coef_data       (coef_data),
        .coef_ready      (coef_ready),
        .coef_active_set (coef_active_set),
        .coef_refresh    (coef_refresh),
        .coef_write_busy (coef_write_busy),
        .coef_copy_busy  (coef_copy_busy),
        .copy_active     (copy_active),
        .sram_enable     (sram_enable),
        .sram_write      (sram_write),
        .sram_address    (sram_address),
        .sram_write_data (sram_write_data),
        .sram_read_data  (sram_read_data),
        .read_word       (read_word)
    );

    thp_sram_1024x64 u_sram0 (
        .clk          (clk_core),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   (sram_write_data[63:0]),
        .write_mask   ({64{1'b1}}),
        .read_data    (sram_read_data[63:0])
    );

    thp_sram_1024x64 u_sram1 (
        .clk          (clk_core),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   (sram_write_data[127:64]),
        .write_mask   ({64{1'b1}}),
        .read_data    (sram_read_data[127:64])
    );

    thp_sram_1024x64 u_sram2 (
        .clk          (clk_core),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   (sram_write_data[191:128]),
        .write_mask   ({64{1'b1}}),
        .read_data    (sram_read_data[191:128])
    );

    // permute, feedback and the first reflection's dot product
    thp_lane_feedback #(
        .LANE_MACS (LANE_MACS)
    ) u_feedback (
        .clk          (gated_clk),
        .tone_at      (tone_at[15:4]),
        .read_word    (read_word),
        .tone_data    (tone_data),
        .tone_bitload (tone_bitload),
        .y0           (y0),
        .y1           (y1),
        .y2           (y2),
        .y3           (y3),
        .dot_a        (dot_a),
        .dot_b_first  (dot_b_first),
        .product_a    (product_a),
        .reflection   (reflection)
    );

    // remaining reflections and the output saturation
    thp_lane_reflect #(
        .LANE_MACS (LANE_MACS)
    ) u_reflect (
        .clk         (gated_clk),
        .tone_at     (tone_at[28:13]),
        .reflection  (reflection),
        .y0          (y0),
        .y1          (y1),
        .y2          (y2),
        .y3          (y3),
        .dot_a       (dot_a),
        .dot_b_first (dot_b_first),
        .product_a   (product_a),
        .result      (lane_out_data)
    );

endmodule
