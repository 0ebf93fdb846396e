// ====================================================================
// bbf_coefficients.sv : staged and active coefficient sets of a lane
// ====================================================================

module bbf_coefficients #(
    parameter int TAPS = 6
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               write,
    input  logic [2:0]         tap,
    input  logic [15:0]        write_data,
    input  logic               commit_load,
    output logic [15:0]        staged_read,
    output logic [15:0]        active_read,
    output logic [16*TAPS-1:0] active
);

    // ================================================================
    // Staged set
    // ================================================================

    logic [TAPS-1:0][15:0] staged;

    for (genvar entry = 0; entry < TAPS; entry++) begin : g_staged
        logic        staged_clock;
        logic [15:0] staged_q;

        bbf_clock_gate u_staged_gate (
            .clk       (clk),
            .enable    (write & (tap == 3'(entry))),
            .scan_en   (scan_en),
            .gated_clk (staged_clock)
        );

        always_ff @(posedge staged_clock or negedge rst_n) begin
            if (!rst_n) begin
                staged_q <= '0;
            end else begin
                staged_q <= write_data;
            end
        end

        assign staged[entry] = staged_q;
    end

    // ================================================================
    // Active set
    // ================================================================

    // The set loads at the edge where bunch 0 enters E2, so the
    // multipliers of E3 see one set for a whole turn.
    logic active_clock;

    bbf_clock_gate u_active_gate (
        .clk       (clk),
        .enable    (commit_load),
        .scan_en   (scan_en),
        .gated_clk (active_clock)
    );

    always_ff @(posedge active_clock or negedge rst_n) begin
        if (!rst_n) begin
            active <= '0;
        end else begin
            active <= staged;
        end
    end

    // ================================================================
    // Read-back
    // ================================================================

    logic [15:0] staged_word;
    logic [15:0] active_word;

    always_comb begin
        staged_word = '0;
        active_word = '0;
        for (int entry = 0; entry < TAPS; entry++) begin
            if (tap == 3'(entry)) begin
                staged_word = staged[entry];
                active_word = active[16*entry +: 16];
            end
        end
    end

    // The selected words are registered at the lane's edge, so that the
    // tap's way out from the register bank and the word's way back are
    // timed in separate core cycles. The register bank waits a cycle
    // for them. The registers have no reset: the bank reads them only
    // two cycles after it has set the tap.
    always_ff @(posedge clk) begin
        staged_read <= staged_word;
        active_read <= active_word;
    end

endmodule
