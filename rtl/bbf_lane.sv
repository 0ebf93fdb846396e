// ====================================================================
// bbf_lane.sv : one feedback lane, detector to kick
// ====================================================================

module bbf_lane #(
    parameter int TAPS = 6
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [9:0]         sample,
    input  logic               bunch_valid,
    input  logic               history_read,
    input  logic [8:0]         bunch_index,
    input  logic [8:0]         read_index,
    input  logic               flush,
    input  logic               clear_write,
    input  logic [8:0]         clear_addr,
    input  logic               bucket_hit,
    input  logic [9:0]         threshold,
    output logic               detect,
    input  logic               commit_load,
    input  logic               coefficient_write,
    input  logic [2:0]         coefficient_tap,
    input  logic [15:0]        coefficient_data,
    output logic [15:0]        staged_read,
    output logic [15:0]        active_read,
    output logic [4:0]         gain_step,
    input  logic [15:0]        gain,          // E3 gain, registered in the register bank
    input  logic               enable,
    input  logic [8:0]         blank_turns,
    input  logic [7:0]         clamp_limit,
    output logic               clamp_alarm,
    output logic [11:0]        kick
);

    // ================================================================
    // Bunch valid and index, E0 to E8
    // ================================================================

    // The sequencer keeps the valid bit and index of the sample in E0
    logic       valid [0:8];
    logic [8:0] index [0:8];

    assign valid[0] = bunch_valid;
    assign index[0] = bunch_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 1; e <= 8; e++) begin
                valid[e] <= 1'b0;
            end
        end else begin
            for (int e = 1; e <= 8; e++) begin
                valid[e] <= valid[e-1] & ~flush;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 1; e <= 8; e++) begin
            index[e] <= index[e-1];
        end
    end

    // ================================================================
    // Input register, E0
    // ================================================================

    logic [9:0] sample_e0;
    logic [9:0] sample_e1;

    always_ff @(posedge clk) begin
        sample_e0 <= sample;
        sample_e1 <= sample_e0;
    end

    // ================================================================
    // Detection, E1
    // ================================================================

    logic       flag_e1;
    logic [2:0] shift_e1;

    bbf_detector u_detector (
        .clk         (clk),
        .rst_n       (rst_n),
        .valid       (valid[0]),
        .sample      (sample_e0),
        .bucket_hit  (bucket_hit),
        .threshold   (threshold),
        .flag        (flag_e1),
        .shift       (shift_e1)
    );

    // The sequencer disarms on the registered flag. The armed registers
    // sit in the north band, and a combinational round trip through the
    // lane does not fit one cycle.
    assign detect = flag_e1;

    // ================================================================
    // History bank, read at E1, written at E3 and E10
    // ================================================================

    logic [7:1][9:0] history_e1;
    logic [8:0]      countdown_e1;
    logic [4:0]      step_e1;
    logic [7:0]      clamp_count_e1;
    // The eighth tap alone reads the rescaled h7
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0][9:0] rescaled_e2;
    /* verilator lint_on UNUSEDSIGNAL */
    logic            state_write_valid;
    logic [8:0]      state_write_index;
    logic [31:0]     state_write_word;

    bbf_history #(
        .TAPS (TAPS)
    ) u_history (
        .clk                  (clk),
        .scan_en              (scan_en),
        .flush                (flush),
        .read_en              (history_read),
        .read_index           (read_index),
        .history              (history_e1),
        .countdown            (countdown_e1),
        .step                 (step_e1),
        .clamp_count          (clamp_count_e1),
        .sample_write_valid   (valid[2]),
        .sample_write_index   (index[2]),
        .sample_write_history (rescaled_e2[5:0]),
        .state_write_valid    (state_write_valid),
        .state_write_index    (state_write_index),
        .state_write_word     (state_write_word),
        .clear_write          (clear_write),
        .clear_addr           (clear_addr)
    );

    // ================================================================
    // Rescale, E2
    // ================================================================

    bbf_rescaler u_rescaler (
        .clk      (clk),
        .shift    (shift_e1),
        .sample   (sample_e1),
        .history  (history_e1),
        .rescaled (rescaled_e2)
    );

    // ================================================================
    // Slot state carried to E8
    // ================================================================

    logic       flag        [2:8];
    logic [8:0] countdown   [2:8];
    logic [4:0] step        [3:8];
    logic [7:0] clamp_count [2:8];
    logic [9:0] oldest      [3:8];

    // The step addresses the gain table, so it must be defined before the first read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_step <= 5'd0;
        end else begin
            gain_step <= valid[1] ? step_e1 : 5'd0;
        end
    end

    always_ff @(posedge clk) begin
        flag[2]        <= flag_e1;
        countdown[2]   <= countdown_e1;
        clamp_count[2] <= clamp_count_e1;
        step[3]        <= gain_step;
        oldest[3]      <= (TAPS == 8) ? rescaled_e2[6] : 10'd0;
        for (int e = 3; e <= 8; e++) begin
            flag[e]        <= flag[e-1];
            countdown[e]   <= countdown[e-1];
            clamp_count[e] <= clamp_count[e-1];
        end
        for (int e = 4; e <= 8; e++) begin
            step[e]   <= step[e-1];
            oldest[e] <= oldest[e-1];
        end
    end

    // ================================================================
    // Coefficient sets
    // ================================================================

    // Both sets sit in the lane, written and read back over a narrow bus,
    // since the SRAM rows leave few tracks between the lanes and the
    // register bank.
    logic [16*TAPS-1:0] active_coefficients;

    bbf_coefficients #(
        .TAPS (TAPS)
    ) u_coefficients (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write       (coefficient_write),
        .tap         (coefficient_tap),
        .write_data  (coefficient_data),
        .commit_load (commit_load),
        .staged_read (staged_read),
        .active_read (active_read),
        .active      (active_coefficients)
    );

    // ================================================================
    // FIR, E3 to E5
    // ================================================================

    logic signed [28:0] sum_e5;

    bbf_fir #(
        .TAPS (TAPS)
    ) u_fir (
        .clk          (clk),
        .history      (rescaled_e2[TAPS-1:0]),
        .coefficients (active_coefficients),
        .sum          (sum_e5)
    );

    // ================================================================
    // Gain, clamp and kick, E6 to E8
    // ================================================================

    logic blank_e7;
    logic clamp_e8;

    assign blank_e7 = flag[7] | (countdown[7] != 9'd0);

    bbf_gain_clamp u_gain_clamp (
        .clk     (clk),
        .rst_n   (rst_n),
        .flush   (flush),
        .gain_e3 (gain),
        .sum     (sum_e5),
        .valid   (valid[7]),
        .blank   (blank_e7),
        .enable  (enable),
        .kick    (kick),
        .clamp   (clamp_e8)
    );

    // ================================================================
    // Slot update, E9
    // ================================================================

    bbf_slot_update u_slot_update (
        .clk         (clk),
        .rst_n       (rst_n),
        .flush       (flush),
        .valid       (valid[8]),
        .index       (index[8]),
        .flag        (flag[8]),
        .countdown   (countdown[8]),
        .step        (step[8]),
        .clamp       (clamp_e8),
        .clamp_count (clamp_count[8]),
        .oldest      (oldest[8]),
        .blank_turns (blank_turns),
        .clamp_limit (clamp_limit),
        .write_valid (state_write_valid),
        .write_index (state_write_index),
        .write_word  (state_write_word),
        .clamp_alarm (clamp_alarm)
    );

endmodule
