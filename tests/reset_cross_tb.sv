// ====================================================================
// reset_cross_tb.sv : bridge netlist against resets inside setup
// ====================================================================

`timescale 1ns/1ps

module reset_cross_tb;

    import cross_pkg::*;

    // ================================================================
    // Settings
    // ================================================================

    localparam real CLK_PERIOD_NS   = 8.525;
    localparam real HCLK_PERIOD_NS  = 20.0;
    localparam real HCLK_PHASE_NS   = 3.3;
    localparam real DRIVE_NS        = 2.0;
    localparam int  READY_CYCLES    = 30;
    localparam int  CORE_RESET_CYCLES = 3;
    localparam int  BUS_RESET_CYCLES  = 2;
    localparam int  PLAN_TRANSFERS  = 6;
    localparam int  POST_TRANSFERS  = 4;
    localparam int  MAX_TRANSFERS   = 16;
    localparam int  MAX_ACCESSES    = 32;
    localparam int  EDGES           = 44;
    localparam int  OFFSETS         = 3;
    localparam int  AIMED_OFFSETS   = 5;
    localparam int  AIMED_ROUNDS    = 2;
    localparam int  AIMED_STARTS    = 6;
    localparam int  AIMED_READS     = 3;
    localparam int  AIMED_WRITES    = 3;
    localparam int  WAIT_LIMIT      = 200;
    localparam real SETTLE_NS       = 1500.0;
    localparam int  REPORT_LIMIT    = 40;

    localparam logic [11:0] STATUS    = 12'h008;
    localparam logic [11:0] THRESHOLD = 12'h010;

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    // Transfer outcomes
    localparam int OUTCOME_NONE      = 0;
    localparam int OUTCOME_OKAY      = 1;
    localparam int OUTCOME_ERROR     = 2;
    localparam int OUTCOME_ABANDONED = 3;

    localparam int RESET_BUS  = 0;
    localparam int RESET_CORE = 1;

    // Edges that an aimed bus reset precedes
    localparam int TARGET_REQUEST = 0;
    localparam int TARGET_DATA    = 1;

    // Fall before, just after and well before the target edge
    real offsets_ns [OFFSETS] = '{-0.1, 0.05, -7.3};

    // Fall inside setup of a request or read completion edge
    real aimed_offsets_ns [AIMED_OFFSETS] = '{-0.19, -0.15, -0.1, -0.05, -0.01};

    // ================================================================
    // Bridge netlist
    // ================================================================

    logic        clk;
    logic        hclk;
    logic        rst_n;
    logic        hresetn;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    wire  [31:0] hrdata;
    wire         hreadyout;
    wire         hresp;
    wire         request;
    wire  [9:0]  hold_address;
    wire         hold_write;
    wire  [15:0] hold_write_data;
    logic        acknowledge;
    logic [31:0] read_data;
    logic        ready;

`ifdef PRE_MEND
    // The pre-mend bridge takes the core reset through a reset
    // synchronizer in the AHB domain, as its top level did.
    wire bus_rst_n;

    bbf_reset_sync u_bus_reset_sync (
        .clk       (hclk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (bus_rst_n)
    );

    bbf_ahb_bridge_pre dut (
        .bus_rst_n       (bus_rst_n),
`elsif RUN32
    bbf_ahb_bridge_run32 dut (
`else
    bbf_ahb_bridge dut (
`endif
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata[15:0]),
        .hready          (hreadyout),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .request         (request),
        .hold_address    (hold_address),
        .hold_write      (hold_write),
        .hold_write_data (hold_write_data),
        .acknowledge     (acknowledge),
        .read_data       (read_data),
        .access_error    (1'b0),
        .ready           (ready)
    );

    // ================================================================
    // Clocks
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

    // ================================================================
    // Failure reporting
    // ================================================================

    int    errors      = 0;
    string trial_label = "power-up";

    task automatic fail(input string message);
        errors++;
        if (errors <= REPORT_LIMIT)
            $display("ERROR %0.2f ns %s: %s", $realtime, trial_label, message);
    endtask

    // ================================================================
    // Transfers and accesses of a trial
    // ================================================================

    int          transfers = 0;
    logic        transfer_write    [MAX_TRANSFERS];
    logic [11:0] transfer_address  [MAX_TRANSFERS];
    logic [15:0] transfer_data     [MAX_TRANSFERS];
    bit          transfer_accepted [MAX_TRANSFERS];
    bit          transfer_offered  [MAX_TRANSFERS];
    int          transfer_outcome  [MAX_TRANSFERS];
    logic [31:0] transfer_read     [MAX_TRANSFERS];
    int          transfer_access   [MAX_TRANSFERS];

    int          accesses = 0;
    logic [9:0]  access_address [MAX_ACCESSES];
    logic        access_write   [MAX_ACCESSES];
    logic [15:0] access_data    [MAX_ACCESSES];
    logic [31:0] access_value   [MAX_ACCESSES];

    logic [31:0] value_state = 32'h6A09_E667;
    int          write_count = 0;

    function automatic logic [31:0] next_value();
        value_state = value_state ^ (value_state << 13);
        value_state = value_state ^ (value_state >> 17);
        value_state = value_state ^ (value_state << 5);
        return value_state;
    endfunction

    // Write data differs from the last write in every other bit at least
    function automatic void add_transfer(input logic write, input logic [11:0] address);
        logic [15:0] data;
        write_count++;
        data = next_value();
        data = {data[15:8], 8'(write_count)} ^ ((write_count % 2) ? 16'hAAAA : 16'h5555);
        transfer_write[transfers]    = write;
        transfer_address[transfers]  = address;
        transfer_data[transfers]     = write ? data : 16'h0;
        transfer_accepted[transfers] = 1'b0;
        transfer_offered[transfers]  = 1'b0;
        transfer_outcome[transfers]  = OUTCOME_NONE;
        transfer_read[transfers]     = '0;
        transfer_access[transfers]   = -1;
        transfers++;
    endfunction

    // ================================================================
    // Core side of the handshake
    // ================================================================

    // The core synchronizes the request, takes the holding registers at
    // its rise, performs the access three core cycles later, and drops
    // the acknowledge when it sees the request low. A core reset clears
    // ready and acknowledge at once, and sets the synchronizer and the
    // edge detector as the register bank does, so that a request is taken
    // only after it has been seen low.
    logic core_rst_n;
    logic request_first;
    logic request_sync;
    logic request_delayed;
    int   ready_count;
    int   core_state;
    int   core_countdown;
    logic [9:0]  taken_address;
    logic        taken_write;
    logic [15:0] taken_data;

    bbf_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    // Unknown bits are found by a reduction rather than $isunknown, which
    // Icarus 13 answers from stale bits when given a concatenation.
    task automatic perform_access();
        logic [31:0] value;
        value = next_value();
        if (^{taken_address, taken_write, taken_data} === 1'bx)
            fail($sformatf("core took unknown holding registers %b %b %b",
                           taken_address, taken_write, taken_data));
        if (accesses < MAX_ACCESSES) begin
            access_address[accesses] = taken_address;
            access_write[accesses]   = taken_write;
            access_data[accesses]    = taken_data;
            access_value[accesses]   = value;
        end
        accesses++;
        if (!taken_write)
            read_data <= value;
    endtask

    initial read_data = '0;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_first   <= 1'b1;
            request_sync    <= 1'b1;
            request_delayed <= 1'b1;
            acknowledge     <= 1'b0;
            ready           <= 1'b0;
            ready_count     <= 0;
            core_state      <= 0;
            core_countdown  <= 0;
        end else begin
            request_first   <= request;
            request_sync    <= request_first;
            request_delayed <= request_sync;
            if (ready_count < READY_CYCLES)
                ready_count <= ready_count + 1;
            else
                ready <= 1'b1;
            case (core_state)
                0: begin
                    if (request_sync && !request_delayed) begin
                        taken_address  <= hold_address;
                        taken_write    <= hold_write;
                        taken_data     <= hold_write_data;
                        core_countdown <= 2;
                        core_state     <= 1;
                    end
                end
                1: begin
                    if (core_countdown == 0) begin
                        perform_access();
                        acknowledge <= 1'b1;
                        core_state  <= 2;
                    end else begin
                        core_countdown <= core_countdown - 1;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        core_state  <= 0;
                    end
                end
            endcase
        end
    end

    // ================================================================
    // Bus master
    // ================================================================

    // The master acts on the values before each hclk edge and drives
    // 2 ns after it. Its address and control outputs go IDLE at once
    // when hresetn falls if master_async is set, as from flip-flops
    // cleared by hresetn; otherwise they change only after an edge.
    bit master_async  = 1'b1;
    bit master_on     = 1'b0;
    bit checks_on     = 1'b0;
    int next_issue    = 0;
    int issue_limit   = 0;
    int address_phase = -1;
    int data_phase    = -1;
    int data_waits    = 0;

    task automatic drive_idle();
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        hsize  = 3'b010;
    endtask

    always @(negedge hresetn)
        if (master_async) begin
            drive_idle();
            hwdata = '0;
        end

    initial begin
        drive_idle();
        haddr  = '0;
        hwdata = '0;
        forever begin
            @(posedge hclk);

            // Edge
            if (checks_on && ^{hreadyout, hresp, request} === 1'bx)
                fail($sformatf("unknown bus or request output: hreadyout %b hresp %b request %b",
                               hreadyout, hresp, request));
            if (!hresetn) begin
                if (data_phase >= 0)
                    transfer_outcome[data_phase] = OUTCOME_ABANDONED;
                if (address_phase >= 0)
                    transfer_outcome[address_phase] = OUTCOME_ABANDONED;
                for (int index = next_issue; index < issue_limit; index++)
                    transfer_outcome[index] = OUTCOME_ABANDONED;
                next_issue    = issue_limit;
                address_phase = -1;
                data_phase    = -1;
                #(DRIVE_NS);
                drive_idle();
                hwdata = '0;
                continue;
            end
            if (data_phase >= 0) begin
                if (hreadyout === 1'b1) begin
                    transfer_outcome[data_phase] = (hresp === 1'b0) ? OUTCOME_OKAY : OUTCOME_ERROR;
                    transfer_read[data_phase]    = hrdata;
                    data_phase = -1;
                end else if (++data_waits > WAIT_LIMIT) begin
                    fail($sformatf("transfer %0d waited over %0d hclk cycles", data_phase, WAIT_LIMIT));
                    transfer_outcome[data_phase] = OUTCOME_ERROR;
                    data_phase = -1;
                end
            end
            if (hreadyout === 1'b1) begin
                if (address_phase >= 0) begin
                    transfer_accepted[address_phase] = 1'b1;
                    data_phase = address_phase;
                    data_waits = 0;
                end
                address_phase = -1;
                if (master_on && next_issue < issue_limit) begin
                    address_phase = next_issue;
                    transfer_offered[next_issue] = 1'b1;
                    next_issue++;
                end
            end

            // Drive
            #(DRIVE_NS);
            if (!hresetn)
                continue;
            if (address_phase >= 0) begin
                hsel   = 1'b1;
                htrans = HTRANS_NONSEQ;
                haddr  = transfer_address[address_phase];
                hwrite = transfer_write[address_phase];
                hsize  = 3'b010;
            end else begin
                drive_idle();
            end
            if (data_phase >= 0 && transfer_write[data_phase])
                hwdata = {~transfer_data[data_phase], transfer_data[data_phase]};
        end
    end

    task automatic run_transfers(input int first, input int last);
        next_issue  = first;
        issue_limit = last;
        master_on   = 1'b1;
        wait (next_issue >= issue_limit && address_phase < 0 && data_phase < 0);
        master_on = 1'b0;
    endtask

    // ================================================================
    // Reset driver
    // ================================================================

    int  reset_kind;
    int  reset_edge;
    int  reset_aim;
    int  reset_target = TARGET_REQUEST;
    real reset_offset_ns;
    bit  reset_armed   = 1'b0;
    bit  reset_done    = 1'b0;
    int  hit_start     = 0;
    int  hit_data      = 0;
    int  hit_read_done = 0;

    // Edges that a bus or a core reset is aimed at
    // A write's data edge is the first edge of its data phase, which
    // takes hwdata into the holding register
    function automatic bit aimed_edge();
        if (reset_kind == RESET_CORE)
            return dut.read_done === 1'b1;
`ifndef PRE_MEND
        if (reset_target == TARGET_DATA)
            return dut.data_first_q === 1'b1 && dut.pending_write_q === 1'b1;
`endif
        return dut.start_request === 1'b1;
    endfunction

    initial begin : reset_driver
        int seen;
        int waited;

        forever begin
            wait (reset_armed);
            reset_armed = 1'b0;
            if (reset_aim >= 0) begin
                seen   = 0;
                waited = 0;
                while (seen <= reset_aim && waited < WAIT_LIMIT) begin
                    @(posedge hclk);
                    #(DRIVE_NS / 4.0);
                    waited++;
                    if (aimed_edge())
                        seen++;
                end
                if (seen <= reset_aim)
                    fail($sformatf("aimed edge %0d not seen in %0d hclk cycles", reset_aim, WAIT_LIMIT));
                #(HCLK_PERIOD_NS - DRIVE_NS / 4.0 + reset_offset_ns);
            end else if (reset_offset_ns < 0.0) begin
                repeat (reset_edge) @(posedge hclk);
                #(HCLK_PERIOD_NS + reset_offset_ns);
            end else begin
                repeat (reset_edge + 1) @(posedge hclk);
                #(reset_offset_ns);
            end

            // Coverage of the request and read completion edges
            if (reset_offset_ns < 0.0 && -reset_offset_ns < cross_pkg::SETUP_NS && aimed_edge()) begin
                if (reset_kind == RESET_BUS && reset_target == TARGET_DATA)
                    hit_data++;
                else if (reset_kind == RESET_BUS)
                    hit_start++;
                else
                    hit_read_done++;
            end else if (reset_aim >= 0) begin
                fail("aimed reset fell outside setup of its edge");
            end

            cross_fall($realtime);
            if (reset_kind == RESET_BUS) begin
                hresetn = 1'b0;
                repeat (BUS_RESET_CYCLES) @(posedge hclk);
                #(DRIVE_NS / 2.0);
                hresetn = 1'b1;
            end else begin
                rst_n = 1'b0;
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                #(CLK_PERIOD_NS / 3.0);
                rst_n = 1'b1;
            end
            reset_done = 1'b1;
        end
    end

    // ================================================================
    // Checks
    // ================================================================

    function automatic string describe(input logic write, input logic [9:0] address,
                                       input logic [15:0] data);
        if (write)
            return $sformatf("write %03h data %04h", {address, 2'b00}, data);
        return $sformatf("read %03h", {address, 2'b00});
    endfunction

    function automatic bit same_access(input int transfer, input int access);
        return transfer_write[transfer] === access_write[access]
            && transfer_address[transfer][11:2] === access_address[access]
            && (!transfer_write[transfer] || transfer_data[transfer] === access_data[access]);
    endfunction

    // Accesses are performed in issue order, each from one transfer that
    // the master put on the bus, with its own address and data.
    task automatic check_trial(input int post_first);
        int last;
        int found;
        int earlier;

        if (accesses > MAX_ACCESSES)
            fail($sformatf("%0d accesses performed", accesses));
        last = -1;
        for (int access = 0; access < accesses && access < MAX_ACCESSES; access++) begin
            found = -1;
            for (int transfer = last + 1; transfer < transfers && found < 0; transfer++)
                if (transfer_offered[transfer] && transfer_access[transfer] < 0
                        && same_access(transfer, access))
                    found = transfer;
            if (found >= 0) begin
                transfer_access[found] = access;
                last = found;
                continue;
            end
            earlier = -1;
            for (int transfer = 0; transfer < transfers; transfer++)
                if (transfer_access[transfer] >= 0 && same_access(transfer, access))
                    earlier = transfer;
            if (earlier >= 0)
                fail($sformatf("core performed %s again, transfer %0d",
                               describe(access_write[access], access_address[access], access_data[access]),
                               earlier));
            else
                fail($sformatf("core performed %s, which no transfer issued",
                               describe(access_write[access], access_address[access], access_data[access])));
        end

        for (int transfer = 0; transfer < transfers; transfer++) begin
            if (transfer >= post_first && transfer_outcome[transfer] != OUTCOME_OKAY)
                fail($sformatf("transfer %0d after the reset ended with outcome %0d",
                               transfer, transfer_outcome[transfer]));
            if (transfer_outcome[transfer] != OUTCOME_OKAY)
                continue;
            if (transfer_access[transfer] < 0)
                fail($sformatf("transfer %0d, %s, ended OKAY but the core did not perform it", transfer,
                               describe(transfer_write[transfer], transfer_address[transfer][11:2],
                                        transfer_data[transfer])));
            else if (!transfer_write[transfer]
                     && transfer_read[transfer] !== access_value[transfer_access[transfer]])
                fail($sformatf("transfer %0d, read %03h, ended OKAY with %08h, the core sent %08h",
                               transfer, transfer_address[transfer], transfer_read[transfer],
                               access_value[transfer_access[transfer]]));
        end
    endtask

    // ================================================================
    // Trials
    // ================================================================

    int trials        = 0;
    int trials_failed = 0;

    // An aim of -1 counts edge_index edges; otherwise the reset falls
    // offset_ns from the aimed edge
    task automatic trial(input int kind, input int edge_index, input int aim, input real offset_ns,
                         input int draw, input int seed);
        int    errors_before;
        int    post_first;
        string kind_name;
        string place;

        errors_before = errors;
        kind_name     = "core";
        if (kind == RESET_BUS)
            kind_name = "bus";
        place = $sformatf("edge %0d", edge_index);
        if (aim >= 0 && kind == RESET_BUS && reset_target == TARGET_DATA)
            place = $sformatf("data edge %0d", aim);
        else if (aim >= 0 && kind == RESET_BUS)
            place = $sformatf("request edge %0d", aim);
        else if (aim >= 0)
            place = $sformatf("read completion %0d", aim);
        trial_label = $sformatf("%s reset, %s, offset %0.2f ns, seed %0d", kind_name, place, offset_ns, seed);
        cross_seed(seed * 1000 + kind * 500 + draw);
        transfers = 0;
        accesses  = 0;
        for (int index = 0; index < PLAN_TRANSFERS; index++)
            add_transfer(index % 2 == 0, index % 2 == 0 ? THRESHOLD : STATUS);

        // Transfers with a reset among them
        @(posedge hclk);
        reset_kind      = kind;
        reset_edge      = edge_index;
        reset_aim       = aim;
        reset_offset_ns = offset_ns;
        reset_done      = 1'b0;
        reset_armed     = 1'b1;
        run_transfers(0, PLAN_TRANSFERS);
        wait (reset_done);
        #(SETTLE_NS);

        // Transfers after it, all to complete
        post_first = transfers;
        for (int index = 0; index < POST_TRANSFERS; index++)
            add_transfer(index % 2 == 0, index % 2 == 0 ? THRESHOLD : STATUS);
        run_transfers(post_first, transfers);
        #(SETTLE_NS / 3.0);

        check_trial(post_first);
        trials++;
        if (errors != errors_before)
            trials_failed++;
    endtask

    initial begin : main
        int seeds;

        if (!$value$plusargs("seeds=%d", seeds))
            seeds = 2;
        if (!$value$plusargs("master_async=%d", master_async))
            master_async = 1'b1;

        // Both resets together at power-up
        rst_n   = 1'b0;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #(DRIVE_NS / 2.0);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        #(SETTLE_NS);
        checks_on = 1'b1;

        // Resets at counted edges
        for (int seed = 1; seed <= seeds; seed++)
            for (int kind = RESET_BUS; kind <= RESET_CORE; kind++)
                for (int edge_index = 0; edge_index < EDGES; edge_index++)
                    for (int offset_index = 0; offset_index < OFFSETS; offset_index++)
                        trial(kind, edge_index, -1, offsets_ns[offset_index],
                              edge_index * OFFSETS + offset_index, seed);

        // Resets aimed inside setup
        for (int seed = 1; seed <= seeds * AIMED_ROUNDS; seed++) begin
            reset_target = TARGET_REQUEST;
            for (int aim = 0; aim < AIMED_STARTS; aim++)
                for (int offset_index = 0; offset_index < AIMED_OFFSETS; offset_index++)
                    trial(RESET_BUS, 0, aim, aimed_offsets_ns[offset_index],
                          200 + aim * AIMED_OFFSETS + offset_index, seed);
`ifndef PRE_MEND
            reset_target = TARGET_DATA;
            for (int aim = 0; aim < AIMED_WRITES; aim++)
                for (int offset_index = 0; offset_index < AIMED_OFFSETS; offset_index++)
                    trial(RESET_BUS, 0, aim, aimed_offsets_ns[offset_index],
                          400 + aim * AIMED_OFFSETS + offset_index, seed);
            reset_target = TARGET_REQUEST;
`endif
            for (int aim = 0; aim < AIMED_READS; aim++)
                for (int offset_index = 0; offset_index < AIMED_OFFSETS; offset_index++)
                    trial(RESET_CORE, 0, aim, aimed_offsets_ns[offset_index],
                          200 + aim * AIMED_OFFSETS + offset_index, seed);
        end

        $display("NOTE %0d trials, %0d coin draws, bus reset before a request edge %0d times, before a data edge %0d times, core reset before a read completion edge %0d times",
                 trials, cross_pkg::coins, hit_start, hit_data, hit_read_done);
        if (hit_start == 0 || hit_read_done == 0)
            fail("the resets never fell inside setup of the request or read completion edge");
`ifndef PRE_MEND
        if (hit_data == 0)
            fail("no bus reset fell inside setup of a data edge");
`endif
        if (errors == 0 && trials > 0)
            $display("BENCH PASS %0d trials", trials);
        else
            $display("BENCH FAIL %0d errors in %0d of %0d trials", errors, trials_failed, trials);
        $finish;
    end

endmodule
