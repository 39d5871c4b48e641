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
    input  logic               partner_conj,
    input  logic signed [29:0] partner_rr,
    input  logic signed [29:0] partner_ii,
    input  logic signed [29:0] partner_ri,
    input  logic signed [29:0] partner_ir,
    output logic               term_valid,
    output logic               term_conj,
    output logic signed [29:0] term_rr,
    output logic signed [29:0] term_ii,
    output logic signed [29:0] term_ri,
    output logic signed [29:0] term_ir,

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

    // stage 2: the four real products of the complex product. The real part is rr - ii and the
    // imaginary part ri + ir; a conjugated b negates ii and ri, and a negation negates a whole
    // part. Each product that enters its sum negated is complemented in stage 3 and its one
    // counted in the carry. The three-product form saved a multiplier but put a 17-bit
    // pre-addition ahead of each product, 2.8 ns of the stage's 10.3 ns at sign-off (run T11).
    logic               valid_2;
    mac_tag_t           tag_2;
    logic signed [29:0] product_rr;
    logic signed [29:0] product_ii;
    logic signed [29:0] product_ri;
    logic signed [29:0] product_ir;
    logic               invert_rr_2;
    logic               invert_ii_2;
    logic               invert_ri_2;
    logic               invert_ir_2;
    logic [1:0]         carry_re_2;
    logic [1:0]         carry_im_2;
    logic               conj_b_2;
    logic               first_2;
    logic               pair_2;
    logic signed [33:0] start_value;
    logic [4:0]         shift_2;
    width_t             width_2;
    logic               preload_2;
    logic signed [15:0] minuend_re_2;
    logic signed [15:0] minuend_im_2;

    always_ff @(posedge clk) begin
        tag_2 <= tag_1;
        product_rr <= a_re_1 * b_re_1;
        product_ii <= a_im_1 * b_im_1;
        product_ri <= a_re_1 * b_im_1;
        product_ir <= a_im_1 * b_re_1;
        invert_rr_2 <= negate_re_1;
        invert_ii_2 <= !(negate_re_1 ^ conj_b_1);
        invert_ri_2 <= negate_im_1 ^ conj_b_1;
        invert_ir_2 <= negate_im_1;
        carry_re_2 <= 2'(negate_re_1) + 2'(!(negate_re_1 ^ conj_b_1));
        carry_im_2 <= 2'(negate_im_1 ^ conj_b_1) + 2'(negate_im_1);
        conj_b_2 <= conj_b_1;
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
    logic signed [33:0] term_rr_value;
    logic signed [33:0] term_ii_value;
    logic signed [33:0] term_ri_value;
    logic signed [33:0] term_ir_value;
    logic signed [33:0] partner_rr_term;
    logic signed [33:0] partner_ii_term;
    logic signed [33:0] partner_ri_term;
    logic signed [33:0] partner_ir_term;
    logic signed [33:0] carry_re;
    logic signed [33:0] carry_im;

    always_comb begin
        base_re = (SUMMING && !first_2) ? previous_re : start_value;
        base_im = (SUMMING && !first_2) ? previous_im : start_value;

        // b - rnd(x, 10) equals (b * 1024 - x + 511) >> 10, so the update starts from its old element
        if (preload_2) begin
            base_re = (34'(minuend_re_2) <<< 10) + 34'sd511;
            base_im = (34'(minuend_im_2) <<< 10) + 34'sd511;
        end

        // -x is ~x + 1: a complemented product and a one in the carry
        term_rr_value = 34'(product_rr) ^ {34{invert_rr_2}};
        term_ii_value = 34'(product_ii) ^ {34{invert_ii_2}};
        term_ri_value = 34'(product_ri) ^ {34{invert_ri_2}};
        term_ir_value = 34'(product_ir) ^ {34{invert_ir_2}};

        // a paired product is never negated, but its b may be conjugated
        partner_rr_term = 34'(partner_rr) & {34{partner_valid}};
        partner_ii_term = (34'(partner_ii) ^ {34{!partner_conj}}) & {34{partner_valid}};
        partner_ri_term = (34'(partner_ri) ^ {34{partner_conj}}) & {34{partner_valid}};
        partner_ir_term = 34'(partner_ir) & {34{partner_valid}};
        carry_re = 34'(carry_re_2) + 34'(partner_valid && !partner_conj);
        carry_im = 34'(carry_im_2) + 34'(partner_valid && partner_conj);
    end

    assign term_valid = valid_2 && pair_2;
    assign term_conj = conj_b_2;
    assign term_rr = product_rr;
    assign term_ii = product_ii;
    assign term_ri = product_ri;
    assign term_ir = product_ir;

    always_ff @(posedge clk) begin
        acc_re <= base_re + term_rr_value + term_ii_value + partner_rr_term + partner_ii_term + carry_re;
        acc_im <= base_im + term_ri_value + term_ir_value + partner_ri_term + partner_ir_term + carry_im;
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
