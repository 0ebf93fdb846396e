// ====================================================================
// bbf.sv : three-lane bunch-by-bunch feedback processor
// ====================================================================

module bbf #(
    parameter int TAPS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [9:0]  sample_0,
    input  logic [9:0]  sample_1,
    input  logic [9:0]  sample_2,
    input  logic        sample_fiducial,
    output logic [11:0] kick_0,
    output logic [11:0] kick_1,
    output logic [11:0] kick_2,
    input  logic [10:0] event_bucket,
    input  logic        event_valid,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]  scan_out
);

    // Scan insertion connects the chains to scan_in and scan_out.
    assign scan_out = '0;

    // ================================================================
    // Resets
    // ================================================================

    logic core_rst_n;

    bbf_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // The AHB domain takes no reset from rst_n. It sees a core reset only
    // through the core's ready and acknowledge and their synchronizers.

    // ================================================================
    // Bus bridge
    // ================================================================

    logic        request;
    logic [9:0]  hold_address;
    logic        hold_write;
    logic [15:0] hold_write_data;
    logic        acknowledge;
    logic [31:0] read_data;
    logic        access_error;
    logic        ready;

    // Only hwdata[15:0] is passed on, because no register has a writable
    // bit above 15.
    bbf_ahb_bridge u_bridge (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata[15:0]),
        .hready          (hready),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .request         (request),
        .hold_address    (hold_address),
        .hold_write      (hold_write),
        .hold_write_data (hold_write_data),
        .acknowledge     (acknowledge),
        .read_data       (read_data),
        .access_error    (access_error),
        .ready           (ready)
    );

    // ================================================================
    // Sequencer
    // ================================================================

    logic        bunch_valid;
    logic        history_read;
    logic [8:0]  bunch_index;
    logic [8:0]  read_index;
    logic        flush;
    logic        clear_write;
    logic [8:0]  clear_addr;
    logic        armed;
    logic [1:0]  armed_lane;
    logic [8:0]  armed_index;
    logic [2:0]  bucket_hit;
    logic [7:0]  remaining_turns;
    logic        commit_load;
    logic        commit_pending;
    logic        resync;
    logic        state_clear;
    logic        state_wait;
    logic        state_run;
    logic        fiducial_error;
    logic        event_overrun;
    logic        event_range;
    logic [31:0] turn_count;
    logic [15:0] detect_count;
    logic [2:0]  detect;
    logic [7:0]  arm_turns;

    bbf_sequencer u_sequencer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .sample_fiducial (sample_fiducial),
        .event_valid     (event_valid),
        .event_bucket    (event_bucket),
        .resync          (resync),
        .commit_pending  (commit_pending),
        .arm_turns       (arm_turns),
        .detect          (detect),
        .bunch_valid     (bunch_valid),
        .history_read    (history_read),
        .bunch_index     (bunch_index),
        .read_index      (read_index),
        .flush           (flush),
        .clear_write     (clear_write),
        .clear_addr      (clear_addr),
        .armed           (armed),
        .armed_lane      (armed_lane),
        .armed_index     (armed_index),
        .bucket_hit      (bucket_hit),
        .remaining_turns (remaining_turns),
        .commit_load     (commit_load),
        .ready           (ready),
        .state_clear     (state_clear),
        .state_wait      (state_wait),
        .state_run       (state_run),
        .fiducial_error  (fiducial_error),
        .event_overrun   (event_overrun),
        .event_range     (event_range),
        .turn_count      (turn_count),
        .detect_count    (detect_count)
    );

    // ================================================================
    // Register bank
    // ================================================================

    logic [2:0]                 enable;
    logic [9:0]                 threshold;
    logic [8:0]                 blank_turns;
    logic [7:0]                 clamp_limit;
    logic [2:0]                 clamp_alarm;
    logic [2:0][4:0]            gain_step;
    logic [2:0][15:0]           gain;
    logic [2:0]                 coefficient_write;
    logic [2:0]                 coefficient_tap;
    logic [15:0]                coefficient_data;
    logic [2:0][15:0]           staged_read;
    logic [2:0][15:0]           active_read;

    bbf_regbank #(
        .TAPS (TAPS)
    ) u_regbank (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .request             (request),
        .hold_address        (hold_address),
        .hold_write          (hold_write),
        .hold_write_data     (hold_write_data),
        .acknowledge         (acknowledge),
        .read_data           (read_data),
        .access_error        (access_error),
        .ready               (ready),
        .state_clear         (state_clear),
        .state_wait          (state_wait),
        .state_run           (state_run),
        .armed               (armed),
        .armed_lane          (armed_lane),
        .armed_index         (armed_index),
        .remaining_turns     (remaining_turns),
        .turn_count          (turn_count),
        .detect_count        (detect_count),
        .fiducial_error      (fiducial_error),
        .event_overrun       (event_overrun),
        .event_range         (event_range),
        .commit_load         (commit_load),
        .commit_pending      (commit_pending),
        .resync              (resync),
        .enable              (enable),
        .threshold           (threshold),
        .arm_turns           (arm_turns),
        .blank_turns         (blank_turns),
        .clamp_limit         (clamp_limit),
        .clamp_alarm         (clamp_alarm),
        .gain_step           (gain_step),
        .gain                (gain),
        .coefficient_write   (coefficient_write),
        .coefficient_tap     (coefficient_tap),
        .coefficient_data    (coefficient_data),
        .staged_read         (staged_read),
        .active_read         (active_read)
    );

    // ================================================================
    // Lanes
    // ================================================================

    bbf_lane #(
        .TAPS (TAPS)
    ) u_lane0 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .sample              (sample_0),
        .bunch_valid         (bunch_valid),
        .history_read        (history_read),
        .bunch_index         (bunch_index),
        .read_index          (read_index),
        .flush               (flush),
        .clear_write         (clear_write),
        .clear_addr          (clear_addr),
        .bucket_hit          (bucket_hit[0]),
        .threshold           (threshold),
        .detect              (detect[0]),
        .commit_load         (commit_load),
        .coefficient_write   (coefficient_write[0]),
        .coefficient_tap     (coefficient_tap),
        .coefficient_data    (coefficient_data),
        .staged_read         (staged_read[0]),
        .active_read         (active_read[0]),
        .gain_step           (gain_step[0]),
        .gain                (gain[0]),
        .enable              (enable[0]),
        .blank_turns         (blank_turns),
        .clamp_limit         (clamp_limit),
        .clamp_alarm         (clamp_alarm[0]),
        .kick                (kick_0)
    );

    bbf_lane #(
        .TAPS (TAPS)
    ) u_lane1 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .sample              (sample_1),
        .bunch_valid         (bunch_valid),
        .history_read        (history_read),
        .bunch_index         (bunch_index),
        .read_index          (read_index),
        .flush               (flush),
        .clear_write         (clear_write),
        .clear_addr          (clear_addr),
        .bucket_hit          (bucket_hit[1]),
        .threshold           (threshold),
        .detect              (detect[1]),
        .commit_load         (commit_load),
        .coefficient_write   (coefficient_write[1]),
        .coefficient_tap     (coefficient_tap),
        .coefficient_data    (coefficient_data),
        .staged_read         (staged_read[1]),
        .active_read         (active_read[1]),
        .gain_step           (gain_step[1]),
        .gain                (gain[1]),
        .enable              (enable[1]),
        .blank_turns         (blank_turns),
        .clamp_limit         (clamp_limit),
        .clamp_alarm         (clamp_alarm[1]),
        .kick                (kick_1)
    );

    bbf_lane #(
        .TAPS (TAPS)
    ) u_lane2 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .sample              (sample_2),
        .bunch_valid         (bunch_valid),
        .history_read        (history_read),
        .bunch_index         (bunch_index),
        .read_index          (read_index),
        .flush               (flush),
        .clear_write         (clear_write),
        .clear_addr          (clear_addr),
        .bucket_hit          (bucket_hit[2]),
        .threshold           (threshold),
        .detect              (detect[2]),
        .commit_load         (commit_load),
        .coefficient_write   (coefficient_write[2]),
        .coefficient_tap     (coefficient_tap),
        .coefficient_data    (coefficient_data),
        .staged_read         (staged_read[2]),
        .active_read         (active_read[2]),
        .gain_step           (gain_step[2]),
        .gain                (gain[2]),
        .enable              (enable[2]),
        .blank_turns         (blank_turns),
        .clamp_limit         (clamp_limit),
        .clamp_alarm         (clamp_alarm[2]),
        .kick                (kick_2)
    );

endmodule
