// ====================================================================
// bbf_regbank.sv : register map and core side of the handshake
// ====================================================================

module bbf_regbank #(
    parameter int TAPS = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    input  logic                       request,
    input  logic [9:0]                 hold_address,
    input  logic                       hold_write,
    input  logic [15:0]                hold_write_data,
    output logic                       acknowledge,
    output logic [31:0]                read_data,
    output logic                       access_error,

    input  logic                       ready,
    input  logic                       state_clear,
    input  logic                       state_wait,
    input  logic                       state_run,
    input  logic                       armed,
    input  logic [1:0]                 armed_lane,
    input  logic [8:0]                 armed_index,
    input  logic [7:0]                 remaining_turns,
    input  logic [31:0]                turn_count,
    input  logic [15:0]                detect_count,
    input  logic                       fiducial_error,
    input  logic                       event_overrun,
    input  logic                       event_range,
    input  logic                       commit_load,
    output logic                       commit_pending,
    output logic                       resync,

    output logic [2:0]                 enable,
    output logic [9:0]                 threshold,
    output logic [7:0]                 arm_turns,
    output logic [8:0]                 blank_turns,
    output logic [7:0]                 clamp_limit,

    input  logic [2:0]                 clamp_alarm,
    input  logic [2:0][4:0]            gain_step,
    output logic [2:0][15:0]           gain,
    output logic [2:0]                 coefficient_write,
    output logic [2:0]                 coefficient_tap,
    output logic [15:0]                coefficient_data,
    input  logic [2:0][15:0]           staged_read,
    input  logic [2:0][15:0]           active_read
);

    // ================================================================
    // Request detection
    // ================================================================

    logic request_sync;
    logic request_delayed_q;
    logic request_rise;

    // The synchronizer resets high like the edge detector. The bridge drops
    // a request only once it sees ready low, after a short core reset has
    // ended, and a synchronizer reset low would take the old request for a
    // new rise.
    bbf_sync2 #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // The edge detector resets high, so a request is taken only after it
    // has been seen low since the core reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_delayed_q <= 1'b1;
        end else begin
            request_delayed_q <= request_sync;
        end
    end

    // A request is taken only while ready is 1. For two hclk edges after a
    // core reset the bridge still reads the old ready and may raise a
    // request; the core lets it pass, the edge detector follows it, and
    // the bridge ends the transfer with ERROR once it reads ready low.
    assign request_rise = request_sync & ~request_delayed_q & ready;

    // ================================================================
    // Access copy
    // ================================================================

    // The core copies the bridge's holding registers when it takes a
    // request, so the crossing ends at these registers and the decode and
    // read multiplexer are timed within the core clock.
    logic [9:0]  access_address;
    logic        access_write;
    logic [15:0] access_write_data;

    always_ff @(posedge clk) begin
        if (request_rise) begin
            access_address    <= hold_address;
            access_write      <= hold_write;
            access_write_data <= hold_write_data;
        end
    end

    // ================================================================
    // Address decode
    // ================================================================

    logic [1:0] coefficient_lane;
    logic       coefficient_mapped;

    logic       hit_control;
    logic       hit_command;
    logic       hit_status;
    logic       hit_sticky;
    logic       hit_threshold;
    logic       hit_arm_turns;
    logic       hit_blank_turns;
    logic       hit_clamp_limit;
    logic       hit_arm_status;
    logic       hit_turn_count;
    logic       hit_detect_count;
    logic       hit_staged;
    logic       hit_active;
    logic       hit_gain;
    logic       hit_writable;
    logic       hit_read_only;
    logic       decode_error;

    assign coefficient_lane   = access_address[4:3];
    assign coefficient_tap    = access_address[2:0];
    assign coefficient_mapped = (coefficient_lane != 2'd3) & (int'(coefficient_tap) < TAPS);

    assign hit_control      = (access_address == 10'h000);
    assign hit_command      = (access_address == 10'h001);
    assign hit_status       = (access_address == 10'h002);
    assign hit_sticky       = (access_address == 10'h003);
    assign hit_threshold    = (access_address == 10'h004);
    assign hit_arm_turns    = (access_address == 10'h005);
    assign hit_blank_turns  = (access_address == 10'h006);
    assign hit_clamp_limit  = (access_address == 10'h007);
    assign hit_arm_status   = (access_address == 10'h008);
    assign hit_turn_count   = (access_address == 10'h009);
    assign hit_detect_count = (access_address == 10'h00A);
    assign hit_staged       = (access_address[9:5] == 5'b00010) & coefficient_mapped;
    assign hit_active       = (access_address[9:5] == 5'b00100) & coefficient_mapped;
    assign hit_gain         = (access_address[9:5] == 5'b00110);

    assign hit_writable  = hit_control | hit_command | hit_sticky | hit_threshold | hit_arm_turns
                         | hit_blank_turns | hit_clamp_limit | hit_staged | hit_gain;
    assign hit_read_only = hit_status | hit_arm_status | hit_turn_count | hit_detect_count | hit_active;
    assign decode_error  = ~(hit_writable | hit_read_only) | (access_write & hit_read_only);

    // ================================================================
    // Access sequence
    // ================================================================

    typedef enum logic [1:0] {
        ACCESS_IDLE        = 2'd0,
        ACCESS_SELECT      = 2'd1,
        ACCESS_PERFORM     = 2'd2,
        ACCESS_ACKNOWLEDGE = 2'd3
    } access_state_t;

    access_state_t access_state_q;
    logic          acknowledge_q;
    logic          commit_pending_q;
    logic          coefficient_read;
    logic          fetched_q;
    logic          stall;
    logic          perform;
    logic          write_strobe;

    // A staged write waits while a commit is pending, so that the active
    // sets load the staged sets exactly as they stood at the commit.
    // A coefficient read waits one cycle in PERFORM: the lane registers
    // the word at the end of SELECT, and staged_read_q or active_read_q
    // takes it at the end of the first PERFORM cycle.
    assign coefficient_read = (hit_staged | hit_active) & ~access_write;
    assign stall        = hit_staged & access_write & commit_pending_q;
    assign perform      = (access_state_q == ACCESS_PERFORM) & ~stall & ~(coefficient_read & ~fetched_q);

    // Set after the first PERFORM cycle of an access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched_q <= 1'b0;
        end else begin
            fetched_q <= (access_state_q == ACCESS_PERFORM);
        end
    end
    // The read wait is left out of the strobe, which it never blocks, to
    // keep it off the path to the clock gates
    assign write_strobe = (access_state_q == ACCESS_PERFORM) & ~stall & access_write & ~decode_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state_q <= ACCESS_IDLE;
            acknowledge_q  <= 1'b0;
        end else begin
            case (access_state_q)
                ACCESS_IDLE: begin
                    if (request_rise) begin
                        access_state_q <= ACCESS_SELECT;
                    end
                end
                ACCESS_SELECT: begin
                    access_state_q <= ACCESS_PERFORM;
                end
                ACCESS_PERFORM: begin
                    if (perform) begin
                        access_state_q <= ACCESS_ACKNOWLEDGE;
                        acknowledge_q  <= 1'b1;
                    end
                end
                ACCESS_ACKNOWLEDGE: begin
                    if (!request_sync) begin
                        access_state_q <= ACCESS_IDLE;
                        acknowledge_q  <= 1'b0;
                    end
                end
                default: begin
                    access_state_q <= ACCESS_IDLE;
                    acknowledge_q  <= 1'b0;
                end
            endcase
        end
    end

    assign acknowledge = acknowledge_q;

    // ================================================================
    // Commands
    // ================================================================

    logic resync_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending_q <= 1'b0;
        end else if (commit_load) begin
            commit_pending_q <= 1'b0;
        end else if (write_strobe && hit_command && access_write_data[0]) begin
            commit_pending_q <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync_q <= 1'b0;
        end else begin
            resync_q <= write_strobe & hit_command & access_write_data[1];
        end
    end

    assign commit_pending = commit_pending_q;
    assign resync         = resync_q;

    // ================================================================
    // Configuration registers
    // ================================================================

    logic       control_clock;
    logic       threshold_clock;
    logic       arm_turns_clock;
    logic       blank_turns_clock;
    logic       clamp_limit_clock;
    logic [2:0] enable_q;
    logic [9:0] threshold_q;
    logic [7:0] arm_turns_q;
    logic [8:0] blank_turns_q;
    logic [7:0] clamp_limit_q;

    bbf_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (write_strobe & hit_control),
        .scan_en   (scan_en),
        .gated_clk (control_clock)
    );

    bbf_clock_gate u_threshold_gate (
        .clk       (clk),
        .enable    (write_strobe & hit_threshold),
        .scan_en   (scan_en),
        .gated_clk (threshold_clock)
    );

    bbf_clock_gate u_arm_turns_gate (
        .clk       (clk),
        .enable    (write_strobe & hit_arm_turns),
        .scan_en   (scan_en),
        .gated_clk (arm_turns_clock)
    );

    bbf_clock_gate u_blank_turns_gate (
        .clk       (clk),
        .enable    (write_strobe & hit_blank_turns),
        .scan_en   (scan_en),
        .gated_clk (blank_turns_clock)
    );

    bbf_clock_gate u_clamp_limit_gate (
        .clk       (clk),
        .enable    (write_strobe & hit_clamp_limit),
        .scan_en   (scan_en),
        .gated_clk (clamp_limit_clock)
    );

    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= '0;
        end else begin
            enable_q <= access_write_data[2:0];
        end
    end

    always_ff @(posedge threshold_clock or negedge rst_n) begin
        if (!rst_n) begin
            threshold_q <= '0;
        end else begin
            threshold_q <= access_write_data[9:0];
        end
    end

    always_ff @(posedge arm_turns_clock or negedge rst_n) begin
        if (!rst_n) begin
            arm_turns_q <= '0;
        end else begin
            arm_turns_q <= access_write_data[7:0];
        end
    end

    always_ff @(posedge blank_turns_clock or negedge rst_n) begin
        if (!rst_n) begin
            blank_turns_q <= '0;
        end else begin
            blank_turns_q <= access_write_data[8:0];
        end
    end

    always_ff @(posedge clamp_limit_clock or negedge rst_n) begin
        if (!rst_n) begin
            clamp_limit_q <= '0;
        end else begin
            clamp_limit_q <= access_write_data[7:0];
        end
    end

    assign enable      = enable_q;
    assign threshold   = threshold_q;
    assign arm_turns   = arm_turns_q;
    assign blank_turns = blank_turns_q;
    assign clamp_limit = clamp_limit_q;

    // ================================================================
    // Sticky bits
    // ================================================================

    logic [5:0] sticky_q;
    logic [5:0] sticky_set;
    logic [5:0] sticky_clear;

    assign sticky_set   = {clamp_alarm, event_range, event_overrun, fiducial_error};
    assign sticky_clear = {6{write_strobe & hit_sticky}} & access_write_data[5:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_q <= '0;
        end else begin
            sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
        end
    end

    // ================================================================
    // Coefficient bus
    // ================================================================

    // The sets live in the lanes, so only the write bus, the tap and
    // one read-back word per lane cross the SRAM rows. The tap output
    // is the copied address, which also selects the read-back words.
    for (genvar lane = 0; lane < 3; lane++) begin : gen_lane
        assign coefficient_write[lane] = write_strobe & hit_staged & (coefficient_lane == 2'(lane));
    end

    assign coefficient_data = access_write_data;

    // ================================================================
    // Gain table
    // ================================================================

    logic [31:0][15:0] gain_table;

    for (genvar step = 0; step < 32; step++) begin : gen_gain
        logic        gain_clock;
        logic [15:0] gain_q;

        bbf_clock_gate u_gain_gate (
            .clk       (clk),
            .enable    (write_strobe & hit_gain & (access_address[4:0] == step)),
            .scan_en   (scan_en),
            .gated_clk (gain_clock)
        );

        always_ff @(posedge gain_clock or negedge rst_n) begin
            if (!rst_n) begin
                gain_q <= '0;
            end else begin
                gain_q <= access_write_data[15:0];
            end
        end

        assign gain_table[step] = gain_q;
    end

    // Each lane's gain is read from its step and registered here, beside
    // the table, as the lane's E3 gain. The step's way in and the gain's
    // way back across the die then fall in separate cycles, and the read
    // keeps its cycle, so a table write meets the same bunches.
    for (genvar lane = 0; lane < 3; lane++) begin : gen_gain_read
        logic [15:0] gain_e3;

        always_ff @(posedge clk) begin
            gain_e3 <= gain_table[gain_step[lane]];
        end

        assign gain[lane] = gain_e3;
    end

    // ================================================================
    // Read data
    // ================================================================

    logic [15:0] staged_lane_read;
    logic [15:0] active_lane_read;
    logic [15:0] staged_read_q;
    logic [15:0] active_read_q;
    logic [15:0] gain_read_q;
    logic [5:0]  status;
    logic [10:0] armed_bucket;
    logic [31:0] read_value;
    logic [31:0] read_data_q;
    logic        error_q;

    always_comb begin
        staged_lane_read = '0;
        active_lane_read = '0;
        for (int lane = 0; lane < 3; lane++) begin
            if (int'(coefficient_lane) == lane) begin
                staged_lane_read = staged_read[lane];
                active_lane_read = active_read[lane];
            end
        end
    end

    // The wide register groups are read ahead of PERFORM, since their
    // multiplexers reach across the die. The coefficient words come from
    // the lanes' read-back registers, one cycle after the tap is set.
    always_ff @(posedge clk) begin
        staged_read_q <= staged_lane_read;
        active_read_q <= active_lane_read;
        gain_read_q   <= gain_table[access_address[4:0]];
    end

    assign status       = {armed, commit_pending_q, state_run, state_wait, state_clear, ready};
    assign armed_bucket = {1'b0, armed_index, 1'b0} + {2'b0, armed_index} + {9'd0, armed_lane};

    assign read_value = ({32{hit_control}}      & {29'd0, enable_q})
                      | ({32{hit_status}}       & {26'd0, status})
                      | ({32{hit_sticky}}       & {26'd0, sticky_q})
                      | ({32{hit_threshold}}    & {22'd0, threshold_q})
                      | ({32{hit_arm_turns}}    & {24'd0, arm_turns_q})
                      | ({32{hit_blank_turns}}  & {23'd0, blank_turns_q})
                      | ({32{hit_clamp_limit}}  & {24'd0, clamp_limit_q})
                      | ({32{hit_arm_status}}   & {8'd0, remaining_turns, 5'd0, armed_bucket & {11{armed}}})
                      | ({32{hit_turn_count}}   & turn_count)
                      | ({32{hit_detect_count}} & {16'd0, detect_count})
                      | ({32{hit_staged}}       & {{16{staged_read_q[15]}}, staged_read_q})
                      | ({32{hit_active}}       & {{16{active_read_q[15]}}, active_read_q})
                      | ({32{hit_gain}}         & {16'd0, gain_read_q});

    // The read holding register has no reset. It changes only when the
    // core performs an access and is stable while the acknowledge is up.
    always_ff @(posedge clk) begin
        if (perform) begin
            read_data_q <= read_value;
            error_q     <= decode_error;
        end
    end

    assign read_data    = read_data_q;
    assign access_error = error_q;

endmodule
