module thp_merge (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       lane_out_valid,
    input  logic [3:0]       lane_out_sos,
    input  logic [3:0][9:0]  lane_out_index,
    input  logic [3:0][95:0] lane_out_data,

    output logic             tone_out_valid,
    output logic             tone_out_sos,
    output logic [9:0]       tone_out_index,
    output logic [95:0]      tone_out_data
);

    logic        select_sos;
    logic [9:0]  select_index;
    logic [95:0] select_data;

    logic        merge_valid;
    logic        merge_sos;
    logic [9:0]  merge_index;
    logic [95:0] merge_data;

    // at most one lane presents a tone in a cycle
    always_comb begin
        select_sos = 1'b0;
        select_index = '0;
        select_data = '0;
        for (int lane = 0; lane < 4; lane++) begin
            select_sos = select_sos | (lane_out_valid[lane] & lane_out_sos[lane]);
            select_index = select_index | ({10{lane_out_valid[lane]}} & lane_out_index[lane]);
            select_data = select_data | ({96{lane_out_valid[lane]}} & lane_out_data[lane]);
        end
    end

    // merge register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= |lane_out_valid;
        end
    end

    always_ff @(posedge clk) begin
        merge_sos <= select_sos;
        merge_index <= select_index;
        merge_data <= select_data;
    end

    // output port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_out_valid <= 1'b0;
        end else begin
            tone_out_valid <= merge_valid;
        end
    end

    always_ff @(posedge clk) begin
        tone_out_sos <= merge_sos;
        tone_out_index <= merge_index;
        tone_out_data <= merge_data;
    end

endmodule
