module thp_lane_mac #(
    parameter int COEFFICIENT_WIDTH = 12,
    parameter int VECTOR_WIDTH = 16,
    parameter int PRODUCT_WIDTH = COEFFICIENT_WIDTH + VECTOR_WIDTH + 1
) (
    input  logic                            clk,
    input  logic [2*COEFFICIENT_WIDTH-1:0]  coefficient_next,
    input  logic [2*VECTOR_WIDTH-1:0]       vector_next,
    input  logic                            vector_hold,
    input  logic                            conjugate_next,
    output logic signed [PRODUCT_WIDTH-1:0] product_re,
    output logic signed [PRODUCT_WIDTH-1:0] product_im
);

    logic signed [COEFFICIENT_WIDTH-1:0] coefficient_re;
    logic signed [COEFFICIENT_WIDTH-1:0] cross_re;
    logic signed [COEFFICIENT_WIDTH-1:0] cross_im;
    logic                                conjugate;
    logic [2*VECTOR_WIDTH-1:0]           vector;
    logic signed [VECTOR_WIDTH-1:0]      vector_re;
    logic signed [VECTOR_WIDTH-1:0]      vector_im;
    logic signed [VECTOR_WIDTH-1:0]      correction_re;
    logic signed [VECTOR_WIDTH-1:0]      correction_im;
    logic signed [PRODUCT_WIDTH-1:0]     addend_re;
    logic signed [PRODUCT_WIDTH-1:0]     addend_im;

    // operand registers, so that the multipliers start from flip-flops
    // -b d is taken as ~b d + d, so that each part is one sum of two products
    // whether or not the coefficient is conjugated, and -2048 needs no thirteenth bit
    always_ff @(posedge clk) begin
        coefficient_re <= coefficient_next[COEFFICIENT_WIDTH-1:0];
        cross_re <= coefficient_next[2*COEFFICIENT_WIDTH-1:COEFFICIENT_WIDTH] ^ {COEFFICIENT_WIDTH{~conjugate_next}};
        conjugate <= conjugate_next;
        if (!vector_hold)
            vector <= vector_next;
    end

    assign cross_im = ~cross_re;
    assign vector_re = vector[VECTOR_WIDTH-1:0];
    assign vector_im = vector[2*VECTOR_WIDTH-1:VECTOR_WIDTH];
    assign correction_re = vector_im & {VECTOR_WIDTH{~conjugate}};
    assign correction_im = vector_re & {VECTOR_WIDTH{conjugate}};
    assign addend_re = {{(PRODUCT_WIDTH-VECTOR_WIDTH){correction_re[VECTOR_WIDTH-1]}}, correction_re};
    assign addend_im = {{(PRODUCT_WIDTH-VECTOR_WIDTH){correction_im[VECTOR_WIDTH-1]}}, correction_im};

    always_ff @(posedge clk) begin
        product_re <= coefficient_re * vector_re + cross_re * vector_im + addend_re;
        product_im <= coefficient_re * vector_im + cross_im * vector_re + addend_im;
    end

endmodule
