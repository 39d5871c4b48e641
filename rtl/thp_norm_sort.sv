module thp_norm_sort (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    output logic        request,
    output logic [2:0]  request_index,
    input  logic        issued,
    input  logic        flags_valid,
    input  logic [1:0]  flags_line,
    input  logic [21:0] issued_flags,

    input  logic        sum_valid,
    input  logic [1:0]  sum_line,
    input  logic [24:0] sum,

    output logic        done,
    output logic [7:0]  order,
    output logic [15:0] column_shift
);

    // the engine squares two elements of a line at a time in idle multiplier slots
    logic [3:0]  pending;
    logic        finish;
    logic [25:0] norm [4];
    logic [10:0] flags [4];

    logic        requesting;

    assign request = requesting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 4'd0;
            request_index <= 3'd0;
            requesting <= 1'b0;
            finish <= 1'b0;
            done <= 1'b0;
        end else begin
            finish <= 1'b0;
            done <= finish;
            if (start) begin
                pending <= 4'd8;
                request_index <= 3'd0;
                requesting <= 1'b1;
            end else begin
                if (issued) begin
                    request_index <= request_index + 3'd1;
                    if (request_index == 3'd7) begin
                        requesting <= 1'b0;
                    end
                end
                if (sum_valid) begin
                    pending <= pending - 4'd1;
                    if (pending == 4'd1) begin
                        finish <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            for (int line = 0; line < 4; line++) begin
                norm[line] <= 26'd0;
                flags[line] <= 11'd0;
            end
        end else begin
            if (sum_valid) begin
                norm[sum_line] <= norm[sum_line] + 26'(sum);
            end
            if (flags_valid) begin
                flags[flags_line] <= flags[flags_line] | issued_flags[10:0] | issued_flags[21:11];
            end
        end
    end

    // ties keep the lower line first
    logic [1:0] rank [4];
    logic [1:0] ranked_line [4];
    logic [3:0] shift [4];

    always_comb begin
        for (int line = 0; line < 4; line++) begin
            rank[line] = 2'd0;
        end
        for (int low = 0; low < 3; low++) begin
            for (int high = low + 1; high < 4; high++) begin
                if (norm[high] > norm[low]) begin
                    rank[low] = rank[low] + 2'd1;
                end else begin
                    rank[high] = rank[high] + 2'd1;
                end
            end
        end
        for (int position = 0; position < 4; position++) begin
            ranked_line[position] = 2'd0;
            for (int line = 0; line < 4; line++) begin
                if (rank[line] == 2'(position)) begin
                    ranked_line[position] = 2'(line);
                end
            end
        end
        for (int line = 0; line < 4; line++) begin
            shift[line] = 4'd11;
            for (int position = 0; position < 11; position++) begin
                if (flags[line][position]) begin
                    shift[line] = 4'(10 - position);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            for (int position = 0; position < 4; position++) begin
                order[2 * position +: 2] <= ranked_line[position];
            end
            for (int line = 0; line < 4; line++) begin
                column_shift[4 * line +: 4] <= shift[line];
            end
        end
    end

endmodule
