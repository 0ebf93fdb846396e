// ====================================================================
// address_reset_tb.sv : core resets across a write's address phase
// ====================================================================

`timescale 1ns/1ps

module address_reset_tb;

    // ================================================================
    // Settings
    // ================================================================

    localparam real CLK_PERIOD_NS   = 8.525;
    localparam real HCLK_PERIOD_NS  = 20.0;
    localparam real HCLK_PHASE_NS   = 3.3;
    localparam real DRIVE_NS        = 3.0;
    localparam real SAMPLE_NS       = 16.0;
    localparam real CLEAR_NS        = 1.5;

    // Offsets from the hclk edge after which the master drives the address phase
    localparam real OFFSET_FIRST_NS = -5.0;
    localparam real OFFSET_STEP_NS  = 0.25;
    localparam int  OFFSETS         = 201;

    localparam int  LENGTHS         = 4;
    localparam int  WAIT_LIMIT      = 200;
    localparam int  POLL_LIMIT      = 2000;
    localparam int  REPORT_LIMIT    = 40;
    localparam real WATCHDOG_NS     = 5.0e7;

    // Core reset lengths in clk periods, from the shortest allowed
    real lengths_cycles [LENGTHS] = '{2.0, 2.25, 2.5, 3.0};

    localparam logic [11:0] CONTROL   = 12'h000;
    localparam logic [11:0] STATUS    = 12'h008;
    localparam logic [11:0] THRESHOLD = 12'h010;
    localparam logic [11:0] GAIN      = 12'h300;

    localparam logic [31:0] STATUS_READY_WAIT = 32'h05;

    // Every register written here resets to 0
    localparam logic [31:0] RESET_VALUE = 32'h0;

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    localparam int RESPONSE_OKAY    = 0;
    localparam int RESPONSE_ERROR   = 1;
    localparam int RESPONSE_TIMEOUT = 2;

    // Bus phase of the write when the reset fell
    localparam int PHASE_BEFORE  = 0;
    localparam int PHASE_ADDRESS = 1;
    localparam int PHASE_DATA    = 2;
    localparam int PHASES        = 3;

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

`ifdef PRE_MEND
    bbf_run32 dut (
`else
    bbf dut (
`endif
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

    function automatic string phase_name(input int phase);
        case (phase)
            PHASE_BEFORE:  return "before the address phase";
            PHASE_ADDRESS: return "in the address phase";
            default:       return "in the data phase";
        endcase
    endfunction

    function automatic string register_name(input logic [11:0] address);
        if (address == THRESHOLD)
            return "THRESHOLD";
        else if (address == CONTROL)
            return "CONTROL";
        else
            return $sformatf("GAIN[%0d]", (address - GAIN) / 4);
    endfunction

    function automatic logic [31:0] field_mask(input logic [11:0] address);
        if (address == THRESHOLD)
            return 32'h3FF;
        else if (address == CONTROL)
            return 32'h7;
        else
            return 32'hFFFF;
    endfunction

    // Nonzero within the field and unlike the value to avoid
    function automatic logic [31:0] pick_value(input logic [31:0] seed, input logic [31:0] mask,
                                               input logic [31:0] avoid);
        logic [31:0] value;
        value = seed & mask;
        while (value == '0 || value == avoid)
            value = (value + 1) & mask;
        return value;
    endfunction

    // ================================================================
    // Core side monitors
    // ================================================================

    // A write is counted at each edge of the threshold register's gated
    // clock outside the core reset, which is when the register loads.
    int         loads = 0;
    logic [9:0] load_value;
    logic       load_ready;
    real        load_ns;

    always @(posedge dut.u_regbank.threshold_clock)
        if (dut.u_regbank.rst_n === 1'b1) begin
            loads++;
            load_value = dut.u_regbank.access_write_data[9:0];
            load_ready = dut.u_regbank.ready;
            load_ns    = $realtime;
        end

    int acknowledges = 0;
    int requests     = 0;

    always @(posedge dut.u_regbank.acknowledge) acknowledges++;
    always @(posedge dut.u_bridge.request) requests++;

    // ================================================================
    // Bus master
    // ================================================================

    // The master drives 3 ns after the hclk edge and takes the response
    // 4 ns before the next edge, one transfer at a time.
    real address_edge_ns;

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
        address_edge_ns = $realtime - DRIVE_NS;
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
            fail($sformatf("write %s ended %s", register_name(address), response_name(response)));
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
    real        reset_fall_ns;
    int         loads_at_fall;
    int         acknowledges_at_fall;
    logic [9:0] value_at_fall;
    logic       ready_at_fall;

    // The reset falls at the given time and is held for the given number
    // of core clock periods, then released clear of a core clock edge.
    initial begin : reset_driver
        real phase;

        forever begin
            wait (reset_armed);
            reset_armed = 1'b0;
            if (reset_fall_ns < $realtime)
                fail($sformatf("reset planned at %0.2f ns, already past", reset_fall_ns));
            else
                #(reset_fall_ns - $realtime);

            loads_at_fall        = loads;
            acknowledges_at_fall = acknowledges;
            value_at_fall        = load_value;
            ready_at_fall        = load_ready;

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

    int          trials         = 0;
    int          trials_failed  = 0;
    int          ended_error    = 0;
    int          ended_okay     = 0;
    int          with_request   = 0;
    int          kept_values    = 0;
    int          phase_hits [LENGTHS][PHASES];
    logic [31:0] held_value [logic [11:0]];
    logic [11:0] held_gain  = GAIN;

    // Only a write that the core acknowledged before the reset may end
    // OKAY, and the reset then clears it (interface specification,
    // sections 2.2 and 5.4), so every register reads its reset value once
    // the core is ready again.
    task automatic trial(input int length, input int offset_index, input logic [11:0] address);
        int          errors_before;
        int          loads_before;
        int          acknowledges_before;
        int          requests_before;
        int          response;
        int          phase;
        logic [31:0] read_value;
        logic [31:0] mask;
        logic [31:0] first_value;
        logic [31:0] second_value;
        logic [11:0] checked [$];
        real         offset_ns;
        real         planned_edge_ns;

        errors_before = errors;
        reset_cycles  = lengths_cycles[length];
        offset_ns     = OFFSET_FIRST_NS + offset_index * OFFSET_STEP_NS;
        trial_label   = $sformatf("reset of %0.2f cycles at %s%0.2f ns, write %s", reset_cycles,
                                  offset_ns < 0.0 ? "" : "+", offset_ns, register_name(address));
        mask          = field_mask(address);
        first_value   = pick_value(32'h2A5C_93B6 ^ (offset_index * 37 + length * 11), mask,
                                   held_value.exists(address) ? held_value[address] : RESET_VALUE);
        second_value  = pick_value(~first_value, mask, first_value);
        if (offset_ns < 0.0)
            phase = PHASE_BEFORE;
        else if (offset_ns < HCLK_PERIOD_NS)
            phase = PHASE_ADDRESS;
        else
            phase = PHASE_DATA;

        // Write with the reset across it
        next_cycle();
        planned_edge_ns     = $realtime - DRIVE_NS + HCLK_PERIOD_NS;
        reset_fall_ns       = planned_edge_ns + offset_ns;
        loads_before        = loads;
        acknowledges_before = acknowledges;
        requests_before     = requests;
        reset_busy          = 1'b1;
        reset_armed         = 1'b1;
        transfer(1'b1, address, first_value, response, read_value);
        wait (!reset_busy);
        if (address_edge_ns - planned_edge_ns > 0.001 || planned_edge_ns - address_edge_ns > 0.001)
            fail($sformatf("address phase opened at %0.2f ns, planned at %0.2f ns", address_edge_ns,
                           planned_edge_ns));
        phase_hits[length][phase]++;
        if (requests != requests_before)
            with_request++;

        // Writes before the fall
        if (address == THRESHOLD && loads_at_fall - loads_before > 1)
            fail($sformatf("core wrote THRESHOLD %0d times before the reset", loads_at_fall - loads_before));
        else if (address == THRESHOLD && loads_at_fall - loads_before == 1 && value_at_fall !== first_value[9:0])
            fail($sformatf("core wrote THRESHOLD with %03h, the master sent %03h", value_at_fall, first_value[9:0]));

        // Response as the specification allows
        if (response == RESPONSE_TIMEOUT)
            fail($sformatf("write did not complete, reset %s", phase_name(phase)));
        else if (response == RESPONSE_ERROR)
            ended_error++;
        else begin
            ended_okay++;
            if (acknowledges_at_fall == acknowledges_before)
                fail($sformatf("write ended OKAY but the core had not acknowledged it at the reset, %s",
                               phase_name(phase)));
            if (address == THRESHOLD && loads_at_fall - loads_before != 1)
                fail($sformatf("write ended OKAY but the core wrote THRESHOLD %0d times before the reset",
                               loads_at_fall - loads_before));
            else if (address == THRESHOLD && ready_at_fall !== 1'b1)
                fail("write ended OKAY but the core wrote THRESHOLD while STATUS.READY was 0");
        end

        // Out of reset
        wait_ready();
        if (loads != loads_at_fall)
            fail($sformatf("core wrote THRESHOLD after the reset fell, last %03h at %0.1f ns with READY %b, %0d loads",
                           load_value, load_ns, load_ready, loads - loads_at_fall));
        read_checked(STATUS, STATUS_READY_WAIT);

        // Registers at their reset values
        checked = {THRESHOLD, CONTROL, held_gain};
        if (address != THRESHOLD && address != CONTROL && address != held_gain)
            checked.push_back(address);
        foreach (checked[index]) begin
            int          read_response;
            logic [31:0] value;
            transfer(1'b0, checked[index], '0, read_response, value);
            if (read_response != RESPONSE_OKAY)
                fail($sformatf("read %s ended %s", register_name(checked[index]), response_name(read_response)));
            else if (checked[index] == address && value === first_value) begin
                kept_values++;
                fail($sformatf("write ended %s but %s reads the written value %0h", response_name(response),
                               register_name(address), first_value));
            end else if (value !== RESET_VALUE)
                fail($sformatf("%s reads %08h after the reset, expected its reset value %08h",
                               register_name(checked[index]), value, RESET_VALUE));
        end
        held_value.delete();

        // Bank usable again
        loads_before = loads;
        write_checked(address, second_value);
        read_checked(address, second_value);
        if (address == THRESHOLD && (loads - loads_before != 1 || load_value !== second_value[9:0]))
            fail($sformatf("second write made %0d loads, last %03h, for %03h",
                           loads - loads_before, load_value, second_value[9:0]));
        held_value[address] = second_value;
        if (address != THRESHOLD && address != CONTROL)
            held_gain = address;

        trials++;
        if (errors != errors_before)
            trials_failed++;
    endtask

    initial begin : main
        logic [11:0] address;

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
        foreach (phase_hits[length, phase])
            phase_hits[length][phase] = 0;

        // Both resets together at power-up
        repeat (4) next_cycle();
        rst_n   = 1'b1;
        hresetn = 1'b1;
        bus_idle();
        wait_ready();

        // THRESHOLD at every point, then CONTROL or a GAIN entry in turn
        for (int length = 0; length < LENGTHS; length++)
            for (int offset_index = 0; offset_index < OFFSETS; offset_index++) begin
                trial(length, offset_index, THRESHOLD);
                if ((offset_index + length) % 2 == 0)
                    address = CONTROL;
                else
                    address = GAIN + 12'(4 * ((offset_index * 7 + length) % 32));
                trial(length, offset_index, address);
            end

        // Coverage of the bus phases and responses
        trial_label = "coverage";
        for (int length = 0; length < LENGTHS; length++) begin
            $display("NOTE reset of %0.2f cycles: %0d before the address phase, %0d in the address phase, %0d in the data phase",
                     lengths_cycles[length], phase_hits[length][PHASE_BEFORE], phase_hits[length][PHASE_ADDRESS],
                     phase_hits[length][PHASE_DATA]);
            for (int phase = 0; phase < PHASES; phase++)
                if (phase_hits[length][phase] == 0)
                    fail($sformatf("no reset of %0.2f cycles fell %s", lengths_cycles[length], phase_name(phase)));
        end
        $display("NOTE writes ended: %0d ERROR, %0d OKAY; %0d raised a request, %0d ended without one",
                 ended_error, ended_okay, with_request, trials - with_request);
        $display("NOTE written values kept after the reset: %0d", kept_values);
        // OKAY needs an acknowledge before the reset, which no offset here reaches
        if (ended_error == 0)
            fail("no write ended ERROR");
        if (with_request == 0)
            fail("no write raised a request to the core");
        if (with_request == trials)
            fail("every write raised a request to the core");

        if (errors == 0 && trials == LENGTHS * OFFSETS * 2)
            $display("BENCH PASS %0d trials", trials);
        else
            $display("BENCH FAIL %0d errors in %0d of %0d trials", errors, trials_failed, trials);
        $finish;
    end

endmodule
