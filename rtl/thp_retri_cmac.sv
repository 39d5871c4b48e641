module thp_retri_cmac
    import thp_retri_pkg::*;
#(
    parameter bit SUMMING = 1'b1
)
(
    input  logic               clk,
    input  logic               rst_n,

    input  logic               issue,
    input  mac_tag_t           tag_in,
    input  logic signed [15:0] a_re,
    input  logic signed [15:0] a_im,
    input  logic signed [13:0] b_re,
    input  logic signed [13:0] b_im,
    input  logic               conj_b,
    input  logic               conj_result,
    input  logic               negate,
    input  logic               first,
    input  logic               pair,
    input  logic               round,
    input  logic [4:0]         shift,
    input  width_t             width,
    input  logic               preload,
    input  logic signed [15:0] minuend_re,
    input  logic signed [15:0] minuend_im,

    input  logic               partner_valid,
    input  logic signed [30:0] partner_common,
    input  logic signed [30:0] partner_left,
    input  logic signed [30:0] partner_right,
    output logic               term_valid,
    output logic signed [30:0] term_common,
    output logic signed [30:0] term_left,
    output logic signed [30:0] term_right,

    output logic               result_valid,
    output mac_tag_t           result_tag,
    output logic signed [33:0] result_raw,
    output logic signed [29:0] result_re,
    output logic signed [17:0] result_im
);

    // stage 1: operands
    logic               valid_1;
    mac_tag_t           tag_1;
    logic signed [15:0] a_re_1;
    logic signed [15:0] a_im_1;
    logic signed [13:0] b_re_1;
    logic signed [13:0] b_im_1;
    logic               conj_b_1;
    logic               negate_re_1;
    logic               negate_im_1;
    logic               first_1;
    logic               pair_1;
    logic               round_1;
    logic [4:0]         shift_1;
    width_t             width_1;
    logic               preload_1;
    logic signed [15:0] minuend_re_1;
    logic signed [15:0] minuend_im_1;

    // b has |b| below 2^13.5 whenever it is complex, so the sums fit 15 bits;
    // the left product enters the sum negated
    always_ff @(posedge clk) begin
        tag_1 <= tag_in;
        a_re_1 <= a_re;
        a_im_1 <= a_im;
        b_re_1 <= b_re;
        b_im_1 <= b_im;
        conj_b_1 <= conj_b;
        negate_re_1 <= negate;
        negate_im_1 <= negate ^ conj_result;
        first_1 <= first;
        pair_1 <= pair;
        round_1 <= round;
        shift_1 <= shift;
        width_1 <= width;
        preload_1 <= preload;
        minuend_re_1 <= minuend_re;
        minuend_im_1 <= minuend_im;
    end

    // stage 2: products
    logic               valid_2;
    mac_tag_t           tag_2;
    logic signed [30:0] product_common;
    logic signed [30:0] product_left;
    logic signed [30:0] product_right;
    logic               negate_re_2;
    logic               negate_im_2;
    logic               first_2;
    logic               pair_2;
    logic signed [33:0] start_value;
    logic [4:0]         shift_2;
    width_t             width_2;
    logic               preload_2;
    logic signed [15:0] minuend_re_2;
    logic signed [15:0] minuend_im_2;

    // pre-additions of the three-product form
    logic signed [16:0] a_sum;
    logic signed [14:0] b_left;
    logic signed [14:0] b_right;

    always_comb begin
        a_sum = 17'(a_re_1) + 17'(a_im_1);
        b_left = conj_b_1 ? 15'(b_re_1) + 15'(b_im_1) : 15'(b_re_1) - 15'(b_im_1);
        b_right = conj_b_1 ? 15'(b_re_1) - 15'(b_im_1) : 15'(b_re_1) + 15'(b_im_1);
    end

    always_ff @(posedge clk) begin
        tag_2 <= tag_1;
        product_common <= b_re_1 * a_sum;
        product_left <= a_re_1 * b_left;
        product_right <= a_im_1 * b_right;
        negate_re_2 <= negate_re_1;
        negate_im_2 <= negate_im_1;
        first_2 <= first_1;
        pair_2 <= pair_1;
        start_value <= round_1 ? (34'sd1 <<< (shift_1 - 5'd1)) : 34'sd0;
        shift_2 <= shift_1;
        width_2 <= width_1;
        preload_2 <= preload_1;
        minuend_re_2 <= minuend_re_1;
        minuend_im_2 <= minuend_im_1;
    end

    // stage 3: combine and accumulate in one carry-save sum
    logic signed [33:0] acc_re;
    logic signed [33:0] acc_im;
    logic signed [33:0] base_re;
    logic signed [33:0] base_im;
    logic signed [33:0] previous_re;
    logic signed [33:0] previous_im;
    logic signed [33:0] common_re;
    logic signed [33:0] common_im;
    logic signed [33:0] right;
    logic signed [33:0] left;
    logic signed [33:0] partner_common_term;
    logic signed [33:0] partner_right_term;
    logic signed [33:0] partner_left_term;
    logic signed [33:0] carry;

    always_comb begin
        base_re = (SUMMING && !first_2) ? previous_re : start_value;
        base_im = (SUMMING && !first_2) ? previous_im : start_value;

        // b - rnd(x, 10) equals (b * 1024 - x + 511) >> 10, so the update starts from its old element
        if (preload_2) begin
            base_re = (34'(minuend_re_2) <<< 10) + 34'sd511;
            base_im = (34'(minuend_im_2) <<< 10) + 34'sd511;
        end

        // x - y and y - x are both a sum with one complemented term and a carry of one
        common_re = negate_re_2 ? ~34'(product_common) : 34'(product_common);
        common_im = negate_im_2 ? ~34'(product_common) : 34'(product_common);
        right = negate_re_2 ? 34'(product_right) : ~34'(product_right);
        left = negate_im_2 ? 34'(product_left) : ~34'(product_left);

        // a paired product is never negated
        partner_common_term = 34'(partner_common) & {34{partner_valid}};
        partner_right_term = ~34'(partner_right) & {34{partner_valid}};
        partner_left_term = ~34'(partner_left) & {34{partner_valid}};
        carry = partner_valid ? 34'sd2 : 34'sd1;
    end

    assign term_valid = valid_2 && pair_2;
    assign term_common = product_common;
    assign term_left = product_left;
    assign term_right = product_right;

    always_ff @(posedge clk) begin
        acc_re <= base_re + common_re + right + partner_common_term + partner_right_term + carry;
        acc_im <= base_im + common_im + left + partner_common_term + partner_left_term + carry;
    end

    // the same context returns every other cycle, so its running sum is two registers back
    if (SUMMING) begin : g_previous
        always_ff @(posedge clk) begin
            previous_re <= acc_re;
            previous_im <= acc_im;
        end
    end else begin : g_single
        assign previous_re = 34'sd0;
        assign previous_im = 34'sd0;
    end

    logic               valid_3;
    mac_tag_t           tag_3;
    logic [4:0]         shift_3;
    width_t             width_3;

    always_ff @(posedge clk) begin
        tag_3 <= tag_2;
        shift_3 <= shift_2;
        width_3 <= width_2;
    end

    // stage 4: scale and saturate
    function automatic logic signed [29:0] saturate(input logic signed [33:0] value, input width_t limit);
        logic signed [33:0] high;
        case (limit)
            WIDTH_12: high = 34'sd2047;
            WIDTH_14: high = 34'sd8191;
            WIDTH_16: high = 34'sd32767;
            WIDTH_17: high = 34'sd65535;
            WIDTH_18: high = 34'sd131071;
            default:  high = 34'sd536870911;
        endcase
        if (value > high) begin
            return 30'(high);
        end
        if (value < -high - 34'sd1) begin
            return 30'(-high - 34'sd1);
        end
        return 30'(value);
    endfunction

    logic signed [29:0] scaled_im;

    always_comb begin
        result_raw = acc_re;
        result_re = saturate(acc_re >>> shift_3, width_3);
        scaled_im = saturate(acc_im >>> shift_3, width_3);
        result_im = 18'(scaled_im);
    end

    assign result_valid = valid_3 && tag_3.last;
    assign result_tag = tag_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end else begin
            valid_1 <= issue;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
        end
    end

endmodule
