module thp_sram_1024x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [9:0]  address,
    input  logic [31:0] write_data,
    input  logic [31:0] write_mask,
    output logic [31:0] read_data
);

    logic [3:0]  byte_enable;
    logic [1:0]  bank_select_n;
    logic [31:0] bank0_data;
    logic [31:0] bank1_data;
    logic        read_pending;
    logic        read_bank;
    logic [31:0] fresh_data;
    logic [31:0] held_data;

    // the macros mask whole bytes, so one mask bit stands for its byte
    assign byte_enable = {write_mask[24], write_mask[16], write_mask[8], write_mask[0]};

    assign bank_select_n[0] = ~(enable & ~address[9]);
    assign bank_select_n[1] = ~(enable & address[9]);

    // bank 0, rows 0 to 511
    sky130_sram_2kbyte_1rw1r_32x512_8 u_bank0 (
        .clk0   (clk),
        .csb0   (bank_select_n[0]),
        .web0   (~write_enable),
        .wmask0 (byte_enable),
        .addr0  (address[8:0]),
        .din0   (write_data),
        .dout0  (bank0_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // bank 1, rows 512 to 1023
    sky130_sram_2kbyte_1rw1r_32x512_8 u_bank1 (
        .clk0   (clk),
        .csb0   (bank_select_n[1]),
        .web0   (~write_enable),
        .wmask0 (byte_enable),
        .addr0  (address[8:0]),
        .din0   (write_data),
        .dout0  (bank1_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // read capture
    always_ff @(posedge clk) begin
        read_pending <= enable & ~write_enable;
        if (enable & ~write_enable)
            read_bank <= address[9];
    end

    assign fresh_data = read_bank ? bank1_data : bank0_data;

    // the macros hold read data only until the next rising edge, so the word is kept here
    // until the next read, as the IHP macro keeps it
    always_ff @(posedge clk)
        if (read_pending)
            held_data <= fresh_data;

    assign read_data = read_pending ? fresh_data : held_data;

    // byte mask check
    for (genvar index = 0; index < 4; index++) begin : g_whole_bytes
        always_ff @(posedge clk)
            if (enable && write_enable)
                assert (&write_mask[8 * index +: 8] || ~|write_mask[8 * index +: 8]);
    end

endmodule
