module thp_bitload_table (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tone_read,
    input  logic [9:0]  tone_address,
    output logic [31:0] tone_word,

    input  logic        access_request,
    input  logic        access_write,
    input  logic [9:0]  access_address,
    input  logic [15:0] access_wdata,
    output logic        access_grant,
    output logic [31:0] read_data,

    input  logic        active_set,
    input  logic        copy_start,
    output logic        copy_busy
);

    logic             enable;
    logic             write_enable;
    logic [9:0]       address;
    logic [31:0]      write_data;
    logic [31:0]      write_mask;
    logic [31:0]      shadow_mask;

    logic [10:0]      copy_read_count;
    logic [10:0]      copy_write_count;
    logic [2:0]       copy_outstanding;
    logic [3:0][15:0] copy_slot;
    logic [3:0]       copy_slot_full;
    logic             copy_read;
    logic             copy_write;
    logic             copy_read_sent;
    logic             copy_read_returned;
    logic [1:0]       copy_slot_sent;
    logic [1:0]       copy_slot_returned;

    assign shadow_mask = active_set ? 32'h0000_ffff : 32'hffff_0000;

    // port priority: tone read, register access, copy
    assign copy_outstanding = copy_read_count[2:0] - copy_write_count[2:0];
    assign access_grant = access_request & ~tone_read;
    assign copy_write = copy_busy & copy_slot_full[copy_write_count[1:0]] & ~tone_read & ~access_request;
    assign copy_read = copy_busy & ~copy_read_count[10] & (copy_outstanding < 3'd4) & ~tone_read & ~access_request
                       & ~copy_write;

    always_comb begin
        enable = 1'b1;
        write_enable = 1'b0;
        address = tone_address;
        write_data = {access_wdata, access_wdata};
        write_mask = shadow_mask;
        if (tone_read) begin
            address = tone_address;
        end else if (access_request) begin
            write_enable = access_write;
            address = access_address;
        end else if (copy_write) begin
            write_enable = 1'b1;
            address = copy_write_count[9:0];
            write_data = {copy_slot[copy_write_count[1:0]], copy_slot[copy_write_count[1:0]]};
        end else if (copy_read) begin
            address = copy_read_count[9:0];
        end else begin
            enable = 1'b0;
        end
    end

    thp_sram_1024x32 u_sram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .write_mask   (write_mask),
        .read_data    (read_data)
    );

    always_ff @(posedge clk) begin
        tone_word <= read_data;
    end

    // post-swap copy of the active halves into the shadow halves, up to four words in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_busy <= 1'b0;
            copy_read_count <= '0;
            copy_write_count <= '0;
            copy_slot_full <= '0;
            copy_read_sent <= 1'b0;
            copy_read_returned <= 1'b0;
        end else if (copy_start) begin
            copy_busy <= 1'b1;
            copy_read_count <= '0;
            copy_write_count <= '0;
            copy_slot_full <= '0;
            copy_read_sent <= 1'b0;
            copy_read_returned <= 1'b0;
        end else begin
            copy_read_sent <= copy_read;
            copy_read_returned <= copy_read_sent;
            if (copy_read) begin
                copy_read_count <= copy_read_count + 11'd1;
            end
            if (copy_write) begin
                copy_write_count <= copy_write_count + 11'd1;
                copy_slot_full[copy_write_count[1:0]] <= 1'b0;
                if (copy_write_count[9:0] == 10'd1023) begin
                    copy_busy <= 1'b0;
                end
            end
            if (copy_read_returned) begin
                copy_slot_full[copy_slot_returned] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        copy_slot_sent <= copy_read_count[1:0];
        copy_slot_returned <= copy_slot_sent;
        if (copy_read_returned) begin
            if (active_set) begin
                copy_slot[copy_slot_returned] <= tone_word[31:16];
            end else begin
                copy_slot[copy_slot_returned] <= tone_word[15:0];
            end
        end
    end

endmodule
