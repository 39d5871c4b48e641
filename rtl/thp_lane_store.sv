module thp_lane_store (
    input  logic         clk,
    input  logic         gated_clk,
    input  logic         rst_n,
    input  logic         read_first,
    input  logic         read_second,
    input  logic         tone_set,
    input  logic [7:0]   tone_row,
    input  logic         coef_valid,
    input  logic [7:0]   coef_row,
    input  logic [2:0]   coef_word,
    input  logic [63:0]  coef_data,
    output logic         coef_ready,
    input  logic         coef_active_set,
    input  logic         coef_refresh,
    output logic         coef_write_busy,
    output logic         coef_copy_busy,
    output logic         copy_active,
    output logic         sram_enable,
    output logic         sram_write,
    output logic [9:0]   sram_address,
    output logic [191:0] sram_write_data,
    input  logic [191:0] sram_read_data,
    output logic [191:0] read_word
);

    typedef enum logic [2:0] {
        COPY_IDLE,
        COPY_WAIT,
        COPY_READ,
        COPY_ACCESS,
        COPY_CAPTURE,
        COPY_LOAD,
        COPY_WRITE
    } copy_state_t;

    logic         word_valid;
    logic         ready_shown;
    logic         refresh;
    logic         active_set;
    logic [7:0]   word_row;
    logic [2:0]   word_number;
    logic [63:0]  word_data;
    logic         word_taken;
    logic [2:0]   held;
    logic [2:0]   held_next;
    logic         first_written;
    logic [7:0]   buffer_row;
    logic [191:0] upper_words;
    logic         tone_read;
    logic         buffer_full;
    logic         write_first;
    logic         write_second;
    copy_state_t  copy_state;
    logic         copy_set;
    logic [7:0]   copy_row;
    logic         copy_word;
    logic         copy_pending;
    logic         copy_read;
    logic         copy_write;
    logic         copy_last;
    logic         upper_load;

    // coefficient port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            ready_shown <= 1'b0;
            refresh <= 1'b0;
            active_set <= 1'b0;
        end else begin
            word_valid <= coef_valid;
            ready_shown <= coef_ready;
            refresh <= coef_refresh;
            active_set <= coef_active_set;
        end
    end

    always_ff @(posedge clk) begin
        word_row <= coef_row;
        word_number <= coef_word;
        word_data <= coef_data;
    end

    assign word_taken = word_valid & ready_shown;

    // slot arbitration, one cycle ahead of the access
    assign tone_read = read_first | read_second;
    assign buffer_full = held == 3'd6;
    assign write_first = buffer_full & ~first_written & ~tone_read;
    assign write_second = buffer_full & first_written & ~tone_read;
    assign copy_read = (copy_state == COPY_READ) & ~tone_read;
    assign copy_write = ((copy_state == COPY_LOAD) | (copy_state == COPY_WRITE)) & ~tone_read;
    assign copy_last = (copy_row == 8'(thp_pkg::TONES / 4 - 1)) & copy_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            sram_enable <= tone_read | write_first | write_second | copy_read | copy_write;
            sram_write <= write_first | write_second | copy_write;
        end
    end

    always_ff @(posedge clk) begin
        if (tone_read)
            sram_address <= {tone_set, tone_row, read_second};
        else if (buffer_full)
            sram_address <= {~active_set, buffer_row, first_written};
        else if ((copy_state == COPY_LOAD) || (copy_state == COPY_WRITE))
            sram_address <= {~copy_set, copy_row, copy_word};
        else
            sram_address <= {copy_set, copy_row, copy_word};
    end

    // write buffer
    // words 0 to 2 wait in the SRAM data register itself and words 3 to 5 behind it
    always_ff @(posedge clk) begin
        for (int word = 0; word < 3; word++) begin
            if (word_taken && (word_number == 3'(word)))
                sram_write_data[64*word +: 64] <= word_data;
            else if (upper_load)
                sram_write_data[64*word +: 64] <= upper_words[64*word +: 64];
            else if (copy_state == COPY_LOAD)
                sram_write_data[64*word +: 64] <= read_word[64*word +: 64];
            if (word_taken && (word_number == 3'(word + 3)))
                upper_words[64*word +: 64] <= word_data;
        end
        if (word_taken)
            buffer_row <= word_row;
    end

    always_comb begin
        if (write_second)
            held_next = 3'd0;
        else if (word_taken)
            held_next = held + 3'd1;
        else
            held_next = held;
    end

    // ready counts a word as taken whenever it is offered, so the registered handshake cannot overflow the buffer
    assign copy_pending = refresh | (copy_state != COPY_IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 3'd0;
            first_written <= 1'b0;
            upper_load <= 1'b0;
            coef_ready <= 1'b0;
            coef_write_busy <= 1'b0;
        end else begin
            held <= held_next;
            // words 3 to 5 move up in the cycle after the first write is issued, which the
            // SRAM samples at the same edge, so the wide data select comes from a register
            upper_load <= write_first;
            if (write_first)
                first_written <= 1'b1;
            else if (write_second)
                first_written <= 1'b0;
            coef_ready <= ((4'(held_next) + 4'(coef_ready)) <= 4'd5) && !(copy_pending && (held_next == 3'd0));
            coef_write_busy <= held_next != 3'd0;
        end
    end

    // post-swap copy
    // its first write comes at least seven cycles after the request, after the last read by any earlier tone
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_state <= COPY_IDLE;
            copy_set <= 1'b0;
            copy_row <= 8'd0;
            copy_word <= 1'b0;
            coef_copy_busy <= 1'b0;
        end else begin
            coef_copy_busy <= copy_pending;
            if (refresh) begin
                copy_state <= COPY_WAIT;
                copy_set <= active_set;
                copy_row <= 8'd0;
                copy_word <= 1'b0;
            end else begin
                case (copy_state)
                    COPY_WAIT: begin
                        if ((held == 3'd0) && !word_taken && !coef_ready)
                            copy_state <= COPY_READ;
                    end
                    COPY_READ: begin
                        if (!tone_read)
                            copy_state <= COPY_ACCESS;
                    end
                    COPY_ACCESS: begin
                        copy_state <= COPY_CAPTURE;
                    end
                    COPY_CAPTURE: begin
                        copy_state <= COPY_LOAD;
                    end
                    COPY_LOAD, COPY_WRITE: begin
                        if (tone_read)
                            copy_state <= COPY_WRITE;
                        else if (copy_last)
                            copy_state <= COPY_IDLE;
                        else begin
                            copy_state <= COPY_READ;
                            {copy_row, copy_word} <= {copy_row, copy_word} + 9'd1;
                        end
                    end
                    default: begin
                        copy_state <= COPY_IDLE;
                    end
                endcase
            end
        end
    end

    assign copy_active = copy_state != COPY_IDLE;

    // read capture
    always_ff @(posedge gated_clk) begin
        read_word <= sram_read_data;
    end

endmodule
