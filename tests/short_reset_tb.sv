// ====================================================================
// short_reset_tb.sv : short core resets across a register write
// ====================================================================

`timescale 1ns/1ps

module short_reset_tb;

    // ================================================================
    // Settings
    // ================================================================

    localparam real CLK_PERIOD_NS  = 8.525;
    localparam real HCLK_PERIOD_NS = 20.0;
    localparam real HCLK_PHASE_NS  = 3.3;
    localparam real DRIVE_NS       = 3.0;
    localparam real SAMPLE_NS      = 16.0;
    localparam real CLEAR_NS       = 1.5;
    localparam int  OFFSETS        = 300;
    localparam real OFFSET_STEP_NS = 0.5;
    localparam int  LENGTHS        = 3;
    localparam int  WAIT_LIMIT     = 200;
    localparam int  POLL_LIMIT     = 2000;
    localparam int  REPORT_LIMIT   = 40;
    localparam real WATCHDOG_NS    = 2.0e7;

    // Core reset lengths in clk periods, from the shortest allowed
    real lengths_cycles [LENGTHS] = '{2.0, 2.5, 3.0};

    localparam logic [11:0] STATUS    = 12'h008;
    localparam logic [11:0] THRESHOLD = 12'h010;

    localparam logic [31:0] STATUS_READY_WAIT = 32'h05;

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    localparam int RESPONSE_OKAY    = 0;
    localparam int RESPONSE_ERROR   = 1;
    localparam int RESPONSE_TIMEOUT = 2;

    // Where the handshake stood when the reset fell
    localparam int STAGE_REQUEST     = 0;
    localparam int STAGE_ACKNOWLEDGE = 1;
    localparam int STAGE_RELEASE     = 2;
    localparam int STAGE_CLOSE       = 3;
    localparam int STAGES            = 4;

    // ================================================================
    // Device under test
    // ================================================================

    logic        clk;
    logic        rst_n;
    logic        hclk;
    logic        hresetn;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hready;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic [9:0]  scan_out;

    bbf dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .sample_0        (10'd0),
        .sample_1        (10'd0),
        .sample_2        (10'd0),
        .sample_fiducial (1'b0),
        .kick_0          (),
        .kick_1          (),
        .kick_2          (),
        .event_bucket    (11'd0),
        .event_valid     (1'b0),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (10'd0),
        .scan_out        (scan_out)
    );

    assign hready = hreadyout;

    // ================================================================
    // Clocks
    // ================================================================

    real clk_rise_ns = 0.0;

    initial begin
        clk = 1'b0;
        #1;
        forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #(HCLK_PHASE_NS);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end

    always @(posedge clk) clk_rise_ns = $realtime;

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
        $finish;
    end

    // ================================================================
    // Failure reporting
    // ================================================================

    int    errors       = 0;
    int    report_limit = REPORT_LIMIT;
    string trial_label  = "power-up";

    task automatic fail(input string message);
        errors++;
        if (errors <= report_limit)
            $display("ERROR %0.1f ns %s: %s", $realtime, trial_label, message);
    endtask

    function automatic string response_name(input int response);
        case (response)
            RESPONSE_OKAY:  return "OKAY";
            RESPONSE_ERROR: return "ERROR";
            default:        return "timeout";
        endcase
    endfunction

    function automatic string stage_name(input int stage);
        case (stage)
            STAGE_REQUEST:     return "request up";
            STAGE_ACKNOWLEDGE: return "acknowledge up";
            STAGE_RELEASE:     return "request down";
            default:           return "both down";
        endcase
    endfunction

    // ================================================================
    // Threshold writes
    // ================================================================

    // A write is counted at each edge of the threshold register's gated
    // clock outside the core reset, which is when the register loads.
    int         loads = 0;
    logic [9:0] load_value;
    real        load_ns;

    always @(posedge dut.u_regbank.threshold_clock)
        if (dut.u_regbank.rst_n === 1'b1) begin
            loads++;
            load_value = dut.u_regbank.access_write_data[9:0];
            load_ns    = $realtime;
        end

    // ================================================================
    // Bus master
    // ================================================================

    // The master drives 3 ns after the hclk edge and takes the response
    // 4 ns before the next edge, one transfer at a time.
    task automatic bus_idle();
        hsel   = 1'b1;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        hsize  = 3'b010;
    endtask

    task automatic next_cycle();
        @(posedge hclk);
        #(DRIVE_NS);
    endtask

    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output int response, output logic [31:0] read_value);
        bit accepted;
        int waits;

        response   = RESPONSE_TIMEOUT;
        read_value = '0;

        // Address phase
        next_cycle();
        hsel   = 1'b1;
        htrans = HTRANS_NONSEQ;
        haddr  = address;
        hwrite = write;
        hsize  = 3'b010;
        waits  = 0;
        do begin
            #(SAMPLE_NS - DRIVE_NS);
            accepted = hreadyout === 1'b1;
            next_cycle();
            waits++;
            if (!accepted && waits > WAIT_LIMIT) begin
                fail($sformatf("address phase to %03h waited over %0d hclk cycles", address, WAIT_LIMIT));
                bus_idle();
                return;
            end
        end while (!accepted);

        // Data phase
        bus_idle();
        if (write)
            hwdata = data;
        waits = 0;
        forever begin
            #(SAMPLE_NS - DRIVE_NS);
            if (hreadyout === 1'b1) begin
                response   = hresp === 1'b0 ? RESPONSE_OKAY : RESPONSE_ERROR;
                read_value = hrdata;
                return;
            end
            waits++;
            if (waits > WAIT_LIMIT) begin
                fail($sformatf("data phase to %03h waited over %0d hclk cycles", address, WAIT_LIMIT));
                return;
            end
            next_cycle();
        end
    endtask

    task automatic write_checked(input logic [11:0] address, input logic [31:0] data);
        int          response;
        logic [31:0] read_value;
        transfer(1'b1, address, data, response, read_value);
        if (response != RESPONSE_OKAY)
            fail($sformatf("write %03h ended %s", address, response_name(response)));
    endtask

    task automatic read_checked(input logic [11:0] address, input logic [31:0] wanted);
        int          response;
        logic [31:0] read_value;
        transfer(1'b0, address, '0, response, read_value);
        if (response != RESPONSE_OKAY)
            fail($sformatf("read %03h ended %s", address, response_name(response)));
        else if (read_value !== wanted)
            fail($sformatf("read %03h returned %08h, expected %08h", address, read_value, wanted));
    endtask

    // Accesses end with ERROR until the core is ready
    task automatic wait_ready();
        int          response;
        logic [31:0] read_value;
        for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
            transfer(1'b0, STATUS, '0, response, read_value);
            if (response == RESPONSE_OKAY) begin
                if (read_value[0] !== 1'b1)
                    fail($sformatf("STATUS read OKAY as %08h before READY", read_value));
                return;
            end
            if (response != RESPONSE_ERROR)
                return;
        end
        fail("STATUS.READY never rose");
    endtask

    // ================================================================
    // Reset driver
    // ================================================================

    bit         reset_armed  = 1'b0;
    bit         reset_busy   = 1'b0;
    real        reset_cycles = 2.0;
    real        reset_offset_ns;
    int         reset_stage;
    int         loads_at_fall;
    logic [9:0] value_at_fall;

    // The reset falls at the offset from the request's rise and is held
    // for the given number of core clock periods, then released clear of
    // a core clock edge.
    initial begin : reset_driver
        real phase;

        forever begin
            wait (reset_armed);
            reset_armed = 1'b0;
            @(posedge dut.u_bridge.request);
            #(reset_offset_ns);

            // Stage at the fall
            loads_at_fall = loads;
            value_at_fall = load_value;
            if (dut.u_bridge.request === 1'b1 && dut.u_regbank.acknowledge === 1'b0)
                reset_stage = STAGE_REQUEST;
            else if (dut.u_bridge.request === 1'b1)
                reset_stage = STAGE_ACKNOWLEDGE;
            else if (dut.u_regbank.acknowledge === 1'b1)
                reset_stage = STAGE_RELEASE;
            else
                reset_stage = STAGE_CLOSE;

            rst_n = 1'b0;
            #(reset_cycles * CLK_PERIOD_NS);
            phase = $realtime - clk_rise_ns;
            if (phase < CLEAR_NS)
                #(CLEAR_NS - phase);
            else if (CLK_PERIOD_NS - phase < CLEAR_NS)
                #(CLK_PERIOD_NS - phase + CLEAR_NS);
            rst_n = 1'b1;
            reset_busy = 1'b0;
        end
    end

    // ================================================================
    // Trials
    // ================================================================

    int trials        = 0;
    int trials_failed = 0;
    int writes_first  = 0;
    int writes_again  = 0;
    int stage_hits [LENGTHS][STAGES];

    // A write to THRESHOLD with a core reset falling into its handshake.
    // The core performs it at most once and never after the reset, and
    // the bank reads 0 and takes a new write once ready again.
    task automatic trial(input int length, input int offset_index);
        int          errors_before;
        int          loads_before;
        int          response;
        logic [31:0] read_value;
        logic [9:0]  first_value;
        logic [9:0]  second_value;

        errors_before   = errors;
        reset_cycles    = lengths_cycles[length];
        reset_offset_ns = offset_index * OFFSET_STEP_NS;
        trial_label     = $sformatf("reset of %0.1f cycles %0.1f ns after the request", reset_cycles, reset_offset_ns);
        first_value     = 10'(10'h2A5 ^ (offset_index * 37 + length));
        if (first_value == '0)
            first_value = 10'h155;
        second_value    = ~first_value;
        loads_before    = loads;

        // Write with the reset falling into it
        reset_busy  = 1'b1;
        reset_armed = 1'b1;
        transfer(1'b1, THRESHOLD, {22'd0, first_value}, response, read_value);
        wait (!reset_busy);
        stage_hits[length][reset_stage]++;

        // Writes before the fall
        if (loads_at_fall - loads_before > 1)
            fail($sformatf("core wrote THRESHOLD %0d times before the reset",
                           loads_at_fall - loads_before));
        else if (loads_at_fall - loads_before == 1 && value_at_fall !== first_value)
            fail($sformatf("core wrote THRESHOLD with %03h, the master sent %03h",
                           value_at_fall, first_value));

        // Response as the state at the fall allows
        if (response == RESPONSE_TIMEOUT)
            fail($sformatf("write did not complete, %s at the reset", stage_name(reset_stage)));
        else if (response == RESPONSE_OKAY && loads_at_fall == loads_before)
            fail($sformatf("write ended OKAY but the core did not perform it, %s at the reset",
                           stage_name(reset_stage)));

        // Out of reset
        wait_ready();
        if (loads != loads_at_fall && loads_at_fall == loads_before)
            writes_first++;
        else if (loads != loads_at_fall)
            writes_again++;
        if (loads != loads_at_fall)
            fail($sformatf("core performed the write %s after the reset, %0d times, last %03h at %0.1f ns, %s at the reset",
                           loads_at_fall == loads_before ? "first" : "again",
                           loads - loads_at_fall, load_value, load_ns, stage_name(reset_stage)));
        read_checked(THRESHOLD, 32'h0);
        read_checked(STATUS, STATUS_READY_WAIT);

        // Bank usable again
        loads_before = loads;
        write_checked(THRESHOLD, {22'd0, second_value});
        read_checked(THRESHOLD, {22'd0, second_value});
        if (loads - loads_before != 1 || load_value !== second_value)
            fail($sformatf("second write made %0d loads, last %03h, for %03h",
                           loads - loads_before, load_value, second_value));

        trials++;
        if (errors != errors_before)
            trials_failed++;
    endtask

    initial begin : main
        if (!$value$plusargs("report=%d", report_limit))
            report_limit = REPORT_LIMIT;
        rst_n   = 1'b0;
        hresetn = 1'b0;
        hsel    = 1'b0;
        htrans  = HTRANS_IDLE;
        hwrite  = 1'b0;
        hsize   = 3'b010;
        haddr   = '0;
        hwdata  = '0;
        foreach (stage_hits[length, stage])
            stage_hits[length][stage] = 0;

        // Both resets together at power-up
        repeat (4) next_cycle();
        rst_n   = 1'b1;
        hresetn = 1'b1;
        bus_idle();
        wait_ready();

        for (int length = 0; length < LENGTHS; length++)
            for (int offset_index = 0; offset_index < OFFSETS; offset_index++)
                trial(length, offset_index);

        // Coverage of the handshake
        trial_label = "coverage";
        for (int length = 0; length < LENGTHS; length++) begin
            $display("NOTE reset of %0.1f cycles: %0d with the request up, %0d with the acknowledge up, %0d with the request down, %0d with both down",
                     lengths_cycles[length], stage_hits[length][STAGE_REQUEST], stage_hits[length][STAGE_ACKNOWLEDGE],
                     stage_hits[length][STAGE_RELEASE], stage_hits[length][STAGE_CLOSE]);
            for (int stage = 0; stage < STAGES; stage++)
                if (stage_hits[length][stage] == 0)
                    fail($sformatf("no reset of %0.1f cycles fell with %s", lengths_cycles[length],
                                   stage_name(stage)));
        end
        $display("NOTE writes after the reset: %0d not performed before it, %0d performed twice",
                 writes_first, writes_again);

        if (errors == 0 && trials == LENGTHS * OFFSETS)
            $display("BENCH PASS %0d trials", trials);
        else
            $display("BENCH FAIL %0d errors in %0d of %0d trials", errors, trials_failed, trials);
        $finish;
    end

endmodule
