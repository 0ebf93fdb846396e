// ====================================================================
// bbf_booth_rows.sv : signed product as two carry-save rows
// ====================================================================

module bbf_booth_rows #(
    parameter int WIDTH = 29
) (
    input  logic signed [15:0] coefficient,
    input  logic signed [9:0]  sample,
    output logic [WIDTH-1:0]   sum_row,
    output logic [WIDTH-1:0]   carry_row
);

    // The rows add up to the product modulo 2^WIDTH. They are never
    // summed here, so the product stage holds no carry chain.
    localparam int DIGITS = 5;

    logic [WIDTH-1:0] multiplicand;
    logic [10:0]      recoded;

    assign multiplicand = WIDTH'(coefficient);
    assign recoded      = {sample, 1'b0};

    // ================================================================
    // Radix-4 Booth rows
    // ================================================================

    logic [DIGITS:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]           negate_row;

    always_comb begin
        negate_row = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            logic             negative;
            logic             single;
            logic             double;
            logic [WIDTH-1:0] magnitude;

            negative = recoded[2*digit+2];
            single   = recoded[2*digit+1] ^ recoded[2*digit];
            double   = (recoded[2*digit+2] & ~recoded[2*digit+1] & ~recoded[2*digit])
                     | (~recoded[2*digit+2] & recoded[2*digit+1] & recoded[2*digit]);

            magnitude = ({WIDTH{single}} & multiplicand) | ({WIDTH{double}} & (multiplicand << 1));

            // A negative digit takes the inverted row and a one in its
            // lowest place, which all digits share in one row
            rows[digit] = (negative ? ~magnitude : magnitude) << (2 * digit);
            negate_row[2*digit] = negative;
        end
        rows[DIGITS] = negate_row;
    end

    // ================================================================
    // Reduction to two rows
    // ================================================================

    bbf_csa_tree #(
        .WIDTH  (WIDTH),
        .INPUTS (DIGITS + 1)
    ) u_rows (
        .rows      (rows),
        .sum_row   (sum_row),
        .carry_row (carry_row)
    );

endmodule
