// ====================================================================
// booth_rows_tb.sv : carry-save Booth rows against the product
// ====================================================================

module booth_rows_tb;

    localparam int WIDTH = 29;

    logic signed [15:0] coefficient;
    logic signed [9:0]  sample;
    logic [WIDTH-1:0]   sum_row;
    logic [WIDTH-1:0]   carry_row;

    bbf_booth_rows #(
        .WIDTH (WIDTH)
    ) u_rows (
        .coefficient (coefficient),
        .sample      (sample),
        .sum_row     (sum_row),
        .carry_row   (carry_row)
    );

    int               checked;
    int               errors;
    logic [WIDTH-1:0] expected;

    // Every sample against every coefficient
    initial begin
        checked = 0;
        errors  = 0;
        for (int c = -32768; c < 32768; c++) begin
            for (int s = -512; s < 512; s++) begin
                coefficient = 16'(c);
                sample      = 10'(s);
                #1;
                expected = WIDTH'(c * s);
                if (WIDTH'(sum_row + carry_row) !== expected) begin
                    if (errors < 10) begin
                        $display("booth_rows: %0d * %0d gives %h, expected %h", c, s,
                                 WIDTH'(sum_row + carry_row), expected);
                    end
                    errors = errors + 1;
                end
                checked = checked + 1;
            end
        end
        $display("booth_rows: %0d products checked, %0d wrong", checked, errors);
        if (errors == 0 && checked == 67108864) begin
            $display("booth_rows: PASS");
        end else begin
            $display("booth_rows: FAIL");
        end
        $finish;
    end

endmodule
