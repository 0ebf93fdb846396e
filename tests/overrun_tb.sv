// ====================================================================
// overrun_tb.sv : event overrun against detection and expiry
// ====================================================================

`timescale 1ns/1ps

`ifndef DUT
`define DUT bbf
`endif

module overrun_tb #(
    parameter int TAPS = 6
);

    // ================================================================
    // Settings
    // ================================================================

    localparam int  TURN_CYCLES    = 432;
    localparam real CLK_PERIOD_NS  = 8.525;
    localparam real HCLK_PERIOD_NS = 20.0;
    localparam real HCLK_PHASE_NS  = 3.3;
    localparam real CORE_DRIVE_NS  = 1.0;
    localparam real DRIVE_NS       = 3.0;
    localparam real SAMPLE_NS      = 16.0;
    localparam int  WAIT_LIMIT     = 200;
    localparam int  POLL_LIMIT     = 400;
    localparam int  SETTLE_CYCLES  = 6;
    localparam int  REPORT_LIMIT   = 30;
    localparam real WATCHDOG_NS    = 2.0e6;

    // Register map
    localparam logic [11:0] STATUS     = 12'h008;
    localparam logic [11:0] STICKY     = 12'h00C;
    localparam logic [11:0] THRESHOLD  = 12'h010;
    localparam logic [11:0] ARM_TURNS  = 12'h014;
    localparam logic [11:0] ARM_STATUS = 12'h020;

    localparam logic [31:0] STATUS_READY    = 32'h01;
    localparam logic [31:0] STATUS_RUN      = 32'h08;
    localparam logic [31:0] STATUS_ARMED    = 32'h20;
    localparam logic [31:0] STICKY_ALL      = 32'h3F;
    localparam logic [31:0] STICKY_OVERRUN  = 32'h02;

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    // ================================================================
    // Device under test
    // ================================================================

    logic        clk;
    logic        rst_n;
    logic [9:0]  sample_0;
    logic [9:0]  sample_1;
    logic [9:0]  sample_2;
    logic        sample_fiducial;
    logic [11:0] kick_0;
    logic [11:0] kick_1;
    logic [11:0] kick_2;
    logic [10:0] event_bucket;
    logic        event_valid;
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
    logic        scan_en;
    logic        test_mode;
    logic [9:0]  scan_in;
    logic [9:0]  scan_out;

    `DUT #(
        .TAPS (TAPS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .sample_0        (sample_0),
        .sample_1        (sample_1),
        .sample_2        (sample_2),
        .sample_fiducial (sample_fiducial),
        .kick_0          (kick_0),
        .kick_1          (kick_1),
        .kick_2          (kick_2),
        .event_bucket    (event_bucket),
        .event_valid     (event_valid),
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
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    assign scan_en   = 1'b0;
    assign test_mode = 1'b0;
    assign scan_in   = '0;
    assign hready    = hreadyout;

    // ================================================================
    // Clocks and watchdog
    // ================================================================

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

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
        $finish;
    end

    // ================================================================
    // Failure reporting
    // ================================================================

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= REPORT_LIMIT)
            $display("ERROR %0.1f ns: %s", $realtime, message);
    endtask

    // ================================================================
    // Core port driver
    // ================================================================

    // Inputs for port cycle n are driven 1 ns after the edge that ends
    // cycle n - 1, well inside the input budget, and taken at the edge
    // that ends cycle n. Events are scheduled by port cycle.
    int          cycle        = 0;
    int          run_origin   = -1;
    int          fiducial_at  = -1;
    int          event_at [int];
    logic [31:0] sample_state = 32'h1D87_2F45;

    function automatic logic [9:0] next_sample();
        sample_state = sample_state ^ (sample_state << 13);
        sample_state = sample_state ^ (sample_state >> 17);
        sample_state = sample_state ^ (sample_state << 5);
        return sample_state[9:0];
    endfunction

    initial begin
        sample_0        = '0;
        sample_1        = '0;
        sample_2        = '0;
        sample_fiducial = 1'b0;
        event_valid     = 1'b0;
        event_bucket    = '0;
        forever begin
            @(posedge clk);
            #(CORE_DRIVE_NS);
            cycle++;
            sample_0        = next_sample();
            sample_1        = next_sample();
            sample_2        = next_sample();
            sample_fiducial = (cycle == fiducial_at);
            event_valid     = event_at.exists(cycle);
            event_bucket    = event_at.exists(cycle) ? 11'(event_at[cycle]) : 11'(next_sample());
            if (event_at.exists(cycle))
                event_at.delete(cycle);
        end
    end

    function automatic int bunch_of(input int port_cycle);
        return (port_cycle - run_origin) % TURN_CYCLES;
    endfunction

    // First port cycle after the next few whose bunch has this index
    function automatic int next_cycle_of(input int index);
        int candidate;
        candidate = cycle + 8;
        while (bunch_of(candidate) != index)
            candidate++;
        return candidate;
    endfunction

    task automatic wait_cycle(input int port_cycle);
        while (cycle < port_cycle)
            @(posedge clk);
    endtask

    // ================================================================
    // Bus master
    // ================================================================

    // Single transfers: address phase at the drive point, response taken
    // at the sample point of every data phase cycle.
    task automatic bus_transfer(input bit write, input logic [11:0] address,
                                input logic [31:0] data, output logic [31:0] read_data,
                                output bit error);
        int waits;

        @(posedge hclk);
        #(DRIVE_NS);
        hsel   = 1'b1;
        htrans = HTRANS_NONSEQ;
        haddr  = address;
        hwrite = write;
        hsize  = 3'b010;

        @(posedge hclk);
        #(DRIVE_NS);
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        if (write)
            hwdata = data;

        waits = 0;
        forever begin
            #(SAMPLE_NS - DRIVE_NS);
            if (hreadyout === 1'b1)
                break;
            if (waits++ >= WAIT_LIMIT) begin
                fail($sformatf("transfer to %03h took over %0d hclk cycles", address, WAIT_LIMIT));
                break;
            end
            @(posedge hclk);
            #(DRIVE_NS);
        end
        error     = (hresp !== 1'b0);
        read_data = hrdata;
        @(posedge hclk);
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit          error;
        bus_transfer(1'b1, address, data, unused, error);
        if (error)
            fail($sformatf("write %03h ended ERROR", address));
    endtask

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        bus_transfer(1'b0, address, '0, data, error);
        if (error)
            fail($sformatf("read %03h ended ERROR", address));
    endtask

    task automatic check_read(input string label, input logic [11:0] address,
                              input logic [31:0] wanted);
        logic [31:0] data;
        bus_read(address, data);
        if (data !== wanted)
            fail($sformatf("%s: %03h read %08h, expected %08h", label, address, data, wanted));
    endtask

    // ================================================================
    // Common steps
    // ================================================================

    task automatic power_up();
        logic [31:0] data;
        bit          error;

        rst_n   = 1'b0;
        hresetn = 1'b0;
        hsel    = 1'b0;
        htrans  = HTRANS_IDLE;
        haddr   = '0;
        hwrite  = 1'b0;
        hsize   = 3'b010;
        hwdata  = '0;
        repeat (4) @(posedge hclk);
        #(DRIVE_NS);
        rst_n   = 1'b1;
        hresetn = 1'b1;

        for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
            bus_transfer(1'b0, STATUS, '0, data, error);
            if (!error && data[0] === 1'b1)
                return;
        end
        fail("STATUS.READY never rose");
    endtask

    task automatic start_run();
        fiducial_at = cycle + 4;
        run_origin  = fiducial_at;
        wait_cycle(fiducial_at + 1);
    endtask

    // Waits for the detector to drop its arming, then clears STICKY
    task automatic quiet_detector(input string label);
        logic [31:0] data;
        for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
            bus_read(STATUS, data);
            if ((data & STATUS_ARMED) == '0)
                break;
        end
        if ((data & STATUS_ARMED) != '0)
            fail({label, ": detector still armed"});
        bus_write(STICKY, STICKY_ALL);
        check_read({label, " clear"}, STICKY, '0);
    endtask

    // ================================================================
    // Cases
    // ================================================================

    int cases_run    = 0;
    int cases_failed = 0;

    task automatic finish_case(input string label, input int errors_before);
        cases_run++;
        if (errors == errors_before) begin
            $display("CASE %-28s PASS", label);
        end else begin
            cases_failed++;
            $display("CASE %-28s FAIL", label);
        end
    endtask

    // The bunch of lane L and index i arrives in cycle t + 1 and detects
    // the event of cycle t. A second event follows in cycle t + offset,
    // for a bunch late in the same turn.
    task automatic detection_case(input int index, input int lane, input int offset,
                                  input logic [31:0] wanted_sticky);
        string label;
        int    first_cycle;
        int    second_bucket;
        int    errors_before;

        errors_before = errors;
        label         = $sformatf("detect t+%0d lane %0d", offset, lane);
        quiet_detector(label);

        second_bucket          = 3 * (index + 200) + (lane + 1) % 3;
        first_cycle            = next_cycle_of(index) - 1;
        event_at[first_cycle]  = 3 * index + lane;
        event_at[first_cycle + offset] = second_bucket;
        wait_cycle(first_cycle + offset + SETTLE_CYCLES);

        check_read({label, " arming"}, ARM_STATUS, (32'd1 << 16) | 32'(second_bucket));
        check_read(label, STICKY, wanted_sticky);
        finish_case(label, errors_before);
    endtask

    // An arming for a bunch already past in this turn expires at bunch 0
    // of the next, in cycle s. A second event follows in cycle s + offset.
    task automatic expiry_case(input int offset, input logic [31:0] wanted_sticky);
        string label;
        int    expiry_cycle;
        int    second_bucket;
        int    errors_before;

        errors_before = errors;
        label         = $sformatf("expiry s%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
        quiet_detector(label);

        second_bucket           = 3 * 200 + 2;
        expiry_cycle            = next_cycle_of(0);
        event_at[expiry_cycle - 12]     = 3 * (TURN_CYCLES - 20);
        event_at[expiry_cycle + offset] = second_bucket;
        wait_cycle(expiry_cycle + offset + SETTLE_CYCLES);

        // An event before bunch 0 is counted down by it at once
        if (offset < 0)
            check_read({label, " arming"}, ARM_STATUS, '0);
        else
            check_read({label, " arming"}, ARM_STATUS, (32'd1 << 16) | 32'(second_bucket));
        check_read(label, STICKY, wanted_sticky);
        finish_case(label, errors_before);
    endtask

    initial begin : main
        logic [31:0] data;

        $display("NOTE TAPS %0d", TAPS);
        power_up();
        bus_write(THRESHOLD, 32'h0);
        bus_write(ARM_TURNS, 32'h1);
        start_run();
        bus_read(STATUS, data);
        if ((data & STATUS_RUN) == '0)
            fail($sformatf("STATUS %08h after the fiducial, RUN expected", data));

        // Detection in cycle t + 1
        for (int lane = 0; lane < 3; lane++) begin
            detection_case(40 + 30 * lane, lane, 2, '0);
            detection_case(50 + 30 * lane, lane, 1, STICKY_OVERRUN);
            detection_case(60 + 30 * lane, lane, 3, '0);
            detection_case(70 + 30 * lane, lane, 4, '0);
        end

        // Expiry at bunch 0 in cycle s
        expiry_case(-1, STICKY_OVERRUN);
        expiry_case(0, STICKY_OVERRUN);
        expiry_case(1, '0);
        expiry_case(2, '0);

        if (cases_run == 0 || errors != 0)
            $display("BENCH FAIL %0d errors, %0d of %0d cases failed", errors, cases_failed, cases_run);
        else
            $display("BENCH PASS %0d cases", cases_run);
        $finish;
    end

endmodule
