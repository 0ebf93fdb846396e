// ====================================================================
// bbf_sync2.sv : two-flop synchronizer
// ====================================================================

// With RESET = 0 the flip-flops have no reset and rst_n is not read: the
// synchronizer then follows its input, which its source's reset clears.
module bbf_sync2 #(
    parameter int WIDTH       = 1,
    parameter bit RESET       = 1'b1,
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic             clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] first_q;
    logic [WIDTH-1:0] second_q;

    if (RESET) begin : gen_reset
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                first_q  <= {WIDTH{RESET_VALUE}};
                second_q <= {WIDTH{RESET_VALUE}};
            end else begin
                first_q  <= d;
                second_q <= first_q;
            end
        end
    end else begin : gen_plain
        always_ff @(posedge clk) begin
            first_q  <= d;
            second_q <= first_q;
        end
    end

    assign q = second_q;

endmodule
