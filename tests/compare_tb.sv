// ====================================================================
// compare_tb.sv : bbf against release 1.2, port by port
// ====================================================================

`timescale 1ns/1ps

module compare_tb;

    // ================================================================
    // Settings
    // ================================================================

    localparam int  TAPS            = 6;
    localparam int  LANES           = 3;
    localparam int  STEPS           = 32;
    localparam int  TURN_CYCLES     = 432;
    localparam int  BUCKETS         = 1296;
    localparam int  LAST_BUCKET     = 1295;
    localparam int  EVENT_NUMBERS   = 2048;
    localparam real CLK_LOW_NS      = 4.263;
    localparam real CLK_HIGH_NS     = 4.262;
    localparam real HCLK_PERIOD_NS  = 20.0;
    localparam real HCLK_PHASE_NS   = 3.3;
    localparam real HCLK_LOCK_NS    = 4.0;
    localparam real CORE_DRIVE_NS   = 1.0;
    localparam real BUS_DRIVE_NS    = 1.0;
    localparam real CORE_FALL_NS    = 2.0;
    localparam real CORE_RELEASE_NS = 2.0;
    localparam real BUS_RELEASE_NS  = 2.0;
    localparam int  REPORT_LIMIT    = 20;
    localparam int  POLL_LIMIT      = 3000;
    localparam int  RANDOM_CYCLES   = 300000;
    localparam real WATCHDOG_NS     = 4.0e6;
    localparam int  FOREVER         = 32'h7FFF_FFFF;

    // Register map
    localparam logic [11:0] CONTROL      = 12'h000;
    localparam logic [11:0] COMMAND      = 12'h004;
    localparam logic [11:0] STATUS       = 12'h008;
    localparam logic [11:0] STICKY       = 12'h00C;
    localparam logic [11:0] THRESHOLD    = 12'h010;
    localparam logic [11:0] ARM_TURNS    = 12'h014;
    localparam logic [11:0] BLANK_TURNS  = 12'h018;
    localparam logic [11:0] CLAMP_LIMIT  = 12'h01C;
    localparam logic [11:0] ARM_STATUS   = 12'h020;
    localparam logic [11:0] TURN_COUNT   = 12'h024;
    localparam logic [11:0] DETECT_COUNT = 12'h028;
    localparam logic [11:0] COEF_STAGED  = 12'h100;
    localparam logic [11:0] COEF_ACTIVE  = 12'h200;
    localparam logic [11:0] GAIN         = 12'h300;

    localparam logic [31:0] COMMAND_COMMIT = 32'h1;
    localparam logic [31:0] COMMAND_RESYNC = 32'h2;
    localparam logic [31:0] STATUS_READY   = 32'h01;
    localparam logic [31:0] STATUS_WAIT    = 32'h04;
    localparam logic [31:0] STATUS_RUN     = 32'h08;
    localparam logic [31:0] STICKY_ALL     = 32'h3F;

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_BUSY   = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    // Lane 0 coefficients
    localparam int COEFFICIENTS [TAPS] = '{14000, -5200, 2600, -1300, 700, -350};

    // ================================================================
    // Both releases
    // ================================================================

    logic        clk;
    logic        rst_n   = 1'b1;
    logic [9:0]  sample_0;
    logic [9:0]  sample_1;
    logic [9:0]  sample_2;
    logic        sample_fiducial;
    logic [10:0] event_bucket;
    logic        event_valid;
    logic        hclk;
    logic        hresetn = 1'b1;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hready;
    logic        scan_en;
    logic        test_mode;
    logic [9:0]  scan_in;

    logic [11:0] dut_kick_0;
    logic [11:0] dut_kick_1;
    logic [11:0] dut_kick_2;
    logic [31:0] dut_hrdata;
    logic        dut_hreadyout;
    logic        dut_hresp;
    logic [9:0]  dut_scan_out;

    logic [11:0] r12_kick_0;
    logic [11:0] r12_kick_1;
    logic [11:0] r12_kick_2;
    logic [31:0] r12_hrdata;
    logic        r12_hreadyout;
    logic        r12_hresp;
    logic [9:0]  r12_scan_out;

    bbf #(
        .TAPS (TAPS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .sample_0        (sample_0),
        .sample_1        (sample_1),
        .sample_2        (sample_2),
        .sample_fiducial (sample_fiducial),
        .kick_0          (dut_kick_0),
        .kick_1          (dut_kick_1),
        .kick_2          (dut_kick_2),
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
        .hrdata          (dut_hrdata),
        .hreadyout       (dut_hreadyout),
        .hresp           (dut_hresp),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (dut_scan_out)
    );

    bbf_r12 #(
        .TAPS (TAPS)
    ) r12 (
        .clk             (clk),
        .rst_n           (rst_n),
        .sample_0        (sample_0),
        .sample_1        (sample_1),
        .sample_2        (sample_2),
        .sample_fiducial (sample_fiducial),
        .kick_0          (r12_kick_0),
        .kick_1          (r12_kick_1),
        .kick_2          (r12_kick_2),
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
        .hrdata          (r12_hrdata),
        .hreadyout       (r12_hreadyout),
        .hresp           (r12_hresp),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (r12_scan_out)
    );

    // Functional mode
    assign scan_en   = 1'b0;
    assign test_mode = 1'b0;
    assign scan_in   = '0;

    // ================================================================
    // Clocks, watchdog and random numbers
    // ================================================================

    // The clocks are placed so that no drive, compare or reset below shares
    // its instant with an edge of the other clock: core edges rise at
    // 5.263 ns + k x 8.525 ns, free bus edges at 3.3 ns + k x 10 ns, never a
    // whole nanosecond after a core edge, and locked bus edges 4 ns after.
    initial begin
        clk = 1'b0;
        #1;
        forever begin
            #(CLK_LOW_NS) clk = 1'b1;
            #(CLK_HIGH_NS) clk = 1'b0;
        end
    end

    // Bus clock, free or locked
    bit hclk_locked = 1'b0;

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

    int    scenario_number = 0;
    string scenario_name   = "none";

    initial begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
        $display("SCENARIO %0d %s FAIL", scenario_number, scenario_name);
        $finish;
    end

    logic [31:0] random_state = 32'h2545_F491;

    function automatic int pick(input int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return int'(random_state % 32'(limit));
    endfunction

    function automatic logic [31:0] random_word();
        return {16'(pick(65536)), 16'(pick(65536))};
    endfunction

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

    // ================================================================
    // Core stimulus
    // ================================================================

    // The ring runs from time 0: port cycle c carries bunch c mod 432, and
    // while the fiducial is on it marks bunch 0 of every turn. Edge c
    // samples port cycle c, and the compare after it still counts cycle c.
    longint      cycle           = 0;
    bit          fiducial_on     = 1'b1;
    longint      fiducial_from   = 0;
    bit          fiducial_extra  [longint];
    bit          fiducial_skip   [longint];
    logic [10:0] event_plan      [longint];
    longint      loud_until      [int];
    int          noise_amplitude = 30;
    int          loud_amplitude  = 400;
    int          loud_percent    = 0;
    bit          random_events   = 1'b0;
    int          event_rate      = 0;
    int          burst_left      = 0;
    bit          event_before    = 1'b0;

    longint events        = 0;
    longint back_to_back  = 0;
    longint out_of_range  = 0;
    longint slot_events   = 0;

    function automatic int ring_index(input longint at);
        return int'(at % TURN_CYCLES);
    endfunction

    function automatic bit is_loud(input int bucket);
        return loud_until.exists(bucket) && loud_until[bucket] > cycle;
    endfunction

    function automatic logic [9:0] sample_value(input int bucket);
        int magnitude;
        if (is_loud(bucket) || pick(100) < loud_percent)
            magnitude = loud_amplitude / 2 + pick(loud_amplitude / 2 + 1);
        else
            magnitude = pick(noise_amplitude + 1);
        if (pick(2) == 0)
            return 10'(magnitude);
        return 10'(-magnitude);
    endfunction

    function automatic logic [10:0] random_bucket();
        int choice;
        int bucket;
        choice = pick(100);
        if (choice < 35)
            bucket = 3 * ring_index(cycle + 1) + pick(LANES);
        else if (choice < 45)
            bucket = 3 * ring_index(cycle + 2) + pick(LANES);
        else if (choice < 55)
            bucket = (pick(2) == 0) ? pick(LANES) : LAST_BUCKET - pick(LANES);
        else if (choice < 65)
            bucket = BUCKETS + pick(EVENT_NUMBERS - BUCKETS);
        else
            bucket = pick(BUCKETS);
        if (bucket <= LAST_BUCKET && pick(2) == 0)
            loud_until[bucket] = cycle + 2 * TURN_CYCLES;
        return 11'(bucket);
    endfunction

    function automatic void plan_random_event();
        if (burst_left > 0) begin
            burst_left--;
            event_plan[cycle] = random_bucket();
        end else if (pick(1000) < event_rate) begin
            event_plan[cycle] = random_bucket();
            if (pick(16) == 0)
                burst_left = 1 + pick(10);
        end
    endfunction

    function automatic void drive_core();
        int ring;
        int bucket;
        ring            = ring_index(cycle);
        sample_fiducial = (fiducial_on && cycle >= fiducial_from && ring == 0
                           && !fiducial_skip.exists(cycle)) || fiducial_extra.exists(cycle);
        sample_0        = sample_value(3 * ring);
        sample_1        = sample_value(3 * ring + 1);
        sample_2        = sample_value(3 * ring + 2);
        fiducial_extra.delete(cycle);
        fiducial_skip.delete(cycle);

        if (random_events)
            plan_random_event();
        if (event_plan.exists(cycle)) begin
            bucket       = int'(event_plan[cycle]);
            event_valid  = 1'b1;
            event_bucket = event_plan[cycle];
            event_plan.delete(cycle);
            events++;
            if (event_before)
                back_to_back++;
            if (bucket > LAST_BUCKET)
                out_of_range++;
            else if (bucket / 3 == ring_index(cycle + 1))
                slot_events++;
        end else begin
            event_valid  = 1'b0;
            event_bucket = 11'(pick(EVENT_NUMBERS));
        end
        event_before = event_valid;
    endfunction

    // Next cycle carrying an index
    function automatic longint cycle_of_index(input int index, input int lead);
        longint at;
        at = cycle + lead;
        return at + longint'((index - ring_index(at) + TURN_CYCLES) % TURN_CYCLES);
    endfunction

    // Event placed so that its bucket's slot is read offset cycles after
    // the event cycle. At offset 1 the slot is read in the cycle that the
    // event arms, where the compare takes the bucket number itself.
    function automatic longint plan_event(input int bucket, input int offset, input int lead);
        longint at;
        at = cycle_of_index((bucket / 3 - offset + 2 * TURN_CYCLES) % TURN_CYCLES, lead);
        event_plan[at] = 11'(bucket);
        return at;
    endfunction

    function automatic void mark_loud(input int first, input int last, input longint expiry);
        for (int bucket = first; bucket <= last; bucket++)
            if (bucket >= 0 && bucket <= LAST_BUCKET)
                loud_until[bucket] = expiry;
    endfunction

    task automatic wait_cycle(input longint target);
        wait (cycle >= target);
    endtask

    // ================================================================
    // Output compare
    // ================================================================

    bit     compare_on     = 1'b0;
    longint compared       = 0;
    longint mismatches     = 0;
    longint first_mismatch = -1;

    function automatic string kick_text(input string name, input logic [11:0] seen,
                                        input logic [11:0] wanted);
        return $sformatf(" %s %0d/%0d", name, $signed(seen), $signed(wanted));
    endfunction

    function automatic void compare_outputs();
        string differences;
        if (!compare_on)
            return;
        compared++;
        differences = "";
        if (dut_kick_0 !== r12_kick_0)
            differences = {differences, kick_text("kick_0", dut_kick_0, r12_kick_0)};
        if (dut_kick_1 !== r12_kick_1)
            differences = {differences, kick_text("kick_1", dut_kick_1, r12_kick_1)};
        if (dut_kick_2 !== r12_kick_2)
            differences = {differences, kick_text("kick_2", dut_kick_2, r12_kick_2)};
        if (dut_hrdata !== r12_hrdata)
            differences = {differences, $sformatf(" hrdata %08h/%08h", dut_hrdata, r12_hrdata)};
        if (dut_hreadyout !== r12_hreadyout)
            differences = {differences, $sformatf(" hreadyout %b/%b", dut_hreadyout, r12_hreadyout)};
        if (dut_hresp !== r12_hresp)
            differences = {differences, $sformatf(" hresp %b/%b", dut_hresp, r12_hresp)};
        if (dut_scan_out !== r12_scan_out)
            differences = {differences, $sformatf(" scan_out %03h/%03h", dut_scan_out, r12_scan_out)};
        if (differences == "")
            return;
        mismatches++;
        if (first_mismatch < 0)
            first_mismatch = cycle;
        if (mismatches <= report_limit)
            $display("MISMATCH cycle %0d, kicks of bunch %0d, bbf/r12:%s", cycle,
                     ring_index(cycle + TURN_CYCLES - 8), differences);
    endfunction

    // ================================================================
    // Counts
    // ================================================================

    // Probes into bbf feed only the counts. The verdict rests on the ports.
    logic              probe_arm;
    logic [2:0]        probe_hit;
    logic [2:0]        probe_detect;
    logic              probe_overrun;
    logic              probe_range;
    logic              probe_flush;
    logic [2:0]        probe_read_valid;
    logic [2:0][4:0]   probe_read_step;
    logic [31:0][15:0] probe_gain_table;
    logic [2:0]        probe_kick_valid;
    logic [2:0]        probe_kick_flag;
    logic [2:0][4:0]   probe_kick_step;
    logic [2:0][15:0]  probe_product_gain;

    assign probe_arm          = dut.u_sequencer.arm;
    assign probe_hit          = dut.bucket_hit;
    assign probe_detect       = dut.detect;
    assign probe_overrun      = dut.event_overrun;
    assign probe_range        = dut.event_range;
    assign probe_flush        = dut.flush;
    assign probe_read_step    = dut.gain_step;
    assign probe_gain_table   = dut.u_regbank.gain_table;
    assign probe_read_valid   = {dut.u_lane2.valid[2], dut.u_lane1.valid[2], dut.u_lane0.valid[2]};
    assign probe_kick_valid   = {dut.u_lane2.valid[8], dut.u_lane1.valid[8], dut.u_lane0.valid[8]};
    assign probe_kick_flag    = {dut.u_lane2.flag[8], dut.u_lane1.flag[8], dut.u_lane0.flag[8]};
    assign probe_kick_step    = {dut.u_lane2.step[8], dut.u_lane1.step[8], dut.u_lane0.step[8]};
    assign probe_product_gain = {dut.u_lane2.u_gain_clamp.gain_e5, dut.u_lane1.u_gain_clamp.gain_e5,
                                 dut.u_lane0.u_gain_clamp.gain_e5};

    longint kicks           = 0;
    longint hits            = 0;
    longint same_cycle_hits = 0;
    longint detections      = 0;
    longint masked_kicks    = 0;
    longint table_writes    = 0;
    longint writes_on_read  = 0;
    longint gain_kicks      = 0;
    longint overruns        = 0;
    longint range_events    = 0;
    longint resyncs         = 0;
    longint core_resets     = 0;
    longint bus_resets      = 0;
    longint table_change    = -1;

    logic                              arm_before        = 1'b0;
    logic [2:0]                        read_valid_before = '0;
    logic [2:0][4:0]                   read_step_before  = '0;
    logic [31:0][15:0]                 table_before      = '0;
    logic [LANES-1:0][2:0][15:0]       gain_line         = '0;
    logic [LANES-1:0][STEPS-1:0][15:0] step_gain         = '0;
    logic [LANES-1:0][STEPS-1:0]       step_seen         = '0;

    // A kick counts as gain-changed when its gain differs from the last
    // kick of the same lane at the same step, so only a table write can
    // make it. The E5 gain reaches the kick three edges later.
    function automatic void count_cycle();
        logic [11:0] kick [LANES];
        logic [15:0] used;
        logic [4:0]  step;
        bit          met;
        kick[0] = dut_kick_0;
        kick[1] = dut_kick_1;
        kick[2] = dut_kick_2;

        for (int lane = 0; lane < LANES; lane++) begin
            if (kick[lane] != '0)
                kicks++;
            if (probe_hit[lane]) begin
                hits++;
                if (arm_before)
                    same_cycle_hits++;
            end
            if (probe_detect[lane])
                detections++;
            if (probe_kick_valid[lane] && probe_kick_flag[lane])
                masked_kicks++;

            used                 = gain_line[lane][2];
            gain_line[lane][2]   = gain_line[lane][1];
            gain_line[lane][1]   = gain_line[lane][0];
            gain_line[lane][0]   = probe_product_gain[lane];
            if (probe_kick_valid[lane] && kick[lane] != '0) begin
                step = probe_kick_step[lane];
                if (step_seen[lane][step] && step_gain[lane][step] != used)
                    gain_kicks++;
                step_gain[lane][step] = used;
                step_seen[lane][step] = 1'b1;
            end
        end

        // Writes meeting a read
        for (int step_index = 0; step_index < STEPS; step_index++) begin
            if (probe_gain_table[step_index] != table_before[step_index]) begin
                table_writes++;
                table_change = cycle;
                met          = 1'b0;
                for (int lane = 0; lane < LANES; lane++)
                    if (read_valid_before[lane] && read_step_before[lane] == 5'(step_index))
                        met = 1'b1;
                if (met)
                    writes_on_read++;
            end
        end

        overruns          += longint'(probe_overrun);
        range_events      += longint'(probe_range);
        resyncs           += longint'(probe_flush);
        arm_before         = probe_arm;
        read_valid_before  = probe_read_valid;
        read_step_before   = probe_read_step;
        table_before       = probe_gain_table;
    endfunction

    // ================================================================
    // Core driver
    // ================================================================

    initial begin : core_driver
        drive_core();
        forever begin
            @(posedge clk);
            #(CORE_DRIVE_NS);
            compare_outputs();
            if (compare_on)
                count_cycle();
            cycle++;
            drive_core();
        end
    end

    // ================================================================
    // Bus master
    // ================================================================

    localparam int KIND_READ    = 0;
    localparam int KIND_WRITE   = 1;
    localparam int KIND_IDLE    = 2;
    localparam int KIND_BUSY    = 3;
    localparam int KIND_FOREIGN = 4;

    localparam int RESPONSE_OKAY      = 0;
    localparam int RESPONSE_ERROR     = 1;
    localparam int RESPONSE_ABANDONED = 2;

    typedef struct {
        int          kind;
        logic [11:0] address;
        logic [31:0] data;
        logic [2:0]  size;
        int          tag;
        bit          kept;
    } transfer_t;

    transfer_t   bus_queue     [$];
    int          next_tag      = 0;
    int          response_of   [int];
    logic [31:0] read_data_of  [int];
    bit          address_held  = 1'b0;
    bit          data_held     = 1'b0;
    bit          foreign_wait  = 1'b0;
    int          foreign_left  = 0;
    longint      bus_okay      = 0;
    longint      bus_error     = 0;
    longint      bus_abandoned = 0;

    // Foreign wait states on hready
    assign hready = foreign_wait ? 1'b0 : dut_hreadyout;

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

    function automatic void finish_transfer(input transfer_t transfer, input int response,
                                            input logic [31:0] value);
        if (transfer.kind == KIND_READ || transfer.kind == KIND_WRITE) begin
            case (response)
                RESPONSE_OKAY:  bus_okay++;
                RESPONSE_ERROR: bus_error++;
                default:        bus_abandoned++;
            endcase
        end
        if (transfer.kept) begin
            response_of[transfer.tag]  = response;
            read_data_of[transfer.tag] = value;
        end
    endfunction

    // The master presents a transfer only in a cycle with hready high, seen
    // 1 ns after the edge, so the transfer is accepted at the next edge and
    // no address phase is held across wait states.
    initial begin : bus_master
        transfer_t presented;
        transfer_t current;
        bit        ready;

        bus_release();
        haddr  = '0;
        hwdata = '0;
        forever begin
            @(posedge hclk);
            #(BUS_DRIVE_NS);

            // Bus reset
            if (!hresetn) begin
                if (address_held)
                    finish_transfer(presented, RESPONSE_ABANDONED, '0);
                if (data_held)
                    finish_transfer(current, RESPONSE_ABANDONED, '0);
                address_held = 1'b0;
                data_held    = 1'b0;
                foreign_wait = 1'b0;
                foreign_left = 0;
                bus_release();
                continue;
            end

            // Data phase
            if (address_held) begin
                current      = presented;
                data_held    = 1'b1;
                address_held = 1'b0;
            end
            hwdata       = (data_held && current.kind == KIND_WRITE) ? current.data : random_word();
            foreign_wait = foreign_left > 0;
            if (foreign_left > 0)
                foreign_left--;
            ready = hready;
            if (data_held && ready) begin
                finish_transfer(current, dut_hresp ? RESPONSE_ERROR : RESPONSE_OKAY, dut_hrdata);
                data_held = 1'b0;
            end

            // Address phase
            if (ready && bus_queue.size() != 0) begin
                presented = bus_queue.pop_front();
                haddr     = presented.address;
                hsize     = presented.size;
                case (presented.kind)
                    KIND_READ, KIND_WRITE: begin
                        hsel         = 1'b1;
                        htrans       = HTRANS_NONSEQ;
                        hwrite       = presented.kind == KIND_WRITE;
                        address_held = 1'b1;
                    end
                    KIND_IDLE, KIND_BUSY: begin
                        hsel   = 1'b1;
                        htrans = presented.kind == KIND_IDLE ? HTRANS_IDLE : HTRANS_BUSY;
                        hwrite = presented.data[0];
                        finish_transfer(presented, RESPONSE_OKAY, '0);
                    end
                    default: begin
                        hsel         = 1'b0;
                        htrans       = HTRANS_NONSEQ;
                        hwrite       = presented.data[0];
                        foreign_left = int'(presented.data[3:0]) + 1;
                        finish_transfer(presented, RESPONSE_OKAY, '0);
                    end
                endcase
            end else begin
                bus_idle();
            end
        end
    end

    function automatic int queue_transfer(input int kind, input logic [11:0] address,
                                          input logic [31:0] data, input logic [2:0] size,
                                          input bit kept);
        transfer_t transfer;
        transfer.kind    = kind;
        transfer.address = address;
        transfer.data    = data;
        transfer.size    = size;
        transfer.tag     = next_tag;
        transfer.kept    = kept;
        next_tag++;
        bus_queue.push_back(transfer);
        return transfer.tag;
    endfunction

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        void'(queue_transfer(KIND_WRITE, address, data, 3'b010, 1'b0));
    endtask

    // Read for the compare only
    task automatic bus_peek(input logic [11:0] address);
        void'(queue_transfer(KIND_READ, address, '0, 3'b010, 1'b0));
    endtask

    task automatic bus_read(input logic [11:0] address, output int response,
                            output logic [31:0] value);
        int tag;
        tag = queue_transfer(KIND_READ, address, '0, 3'b010, 1'b1);
        while (!response_of.exists(tag))
            @(posedge hclk);
        response = response_of[tag];
        value    = read_data_of[tag];
        response_of.delete(tag);
        read_data_of.delete(tag);
    endtask

    task automatic bus_drain();
        while (bus_queue.size() != 0 || address_held || data_held || foreign_wait)
            @(posedge hclk);
        @(posedge hclk);
    endtask

    // ================================================================
    // Resets
    // ================================================================

    // Core reset, next cycle
    task automatic core_reset(input int cycles);
        wait_cycle(cycle + 1);
        #(CORE_FALL_NS);
        rst_n = 1'b0;
        core_resets++;
        repeat (cycles) @(posedge clk);
        #(CORE_RELEASE_NS);
        rst_n = 1'b1;
    endtask

    // Callers keep the fall off 1 ns and 2 ns after the edge, where the
    // master looks and the reset is released.
    task automatic bus_reset(input real fall_ns, input int cycles);
        @(posedge hclk);
        #(fall_ns);
        hresetn = 1'b0;
        bus_resets++;
        repeat (cycles) @(posedge hclk);
        #(BUS_RELEASE_NS);
        hresetn = 1'b1;
    endtask

    // ================================================================
    // Set-up
    // ================================================================

    int enable_setting    = 7;
    int threshold_setting = 64;
    int arm_setting       = 2;
    int blank_setting     = 1;
    int clamp_setting     = 0;
    int gain_base         = 1500;
    int gain_stride       = 211;

    function automatic logic [31:0] coefficient(input int lane, input int tap);
        int value;
        value = COEFFICIENTS[tap] * (8 + lane) / 8;
        return 32'(value);
    endfunction

    function automatic logic [31:0] gain_value(input int step);
        return 32'(gain_base + gain_stride * step);
    endfunction

    function automatic logic [11:0] staged_address(input int lane, input int tap);
        return COEF_STAGED + 12'(32 * lane + 4 * tap);
    endfunction

    function automatic logic [11:0] gain_address(input int step);
        return GAIN + 12'(4 * step);
    endfunction

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input string label);
        int          response;
        logic [31:0] value;
        for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
            bus_read(STATUS, response, value);
            if (response == RESPONSE_OKAY && (value & mask) == wanted)
                return;
        end
        fail($sformatf("STATUS never showed %s", label));
    endtask

    task automatic wait_ready();
        wait_status(STATUS_READY, STATUS_READY, "READY");
    endtask

    task automatic wait_run();
        wait_status(STATUS_RUN, STATUS_RUN, "RUN");
    endtask

    // The core reset is pulsed once before it is held. With random initial
    // values its synchronizer may start low, and the registers behind the
    // clock gates are reset only by a fall of the synchronizer's output.
    task automatic start(input bit locked);
        rst_n   = 1'b0;
        hresetn = 1'b0;
        bus_queue.delete();
        repeat (3) @(posedge hclk);
        hclk_locked = locked;
        @(posedge clk);
        #(CORE_RELEASE_NS);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #(CORE_FALL_NS);
        rst_n = 1'b0;
        repeat (3) @(posedge hclk);
        repeat (3) @(posedge clk);
        @(posedge hclk);
        #(BUS_RELEASE_NS);
        hresetn = 1'b1;
        @(posedge clk);
        #(CORE_RELEASE_NS);
        rst_n = 1'b1;
        wait_ready();
    endtask

    task automatic configure();
        bus_write(CONTROL, 32'(enable_setting));
        bus_write(THRESHOLD, 32'(threshold_setting));
        bus_write(ARM_TURNS, 32'(arm_setting));
        bus_write(BLANK_TURNS, 32'(blank_setting));
        bus_write(CLAMP_LIMIT, 32'(clamp_setting));
        for (int lane = 0; lane < LANES; lane++)
            for (int tap = 0; tap < TAPS; tap++)
                bus_write(staged_address(lane, tap), coefficient(lane, tap));
        bus_write(COMMAND, COMMAND_COMMIT);
        for (int step = 0; step < STEPS; step++)
            bus_write(gain_address(step), gain_value(step));
        bus_drain();
    endtask

    // Set-up after a core reset
    task automatic recover();
        bus_queue.delete();
        bus_drain();
        wait_ready();
        configure();
        wait_run();
    endtask

    // Detector state onto hrdata
    task automatic read_state();
        bus_peek(STATUS);
        bus_peek(STICKY);
        bus_peek(ARM_STATUS);
        bus_peek(DETECT_COUNT);
        bus_peek(TURN_COUNT);
        bus_write(STICKY, STICKY_ALL);
    endtask

    // ================================================================
    // Scenario 1: first and last buckets, slots read next
    // ================================================================

    localparam int ENTRIES  = 7;
    localparam int IN_CLEAR = 1000;

    localparam int EDGE_BUCKETS  [6]       = '{0, 1, 2, 1293, 1294, 1295};
    localparam int ARM_VALUES    [5]       = '{0, 1, 2, 3, 255};
    localparam int SLOT_OFFSETS  [4]       = '{-1, 0, 1, 2};
    localparam int ENTRY_OFFSETS [ENTRIES] = '{-2, -1, -1, 0, 0, 1, IN_CLEAR};
    localparam int ENTRY_BUCKETS [ENTRIES] = '{0, 1, 1295, 3, 5, 6, 2};

    // Events at a RUN start
    task automatic run_entry(input int offset, input int bucket);
        longint first;
        first = cycle_of_index(0, 40);
        if (offset != IN_CLEAR)
            event_plan[first + offset] = 11'(bucket);
        fiducial_from = first;
        fiducial_on   = 1'b1;
        wait_cycle(first + 2 * TURN_CYCLES);
        read_state();
        bus_drain();
    endtask

    task automatic scenario_edges();
        longint at;
        int     bucket;

        // Quiet ring, loud edges
        noise_amplitude = 30;
        loud_amplitude  = 400;
        mark_loud(0, 8, FOREVER);
        mark_loud(LAST_BUCKET - 8, LAST_BUCKET, FOREVER);

        // Held in WAIT
        fiducial_on = 1'b0;
        start(1'b0);
        configure();
        wait_status(STATUS_WAIT, STATUS_WAIT, "WAIT");

        // First bunches of a RUN
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (entry > 0) begin
                fiducial_on = 1'b0;
                bus_write(COMMAND, COMMAND_RESYNC);
                bus_drain();
                if (ENTRY_OFFSETS[entry] == IN_CLEAR)
                    event_plan[cycle + 20] = 11'(ENTRY_BUCKETS[entry]);
                wait_status(STATUS_WAIT, STATUS_WAIT, "WAIT");
            end
            run_entry(ENTRY_OFFSETS[entry], ENTRY_BUCKETS[entry]);
        end

        // Edge buckets, offsets, arm counts
        for (int arm = 0; arm < 5; arm++) begin
            arm_setting = ARM_VALUES[arm];
            bus_write(ARM_TURNS, 32'(arm_setting));
            bus_drain();
            for (int edge_index = 0; edge_index < 6; edge_index++)
                for (int offset = 0; offset < 4; offset++) begin
                    at = plan_event(EDGE_BUCKETS[edge_index], SLOT_OFFSETS[offset], 8);
                    wait_cycle(at + TURN_CYCLES + 24);
                    read_state();
                end
        end

        // Slots read next, mid-turn
        arm_setting = 2;
        bus_write(ARM_TURNS, 32'(arm_setting));
        for (int index = 0; index < 30; index++) begin
            bucket = (index * 157 + 20) % BUCKETS;
            mark_loud(bucket - 3, bucket + 3, cycle + 2 * TURN_CYCLES);
            at = plan_event(bucket, 1 + index % 2, 8);
            wait_cycle(at + 64);
            read_state();
        end
        bus_drain();
    endtask

    // ================================================================
    // Scenario 2: back-to-back events, overrun and range
    // ================================================================

    task automatic scenario_bursts();
        longint at;
        longint sample_cycle;
        int     index;
        int     bucket;
        int     length;
        int     choice;

        noise_amplitude = 30;
        loud_amplitude  = 400;
        arm_setting     = 3;
        start(1'b0);
        configure();
        wait_run();

        // Pairs on slots read next
        for (int pair = 0; pair < 2 * LANES * LANES; pair++) begin
            index = (pair < LANES * LANES) ? 40 + 41 * pair : TURN_CYCLES - 1;
            mark_loud(3 * index - 3, 3 * index + 8, cycle + 2 * TURN_CYCLES);
            mark_loud(0, 5, cycle + 2 * TURN_CYCLES);
            at = cycle_of_index((index + TURN_CYCLES - 1) % TURN_CYCLES, 8);
            event_plan[at]     = 11'(3 * index + (pair / LANES) % LANES);
            event_plan[at + 1] = 11'(3 * ((index + 1) % TURN_CYCLES) + pair % LANES);
            wait_cycle(at + 48);
            read_state();
        end

        // Mixed bursts
        loud_percent = 60;
        for (int burst = 0; burst < 24; burst++) begin
            length = 2 + pick(11);
            index  = (burst % 3 == 0) ? TURN_CYCLES - 1 - pick(6) : pick(TURN_CYCLES);
            at     = cycle_of_index(index, 8);
            for (int step = 0; step < length; step++) begin
                choice = pick(10);
                if (choice < 4)
                    bucket = 3 * ring_index(at + step + 1) + pick(LANES);
                else if (choice < 6)
                    bucket = EDGE_BUCKETS[pick(6)];
                else if (choice < 8)
                    bucket = BUCKETS + pick(EVENT_NUMBERS - BUCKETS);
                else
                    bucket = pick(BUCKETS);
                event_plan[at + step] = 11'(bucket);
            end
            wait_cycle(at + length + 40);
            read_state();
        end
        loud_percent = 0;

        // Overruns, some with ARM_TURNS 0
        for (int round = 0; round < 6; round++) begin
            at = plan_event(3 * (100 + 50 * round) + round % 3, 200, 8);
            wait_cycle(at + 80);
            if (round % 2 == 1) begin
                bus_write(ARM_TURNS, 32'h0);
                bus_drain();
            end
            mark_loud(3 * 390, 3 * 390 + 2, cycle + 2 * TURN_CYCLES);
            at = plan_event(3 * 390 + round % 3, 1, 8);
            wait_cycle(at + 16);
            bus_write(ARM_TURNS, 32'(arm_setting));
            read_state();
            bus_drain();
        end

        // New event against detection
        for (int shift = -3; shift <= 3; shift++) begin
            index  = 150 + 30 * (shift + 3);
            bucket = 3 * index + (shift + 3) % 3;
            mark_loud(bucket, bucket, cycle + 2 * TURN_CYCLES);
            at           = plan_event(bucket, 6, 8);
            sample_cycle = at + 6;
            event_plan[sample_cycle + shift] = 11'(3 * ((index + 200) % TURN_CYCLES) + 1);
            wait_cycle(sample_cycle + 32);
            read_state();
            at = plan_event(3 * ((index + 210) % TURN_CYCLES), 1, 8);
            mark_loud(3 * ((index + 210) % TURN_CYCLES), 3 * ((index + 210) % TURN_CYCLES),
                      cycle + TURN_CYCLES);
            wait_cycle(at + 16);
        end

        // New event against expiry
        arm_setting = 1;
        bus_write(ARM_TURNS, 32'(arm_setting));
        bus_drain();
        mark_loud(3, 8, cycle + 12 * TURN_CYCLES);
        for (int shift = -2; shift <= 2; shift++) begin
            at = plan_event(3 * 300 + 1, 150, 8);
            sample_cycle = cycle_of_index(0, int'(at - cycle) + 1);
            event_plan[sample_cycle + shift] = 11'(3 * 2 + (shift + 2) % 3);
            wait_cycle(sample_cycle + 24);
            read_state();
            wait_cycle(cycle_of_index(200, 8));
        end
        arm_setting = 3;
        bus_write(ARM_TURNS, 32'(arm_setting));
        bus_drain();

        // All out-of-range numbers, armed
        mark_loud(3 * 300, 3 * 300 + 2, cycle + 4 * TURN_CYCLES);
        at = plan_event(3 * 300 + 2, 380, 8);
        for (int number = BUCKETS; number < EVENT_NUMBERS; number++)
            event_plan[at + 1 + number - BUCKETS] = 11'(number);
        wait_cycle(at + EVENT_NUMBERS - BUCKETS + 40);
        read_state();

        // In and out, alternating
        loud_percent = 50;
        at = cycle + 8;
        for (int step = 0; step < 96; step++)
            if (step % 2 == 0)
                event_plan[at + step] = 11'(3 * ring_index(at + step + 1) + pick(LANES));
            else
                event_plan[at + step] = 11'(BUCKETS + pick(EVENT_NUMBERS - BUCKETS));
        wait_cycle(at + 96 + 40);
        loud_percent = 0;
        read_state();
        bus_drain();
    endtask

    // ================================================================
    // Scenario 3: gain-table writes against the reads
    // ================================================================

    localparam int BLOCKS       = 6;
    localparam int BLOCK_LENGTH = 40;
    localparam int BLOCK_SPACE  = 70;

    longint block_turn [BLOCKS];

    // Back-to-back events on the slots read next detect a block of one
    // lane's bunches in one turn. The block then climbs the steps together,
    // so a write to its step lands inside a window of reads of that step.
    task automatic detect_block(input int block);
        longint at;
        int     first;
        int     lane;
        int     bucket;
        first = 10 + BLOCK_SPACE * block;
        lane  = block % LANES;
        at    = cycle_of_index(first - 1, 8);
        for (int position = 0; position < BLOCK_LENGTH; position++) begin
            bucket = 3 * (first + position) + lane;
            loud_until[bucket] = at + TURN_CYCLES / 2;
            event_plan[at + position] = 11'(bucket);
        end
        block_turn[block] = (at + 1) / TURN_CYCLES;
        wait_cycle(at + BLOCK_LENGTH + 16);
    endtask

    function automatic int block_step(input int block, input longint turn);
        longint step;
        step = turn - block_turn[block] - 1 - blank_setting;
        if (step < 0)
            return 0;
        if (step > STEPS - 1)
            return STEPS - 1;
        return int'(step);
    endfunction

    task automatic scenario_gains();
        longint issue;
        longint turn;
        longint latency;
        longint swept;
        int     step;
        int     first;

        noise_amplitude   = 40;
        loud_amplitude    = 400;
        threshold_setting = 60;
        arm_setting       = 2;
        blank_setting     = 1;
        clamp_setting     = 3;

        // Asynchronous clocks
        start(1'b0);
        configure();
        wait_run();
        for (int block = 0; block < BLOCKS; block++) begin
            wait_cycle(cycle_of_index(0, 8));
            detect_block(block);
        end
        for (int write_index = 0; write_index < 600; write_index++) begin
            turn = cycle / TURN_CYCLES;
            case (pick(4))
                0:       step = STEPS - 1;
                1:       step = pick(STEPS);
                default: step = block_step(pick(BLOCKS), turn);
            endcase
            if (write_index % 50 == 49)
                bus_write(gain_address(step), 32'hFFFF);
            else
                bus_write(gain_address(step), 32'(600 + pick(9000)));
            if (pick(3) == 0)
                bus_peek(gain_address(step));
            if (pick(8) == 0)
                read_state();
            bus_drain();
            repeat (pick(8)) @(posedge hclk);
        end

        // Locked clocks, crossing measured
        start(1'b1);
        configure();
        wait_run();
        wait_cycle(cycle + 4);
        issue = cycle;
        bus_write(gain_address(STEPS - 1), 32'(gain_value(STEPS - 1) + 1));
        bus_drain();
        latency = table_change - issue;
        $display("NOTE locked gain write lands %0d core cycles after it is queued", latency);
        swept = writes_on_read;
        for (int block = 0; block < BLOCKS; block++) begin
            wait_cycle(cycle_of_index(0, 8));
            detect_block(block);
        end

        // Writes swept through the blocks
        for (int sweep = 0; sweep < 36; sweep++) begin
            wait_cycle(cycle_of_index(TURN_CYCLES - 60, 2));
            turn = cycle / TURN_CYCLES + 1;
            for (int block = 0; block < BLOCKS; block++) begin
                first = 10 + BLOCK_SPACE * block;
                issue = turn * TURN_CYCLES + first + 3 + sweep % BLOCK_LENGTH - latency;
                if (issue <= cycle)
                    continue;
                wait_cycle(issue);
                bus_write(gain_address(block_step(block, turn)), 32'(700 + pick(9000)));
            end
            bus_write(gain_address(STEPS - 1), 32'(700 + pick(9000)));
            bus_peek(gain_address(pick(STEPS)));
            bus_drain();
        end
        $display("NOTE locked sweep: %0d writes met a read of their step", writes_on_read - swept);
        read_state();
        bus_drain();
    endtask

    // ================================================================
    // Scenario 4: resets and resynchronization mid-run
    // ================================================================

    task automatic scenario_resets();
        longint at;
        int     bucket;

        noise_amplitude = 30;
        loud_amplitude  = 400;
        arm_setting     = 3;
        start(1'b0);
        configure();
        wait_run();

        // Core reset against arming
        for (int offset = -1; offset <= 4; offset++) begin
            bucket = 3 * (100 + 37 * (offset + 1)) + (offset + 3) % 3;
            mark_loud(bucket - 3, bucket + 3, FOREVER);
            at = plan_event(bucket, 1, 8);
            wait_cycle(at + offset - 1);
            core_reset(2 + (offset + 1) % 3);
            recover();
            read_state();
        end

        // Core reset against back-to-back events
        loud_percent = 60;
        for (int offset = 0; offset < 4; offset++) begin
            at = cycle_of_index(200 + 10 * offset, 8);
            for (int step = 0; step < 6; step++)
                event_plan[at + step] = 11'(3 * ring_index(at + step + 1) + step % LANES);
            wait_cycle(at + 1 + offset);
            core_reset(3);
            recover();
        end
        loud_percent = 0;

        // Core reset against gain writes
        for (int delay = 0; delay < 8; delay++) begin
            bus_write(gain_address(STEPS - 1), 32'(3000 + 100 * delay));
            bus_write(gain_address(0), 32'(5000 + 100 * delay));
            bus_peek(gain_address(STEPS - 1));
            repeat (delay) @(posedge hclk);
            core_reset(3);
            recover();
        end

        // Bus reset against transfers
        for (int delay = 0; delay < 12; delay++) begin
            bucket = 3 * (50 + 31 * delay) + delay % 3;
            mark_loud(bucket - 2, bucket + 2, cycle + 2 * TURN_CYCLES);
            at = plan_event(bucket, 1, 24);
            bus_write(gain_address(STEPS - 1), 32'(2500 + 150 * delay));
            bus_peek(gain_address(STEPS - 1));
            bus_peek(ARM_STATUS);
            bus_write(staged_address(delay % LANES, delay % TAPS),
                      coefficient(delay % LANES, delay % TAPS) + 32'(delay));
            bus_peek(STATUS);
            repeat (delay) @(posedge hclk);
            bus_reset((delay % 2 == 0) ? 5.5 : 12.5, 2 + delay % 3);
            bus_drain();
            wait_cycle(at + 40);
            read_state();
            bus_drain();
        end

        // Resync against arming
        for (int offset = -2; offset <= 6; offset++) begin
            bucket = 3 * (250 + 11 * (offset + 2)) + (offset + 2) % 3;
            mark_loud(bucket - 2, bucket + 2, cycle + 4 * TURN_CYCLES);
            at = plan_event(bucket, 1 + (offset + 2) % 2 * 40, 30);
            wait_cycle(at + 8 * offset - 20);
            bus_write(COMMAND, COMMAND_RESYNC);
            bus_write(gain_address(STEPS - 1), 32'(4000 + 50 * offset));
            bus_drain();
            wait_run();
            wait_cycle(cycle + TURN_CYCLES);
            read_state();
        end

        // Resync and commit together
        for (int lane = 0; lane < LANES; lane++)
            for (int tap = 0; tap < TAPS; tap++)
                bus_write(staged_address(lane, tap), coefficient((lane + 1) % LANES, tap));
        bus_write(COMMAND, COMMAND_COMMIT | COMMAND_RESYNC);
        bus_drain();
        wait_run();
        for (int lane = 0; lane < LANES; lane++)
            for (int tap = 0; tap < TAPS; tap++)
                bus_peek(COEF_ACTIVE + 12'(32 * lane + 4 * tap));
        wait_cycle(cycle + TURN_CYCLES);

        // Both resets together
        at = plan_event(3 * 20 + 1, 1, 8);
        mark_loud(3 * 20, 3 * 20 + 2, FOREVER);
        bus_write(gain_address(STEPS - 1), 32'h1234);
        wait_cycle(at + 1);
        fork
            core_reset(4);
            bus_reset(7.5, 3);
        join
        recover();
        read_state();
        wait_cycle(cycle + TURN_CYCLES);
        bus_drain();
    endtask

    // ================================================================
    // Scenario 5: long random run
    // ================================================================

    bit bus_stop   = 1'b0;
    bit bus_paused = 1'b0;

    function automatic logic [11:0] random_address();
        case (pick(10))
            0:       return 12'(4 * pick(11));
            1:       return staged_address(pick(LANES), pick(TAPS));
            2:       return COEF_ACTIVE + 12'(32 * pick(LANES) + 4 * pick(TAPS));
            3:       return 12'(4 * pick(1024));
            default: return gain_address(pick(STEPS));
        endcase
    endfunction

    task automatic queue_random_transfer();
        int          choice;
        logic [11:0] address;
        choice = pick(100);
        if (choice < 24)
            bus_write(gain_address(pick(4) == 0 ? STEPS - 1 : pick(STEPS)),
                      pick(10) == 0 ? random_word() : 32'(400 + pick(12000)));
        else if (choice < 30)
            bus_peek(gain_address(pick(STEPS)));
        else if (choice < 34)
            bus_write(CONTROL, pick(4) == 0 ? 32'(pick(8)) : 32'h7);
        else if (choice < 37)
            bus_write(THRESHOLD, 32'(20 + pick(200)));
        else if (choice < 41)
            bus_write(ARM_TURNS, pick(8) == 0 ? 32'(pick(256)) : 32'(pick(4)));
        else if (choice < 44)
            bus_write(BLANK_TURNS, 32'(pick(4)));
        else if (choice < 46)
            bus_write(CLAMP_LIMIT, 32'(pick(8)));
        else if (choice < 53)
            bus_write(staged_address(pick(LANES), pick(TAPS)), 32'(pick(65536)));
        else if (choice < 56)
            bus_write(COMMAND, COMMAND_COMMIT);
        else if (choice < 60)
            bus_write(STICKY, 32'(pick(64)));
        else if (choice < 78)
            bus_peek(random_address());
        else if (choice < 84) begin
            address = random_address();
            case (pick(4))
                0:       void'(queue_transfer(KIND_READ, address + 12'(1 + pick(3)), '0, 3'b010, 1'b0));
                1:       void'(queue_transfer(KIND_READ, address, '0, 3'(pick(8)), 1'b0));
                2:       bus_write(STATUS, random_word());
                default: bus_write(COEF_ACTIVE + 12'(4 * pick(24)), random_word());
            endcase
        end else if (choice < 88)
            void'(queue_transfer(KIND_IDLE, random_address(), random_word(), 3'b010, 1'b0));
        else if (choice < 91)
            void'(queue_transfer(KIND_BUSY, random_address(), random_word(), 3'b010, 1'b0));
        else if (choice < 94)
            void'(queue_transfer(KIND_FOREIGN, random_address(), random_word(), 3'b010, 1'b0));
        else
            repeat (1 + pick(40)) @(posedge hclk);
    endtask

    task automatic random_bus();
        while (!bus_stop) begin
            if (!bus_paused && bus_queue.size() < 2)
                queue_random_transfer();
            @(posedge hclk);
        end
    endtask

    task automatic scenario_random();
        longint stop_at;
        longint epoch_end;
        int     choice;

        noise_amplitude   = 40;
        loud_amplitude    = 400;
        threshold_setting = 60;
        arm_setting       = 2;
        blank_setting     = 1;
        clamp_setting     = 4;
        start(1'b0);
        configure();
        wait_run();

        stop_at       = cycle + RANDOM_CYCLES;
        random_events = 1'b1;
        fork
            random_bus();
        join_none

        while (cycle < stop_at) begin

            // Epoch settings
            noise_amplitude = pick(4) == 0 ? 511 : pick(80);
            loud_amplitude  = 100 + pick(412);
            loud_percent    = pick(4) == 0 ? pick(60) : pick(5);
            event_rate      = 2 + pick(20);
            epoch_end       = cycle + 2000 + pick(8000);
            if (pick(3) == 0)
                fiducial_extra[cycle + 5 + pick(TURN_CYCLES)] = 1'b1;
            if (pick(3) == 0)
                fiducial_skip[cycle_of_index(0, 5)] = 1'b1;

            // One disturbance at most
            choice = pick(100);
            if (choice < 8) begin
                bus_paused = 1'b1;
                wait_cycle(cycle + pick(2000));
                core_reset(2 + pick(6));
                recover();
                bus_paused = 1'b0;
            end else if (choice < 22) begin
                wait_cycle(cycle + pick(2000));
                bus_reset((pick(2) == 0) ? 5.5 : 14.5, 2 + pick(4));
            end else if (choice < 34) begin
                wait_cycle(cycle + pick(2000));
                bus_write(COMMAND, pick(2) == 0 ? COMMAND_RESYNC : COMMAND_RESYNC | COMMAND_COMMIT);
            end
            wait_cycle(epoch_end);
        end

        random_events = 1'b0;
        bus_stop      = 1'b1;
        bus_drain();
        read_state();
        bus_drain();
    endtask

    // ================================================================
    // Scenario selection and verdict
    // ================================================================

    task automatic require(input string what, input longint count, input longint least);
        if (count < least)
            fail($sformatf("the run did not reach its stimulus: %s %0d, at least %0d wanted",
                           what, count, least));
    endtask

    task automatic report_counts();
        $display("COUNT cycles %0d compared, %0d mismatched%s", compared, mismatches,
                 first_mismatch < 0 ? "" : $sformatf(", first in cycle %0d", first_mismatch));
        $display("COUNT kicks %0d non-zero, %0d with a gain a table write changed, %0d detected bunches masked",
                 kicks, gain_kicks, masked_kicks);
        $display("COUNT hits %0d, %0d from an event arming in the same cycle, %0d detections",
                 hits, same_cycle_hits, detections);
        $display("COUNT events %0d, %0d back-to-back, %0d on the slot read next, %0d out of range, %0d overruns",
                 events, back_to_back, slot_events, out_of_range, overruns);
        $display("COUNT gain table %0d writes, %0d at an edge reading the written step",
                 table_writes, writes_on_read);
        $display("COUNT bus %0d OKAY, %0d ERROR, %0d abandoned; %0d core resets, %0d bus resets, %0d resyncs",
                 bus_okay, bus_error, bus_abandoned, core_resets, bus_resets, resyncs);
    endtask

    task automatic run_scenario(input int number);
        scenario_number = number;
        case (number)
            1: begin
                scenario_name = "edges";
                scenario_edges();
                require("same-cycle hits", same_cycle_hits, 30);
                require("detections", detections, 100);
            end
            2: begin
                scenario_name = "bursts";
                scenario_bursts();
                require("back-to-back events", back_to_back, 800);
                require("out-of-range events", range_events, 752);
                require("overruns", overruns, 100);
                require("same-cycle hits", same_cycle_hits, 40);
            end
            3: begin
                scenario_name = "gains";
                scenario_gains();
                require("writes at a read of their step", writes_on_read, 200);
                require("kicks after a table write", gain_kicks, 500);
            end
            4: begin
                scenario_name = "resets";
                scenario_resets();
                require("core resets", core_resets, 19);
                require("bus resets", bus_resets, 13);
                require("resyncs", resyncs, 10);
                require("abandoned transfers", bus_abandoned, 1);
            end
            5: begin
                scenario_name = "random";
                scenario_random();
                require("same-cycle hits", same_cycle_hits, 100);
                require("writes at a read of their step", writes_on_read, 100);
                require("core resets", core_resets, 1);
                require("bus resets", bus_resets, 1);
            end
            default: begin
                fail($sformatf("no scenario %0d", number));
            end
        endcase
        require("non-zero kicks", kicks, 1000);
        require("detections", detections, 1);
        require("masked kicks", masked_kicks, 1);

        // Last kicks out
        wait_cycle(cycle + 16);
        report_counts();
        $display("SCENARIO %0d %s %s", number, scenario_name,
                 (mismatches == 0 && errors == 0) ? "PASS" : "FAIL");
    endtask

    initial begin : main
        int seed;
        int number;

        if (!$value$plusargs("report=%d", report_limit))
            report_limit = REPORT_LIMIT;
        if ($value$plusargs("seed=%d", seed) && seed != 0)
            random_state = 32'(seed);
        if (!$value$plusargs("scenario=%d", number))
            number = 0;

        // Resets before the first compare
        #0.5;
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #0.1;
        compare_on = 1'b1;

        run_scenario(number);
        $display("BENCH DONE");
        $finish;
    end

endmodule
