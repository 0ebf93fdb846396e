// ====================================================================
// cross_cells.v : flip-flops that resolve a reset inside setup
// ====================================================================

`timescale 1ns/1ps

package cross_pkg;

    // A D change at the time of the last reset fall, within SETUP_NS of
    // the clock edge that takes it, gives the old or the new value.
    localparam real SETUP_NS = 0.2;

    real         fall_ns = -1.0;
    logic [31:0] state   = 32'h2545_F491;
    int          coins   = 0;

    task automatic cross_seed(input int value);
        state = 32'h2545_F491 ^ (32'(value) * 32'h9E37_79B9);
        if (state == '0)
            state = 32'h1;
    endtask

    task automatic cross_fall(input real now_ns);
        fall_ns = now_ns;
    endtask

    function automatic logic coin();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        coins++;
        return state[0];
    endfunction

    function automatic logic take(input logic d, input logic earlier, input real change_ns,
                                  input real now_ns);
        if (fall_ns >= 0.0 && change_ns == fall_ns && now_ns > fall_ns
                && now_ns - fall_ns < SETUP_NS && earlier !== d)
            return coin() ? earlier : d;
        return d;
    endfunction

endpackage

// ====================================================================
// Plain flip-flop
// ====================================================================

module cross_dff (
    input  wire C,
    input  wire D,
    output reg  Q
);

    reg  seen   = 1'bx;
    reg  earlier = 1'bx;
    real change_ns = -1.0;

    always @(D) begin
        if ($realtime != change_ns) begin
            earlier    = seen;
            change_ns = $realtime;
        end
        seen = D;
    end

    always @(posedge C)
        Q <= cross_pkg::take(D, earlier, change_ns, $realtime);

endmodule

// ====================================================================
// Flip-flop cleared at once
// ====================================================================

module cross_dff_clear (
    input  wire C,
    input  wire D,
    input  wire R,
    output reg  Q
);

    reg  seen   = 1'bx;
    reg  earlier = 1'bx;
    real change_ns = -1.0;

    always @(D) begin
        if ($realtime != change_ns) begin
            earlier    = seen;
            change_ns = $realtime;
        end
        seen = D;
    end

    always @(posedge C or negedge R)
        if (!R)
            Q <= 1'b0;
        else
            Q <= cross_pkg::take(D, earlier, change_ns, $realtime);

endmodule

// ====================================================================
// Flip-flop set at once
// ====================================================================

module cross_dff_set (
    input  wire C,
    input  wire D,
    input  wire R,
    output reg  Q
);

    reg  seen   = 1'bx;
    reg  earlier = 1'bx;
    real change_ns = -1.0;

    always @(D) begin
        if ($realtime != change_ns) begin
            earlier    = seen;
            change_ns = $realtime;
        end
        seen = D;
    end

    always @(posedge C or negedge R)
        if (!R)
            Q <= 1'b1;
        else
            Q <= cross_pkg::take(D, earlier, change_ns, $realtime);

endmodule
