// ====================================================================
// bbf_sequencer.sv : bunch counter, history clear and event arming
// ====================================================================

module bbf_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sample_fiducial,
    input  logic        event_valid,
    input  logic [10:0] event_bucket,

    input  logic        resync,
    input  logic        commit_pending,
    input  logic [7:0]  arm_turns,
    input  logic [2:0]  detect,

    output logic        bunch_valid,
    output logic [8:0]  read_index,
    output logic        history_read,
    output logic [8:0]  bunch_index,
    output logic        flush,
    output logic        clear_write,
    output logic [8:0]  clear_addr,

    output logic        armed,
    output logic [1:0]  armed_lane,
    output logic [8:0]  armed_index,
    output logic [7:0]  remaining_turns,
    output logic [2:0]  bucket_hit,

    output logic        commit_load,
    output logic        ready,
    output logic        state_clear,
    output logic        state_wait,
    output logic        state_run,

    output logic        fiducial_error,
    output logic        event_overrun,
    output logic        event_range,
    output logic [31:0] turn_count,
    output logic [15:0] detect_count
);

    localparam logic [8:0]  LAST_INDEX  = 9'd431;
    localparam logic [10:0] LAST_BUCKET = 11'd1295;

    typedef enum logic [1:0] {
        STATE_CLEAR = 2'd0,
        STATE_WAIT  = 2'd1,
        STATE_RUN   = 2'd2
    } state_t;

    state_t      state_q;
    logic [8:0]  clear_count_q;
    logic [8:0]  index_q;
    logic        ready_q;
    logic        fiducial_e0;
    logic        waited_q;

    logic        turn_start_e0;
    logic        turn_start_e1_q;

    // ================================================================
    // Bunch counter and history clear
    // ================================================================

    assign state_clear = (state_q == STATE_CLEAR);
    assign state_wait  = (state_q == STATE_WAIT);
    assign state_run   = (state_q == STATE_RUN);

    // The fiducial is registered at E0 with the samples, and the counter
    // follows the sample in the E0 registers. The state in force when that
    // sample was at the port decides its validity, so a fiducial in the
    // last CLEAR cycle starts no turn.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fiducial_e0 <= 1'b0;
            waited_q    <= 1'b0;
        end else begin
            fiducial_e0 <= sample_fiducial;
            waited_q    <= state_wait & ~flush;
        end
    end

    assign flush       = resync;
    assign bunch_valid = state_run | (state_wait & waited_q & fiducial_e0);
    assign bunch_index = index_q;

    // Read address of the sample now at the port. After the first fiducial
    // it is 1, since the sample in E0 is bunch 0.
    always_comb begin
        if (state_run) begin
            read_index = (index_q == LAST_INDEX) ? 9'd0 : index_q + 9'd1;
        end else if (state_wait && waited_q && fiducial_e0) begin
            read_index = 9'd1;
        end else begin
            read_index = 9'd0;
        end
    end

    // The SRAMs read in WAIT and RUN from the state register alone. A read
    // enable that followed the fiducial port would not fit the input budget.
    assign history_read = state_run | state_wait;
    assign clear_write = state_clear;
    assign clear_addr  = clear_count_q;
    assign ready       = ready_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q       <= STATE_CLEAR;
            clear_count_q <= '0;
            index_q       <= '0;
        end else if (flush) begin
            state_q       <= STATE_CLEAR;
            clear_count_q <= '0;
            index_q       <= '0;
        end else begin
            case (state_q)
                STATE_CLEAR: begin
                    clear_count_q <= clear_count_q + 9'd1;
                    if (clear_count_q == 9'd511) begin
                        state_q <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (waited_q && fiducial_e0) begin
                        state_q <= STATE_RUN;
                        index_q <= 9'd1;
                    end
                end
                STATE_RUN: begin
                    if (index_q == LAST_INDEX) begin
                        index_q <= '0;
                    end else begin
                        index_q <= index_q + 9'd1;
                    end
                end
                default: begin
                    state_q <= STATE_CLEAR;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else if (state_clear && clear_count_q == 9'd511) begin
            ready_q <= 1'b1;
        end
    end

    // ================================================================
    // Fiducial phase check
    // ================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fiducial_error <= 1'b0;
        end else begin
            fiducial_error <= state_run & fiducial_e0 & (index_q != '0);
        end
    end

    // ================================================================
    // Turn marker and commit timing
    // ================================================================

    assign turn_start_e0 = bunch_valid & (index_q == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_start_e1_q <= 1'b0;
        end else begin
            turn_start_e1_q <= turn_start_e0 & ~flush;
        end
    end

    // Bunch 0 in E1 enters E2 at this edge, so the new set is in place for
    // its multiply and for every later bunch of the turn.
    assign commit_load = commit_pending & (~state_run | turn_start_e1_q);

    // ================================================================
    // Event capture and bucket split
    // ================================================================

    logic        event_valid_q;
    logic [10:0] event_bucket_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] bucket_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]  bucket_index;
    logic [1:0]  bucket_lane;
    logic        bucket_in_range;
    logic        arm;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid_q  <= 1'b0;
            event_bucket_q <= '0;
        end else begin
            event_valid_q  <= event_valid;
            event_bucket_q <= event_bucket;
        end
    end

    // Division by 3 as a multiply by 683 and a shift by 11, which is exact
    // for every 11-bit bucket number.
    assign bucket_product  = ({11'd0, event_bucket_q} << 9)
                           + ({11'd0, event_bucket_q} << 7)
                           + ({11'd0, event_bucket_q} << 5)
                           + ({11'd0, event_bucket_q} << 3)
                           + ({11'd0, event_bucket_q} << 1)
                           + {11'd0, event_bucket_q};
    assign bucket_index    = bucket_product[19:11];
    assign bucket_lane     = event_bucket_q[1:0] - bucket_index[1:0] - {bucket_index[0], 1'b0};
    assign bucket_in_range = (event_bucket_q <= LAST_BUCKET);
    assign arm             = event_valid_q & bucket_in_range;

    // ================================================================
    // Arming, detection and expiry
    // ================================================================

    logic detect_any;
    logic arm_q;
    logic armed_live;

    assign detect_any = |detect;

    // A detection reaches the sequencer one cycle after its compare. An
    // event applied at that compare's edge has replaced the arming that
    // detected, so the new arming stands.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_q <= 1'b0;
        end else begin
            arm_q <= arm;
        end
    end

    // A detection at this edge ends the arming that detected, unless an
    // event replaced that arming at the edge before. The arming is live
    // for an event at this edge only if no such detection ends it.
    assign armed_live = armed & ~(detect_any & ~arm_q);

    logic       armed_next;
    logic [1:0] armed_lane_next;
    logic [8:0] armed_index_next;
    logic [7:0] remaining_next;

    always_comb begin
        armed_next       = armed;
        armed_lane_next  = armed_lane;
        armed_index_next = armed_index;
        remaining_next   = remaining_turns;
        if (arm) begin
            armed_next       = (arm_turns != '0);
            armed_lane_next  = bucket_lane;
            armed_index_next = bucket_index;
            remaining_next   = arm_turns;
        end else if (armed && !armed_live) begin
            armed_next     = 1'b0;
            remaining_next = '0;
        end else if (armed && turn_start_e0) begin
            armed_next     = (remaining_turns != 8'd1);
            remaining_next = remaining_turns - 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed           <= 1'b0;
            armed_lane      <= '0;
            armed_index     <= '0;
            remaining_turns <= '0;
        end else begin
            armed           <= armed_next;
            armed_lane      <= armed_lane_next;
            armed_index     <= armed_index_next;
            remaining_turns <= remaining_next;
        end
    end

    // The bucket compare is made here, a cycle ahead, against the arming
    // that the lanes' E0 samples will meet. Each lane then needs one
    // registered bit instead of the armed bucket, which would cross the
    // die and the compare in one cycle.
    //
    // An event that arms in this cycle is compared by its bucket number
    // against the bucket of the read index and lane, 3 x read_index +
    // lane, so the multiply by 683 reaches the armed registers alone and
    // stays out of the compare. Since the split is exact and the lane is
    // 0 to 2, the two compares agree for every bucket in range. The
    // running case compares against 3 x index_q + 3 + lane straight from
    // the counter, and the read index's own decode only selects the
    // result. At index_q = 511, which the counter never reaches, the
    // read index wraps to 0, and the select follows it there too.
    logic [10:0] index_bucket;
    logic        read_next;
    logic        read_first;
    logic [2:0]  event_hit;
    logic [2:0]  armed_hit;

    assign index_bucket = {1'b0, index_q, 1'b0} + {2'b0, index_q};
    assign read_next    = state_run & (index_q != LAST_INDEX) & (index_q != 9'd511);
    assign read_first   = state_wait & waited_q & fiducial_e0;

    always_comb begin
        for (int lane = 0; lane < 3; lane++) begin
            if (read_next) begin
                event_hit[lane] = (event_bucket_q == index_bucket + 11'(lane + 3));
            end else begin
                event_hit[lane] = (event_bucket_q == (read_first ? 11'(lane + 3) : 11'(lane)));
            end
            armed_hit[lane] = (armed_lane == 2'(lane)) & (armed_index == read_index);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bucket_hit <= '0;
        end else begin
            for (int lane = 0; lane < 3; lane++) begin
                bucket_hit[lane] <= armed_next & (arm ? event_hit[lane] : armed_hit[lane]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_overrun <= 1'b0;
            event_range   <= 1'b0;
        end else begin
            event_overrun <= arm & armed_live;
            event_range   <= event_valid_q & ~bucket_in_range;
        end
    end

    // ================================================================
    // Counters
    // ================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_count <= '0;
        end else if (turn_start_e0) begin
            turn_count <= turn_count + 32'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_count <= '0;
        end else if (detect_any && detect_count != 16'hFFFF) begin
            detect_count <= detect_count + 16'd1;
        end
    end

endmodule
