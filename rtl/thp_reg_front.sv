module thp_reg_front (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        request,
    output logic        request_we,
    output logic [11:0] request_address,
    output logic [15:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    logic       request_pin;
    logic       acknowledge_sync;
    logic [3:0] quiet_count;
    logic       settled;
    logic       accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_pin <= 1'b0;
        end else begin
            request_pin <= reg_req;
        end
    end

    thp_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // after a reset an acknowledge of a request from before it can still arrive, so the first request waits
    // until the synchronized acknowledge has been low for 8 cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_count <= '0;
        end else if (!settled) begin
            if (acknowledge_sync) begin
                quiet_count <= '0;
            end else begin
                quiet_count <= quiet_count + 4'd1;
            end
        end
    end

    assign settled = quiet_count == 4'd8;

    assign accept = request_pin & settled & ~acknowledge_sync & ~request & ~reg_ack;

    // hold registers, loaded from the pins when a request is taken
    always_ff @(posedge clk) begin
        if (accept) begin
            request_we <= reg_we;
            request_address <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

    // four-phase handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else if (accept) begin
            request <= 1'b1;
        end else if (request && acknowledge_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
        end else if (reg_ack && !request_pin && !acknowledge_sync) begin
            reg_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request && acknowledge_sync) begin
            reg_rdata <= read_data;
        end
    end

endmodule
