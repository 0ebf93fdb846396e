// ====================================================================
// bbf_gain_clamp.sv : gain multiply, rounding, saturation and mask
// ====================================================================

module bbf_gain_clamp (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               flush,
    input  logic [15:0]        gain_e3,
    input  logic signed [28:0] sum,
    input  logic               valid,
    input  logic               blank,
    input  logic               enable,
    output logic [11:0]        kick,
    output logic               clamp
);

    // ================================================================
    // Gain delay, E3 to E5
    // ================================================================

    // The register bank registers the gain at E3, beside its table
    logic [15:0] gain_e4;
    logic [15:0] gain_e5;

    always_ff @(posedge clk) begin
        gain_e4 <= gain_e3;
        gain_e5 <= gain_e4;
    end

    // ================================================================
    // Carry-save product, E6
    // ================================================================

    // The product leaves E6 as two carry-save rows, so the only carry
    // chain of the gain multiply falls in E7. Each gain bit gives one row
    // of the signed sum, taken modulo 2**45.
    localparam int WIDTH = 45;

    logic [15:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]       sum_row;
    logic [WIDTH-1:0]       carry_row;

    for (genvar b = 0; b < 16; b++) begin : g_row
        assign rows[b] = gain_e5[b] ? (WIDTH'(sum) << b) : '0;
    end

    bbf_csa_tree #(
        .WIDTH  (WIDTH),
        .INPUTS (16)
    ) u_product (
        .rows      (rows),
        .sum_row   (sum_row),
        .carry_row (carry_row)
    );

    logic [WIDTH-1:0] sum_row_e6;
    logic [WIDTH-1:0] carry_row_e6;

    always_ff @(posedge clk) begin
        sum_row_e6   <= sum_row;
        carry_row_e6 <= carry_row;
    end

    // ================================================================
    // Rounded sum, E7
    // ================================================================

    logic signed [WIDTH-1:0] rounded;
    logic signed [19:0]      gained_e7;

    // Modulo 2**45 the two rows add up to the exact signed product
    assign rounded = $signed(sum_row_e6 + carry_row_e6 + WIDTH'(1 << 24));

    always_ff @(posedge clk) begin
        gained_e7 <= 20'(rounded >>> 25);
    end

    // ================================================================
    // Saturation and mask, E8
    // ================================================================

    logic        in_range;
    logic [11:0] saturated;
    logic        pass;

    assign in_range  = (gained_e7[19:11] == 9'h000) | (gained_e7[19:11] == 9'h1FF);
    assign saturated = in_range ? gained_e7[11:0] : (gained_e7[19] ? 12'h800 : 12'h7FF);
    assign pass      = valid & ~flush & enable & ~blank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kick  <= 12'h000;
            clamp <= 1'b0;
        end else begin
            kick  <= pass ? saturated : 12'h000;
            clamp <= pass & ~in_range;
        end
    end

endmodule
