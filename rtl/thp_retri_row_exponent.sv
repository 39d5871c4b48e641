module thp_retri_row_exponent (
    input  logic signed [16:0] value_re,
    input  logic signed [16:0] value_im,
    output logic [3:0]         fits
);

    // rnd(v, e + 1) fits 12 bits when -2^(12+e) - 2^e <= v < 2^(12+e) - 2^e
    function automatic logic in_range(input logic signed [16:0] value, input int scale);
        logic signed [17:0] low;
        logic signed [17:0] high;
        low = -(18'sd1 <<< (12 + scale)) - (18'sd1 <<< scale);
        high = (18'sd1 <<< (12 + scale)) - (18'sd1 <<< scale);
        return (18'(value) >= low) && (18'(value) < high);
    endfunction

    always_comb begin
        for (int scale = 0; scale < 4; scale++) begin
            fits[scale] = in_range(value_re, scale) && in_range(value_im, scale);
        end
    end

endmodule
