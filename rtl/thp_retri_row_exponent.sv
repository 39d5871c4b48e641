module thp_retri_row_exponent (
    input  logic signed [16:0] value_re [3],
    input  logic signed [16:0] value_im [3],
    output logic [1:0]         exponent,
    output logic               saturated,
    output logic signed [11:0] result_re [3],
    output logic signed [11:0] result_im [3]
);

    // rnd(v, e + 1) fits 12 bits when -2^(12+e) - 2^e <= v < 2^(12+e) - 2^e
    function automatic logic fits(input logic signed [16:0] value, input int scale);
        logic signed [17:0] low;
        logic signed [17:0] high;
        low = -(18'sd1 <<< (12 + scale)) - (18'sd1 <<< scale);
        high = (18'sd1 <<< (12 + scale)) - (18'sd1 <<< scale);
        return (18'(value) >= low) && (18'(value) < high);
    endfunction

    function automatic logic signed [11:0] scaled(input logic signed [16:0] value, input logic [1:0] scale);
        logic signed [17:0] rounded;
        rounded = (18'(value) + (18'sd1 <<< scale)) >>> (3'(scale) + 3'd1);
        if (rounded > 18'sd2047) begin
            return 12'sd2047;
        end
        if (rounded < -18'sd2048) begin
            return -12'sd2048;
        end
        return 12'(rounded);
    endfunction

    logic row_fits [4];

    always_comb begin
        for (int scale = 0; scale < 4; scale++) begin
            row_fits[scale] = 1'b1;
            for (int column = 0; column < 3; column++) begin
                row_fits[scale] &= fits(value_re[column], scale) && fits(value_im[column], scale);
            end
        end

        // smallest exponent that fits, else saturate at 3
        if (row_fits[0]) begin
            exponent = 2'd0;
        end else if (row_fits[1]) begin
            exponent = 2'd1;
        end else if (row_fits[2]) begin
            exponent = 2'd2;
        end else begin
            exponent = 2'd3;
        end
        saturated = !row_fits[3];

        for (int column = 0; column < 3; column++) begin
            result_re[column] = scaled(value_re[column], exponent);
            result_im[column] = scaled(value_im[column], exponent);
        end
    end

endmodule
