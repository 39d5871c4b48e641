module thp_retri_cmac
    import thp_retri_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,

    input  logic               issue,
    input  mac_tag_t           tag_in,
    input  logic signed [15:0] a_re,
    input  logic signed [15:0] a_im,
    input  logic signed [13:0] b_re,
    input  logic signed [13:0] b_im,
    input  logic               conj_a,
    input  logic               conj_b,
    input  logic               negate,
    input  logic               first,
    input  logic               last,
    input  logic               pair,
    input  logic               round,
    input  logic [4:0]         shift,
    input  width_t             width,
    input  logic               preload,

    input  logic               partner_valid,
    input  logic signed [35:0] partner_re,
    input  logic signed [35:0] partner_im,
    output logic               term_valid,
    output logic signed [35:0] term_re,
    output logic signed [35:0] term_im,

    output mac_tag_t           accumulate_tag,
    input  logic signed [15:0] preload_re,
    input  logic signed [15:0] preload_im,
    output logic               result_valid,
    output mac_tag_t           result_tag,
    output logic signed [31:0] result_re,
    output logic signed [31:0] result_im
);

    // stage 1: operands
    logic               valid_1;
    logic               last_1;
    mac_tag_t           tag_1;
    logic signed [15:0] a_re_1;
    logic signed [15:0] a_im_1;
    logic signed [13:0] b_re_1;
    logic signed [13:0] b_im_1;
    logic               conj_a_1;
    logic               conj_b_1;
    logic               negate_1;
    logic               first_1;
    logic               pair_1;
    logic               round_1;
    logic [4:0]         shift_1;
    width_t             width_1;
    logic               preload_1;

    always_ff @(posedge clk) begin
        tag_1 <= tag_in;
        a_re_1 <= a_re;
        a_im_1 <= a_im;
        b_re_1 <= b_re;
        b_im_1 <= b_im;
        conj_a_1 <= conj_a;
        conj_b_1 <= conj_b;
        negate_1 <= negate;
        first_1 <= first;
        pair_1 <= pair;
        round_1 <= round;
        shift_1 <= shift;
        width_1 <= width;
        preload_1 <= preload;
    end

    // stage 2: products
    logic               valid_2;
    logic               last_2;
    mac_tag_t           tag_2;
    logic signed [29:0] product_rr;
    logic signed [29:0] product_ii;
    logic signed [29:0] product_ri;
    logic signed [29:0] product_ir;
    logic               conj_a_2;
    logic               conj_b_2;
    logic               negate_2;
    logic               first_2;
    logic               pair_2;
    logic               round_2;
    logic [4:0]         shift_2;
    width_t             width_2;
    logic               preload_2;

    always_ff @(posedge clk) begin
        tag_2 <= tag_1;
        product_rr <= a_re_1 * b_re_1;
        product_ii <= a_im_1 * b_im_1;
        product_ri <= a_re_1 * b_im_1;
        product_ir <= a_im_1 * b_re_1;
        conj_a_2 <= conj_a_1;
        conj_b_2 <= conj_b_1;
        negate_2 <= negate_1;
        first_2 <= first_1;
        pair_2 <= pair_1;
        round_2 <= round_1;
        shift_2 <= shift_1;
        width_2 <= width_1;
        preload_2 <= preload_1;
    end

    // stage 3: accumulate into the context's own register
    logic signed [35:0] acc_re [2];
    logic signed [35:0] acc_im [2];
    logic signed [35:0] start_value;
    logic signed [35:0] base_re;
    logic signed [35:0] base_im;

    always_comb begin
        term_re = 36'(product_rr) + ((conj_a_2 || conj_b_2) ? 36'(product_ii) : -36'(product_ii));
        term_im = (conj_b_2 ? -36'(product_ri) : 36'(product_ri)) + (conj_a_2 ? -36'(product_ir) : 36'(product_ir));
        if (negate_2) begin
            term_re = -term_re;
            term_im = -term_im;
        end
        start_value = round_2 ? (36'sd1 <<< (shift_2 - 5'd1)) : 36'sd0;
        base_re = first_2 ? start_value : acc_re[tag_2.context_id];
        base_im = first_2 ? start_value : acc_im[tag_2.context_id];

        // b - rnd(x, 10) equals (b * 1024 - x + 511) >> 10, so the update starts from its old element
        if (preload_2) begin
            base_re = (36'(preload_re) <<< 10) + 36'sd511;
            base_im = (36'(preload_im) <<< 10) + 36'sd511;
        end
        if (partner_valid) begin
            base_re = base_re + partner_re;
            base_im = base_im + partner_im;
        end
    end

    assign accumulate_tag = tag_2;

    // a paired operation hands its term to the other unit in the same cycle
    assign term_valid = valid_2 && pair_2;

    always_ff @(posedge clk) begin
        if (valid_2 && !pair_2) begin
            acc_re[tag_2.context_id] <= base_re + term_re;
            acc_im[tag_2.context_id] <= base_im + term_im;
        end
    end

    logic               valid_3;
    logic               last_3;
    mac_tag_t           tag_3;
    logic [4:0]         shift_3;
    width_t             width_3;

    always_ff @(posedge clk) begin
        tag_3 <= tag_2;
        shift_3 <= shift_2;
        width_3 <= width_2;
    end

    // stage 4: scale and saturate
    logic signed [35:0] sum_re;
    logic signed [35:0] sum_im;

    always_comb begin
        sum_re = acc_re[tag_3.context_id] >>> shift_3;
        sum_im = acc_im[tag_3.context_id] >>> shift_3;
        result_re = saturate(sum_re, width_3);
        result_im = saturate(sum_im, width_3);
    end

    function automatic logic signed [31:0] saturate(input logic signed [35:0] value, input width_t limit);
        logic signed [35:0] high;
        case (limit)
            WIDTH_12: high = 36'sd2047;
            WIDTH_14: high = 36'sd8191;
            WIDTH_16: high = 36'sd32767;
            WIDTH_17: high = 36'sd65535;
            WIDTH_18: high = 36'sd131071;
            default:  high = 36'sd2147483647;
        endcase
        if (value > high) begin
            return 32'(high);
        end
        if (value < -high - 36'sd1) begin
            return 32'(-high - 36'sd1);
        end
        return 32'(value);
    endfunction

    assign result_valid = valid_3 && last_3;
    assign result_tag = tag_3;

    // pipeline valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            last_1 <= 1'b0;
            last_2 <= 1'b0;
            last_3 <= 1'b0;
        end else begin
            valid_1 <= issue;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            last_1 <= issue && last;
            last_2 <= last_1;
            last_3 <= last_2;
        end
    end

endmodule
