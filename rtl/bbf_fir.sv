// ====================================================================
// bbf_fir.sv : tap products and carry-save adder tree
// ====================================================================

module bbf_fir #(
    parameter int TAPS = 6
) (
    input  logic                      clk,
    input  logic [TAPS-1:0][9:0]      history,
    input  logic [16*TAPS-1:0]        coefficients,
    output logic signed [28:0]        sum
);

    localparam int WIDTH = 29;

    // ================================================================
    // Products, E3
    // ================================================================

    // Each product is registered as two carry-save rows, so that E3 holds
    // the Booth rows and their reduction and E4 sums all rows at once
    logic [2*TAPS-1:0][WIDTH-1:0] products;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
        logic [WIDTH-1:0] sum_row;
        logic [WIDTH-1:0] carry_row;
        logic [WIDTH-1:0] product_sum_q;
        logic [WIDTH-1:0] product_carry_q;

        bbf_booth_rows #(
            .WIDTH (WIDTH)
        ) u_product (
            .coefficient (coefficients[16*tap +: 16]),
            .sample      (history[tap]),
            .sum_row     (sum_row),
            .carry_row   (carry_row)
        );

        always_ff @(posedge clk) begin
            product_sum_q   <= sum_row;
            product_carry_q <= carry_row;
        end

        assign products[2*tap]   = product_sum_q;
        assign products[2*tap+1] = product_carry_q;
    end

    // ================================================================
    // Tap sum, E4 and E5
    // ================================================================

    // E4 keeps the sum as two carry-save rows, so E5 holds one carry chain
    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;
    logic [WIDTH-1:0] sum_row_e4;
    logic [WIDTH-1:0] carry_row_e4;

    bbf_csa_tree #(
        .WIDTH  (WIDTH),
        .INPUTS (2 * TAPS)
    ) u_sum (
        .rows      (products),
        .sum_row   (sum_row),
        .carry_row (carry_row)
    );

    always_ff @(posedge clk) begin
        sum_row_e4   <= sum_row;
        carry_row_e4 <= carry_row;
        sum          <= $signed(sum_row_e4 + carry_row_e4);
    end

endmodule
