module thp_norm_sort (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    output logic [3:0]  element_index,
    input  logic [23:0] element,

    output logic        done,
    output logic [7:0]  order,
    output logic [15:0] column_shift
);

    // one element a cycle, column-major
    logic        scanning;
    logic        square_valid;
    logic        sum_valid;
    logic [1:0]  square_column;
    logic [22:0] square_re;
    logic [22:0] square_im;
    logic [10:0] square_flags;
    logic [25:0] norm [4];
    logic [10:0] flags [4];

    logic signed [11:0] part_re;
    logic signed [11:0] part_im;

    assign part_re = element[11:0];
    assign part_im = element[23:12];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scanning <= 1'b0;
            element_index <= 4'd0;
            square_valid <= 1'b0;
            sum_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            square_valid <= scanning;
            sum_valid <= square_valid && (square_column == 2'd3) && !scanning;
            done <= sum_valid;
            if (start) begin
                scanning <= 1'b1;
                element_index <= 4'd0;
            end else if (scanning) begin
                element_index <= element_index + 4'd1;
                if (element_index == 4'd15) begin
                    scanning <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        square_column <= element_index[3:2];
        square_re <= 23'(part_re * part_re);
        square_im <= 23'(part_im * part_im);
        square_flags <= (part_re[10:0] ^ {11{part_re[11]}}) | (part_im[10:0] ^ {11{part_im[11]}});
        if (start) begin
            for (int column = 0; column < 4; column++) begin
                norm[column] <= 26'd0;
                flags[column] <= 11'd0;
            end
        end else if (square_valid) begin
            norm[square_column] <= norm[square_column] + 26'(square_re) + 26'(square_im);
            flags[square_column] <= flags[square_column] | square_flags;
        end
    end

    // ties keep the lower line first
    logic [1:0] rank [4];
    logic [3:0] shift [4];

    always_comb begin
        for (int line = 0; line < 4; line++) begin
            rank[line] = 2'd0;
            for (int other = 0; other < 4; other++) begin
                if (other != line) begin
                    if ((norm[other] > norm[line]) || ((norm[other] == norm[line]) && (other < line))) begin
                        rank[line] = rank[line] + 2'd1;
                    end
                end
            end
            shift[line] = 4'd11;
            for (int position = 0; position < 11; position++) begin
                if (flags[line][position]) begin
                    shift[line] = 4'(10 - position);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            for (int line = 0; line < 4; line++) begin
                order[2 * rank[line] +: 2] <= 2'(line);
                column_shift[4 * line +: 4] <= shift[line];
            end
        end
    end

endmodule
