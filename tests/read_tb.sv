// ====================================================================
// read_tb.sv : coefficient read-back across lanes and resets
// ====================================================================

`timescale 1ns/1ps

module read_tb;

    // ================================================================
    // Settings
    // ================================================================

    localparam int  TAPS              = 6;
    localparam int  LANES             = 3;
    localparam int  TURN_CYCLES       = 432;
    localparam real CLK_PERIOD_NS     = 8.525;
    localparam real HCLK_PERIOD_NS    = 20.0;
    localparam real HCLK_PHASE_NS     = 3.3;
    localparam real HCLK_LOCK_NS      = 4.0;
    localparam real DRIVE_NS          = 3.0;
    localparam real EARLY_NS          = 0.5;
    localparam real SAMPLE_NS         = 16.0;
    localparam real LOCKED_DRIVE_NS   = 1.5;
    localparam real LOCKED_SAMPLE_NS  = 6.5;
    localparam real RELEASE_NS        = 1.0;
    localparam int  WAIT_LIMIT        = 1000;
    localparam int  POLL_LIMIT        = 2000;
    localparam int  REPORT_LIMIT      = 30;
    localparam int  CORE_RESET_CYCLES = 8;
    localparam int  BUS_RESET_CYCLES  = 3;
    localparam int  CORE_OFFSETS      = 20;
    localparam int  BUS_OFFSETS       = 20;
    localparam int  TIMING_REPEATS    = 200;
    localparam int  LOCKED_REPEATS    = 20;
    localparam int  LOAD_SLACK        = 9;
    localparam real WATCHDOG_NS       = 4.0e6;

    // Register map
    localparam logic [11:0] COMMAND     = 12'h004;
    localparam logic [11:0] STATUS      = 12'h008;
    localparam logic [11:0] THRESHOLD   = 12'h010;
    localparam logic [11:0] COEF_STAGED = 12'h100;
    localparam logic [11:0] COEF_ACTIVE = 12'h200;
    localparam logic [11:0] GAIN        = 12'h300;

    localparam logic [31:0] STATUS_READY   = 32'h01;
    localparam logic [31:0] STATUS_WAIT    = 32'h04;
    localparam logic [31:0] STATUS_RUN     = 32'h08;
    localparam logic [31:0] STATUS_PENDING = 32'h10;

    localparam logic [31:0] THRESHOLD_VALUE = 32'h0000_02A5;
    localparam logic [31:0] GAIN_VALUE      = 32'h0000_9C3B;
    localparam logic [15:0] PENDING_WRITE   = 16'hE1E1;

    // Responses, wanted and seen
    localparam int RESPONSE_OKAY    = 0;
    localparam int RESPONSE_ERROR   = 1;
    localparam int RESPONSE_ANY     = 2;
    localparam int RESPONSE_ABORTED = 3;
    localparam int RESPONSE_TIMEOUT = 4;
    localparam int RESPONSE_NONE    = 5;

    // Where a transfer stood when a reset fell
    localparam int STATE_ADDRESS      = 0;
    localparam int STATE_WAITING      = 1;
    localparam int STATE_ACKNOWLEDGED = 2;
    localparam int STATE_FINAL        = 3;
    localparam int STATE_DONE         = 4;

    localparam int RESET_CORE = 0;
    localparam int RESET_BUS  = 1;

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

    bbf #(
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

    // Quiet lanes
    assign sample_0     = '0;
    assign sample_1     = '0;
    assign sample_2     = '0;
    assign event_bucket = '0;
    assign event_valid  = 1'b0;
    assign scan_en      = 1'b0;
    assign test_mode    = 1'b0;
    assign scan_in      = '0;

    // The bench is the only slave on the bus
    assign hready = hreadyout;

    logic core_rst_n = 1'b0;

    assign rst_n = core_rst_n;

    // ================================================================
    // Clocks and cycle counts
    // ================================================================

    initial begin
        clk = 1'b0;
        #1;
        forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    end

    // Locked, the bus clock follows each core edge 4 ns later, so every
    // access crosses in a fixed number of core cycles. The master then
    // drives and samples earlier in the shorter cycle.
    bit  hclk_locked = 1'b0;
    real drive_ns    = DRIVE_NS;
    real sample_ns   = SAMPLE_NS;

    initial begin
        hclk = 1'b0;
        #(HCLK_PHASE_NS);
        forever begin
            if (hclk_locked) begin
                @(posedge clk);
                #(HCLK_LOCK_NS) hclk = 1'b1;
                @(negedge clk);
                #(HCLK_LOCK_NS) hclk = 1'b0;
            end else begin
                #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
            end
        end
    end

    int  core_cycle     = 0;
    int  fiducial_cycle = 0;
    real hclk_rise_ns   = 0.0;

    always @(posedge clk)  core_cycle++;
    always @(posedge hclk) hclk_rise_ns = $realtime;

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
        $finish;
    end

    // ================================================================
    // Failure reporting
    // ================================================================

    int errors       = 0;
    int report_limit = REPORT_LIMIT;

    task automatic fail(input string message);
        errors++;
        if (errors <= report_limit)
            $display("ERROR %0.1f ns: %s", $realtime, message);
    endtask

    function automatic string response_name(input int response);
        case (response)
            RESPONSE_OKAY:    return "OKAY";
            RESPONSE_ERROR:   return "ERROR";
            RESPONSE_ANY:     return "ANY";
            RESPONSE_ABORTED: return "abandoned";
            RESPONSE_TIMEOUT: return "timeout";
            default:          return "none";
        endcase
    endfunction

    function automatic string direction(input bit write);
        if (write)
            return "write";
        return "read";
    endfunction

    function automatic string state_name(input int state);
        case (state)
            STATE_ADDRESS:      return "address";
            STATE_WAITING:      return "waiting";
            STATE_ACKNOWLEDGED: return "acknowledged";
            STATE_FINAL:        return "final";
            default:            return "done";
        endcase
    endfunction

    // ================================================================
    // Coefficient values and models
    // ================================================================

    // Set 1 is the complement of set 0, so a word torn between the two
    // sets differs from both. The leading digits of the three sets do not
    // overlap, so no word of one set equals any word of another.
    function automatic logic [15:0] coefficient(input int set, input int lane, input int tap);
        logic [15:0] base;
        case (set)
            0:       base = {4'(3 + 4 * lane), 4'(1 + tap), 8'h5A};
            1:       base = ~{4'(3 + 4 * lane), 4'(1 + tap), 8'h5A};
            default: base = {4'(1 + 4 * lane), 4'(9 + tap), 8'h96};
        endcase
        return base;
    endfunction

    function automatic logic [31:0] widen(input logic [15:0] value);
        return {{16{value[15]}}, value};
    endfunction

    function automatic logic [11:0] staged_address(input int lane, input int tap);
        return COEF_STAGED + 12'(32 * lane + 4 * tap);
    endfunction

    function automatic logic [11:0] active_address(input int lane, input int tap);
        return COEF_ACTIVE + 12'(32 * lane + 4 * tap);
    endfunction

    // Lane 0, 1, 2, 0 ... with the tap changing at every step
    function automatic int order_lane(input int index);
        return index % LANES;
    endfunction

    function automatic int order_tap(input int index);
        return (index % TAPS + 2 * (index / TAPS)) % TAPS;
    endfunction

    logic [15:0] staged_model [LANES][TAPS];
    logic [15:0] active_model [LANES][TAPS];

    task automatic clear_models();
        for (int lane = 0; lane < LANES; lane++)
            for (int tap = 0; tap < TAPS; tap++) begin
                staged_model[lane][tap] = '0;
                active_model[lane][tap] = '0;
            end
    endtask

    // ================================================================
    // Transfer plans
    // ================================================================

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [2:0]  size;
        logic [31:0] data;
        int          wanted_response;
        bit          check_data;
        logic [31:0] wanted_data;
        int          response;
        logic [31:0] read_data;
        bit          accepted;
        bit          done;
        int          address_waits;
        int          data_cycles;
        real         accept_ns;
        real         done_ns;
    } transfer_t;

    transfer_t plan [$];

    function automatic transfer_t blank_transfer();
        transfer_t entry;
        entry.write           = 1'b0;
        entry.address         = '0;
        entry.size            = 3'b010;
        entry.data            = '0;
        entry.wanted_response = RESPONSE_OKAY;
        entry.check_data      = 1'b0;
        entry.wanted_data     = '0;
        entry.response        = RESPONSE_NONE;
        entry.read_data       = '0;
        entry.accepted        = 1'b0;
        entry.done            = 1'b0;
        entry.address_waits   = 0;
        entry.data_cycles     = 0;
        entry.accept_ns       = 0.0;
        entry.done_ns         = 0.0;
        return entry;
    endfunction

    function automatic void add_write(input logic [11:0] address, input logic [31:0] data,
                                      input int wanted_response = RESPONSE_OKAY);
        transfer_t entry;
        entry                 = blank_transfer();
        entry.write           = 1'b1;
        entry.address         = address;
        entry.data            = data;
        entry.wanted_response = wanted_response;
        plan.push_back(entry);
    endfunction

    function automatic void add_read(input logic [11:0] address, input logic [31:0] wanted_data,
                                     input int wanted_response = RESPONSE_OKAY,
                                     input bit check_data = 1'b1);
        transfer_t entry;
        entry                 = blank_transfer();
        entry.address         = address;
        entry.wanted_response = wanted_response;
        entry.check_data      = check_data;
        entry.wanted_data     = wanted_data;
        plan.push_back(entry);
    endfunction

    function automatic void add_sized_read(input logic [11:0] address, input logic [2:0] size);
        add_read(address, '0, RESPONSE_ERROR, 1'b0);
        plan[plan.size() - 1].size = size;
    endfunction

    // Staged writes of a whole set, with the model following
    function automatic void add_staged_set(input int set);
        for (int lane = 0; lane < LANES; lane++)
            for (int tap = 0; tap < TAPS; tap++) begin
                add_write(staged_address(lane, tap), widen(coefficient(set, lane, tap)));
                staged_model[lane][tap] = coefficient(set, lane, tap);
            end
    endfunction

    function automatic void add_model_reads(input bit active, input bit alternating);
        int lane;
        int tap;
        for (int index = 0; index < LANES * TAPS; index++) begin
            lane = alternating ? order_lane(index) : index / TAPS;
            tap  = alternating ? order_tap(index)  : index % TAPS;
            if (active)
                add_read(active_address(lane, tap), widen(active_model[lane][tap]));
            else
                add_read(staged_address(lane, tap), widen(staged_model[lane][tap]));
        end
    endfunction

    // ================================================================
    // Bus master
    // ================================================================

    // The master drives 3 ns after the hclk edge and takes the response
    // 4 ns before the next edge, or 1.5 ns after and 2 ns before with the
    // clocks locked. A second look 0.5 ns after the edge tells the reset
    // driver whether the transfer in its data phase is waiting.
    int bus_active  = -1;
    bit bus_waiting = 1'b0;

    task automatic next_cycle();
        @(posedge hclk);
        #(drive_ns);
    endtask

    task automatic bus_idle();
        hsel   = 1'b1;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        hsize  = 3'b010;
    endtask

    task automatic bus_release();
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        hsize  = 3'b010;
    endtask

    task automatic abandon_plan();
        foreach (plan[index])
            if (!plan[index].done)
                plan[index].response = RESPONSE_ABORTED;
        bus_active  = -1;
        bus_waiting = 1'b0;
        bus_release();
    endtask

    // Issues the plan with no idle cycle between transfers. It starts at
    // the next drive point, or at once when the caller is already on one.
    task automatic run_plan(input bit at_once = 1'b0);
        int issue;
        int next_active;
        bit ready;
        bit response;

        if (!at_once)
            next_cycle();
        issue      = 0;
        bus_active = -1;

        forever begin

            // Address phase
            if (issue < plan.size()) begin
                hsel   = 1'b1;
                htrans = HTRANS_NONSEQ;
                haddr  = plan[issue].address;
                hwrite = plan[issue].write;
                hsize  = plan[issue].size;
            end else begin
                bus_idle();
            end

            // Response
            #(sample_ns - drive_ns);
            if (!hresetn) begin
                abandon_plan();
                return;
            end
            ready    = hreadyout;
            response = hresp;
            if (bus_active >= 0) begin
                plan[bus_active].data_cycles++;
                if (ready) begin
                    plan[bus_active].response  = response ? RESPONSE_ERROR : RESPONSE_OKAY;
                    plan[bus_active].read_data = hrdata;
                    plan[bus_active].done      = 1'b1;
                    plan[bus_active].done_ns   = $realtime;
                    bus_active = -1;
                end else if (plan[bus_active].data_cycles + plan[bus_active].address_waits
                             >= WAIT_LIMIT) begin
                    fail($sformatf("transfer to %03h took over %0d hclk cycles",
                                   plan[bus_active].address, WAIT_LIMIT));
                    plan[bus_active].response = RESPONSE_TIMEOUT;
                    abandon_plan();
                    return;
                end
            end
            next_active = -1;
            if (issue < plan.size()) begin
                if (ready) begin
                    next_active = issue;
                    issue++;
                end else begin
                    plan[issue].address_waits++;
                end
            end

            // Edge
            @(posedge hclk);
            if (next_active >= 0) begin
                plan[next_active].accepted  = 1'b1;
                plan[next_active].accept_ns = $realtime;
                bus_active = next_active;
            end
            #(EARLY_NS);
            bus_waiting = bus_active >= 0 && !hreadyout && !hresp;
            #(drive_ns - EARLY_NS);
            if (!hresetn) begin
                abandon_plan();
                return;
            end

            // Data phase
            if (bus_active >= 0 && plan[bus_active].write)
                hwdata = plan[bus_active].data;
            if (bus_active < 0 && issue >= plan.size())
                break;
        end

        bus_idle();
        bus_waiting = 1'b0;
    endtask

    task automatic check_plan(input string label);
        transfer_t entry;
        foreach (plan[index]) begin
            entry = plan[index];
            if (!entry.done)
                fail($sformatf("%s: %s %03h did not complete (%s)", label,
                               direction(entry.write), entry.address,
                               response_name(entry.response)));
            else if (entry.wanted_response != RESPONSE_ANY
                     && entry.response != entry.wanted_response)
                fail($sformatf("%s: %s %03h ended %s, expected %s", label,
                               direction(entry.write), entry.address,
                               response_name(entry.response),
                               response_name(entry.wanted_response)));
            else if (!entry.write && entry.check_data && entry.response == RESPONSE_OKAY
                     && entry.read_data !== entry.wanted_data)
                fail($sformatf("%s: read %03h returned %08h, expected %08h", label,
                               entry.address, entry.read_data, entry.wanted_data));
        end
    endtask

    task automatic run_checked(input string label);
        run_plan();
        check_plan(label);
        plan.delete();
    endtask

    // ================================================================
    // Bus protocol monitor
    // ================================================================

    bit          monitor_on  = 1'b0;
    bit          data_phase  = 1'b0;
    bit          data_read   = 1'b0;
    bit          error_first = 1'b0;
    logic [31:0] read_held   = '0;

    initial begin
        forever begin
            @(posedge hclk);
            #(sample_ns);
            if (!hresetn) begin
                data_phase  = 1'b0;
                error_first = 1'b0;
                read_held   = '0;
                continue;
            end
            if (monitor_on) begin
                if (!data_phase) begin
                    if (hreadyout !== 1'b1 || hresp !== 1'b0)
                        fail($sformatf("no zero-wait OKAY outside a transfer (hreadyout %b hresp %b)",
                                       hreadyout, hresp));
                end else if (error_first) begin
                    if (hresp !== 1'b1 || hreadyout !== 1'b1)
                        fail("ERROR response not completed in its second cycle");
                end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
                    fail("ERROR response without its first cycle");
                end
                if (data_phase && data_read && hreadyout && !hresp)
                    read_held = hrdata;
                else if (hrdata !== read_held)
                    fail($sformatf("hrdata moved to %08h outside the last cycle of a read", hrdata));
            end
            error_first = data_phase && hresp && !hreadyout;
            if (hready) begin
                data_phase = hsel && htrans[1];
                data_read  = !hwrite;
            end
            monitor_on = 1'b1;
        end
    end

    // ================================================================
    // Reset driver
    // ================================================================

    bit  reset_armed  = 1'b0;
    bit  reset_busy   = 1'b0;
    int  reset_kind   = RESET_CORE;
    int  reset_offset = 0;
    int  reset_target = 0;
    int  reset_state  = STATE_ADDRESS;

    // The reset falls 1.5 ns or 7 ns after a core edge, whichever keeps it
    // clear of the 5.3 ns around an hclk edge in which the master has
    // already taken the response of a cycle that is not yet over.
    function automatic real reset_delay();
        real candidates [2];
        real phase;
        candidates[0] = 1.5;
        candidates[1] = 7.0;
        for (int index = 0; index < 2; index++) begin
            phase = $realtime + candidates[index] - hclk_rise_ns;
            while (phase >= HCLK_PERIOD_NS)
                phase -= HCLK_PERIOD_NS;
            if (phase >= 0.8 && phase < sample_ns - 0.5)
                return candidates[index];
        end
        return candidates[0];
    endfunction

    // Core acknowledge
    real acknowledge_rise_ns = -1.0;

    always @(posedge dut.u_regbank.acknowledge) acknowledge_rise_ns = $realtime;

    // A waiting transfer that the core acknowledged before a core reset
    // may end OKAY or ERROR, since the acknowledge reaches the bus through
    // its synchronizer after the reset. Only a rise since the address
    // phase counts, so an earlier access's acknowledge does not.
    function automatic int target_state();
        if (plan[reset_target].done)
            return STATE_DONE;
        if (!plan[reset_target].accepted)
            return STATE_ADDRESS;
        if (!bus_waiting)
            return STATE_FINAL;
        if (reset_kind == RESET_CORE && acknowledge_rise_ns > plan[reset_target].accept_ns)
            return STATE_ACKNOWLEDGED;
        return STATE_WAITING;
    endfunction

    initial begin : reset_driver
        real delay;
        forever begin
            wait (reset_armed);
            reset_armed = 1'b0;
            repeat (reset_offset + 1) @(posedge clk);
            delay = reset_delay();
            #(delay);
            reset_state = target_state();
            if (reset_kind == RESET_CORE) begin
                core_rst_n = 1'b0;
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                #(RELEASE_NS);
                core_rst_n = 1'b1;
            end else begin
                hresetn = 1'b0;
                repeat (BUS_RESET_CYCLES) @(posedge hclk);
                #(drive_ns);
                hresetn = 1'b1;
            end
            reset_busy = 1'b0;
        end
    end

    // Arms the driver for the plan that the caller starts at once
    task automatic arm_reset(input int kind, input int offset, input int target);
        reset_kind   = kind;
        reset_offset = offset;
        reset_target = target;
        reset_busy   = 1'b1;
        reset_armed  = 1'b1;
    endtask

    // ================================================================
    // Common steps
    // ================================================================

    task automatic wait_ready();
        for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
            plan.delete();
            add_read(STATUS, '0, RESPONSE_ANY, 1'b0);
            run_plan();
            if (plan[0].response == RESPONSE_OKAY) begin
                if (plan[0].read_data[0] !== 1'b1)
                    fail($sformatf("STATUS read OKAY as %08h before READY", plan[0].read_data));
                plan.delete();
                return;
            end
            if (plan[0].response != RESPONSE_ERROR) begin
                fail($sformatf("STATUS poll ended %s", response_name(plan[0].response)));
                plan.delete();
                return;
            end
        end
        fail("STATUS.READY never rose");
        plan.delete();
    endtask

    task automatic power_up();
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        bus_release();
        haddr  = '0;
        hwdata = '0;
        repeat (4) next_cycle();
        core_rst_n = 1'b1;
        hresetn    = 1'b1;
        bus_idle();
        clear_models();
        wait_ready();
    endtask

    // Staged set written, committed in WAIT, and both sets read back
    task automatic load_sets(input int active_set, input int staged_set, input string label);
        add_staged_set(active_set);
        add_write(COMMAND, 32'h1);
        add_read(STATUS, STATUS_READY | STATUS_WAIT);
        run_checked({label, " commit"});
        for (int lane = 0; lane < LANES; lane++)
            for (int tap = 0; tap < TAPS; tap++)
                active_model[lane][tap] = staged_model[lane][tap];
        if (staged_set != active_set)
            add_staged_set(staged_set);
        add_model_reads(1'b1, 1'b1);
        add_model_reads(1'b0, 1'b1);
        run_checked({label, " sets"});
    endtask

    // One fiducial in WAIT starts RUN with bunch 0 at the sampling edge
    task automatic start_run();
        @(negedge clk);
        sample_fiducial = 1'b1;
        @(posedge clk);
        #(RELEASE_NS);
        fiducial_cycle  = core_cycle;
        sample_fiducial = 1'b0;
    endtask

    function automatic int bunch_index();
        return (core_cycle - fiducial_cycle) % TURN_CYCLES;
    endfunction

    function automatic int cycle_at(input real at_ns);
        return int'($floor((at_ns - 1.0 - CLK_PERIOD_NS / 2.0) / CLK_PERIOD_NS)) + 1;
    endfunction

    task automatic wait_bunch(input int index);
        while (bunch_index() != index)
            @(posedge clk);
    endtask

    // ================================================================
    // Scenario 1: staged read-back
    // ================================================================

    task automatic scenario_staged();
        int lane;
        int tap;

        power_up();

        // Every staged coefficient
        add_staged_set(0);
        add_write(THRESHOLD, THRESHOLD_VALUE);
        add_write(GAIN + 12'd28, GAIN_VALUE);
        run_checked("staged writes");

        // In address order
        add_model_reads(1'b0, 1'b0);
        run_checked("staged reads in order");

        // Alternating lanes and taps
        add_model_reads(1'b0, 1'b1);
        run_checked("staged reads alternating");

        // Mixed with active and other registers
        for (int index = LANES * TAPS - 1; index >= 0; index--) begin
            lane = order_lane(index);
            tap  = order_tap(index);
            add_read(staged_address(lane, tap), widen(staged_model[lane][tap]));
            add_read(active_address((lane + 1) % LANES, (tap + 3) % TAPS), '0);
            if (index % 3 == 0)
                add_read(THRESHOLD, THRESHOLD_VALUE);
            if (index % 3 == 1)
                add_read(GAIN + 12'd28, GAIN_VALUE);
        end
        run_checked("mixed reads");

        // Refused accesses between good reads
        for (lane = 0; lane < LANES; lane++) begin
            add_read(staged_address(lane, TAPS - 1), widen(staged_model[lane][TAPS - 1]));
            add_read(staged_address(lane, TAPS), '0, RESPONSE_ERROR, 1'b0);
            add_read(staged_address((lane + 1) % LANES, 0), widen(staged_model[(lane + 1) % LANES][0]));
            add_read(active_address(lane, 7), '0, RESPONSE_ERROR, 1'b0);
            add_write(active_address(lane, 1), 32'h0000_1111, RESPONSE_ERROR);
            add_read(active_address(lane, 1), '0);
            add_read(staged_address(lane, 2) + 12'd2, '0, RESPONSE_ERROR, 1'b0);
            add_read(staged_address(lane, 2), widen(staged_model[lane][2]));
        end
        add_sized_read(staged_address(1, 3), 3'b001);
        add_read(staged_address(1, 3), widen(staged_model[1][3]));
        add_read(COEF_STAGED + 12'h060, '0, RESPONSE_ERROR, 1'b0);
        add_read(staged_address(2, 4), widen(staged_model[2][4]));
        run_checked("refused accesses");

        // Whole set once more
        add_model_reads(1'b0, 1'b1);
        add_model_reads(1'b1, 1'b1);
        run_checked("final reads");
    endtask

    // ================================================================
    // Scenario 2: commit and active read-back
    // ================================================================

    localparam int KIND_OTHER  = 0;
    localparam int KIND_ACTIVE = 1;
    localparam int KIND_STATUS = 2;
    localparam int KIND_STAGED = 3;
    localparam int KIND_WRITE  = 4;
    localparam int GROUPS      = 12;

    // Active reads give the old or the new word, STATUS gives the pending
    // flag, and in bus order every one of them may switch from old to new
    // only once, for the three lanes at once.
    task automatic commit_round(input int round, input int new_set, input int commit_bunch,
                                input bit pending_write);
        logic [15:0] old_words [LANES][TAPS];
        logic [15:0] new_words [LANES][TAPS];
        logic [15:0] staged_words [LANES][TAPS];
        int          kind [$];
        int          lane;
        int          tap;
        int          phase;
        int          seen;
        int          last_old;
        int          old_reads;
        int          new_reads;
        int          pending_staged;
        int          first_new;
        int          write_index;
        int          lower_cycle;
        int          upper_cycle;
        int          turn_start;
        transfer_t   entry;

        // New staged set
        add_staged_set(new_set);
        add_model_reads(1'b0, 1'b1);
        run_checked($sformatf("round %0d staged", round));
        for (lane = 0; lane < LANES; lane++)
            for (tap = 0; tap < TAPS; tap++) begin
                old_words[lane][tap]    = active_model[lane][tap];
                new_words[lane][tap]    = staged_model[lane][tap];
                staged_words[lane][tap] = staged_model[lane][tap];
            end

        // Commit at a chosen bunch, then reads across the load
        kind.delete();
        add_write(COMMAND, 32'h1);
        kind.push_back(KIND_OTHER);
        write_index = -1;
        for (int group = 0; group < GROUPS; group++) begin
            add_read(STATUS, '0, RESPONSE_OKAY, 1'b0);
            kind.push_back(KIND_STATUS);
            for (lane = 0; lane < LANES; lane++) begin
                add_read(active_address(lane, (group + 2 * lane) % TAPS), '0, RESPONSE_OKAY, 1'b0);
                kind.push_back(KIND_ACTIVE);
            end
            lane = (group + 1) % LANES;
            tap  = (group * 5) % TAPS;
            add_read(staged_address(lane, tap), widen(staged_words[lane][tap]));
            kind.push_back(KIND_STAGED);
            if (pending_write && group == 2) begin
                write_index = plan.size();
                add_write(staged_address(1, 2), widen(PENDING_WRITE));
                kind.push_back(KIND_WRITE);
                staged_words[1][2] = PENDING_WRITE;
                add_read(staged_address(1, 2), widen(PENDING_WRITE));
                kind.push_back(KIND_STAGED);
            end
        end
        add_read(STATUS, STATUS_READY | STATUS_RUN);
        kind.push_back(KIND_STATUS);
        for (int index = 0; index < LANES * TAPS; index++) begin
            add_read(active_address(order_lane(index), order_tap(index)), '0, RESPONSE_OKAY, 1'b0);
            kind.push_back(KIND_ACTIVE);
            add_read(staged_address(order_lane(index), order_tap(index)),
                     widen(staged_words[order_lane(index)][order_tap(index)]));
            kind.push_back(KIND_STAGED);
        end

        wait_bunch(commit_bunch);
        run_plan();
        check_plan($sformatf("round %0d", round));

        // Old to new once, in bus order
        phase          = 0;
        last_old       = -1;
        first_new      = -1;
        old_reads      = 0;
        new_reads      = 0;
        pending_staged = 0;
        foreach (plan[index]) begin
            entry = plan[index];
            if (entry.response != RESPONSE_OKAY)
                continue;
            seen = -1;
            case (kind[index])
                KIND_ACTIVE: begin
                    lane = (int'(entry.address) - int'(COEF_ACTIVE)) / 32;
                    tap  = ((int'(entry.address) - int'(COEF_ACTIVE)) % 32) / 4;
                    if (entry.read_data === widen(old_words[lane][tap]))
                        seen = 0;
                    else if (entry.read_data === widen(new_words[lane][tap]))
                        seen = 1;
                    else
                        fail($sformatf("round %0d: active lane %0d tap %0d read %08h, old %08h new %08h",
                                       round, lane, tap, entry.read_data,
                                       widen(old_words[lane][tap]), widen(new_words[lane][tap])));
                    if (seen == 0 && old_words[lane][tap] != new_words[lane][tap])
                        old_reads++;
                    if (seen == 1)
                        new_reads++;
                end
                KIND_STATUS: begin
                    if ((entry.read_data & ~STATUS_PENDING) !== (STATUS_READY | STATUS_RUN))
                        fail($sformatf("round %0d: STATUS read %08h", round, entry.read_data));
                    seen = entry.read_data[4] ? 0 : 1;
                end
                KIND_WRITE: begin
                    seen = 1;
                end
                default: ;
            endcase
            if (seen >= 0 && seen < phase)
                fail($sformatf("round %0d: read %0d at %03h gave the old set after the new",
                               round, index, entry.address));
            if (seen == 0)
                last_old = index;
            if (seen == 1 && first_new < 0 && kind[index] != KIND_WRITE)
                first_new = index;
            if (seen > phase)
                phase = seen;
        end
        foreach (plan[index])
            if (kind[index] == KIND_STAGED && index < last_old)
                pending_staged++;

        // Load at the start of a turn
        if (phase != 1 || first_new < 0) begin
            fail($sformatf("round %0d: the commit never loaded", round));
        end else if (last_old < 0) begin
            fail($sformatf("round %0d: no read saw the commit pending", round));
        end else begin
            lower_cycle = cycle_at(plan[last_old].accept_ns);
            upper_cycle = cycle_at(plan[first_new].done_ns);
            turn_start  = fiducial_cycle;
            while (turn_start + LOAD_SLACK < lower_cycle)
                turn_start += TURN_CYCLES;
            if (turn_start > upper_cycle)
                fail($sformatf("round %0d: load between bunch %0d and %0d, not at bunch 0",
                               round, (lower_cycle - fiducial_cycle) % TURN_CYCLES,
                               (upper_cycle - fiducial_cycle) % TURN_CYCLES));
            $display("NOTE round %0d: commit at bunch %3d, %2d old and %2d new active reads, %0d staged reads while pending, load between bunch %0d and %0d",
                     round, commit_bunch, old_reads, new_reads, pending_staged,
                     (lower_cycle - fiducial_cycle) % TURN_CYCLES,
                     (upper_cycle - fiducial_cycle) % TURN_CYCLES);
        end
        if (pending_write && (old_reads == 0 || pending_staged == 0))
            fail($sformatf("round %0d: no coefficient read fell while the commit was pending", round));
        if (write_index >= 0)
            $display("NOTE round %0d: staged write while pending held for %0d hclk cycles",
                     round, plan[write_index].data_cycles);
        plan.delete();

        for (lane = 0; lane < LANES; lane++)
            for (tap = 0; tap < TAPS; tap++) begin
                active_model[lane][tap] = new_words[lane][tap];
                staged_model[lane][tap] = staged_words[lane][tap];
            end
    endtask

    task automatic scenario_commit();
        power_up();

        // Commit in WAIT
        add_staged_set(0);
        run_checked("staged writes");
        add_write(COMMAND, 32'h1);
        add_read(STATUS, STATUS_READY | STATUS_WAIT);
        for (int lane = 0; lane < LANES; lane++)
            for (int tap = 0; tap < TAPS; tap++)
                active_model[lane][tap] = staged_model[lane][tap];
        add_model_reads(1'b1, 1'b1);
        add_model_reads(1'b0, 1'b1);
        add_model_reads(1'b1, 1'b0);
        run_checked("commit in WAIT");

        // Into RUN
        start_run();
        add_read(STATUS, STATUS_READY | STATUS_RUN);
        run_checked("RUN");

        // Commits in RUN at three points of the turn
        commit_round(1, 1, 40, 1'b1);
        commit_round(2, 0, 250, 1'b0);
        commit_round(3, 1, 380, 1'b0);

        // Both sets at rest
        add_model_reads(1'b1, 1'b0);
        add_model_reads(1'b1, 1'b1);
        add_model_reads(1'b0, 1'b1);
        run_checked("final reads");
    endtask

    // ================================================================
    // Scenario 3: core reset during a coefficient read
    // ================================================================

    task automatic scenario_core_reset();
        int          lane;
        int          tap;
        bit          active;
        logic [11:0] address;
        logic [31:0] wanted;
        transfer_t   entry;

        power_up();

        for (int offset = 0; offset < CORE_OFFSETS; offset++) begin

            // Known non-zero state
            load_sets(offset % 2, 1 - offset % 2, $sformatf("offset %0d", offset));
            add_write(THRESHOLD, THRESHOLD_VALUE);
            add_read(THRESHOLD, THRESHOLD_VALUE);
            run_checked($sformatf("offset %0d threshold", offset));

            // Read with the reset falling into it
            lane    = offset % LANES;
            tap     = (offset * 5) % TAPS;
            active  = offset % 4 >= 2;
            address = active ? active_address(lane, tap) : staged_address(lane, tap);
            wanted  = widen(active ? active_model[lane][tap] : staged_model[lane][tap]);
            add_read(address, wanted, RESPONSE_ANY, 1'b0);
            next_cycle();
            arm_reset(RESET_CORE, offset, 0);
            run_plan(1'b1);
            wait (!reset_busy);
            entry = plan[0];
            plan.delete();

            // Response as the state at the reset allows
            if (!entry.done)
                fail($sformatf("offset %0d: read %03h did not complete", offset, address));
            else if ((reset_state == STATE_ADDRESS || reset_state == STATE_WAITING)
                     && entry.response != RESPONSE_ERROR)
                fail($sformatf("offset %0d: read %03h %s at the reset ended %s, expected ERROR",
                               offset, address, state_name(reset_state),
                               response_name(entry.response)));
            else if (reset_state == STATE_DONE && entry.response != RESPONSE_OKAY)
                fail($sformatf("offset %0d: read %03h done before the reset ended %s",
                               offset, address, response_name(entry.response)));
            else if (entry.response == RESPONSE_OKAY && entry.read_data !== wanted)
                fail($sformatf("offset %0d: read %03h returned %08h, expected %08h",
                               offset, address, entry.read_data, wanted));
            $display("NOTE core reset offset %2d: %-12s at the reset, %-5s after %2d hclk cycles",
                     offset, state_name(reset_state), response_name(entry.response),
                     entry.data_cycles);

            // Out of reset
            clear_models();
            wait_ready();
            add_read(STATUS, STATUS_READY | STATUS_WAIT);
            add_read(THRESHOLD, 32'h0);
            add_model_reads(1'b0, 1'b1);
            add_model_reads(1'b1, 1'b1);
            run_checked($sformatf("offset %0d after reset", offset));
        end

        // Bank usable again
        load_sets(2, 0, "after the sweep");
    endtask

    // ================================================================
    // Scenario 4: bus reset during a coefficient read
    // ================================================================

    task automatic scenario_bus_reset();
        int          lane;
        int          tap;
        int          other_lane;
        int          other_tap;
        bit          active;
        logic [11:0] address;
        logic [31:0] wanted;
        transfer_t   entry;

        power_up();
        load_sets(0, 1, "setup");
        add_write(THRESHOLD, THRESHOLD_VALUE);
        run_checked("threshold");

        for (int offset = 0; offset < BUS_OFFSETS; offset++) begin

            // Read with the reset falling into it
            lane       = offset % LANES;
            tap        = (offset * 5) % TAPS;
            active     = offset % 4 >= 2;
            other_lane = (lane + 1) % LANES;
            other_tap  = (tap + 1 + offset % 3) % TAPS;
            address    = active ? active_address(lane, tap) : staged_address(lane, tap);
            wanted     = widen(active ? active_model[lane][tap] : staged_model[lane][tap]);
            add_read(address, wanted, RESPONSE_ANY, 1'b0);
            next_cycle();
            arm_reset(RESET_BUS, offset, 0);
            run_plan(1'b1);
            wait (!reset_busy);
            entry = plan[0];
            plan.delete();

            if (reset_state == STATE_DONE
                && (entry.response != RESPONSE_OKAY || entry.read_data !== wanted))
                fail($sformatf("offset %0d: read %03h done before the reset ended %s with %08h",
                               offset, address, response_name(entry.response), entry.read_data));
            if (reset_state != STATE_DONE && entry.response == RESPONSE_ERROR)
                fail($sformatf("offset %0d: abandoned read %03h ended ERROR", offset, address));

            // Straight after the release, other words first
            if (active)
                add_read(staged_address(other_lane, other_tap),
                         widen(staged_model[other_lane][other_tap]));
            else
                add_read(active_address(other_lane, other_tap),
                         widen(active_model[other_lane][other_tap]));
            add_read(address, wanted);
            add_read(THRESHOLD, THRESHOLD_VALUE);
            add_write(staged_address(other_lane, other_tap),
                      widen(coefficient(2, other_lane, other_tap)));
            staged_model[other_lane][other_tap] = coefficient(2, other_lane, other_tap);
            add_read(staged_address(other_lane, other_tap),
                     widen(staged_model[other_lane][other_tap]));
            add_model_reads(1'b1, 1'b1);
            run_plan(1'b1);
            if (plan[0].address_waits != 0)
                fail($sformatf("offset %0d: first address phase after the release waited %0d cycles",
                               offset, plan[0].address_waits));
            $display("NOTE bus reset offset %2d: %-7s at the reset, first read after the release %2d hclk cycles",
                     offset, state_name(reset_state), plan[0].data_cycles);
            check_plan($sformatf("offset %0d after reset", offset));
            plan.delete();
        end

        // Both sets and the core state
        add_read(STATUS, STATUS_READY | STATUS_WAIT);
        add_model_reads(1'b0, 1'b1);
        add_model_reads(1'b1, 1'b0);
        run_checked("final reads");
    endtask

    // ================================================================
    // Scenario 5: read duration
    // ================================================================

    localparam int TIMING_KINDS = 5;

    string       timing_names     [TIMING_KINDS];
    logic [11:0] timing_addresses [TIMING_KINDS];
    logic [31:0] timing_values    [TIMING_KINDS];

    task automatic timing_setup();
        power_up();
        load_sets(0, 1, "setup");
        add_write(THRESHOLD, THRESHOLD_VALUE);
        add_write(GAIN + 12'd28, GAIN_VALUE);
        run_checked("registers");

        timing_names[0] = "STATUS";      timing_addresses[0] = STATUS;
        timing_names[1] = "THRESHOLD";   timing_addresses[1] = THRESHOLD;
        timing_names[2] = "GAIN";        timing_addresses[2] = GAIN + 12'd28;
        timing_names[3] = "COEF_STAGED"; timing_addresses[3] = staged_address(1, 4);
        timing_names[4] = "COEF_ACTIVE"; timing_addresses[4] = active_address(2, 3);

        timing_values[0] = STATUS_READY | STATUS_WAIT;
        timing_values[1] = THRESHOLD_VALUE;
        timing_values[2] = GAIN_VALUE;
        timing_values[3] = widen(staged_model[1][4]);
        timing_values[4] = widen(active_model[2][3]);
    endtask

    // Single reads with a varying gap, so the two clocks meet at drifting phases
    task automatic measure_reads(input string mode, input int repeats);
        int  shortest [TIMING_KINDS];
        int  longest  [TIMING_KINDS];
        real total    [TIMING_KINDS];
        real other_mean;
        real coefficient_mean;
        int  cycles;

        for (int kind = 0; kind < TIMING_KINDS; kind++) begin
            shortest[kind] = WAIT_LIMIT;
            longest[kind]  = 0;
            total[kind]    = 0.0;
        end
        for (int repeat_index = 0; repeat_index < repeats; repeat_index++)
            for (int kind = 0; kind < TIMING_KINDS; kind++) begin
                repeat ((repeat_index * 7 + kind) % 11) next_cycle();
                add_read(timing_addresses[kind], timing_values[kind]);
                run_plan();
                check_plan({mode, " ", timing_names[kind]});
                cycles = plan[0].data_cycles + plan[0].address_waits;
                plan.delete();
                if (cycles < shortest[kind])
                    shortest[kind] = cycles;
                if (cycles > longest[kind])
                    longest[kind] = cycles;
                total[kind] += cycles;
            end

        $display("CYCLES %-6s %-12s %4s %4s %7s", mode, "read", "min", "max", "mean");
        for (int kind = 0; kind < TIMING_KINDS; kind++)
            $display("CYCLES %-6s %-12s %4d %4d %7.2f", mode, timing_names[kind],
                     shortest[kind], longest[kind], total[kind] / repeats);
        other_mean       = (total[0] + total[1] + total[2]) / (3.0 * repeats);
        coefficient_mean = (total[3] + total[4]) / (2.0 * repeats);
        $display("CYCLES %-6s coefficient reads %0.2f hclk cycles longer on average",
                 mode, coefficient_mean - other_mean);
    endtask

    task automatic measure_stream(input string mode, input bit coefficients);
        int    cycles;
        string name;
        name = "THRESHOLD";
        if (coefficients) begin
            name = "COEF_ACTIVE";
            add_model_reads(1'b1, 1'b1);
        end else begin
            for (int index = 0; index < LANES * TAPS; index++)
                add_read(THRESHOLD, THRESHOLD_VALUE);
        end
        run_plan();
        check_plan({mode, " ", name, " stream"});
        cycles = 0;
        foreach (plan[index])
            cycles += plan[index].data_cycles;
        $display("CYCLES %-6s %-12s %0d back-to-back reads in %0d data cycles, %0.2f each",
                 mode, name, plan.size(), cycles, real'(cycles) / plan.size());
        plan.delete();
    endtask

    task automatic scenario_timing();

        // Asynchronous clocks
        timing_setup();
        measure_reads("async", TIMING_REPEATS);
        measure_stream("async", 1'b1);
        measure_stream("async", 1'b0);

        // Locked clocks, both resets held across the change
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        bus_release();
        repeat (4) next_cycle();
        hclk_locked = 1'b1;
        drive_ns    = LOCKED_DRIVE_NS;
        sample_ns   = LOCKED_SAMPLE_NS;
        timing_setup();
        measure_reads("locked", LOCKED_REPEATS);
        measure_stream("locked", 1'b1);
        measure_stream("locked", 1'b0);
    endtask

    // ================================================================
    // Scenario selection
    // ================================================================

    task automatic run_scenario(input int number);
        int    errors_before;
        string name;

        errors_before = errors;
        case (number)
            1: begin name = "staged";     scenario_staged();     end
            2: begin name = "commit";     scenario_commit();     end
            3: begin name = "core-reset"; scenario_core_reset(); end
            4: begin name = "bus-reset";  scenario_bus_reset();  end
            default: begin name = "timing"; scenario_timing();   end
        endcase
        $display("SCENARIO %0d %s %s %0d errors", number, name,
                 errors == errors_before ? "PASS" : "FAIL", errors - errors_before);
    endtask

    initial begin : main
        int scenario;

        sample_fiducial = 1'b0;
        hresetn         = 1'b0;
        bus_release();
        haddr  = '0;
        hwdata = '0;
        if (!$value$plusargs("scenario=%d", scenario))
            scenario = 0;
        if (!$value$plusargs("report=%d", report_limit))
            report_limit = REPORT_LIMIT;
        for (int number = 1; number <= 5; number++)
            if (scenario == 0 || scenario == number)
                run_scenario(number);
        $display("BENCH DONE");
        $finish;
    end

endmodule
