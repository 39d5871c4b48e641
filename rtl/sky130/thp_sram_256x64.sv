module thp_sram_256x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data
);

    logic [3:0]  byte_enable_low;
    logic [3:0]  byte_enable_high;
    logic [31:0] low_data;
    logic [31:0] high_data;
    logic        read_pending;
    logic [63:0] held_data;

    // the macros mask whole bytes, so one mask bit stands for its byte
    assign byte_enable_low = {write_mask[24], write_mask[16], write_mask[8], write_mask[0]};
    assign byte_enable_high = {write_mask[56], write_mask[48], write_mask[40], write_mask[32]};

    // bits 31:0
    sky130_sram_1kbyte_1rw1r_32x256_8 u_low (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write_enable),
        .wmask0 (byte_enable_low),
        .addr0  (address),
        .din0   (write_data[31:0]),
        .dout0  (low_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

    // bits 63:32
    sky130_sram_1kbyte_1rw1r_32x256_8 u_high (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write_enable),
        .wmask0 (byte_enable_high),
        .addr0  (address),
        .din0   (write_data[63:32]),
        .dout0  (high_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

    // read capture
    always_ff @(posedge clk)
        read_pending <= enable & ~write_enable;

    // the macros hold read data only until the next rising edge, so the word is kept here
    // until the next read, as the IHP macro keeps it
    always_ff @(posedge clk)
        if (read_pending)
            held_data <= {high_data, low_data};

    assign read_data = read_pending ? {high_data, low_data} : held_data;

    // byte mask check
    for (genvar index = 0; index < 8; index++) begin : g_whole_bytes
        always_ff @(posedge clk)
            if (enable && write_enable)
                assert (&write_mask[8 * index +: 8] || ~|write_mask[8 * index +: 8]);
    end

endmodule
