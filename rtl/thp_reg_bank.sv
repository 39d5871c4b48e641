module thp_reg_bank #(
    parameter int TONES = thp_pkg::TONES
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request,
    input  logic        request_we,
    input  logic [11:0] request_address,
    input  logic [15:0] request_wdata,
    output logic        acknowledge,
    output logic [31:0] read_data,

    input  logic        symbol_start,
    input  logic        tone_dropped,
    output logic        tone_set,
    output logic        tone_zero,
    output logic        set_flip,
    output logic        active_set,

    output logic        table_request,
    output logic        table_write,
    output logic [9:0]  table_address,
    output logic [15:0] table_wdata,
    input  logic        table_grant,
    input  logic [31:0] table_read_data,
    input  logic        table_copy_busy,

    output logic        update_start,
    output logic [9:0]  update_first,
    output logic [10:0] update_count,
    input  logic        retri_busy,
    input  logic        retri_saturated,
    input  logic        retri_zero_diagonal,
    input  logic [3:0]  lane_write_busy,
    input  logic [3:0]  lane_copy_busy
);

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        TABLE_WAIT,
        TABLE_READ,
        ANSWER
    } access_state_t;

    access_state_t state;
    logic          request_sync;
    logic          command_we;
    logic [11:0]   command_address;
    logic [15:0]   command_wdata;
    logic          select_table;
    logic          write_access;
    logic [31:0]   register_value;
    logic [31:0]   status_word;

    logic          coef_valid;
    logic          update_busy;
    logic          swap_armed;
    logic          copy_busy;
    logic          full_update_done;
    logic          update_refused;
    logic          swap_refused;
    logic          bitload_refused;
    logic          coef_saturated;
    logic          zero_diagonal;
    logic          drop_seen;

    logic [15:0]   swap_symbol;
    logic [15:0]   symbol_count;
    logic [15:0]   symbol_next;
    logic [15:0]   symbol_after;
    logic [15:0]   swap_distance;
    logic [15:0]   drop_count;
    logic [15:0]   drop_base;
    logic [23:0]   update_cycles;
    logic          full_update_pending;
    logic          update_idle;
    logic          update_idle_before;
    logic          update_done;

    logic          start_write;
    logic          start_blocked;
    logic          start_accept;
    logic          swap_write;
    logic          swap_blocked;
    logic          swap_accept;
    logic          table_blocked;
    logic          status_write;
    logic          drop_clear;

    thp_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // command registers, loaded once the request is synchronized
    always_ff @(posedge clk) begin
        if (state == IDLE && request_sync) begin
            command_we <= request_we;
            command_address <= request_address;
            command_wdata <= request_wdata;
        end
    end

    assign select_table = command_address[11:10] == 2'b01;
    assign write_access = (state == DECODE) & command_we;

    // refusals
    assign copy_busy = table_copy_busy | (|lane_copy_busy);
    assign symbol_next = symbol_count + 16'd1;
    assign symbol_after = symbol_start ? symbol_next : symbol_count;
    assign swap_distance = command_wdata - symbol_after;

    assign start_write = write_access & (command_address == 12'h001) & command_wdata[0];
    assign start_blocked = update_busy | swap_armed | copy_busy | (update_count == 11'd0) | (update_count > 11'(TONES))
                           | (update_first >= 10'(TONES));
    assign start_accept = start_write & ~start_blocked;

    assign swap_write = write_access & (command_address == 12'h005);
    assign swap_blocked = update_busy | swap_armed | copy_busy | (|lane_write_busy) | ~(coef_valid | full_update_done)
                          | (swap_distance == 16'd0) | swap_distance[15];
    assign swap_accept = swap_write & ~swap_blocked;

    assign table_blocked = copy_busy | swap_armed;

    assign status_write = write_access & (command_address == 12'h002);
    assign drop_clear = write_access & (command_address == 12'h008);

    // access sequence
    assign table_request = ((state == DECODE) & select_table & ~(command_we & table_blocked)) | (state == TABLE_WAIT);
    assign table_write = command_we;
    assign table_address = command_address[9:0];
    assign table_wdata = command_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_sync) begin
                        state <= DECODE;
                    end
                end
                DECODE, TABLE_WAIT: begin
                    if (table_request && table_grant) begin
                        if (command_we) begin
                            state <= ANSWER;
                            acknowledge <= 1'b1;
                        end else begin
                            state <= TABLE_READ;
                        end
                    end else if (table_request) begin
                        state <= TABLE_WAIT;
                    end else begin
                        state <= ANSWER;
                        acknowledge <= 1'b1;
                    end
                end
                TABLE_READ: begin
                    state <= ANSWER;
                    acknowledge <= 1'b1;
                end
                // answer until the request falls
                default: begin
                    if (!request_sync) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // read data hold register
    always_comb begin
        case (command_address)
            12'h000: register_value = 32'h5448_5031;
            12'h002: register_value = status_word;
            12'h003: register_value = {22'd0, update_first};
            12'h004: register_value = {21'd0, update_count};
            12'h005: register_value = {16'd0, swap_symbol};
            12'h006: register_value = {16'd0, symbol_count};
            12'h007: register_value = {31'd0, active_set};
            12'h008: register_value = {16'd0, drop_count};
            12'h009: register_value = {8'd0, update_cycles};
            default: register_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (state == DECODE && !command_we && !select_table) begin
            read_data <= register_value;
        end else if (state == TABLE_READ) begin
            read_data <= table_read_data;
        end
    end

    assign status_word = {18'd0, drop_seen, zero_diagonal, coef_saturated, bitload_refused, swap_refused,
                          update_refused, 3'd0, full_update_done, copy_busy, swap_armed, update_busy, coef_valid};

    // update parameters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_first <= '0;
            update_count <= '0;
        end else begin
            if (write_access && command_address == 12'h003) begin
                update_first <= command_wdata[9:0];
            end
            if (write_access && command_address == 12'h004) begin
                update_count <= command_wdata[10:0];
            end
        end
    end

    // update progress
    // the engine may raise busy one cycle after start, so idle must hold for two cycles
    assign update_idle = ~retri_busy & ~(|lane_write_busy);
    assign update_done = update_busy & update_idle & update_idle_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_start <= 1'b0;
            update_busy <= 1'b0;
            update_idle_before <= 1'b0;
            update_cycles <= '0;
            full_update_pending <= 1'b0;
            full_update_done <= 1'b0;
        end else begin
            update_start <= start_accept;
            if (start_accept) begin
                update_busy <= 1'b1;
                update_idle_before <= 1'b0;
                update_cycles <= '0;
                full_update_pending <= update_count == 11'(TONES);
            end else begin
                update_idle_before <= update_idle;
                if (update_busy && update_cycles != 24'hff_ffff) begin
                    update_cycles <= update_cycles + 24'd1;
                end
                if (update_done) begin
                    update_busy <= 1'b0;
                    full_update_done <= full_update_done | full_update_pending;
                end
            end
        end
    end

    // swap at the start of the armed symbol
    assign set_flip = symbol_start & swap_armed & (symbol_next == swap_symbol);
    assign tone_set = active_set ^ set_flip;
    assign tone_zero = ~(coef_valid | (set_flip & full_update_done));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= '0;
            swap_symbol <= '0;
            swap_armed <= 1'b0;
            active_set <= 1'b0;
            coef_valid <= 1'b0;
        end else begin
            if (symbol_start) begin
                symbol_count <= symbol_next;
            end
            if (swap_accept) begin
                swap_symbol <= command_wdata;
                swap_armed <= 1'b1;
            end else if (set_flip) begin
                swap_armed <= 1'b0;
            end
            if (set_flip) begin
                active_set <= ~active_set;
                coef_valid <= coef_valid | full_update_done;
            end
        end
    end

    // a drop in the cycle of a clearing write is counted after the clear
    assign drop_base = drop_clear ? 16'd0 : drop_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else if (tone_dropped && drop_base != 16'hffff) begin
            drop_count <= drop_base + 16'd1;
        end else begin
            drop_count <= drop_base;
        end
    end

    // an event in the cycle of a clearing write leaves its bit set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_refused <= 1'b0;
            swap_refused <= 1'b0;
            bitload_refused <= 1'b0;
            coef_saturated <= 1'b0;
            zero_diagonal <= 1'b0;
            drop_seen <= 1'b0;
        end else begin
            update_refused <= (update_refused & ~(status_write & command_wdata[8])) | (start_write & start_blocked);
            swap_refused <= (swap_refused & ~(status_write & command_wdata[9])) | (swap_write & swap_blocked);
            bitload_refused <= (bitload_refused & ~(status_write & command_wdata[10]))
                               | (write_access & select_table & table_blocked);
            coef_saturated <= (coef_saturated & ~(status_write & command_wdata[11])) | retri_saturated;
            zero_diagonal <= (zero_diagonal & ~(status_write & command_wdata[12])) | retri_zero_diagonal;
            drop_seen <= (drop_seen & ~(status_write & command_wdata[13])) | tone_dropped;
        end
    end

endmodule
