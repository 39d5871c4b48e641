module thp_top (
    input  logic        clk_core,
    input  logic        clk_reg,
    input  logic        rst_core_n,
    input  logic        rst_reg_n,

    input  logic        tone_in_valid,
    input  logic        tone_in_sos,
    input  logic [9:0]  tone_in_index,
    input  logic [95:0] tone_in_data,

    output logic        tone_out_valid,
    output logic        tone_out_sos,
    output logic [9:0]  tone_out_index,
    output logic [95:0] tone_out_data,

    input  logic        upd_valid,
    input  logic [63:0] upd_data,
    output logic        upd_ready,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    logic             core_rst_n;
    logic             reg_rst_n;

    logic             request;
    logic             request_we;
    logic [11:0]      request_address;
    logic [15:0]      request_wdata;
    logic             acknowledge;
    logic [31:0]      read_data;

    logic             symbol_start;
    logic             tone_set;
    logic             tone_zero;
    logic             set_flip;
    logic             tone_dropped;
    logic             active_set;

    logic             tone_read;
    logic [9:0]       tone_address;
    logic [31:0]      tone_word;
    logic             table_request;
    logic             table_write;
    logic [9:0]       table_address;
    logic [15:0]      table_wdata;
    logic             table_grant;
    logic [31:0]      table_read_data;
    logic             table_copy_busy;

    logic [3:0]       lane_in_valid;
    logic             lane_in_sos;
    logic [9:0]       lane_in_index;
    logic [95:0]      lane_in_data;
    logic [15:0]      lane_in_bitload;
    logic             lane_in_set;
    logic             coef_refresh;
    logic             coef_active_set;

    logic [3:0]       lane_out_valid;
    logic [3:0]       lane_out_sos;
    logic [3:0][9:0]  lane_out_index;
    logic [3:0][95:0] lane_out_data;

    logic             update_start;
    logic [9:0]       update_first;
    logic [10:0]      update_count;
    logic             beat_valid;
    logic [63:0]      beat_data;
    logic             beat_ready;

    logic             retri_busy;
    logic             retri_saturated;
    logic             retri_zero_diagonal;
    logic [3:0]       coef_valid;
    logic [7:0]       coef_row;
    logic [2:0]       coef_word;
    logic [63:0]      coef_data;
    logic [3:0]       coef_ready;
    logic [3:0]       coef_write_busy;
    logic [3:0]       coef_copy_busy;

    // resets
    thp_reset_sync u_core_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    thp_reset_sync u_reg_reset_sync (
        .clk        (clk_reg),
        .rst_n      (rst_reg_n),
        .test_mode  (test_mode),
        .rst_sync_n (reg_rst_n)
    );

    // register port
    // reg_wdata[31:16] is left unread because no register has writable bits above 15
    thp_reg_front u_reg_front (
        .clk             (clk_reg),
        .rst_n           (reg_rst_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata[15:0]),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .request         (request),
        .request_we      (request_we),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .read_data       (read_data)
    );

    thp_reg_bank u_reg_bank (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .request             (request),
        .request_we          (request_we),
        .request_address     (request_address),
        .request_wdata       (request_wdata),
        .acknowledge         (acknowledge),
        .read_data           (read_data),
        .symbol_start        (symbol_start),
        .tone_dropped        (tone_dropped),
        .tone_set            (tone_set),
        .tone_zero           (tone_zero),
        .set_flip            (set_flip),
        .active_set          (active_set),
        .table_request       (table_request),
        .table_write         (table_write),
        .table_address       (table_address),
        .table_wdata         (table_wdata),
        .table_grant         (table_grant),
        .table_read_data     (table_read_data),
        .table_copy_busy     (table_copy_busy),
        .update_start        (update_start),
        .update_first        (update_first),
        .update_count        (update_count),
        .retri_busy          (retri_busy),
        .retri_saturated     (retri_saturated),
        .retri_zero_diagonal (retri_zero_diagonal),
        .lane_write_busy     (coef_write_busy),
        .lane_copy_busy      (coef_copy_busy)
    );

    // tone path
    thp_distributor u_distributor (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .tone_in_valid   (tone_in_valid),
        .tone_in_sos     (tone_in_sos),
        .tone_in_index   (tone_in_index),
        .tone_in_data    (tone_in_data),
        .symbol_start    (symbol_start),
        .tone_set        (tone_set),
        .tone_zero       (tone_zero),
        .set_flip        (set_flip),
        .tone_dropped    (tone_dropped),
        .bitload_read    (tone_read),
        .bitload_address (tone_address),
        .bitload_data    (tone_word),
        .lane_in_valid   (lane_in_valid),
        .lane_in_sos     (lane_in_sos),
        .lane_in_index   (lane_in_index),
        .lane_in_data    (lane_in_data),
        .lane_in_bitload (lane_in_bitload),
        .lane_in_set     (lane_in_set),
        .coef_refresh    (coef_refresh),
        .coef_active_set (coef_active_set)
    );

    thp_bitload_table u_bitload_table (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .tone_read      (tone_read),
        .tone_address   (tone_address),
        .tone_word      (tone_word),
        .access_request (table_request),
        .access_write   (table_write),
        .access_address (table_address),
        .access_wdata   (table_wdata),
        .access_grant   (table_grant),
        .read_data      (table_read_data),
        .active_set     (active_set),
        .copy_start     (set_flip),
        .copy_busy      (table_copy_busy)
    );

    // lanes, tone t in lane t mod 4
    thp_lane u_lane0 (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0]),
        .lane_in_valid   (lane_in_valid[0]),
        .lane_in_sos     (lane_in_sos),
        .lane_in_index   (lane_in_index),
        .lane_in_data    (lane_in_data),
        .lane_in_bitload (lane_in_bitload),
        .lane_in_set     (lane_in_set),
        .lane_out_valid  (lane_out_valid[0]),
        .lane_out_sos    (lane_out_sos[0]),
        .lane_out_index  (lane_out_index[0]),
        .lane_out_data   (lane_out_data[0]),
        .coef_valid      (coef_valid[0]),
        .coef_row        (coef_row),
        .coef_word       (coef_word),
        .coef_data       (coef_data),
        .coef_ready      (coef_ready[0]),
        .coef_active_set (coef_active_set),
        .coef_refresh    (coef_refresh),
        .coef_write_busy (coef_write_busy[0]),
        .coef_copy_busy  (coef_copy_busy[0])
    );

    thp_lane u_lane1 (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4]),
        .lane_in_valid   (lane_in_valid[1]),
        .lane_in_sos     (lane_in_sos),
        .lane_in_index   (lane_in_index),
        .lane_in_data    (lane_in_data),
        .lane_in_bitload (lane_in_bitload),
        .lane_in_set     (lane_in_set),
        .lane_out_valid  (lane_out_valid[1]),
        .lane_out_sos    (lane_out_sos[1]),
        .lane_out_index  (lane_out_index[1]),
        .lane_out_data   (lane_out_data[1]),
        .coef_valid      (coef_valid[1]),
        .coef_row        (coef_row),
        .coef_word       (coef_word),
        .coef_data       (coef_data),
        .coef_ready      (coef_ready[1]),
        .coef_active_set (coef_active_set),
        .coef_refresh    (coef_refresh),
        .coef_write_busy (coef_write_busy[1]),
        .coef_copy_busy  (coef_copy_busy[1])
    );

    thp_lane u_lane2 (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .lane_in_valid   (lane_in_valid[2]),
        .lane_in_sos     (lane_in_sos),
        .lane_in_index   (lane_in_index),
        .lane_in_data    (lane_in_data),
        .lane_in_bitload (lane_in_bitload),
        .lane_in_set     (lane_in_set),
        .lane_out_valid  (lane_out_valid[2]),
        .lane_out_sos    (lane_out_sos[2]),
        .lane_out_index  (lane_out_index[2]),
        .lane_out_data   (lane_out_data[2]),
        .coef_valid      (coef_valid[2]),
        .coef_row        (coef_row),
        .coef_word       (coef_word),
        .coef_data       (coef_data),
        .coef_ready      (coef_ready[2]),
        .coef_active_set (coef_active_set),
        .coef_refresh    (coef_refresh),
        .coef_write_busy (coef_write_busy[2]),
        .coef_copy_busy  (coef_copy_busy[2])
    );

    thp_lane u_lane3 (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .lane_in_valid   (lane_in_valid[3]),
        .lane_in_sos     (lane_in_sos),
        .lane_in_index   (lane_in_index),
        .lane_in_data    (lane_in_data),
        .lane_in_bitload (lane_in_bitload),
        .lane_in_set     (lane_in_set),
        .lane_out_valid  (lane_out_valid[3]),
        .lane_out_sos    (lane_out_sos[3]),
        .lane_out_index  (lane_out_index[3]),
        .lane_out_data   (lane_out_data[3]),
        .coef_valid      (coef_valid[3]),
        .coef_row        (coef_row),
        .coef_word       (coef_word),
        .coef_data       (coef_data),
        .coef_ready      (coef_ready[3]),
        .coef_active_set (coef_active_set),
        .coef_refresh    (coef_refresh),
        .coef_write_busy (coef_write_busy[3]),
        .coef_copy_busy  (coef_copy_busy[3])
    );

    // the flow stitches the chains of the top's own flops to these outputs
    assign scan_out[19:16] = 4'd0;

    thp_merge u_merge (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .lane_out_valid (lane_out_valid),
        .lane_out_sos   (lane_out_sos),
        .lane_out_index (lane_out_index),
        .lane_out_data  (lane_out_data),
        .tone_out_valid (tone_out_valid),
        .tone_out_sos   (tone_out_sos),
        .tone_out_index (tone_out_index),
        .tone_out_data  (tone_out_data)
    );

    // channel update
    thp_update_fifo u_update_fifo (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .upd_valid  (upd_valid),
        .upd_data   (upd_data),
        .upd_ready  (upd_ready),
        .start      (update_start),
        .tone_count (update_count),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_ready (beat_ready)
    );

    thp_retri u_retri (
        .clk_core      (clk_core),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .start         (update_start),
        .first_tone    (update_first),
        .tone_count    (update_count),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_ready    (beat_ready),
        .coef_valid    (coef_valid),
        .coef_row      (coef_row),
        .coef_word     (coef_word),
        .coef_data     (coef_data),
        .coef_ready    (coef_ready),
        .busy          (retri_busy),
        .saturated     (retri_saturated),
        .zero_diagonal (retri_zero_diagonal)
    );

endmodule
