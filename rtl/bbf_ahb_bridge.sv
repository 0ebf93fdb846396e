// ====================================================================
// bbf_ahb_bridge.sv : AHB-Lite slave and bus side of the handshake
// ====================================================================

module bbf_ahb_bridge (
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        hsel,
    input  logic [11:0] haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [15:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    output logic        request,
    output logic [9:0]  hold_address,
    output logic        hold_write,
    output logic [15:0] hold_write_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data,
    input  logic        access_error,
    input  logic        ready
);

    // ================================================================
    // Synchronizers
    // ================================================================

    // The synchronizers have no reset. A core reset clears the core's
    // ready and acknowledge flip-flops, and these follow them within two
    // hclk edges, so no reset edge reaches the bridge's state except
    // through them. Both resets are held together at power-up, so they
    // read 0 before the bridge accepts its first address phase.
    logic acknowledge_sync;
    logic ready_sync;

    bbf_sync2 #(
        .RESET (1'b0)
    ) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    bbf_sync2 #(
        .RESET (1'b0)
    ) u_ready_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (ready),
        .q     (ready_sync)
    );

    // ================================================================
    // Data phase
    // ================================================================

    // hresetn enters the phase as data, so the phase clears at the first
    // hclk edge at which hresetn is low, and an edge close to its fall
    // may take each bit's old or new value. No state's code holds the
    // bits of PHASE_PENDING unless it is PHASE_PENDING, so a torn phase
    // names no access that the bus did not leave waiting for the
    // handshake, and the next edge, still in reset, clears it.
    typedef enum logic [2:0] {
        PHASE_IDLE        = 3'b000,
        PHASE_PENDING     = 3'b001,
        PHASE_CROSSING    = 3'b010,
        PHASE_ERROR_FIRST = 3'b100,
        PHASE_ERROR_LAST  = 3'b110
    } phase_t;

    phase_t      phase_q;
    phase_t      phase_next;
    logic [9:0]  pending_address_q;
    logic        pending_write_q;
    logic [15:0] pending_write_data_q;
    logic        data_first_q;
    logic [31:0] hrdata_q;
    logic        hreadyout_q;
    logic        hresp_q;
    logic        request_q;
    logic        accept;
    logic        format_error;
    logic        handshake_idle;
    logic        start_request;
    logic        data_wait;
    logic        read_done;

    assign accept         = hsel & hready & htrans[1] & ((phase_q == PHASE_IDLE) | (phase_q == PHASE_ERROR_LAST));
    assign format_error   = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
    assign handshake_idle = ~request_q & ~acknowledge_sync;
    assign data_wait      = data_first_q & pending_write_q;
    assign start_request  = (phase_q == PHASE_PENDING) & ready_sync & handshake_idle & ~data_wait;
    assign read_done      = (phase_q == PHASE_CROSSING) & ready_sync & acknowledge_sync & ~access_error & ~hold_write;

    // A core reset reaches the phase through the ready synchronizer, which
    // ends a waiting or crossing transfer with ERROR.
    always_comb begin
        phase_next = phase_q;
        case (phase_q)
            PHASE_IDLE,
            PHASE_ERROR_LAST: begin
                if (accept && (format_error || !ready_sync)) begin
                    phase_next = PHASE_ERROR_FIRST;
                end else if (accept) begin
                    phase_next = PHASE_PENDING;
                end else begin
                    phase_next = PHASE_IDLE;
                end
            end
            PHASE_PENDING: begin
                if (!ready_sync) begin
                    phase_next = PHASE_ERROR_FIRST;
                end else if (handshake_idle && !data_wait) begin
                    phase_next = PHASE_CROSSING;
                end
            end
            PHASE_CROSSING: begin
                if (!ready_sync) begin
                    phase_next = PHASE_ERROR_FIRST;
                end else if (acknowledge_sync && access_error) begin
                    phase_next = PHASE_ERROR_FIRST;
                end else if (acknowledge_sync) begin
                    phase_next = PHASE_IDLE;
                end
            end
            PHASE_ERROR_FIRST: begin
                phase_next = PHASE_ERROR_LAST;
            end
            default: begin
                phase_next = PHASE_IDLE;
            end
        endcase
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            phase_q <= PHASE_IDLE;
        end else begin
            phase_q <= phase_next;
        end
    end

    // The bus outputs take hresetn at once. They feed no flip-flop of the
    // block, and outside reset they equal the decode of the phase.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b0;
        end else begin
            hreadyout_q <= (phase_next == PHASE_IDLE) | (phase_next == PHASE_ERROR_LAST);
            hresp_q     <= (phase_next == PHASE_ERROR_FIRST) | (phase_next == PHASE_ERROR_LAST);
        end
    end

    always_ff @(posedge hclk) begin
        if (accept) begin
            pending_address_q <= haddr[11:2];
            pending_write_q   <= hwrite;
        end
    end

    // The write data is taken at the first edge of the data phase, and a
    // write is handed to the core no earlier than the next edge
    // (data_wait). An AHB reset that can tear the data at the first edge
    // is then low at the edge that would raise the request.
    always_ff @(posedge hclk) begin
        data_first_q <= accept;
        if (data_first_q) begin
            pending_write_data_q <= hwdata;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata_q <= '0;
        end else if (read_done) begin
            hrdata_q <= read_data;
        end
    end

    assign hreadyout = hreadyout_q;
    assign hresp     = hresp_q;
    assign hrdata    = hrdata_q;

    // ================================================================
    // Request and holding registers
    // ================================================================

    // No reset clears the request or the holding registers at once, and
    // their enables come from flip-flops that no reset clears at once, so
    // a reset edge cannot load them in part. The request alone also takes
    // hresetn as data, so an AHB reset before the edge that would raise it
    // drops the access, and one close to that edge raises it or not. A
    // handshake in progress runs to its end, and the next access waits for
    // it. A core reset drops the request through the ready synchronizer.
    always_ff @(posedge hclk) begin
        if (!ready_sync) begin
            request_q <= 1'b0;
        end else if (start_request && hresetn) begin
            request_q <= 1'b1;
        end else if (acknowledge_sync) begin
            request_q <= 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (start_request) begin
            hold_address    <= pending_address_q;
            hold_write      <= pending_write_q;
            hold_write_data <= pending_write_data_q;
        end
    end

    assign request = request_q;

endmodule
