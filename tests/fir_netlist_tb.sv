// ====================================================================
// fir_netlist_tb.sv : synthesized bbf_fir against its RTL
// ====================================================================

`timescale 1ns/1ps

module fir_netlist_tb #(
    parameter int TAPS = 6
);

    localparam int CORNERS = 5;
    localparam int LATENCY = 3;

    logic                   clk;
    logic [TAPS-1:0][9:0]   history;
    logic [16*TAPS-1:0]     coefficients;
    logic signed [28:0]     sum_reference;
    logic signed [28:0]     sum_netlist;

    bbf_fir #(
        .TAPS (TAPS)
    ) u_reference (
        .clk          (clk),
        .history      (history),
        .coefficients (coefficients),
        .sum          (sum_reference)
    );

    bbf_fir_netlist u_netlist (
        .clk          (clk),
        .history      (history),
        .coefficients (coefficients),
        .sum          (sum_netlist)
    );

    // ================================================================
    // Clock and corner values
    // ================================================================

    initial clk = 1'b0;
    always #5 clk = ~clk;

    function automatic logic [9:0] sample_corner(input int index);
        case (index)
            0:       return 10'(-512);
            1:       return 10'(-1);
            2:       return 10'(0);
            3:       return 10'(1);
            default: return 10'(511);
        endcase
    endfunction

    function automatic logic [15:0] coefficient_corner(input int index);
        case (index)
            0:       return 16'(-32768);
            1:       return 16'(-1);
            2:       return 16'(0);
            3:       return 16'(1);
            default: return 16'(32767);
        endcase
    endfunction

    // ================================================================
    // Phases
    // ================================================================

    typedef enum int {
        UNIFORM,
        ONE_TAP,
        SAMPLE_CORNERS,
        COEFFICIENT_CORNERS,
        RANDOM,
        DRAIN,
        DONE
    } phase_t;

    function automatic string phase_name(input phase_t phase);
        case (phase)
            UNIFORM:             return "uniform";
            ONE_TAP:             return "one-tap";
            SAMPLE_CORNERS:      return "sample-corners";
            COEFFICIENT_CORNERS: return "coefficient-corners";
            RANDOM:              return "random";
            default:             return "drain";
        endcase
    endfunction

    int combinations;
    int lengths [DONE];

    // Phase lengths
    initial begin
        int random_cycles;
        if (!$value$plusargs("random=%d", random_cycles)) random_cycles = 1000000;
        combinations = 1;
        for (int tap = 0; tap < TAPS; tap++) combinations = combinations * CORNERS;
        lengths[UNIFORM]             = CORNERS * CORNERS;
        lengths[ONE_TAP]             = TAPS * CORNERS ** 4;
        lengths[SAMPLE_CORNERS]      = CORNERS * combinations;
        lengths[COEFFICIENT_CORNERS] = CORNERS * combinations;
        lengths[RANDOM]              = random_cycles;
        lengths[DRAIN]               = LATENCY - 1;
    end

    // ================================================================
    // Stimulus
    // ================================================================

    task automatic stimulus(input phase_t phase, input int index);
        int chosen;
        int pair;
        int rest;
        int digits;
        case (phase)

            // Corner pairs on all taps
            UNIFORM: begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    history[tap]               = sample_corner(index / CORNERS);
                    coefficients[16*tap +: 16] = coefficient_corner(index % CORNERS);
                end
            end

            // One tap against the rest
            ONE_TAP: begin
                chosen = index / (CORNERS ** 4);
                pair   = (index / (CORNERS * CORNERS)) % (CORNERS * CORNERS);
                rest   = index % (CORNERS * CORNERS);
                for (int tap = 0; tap < TAPS; tap++) begin
                    history[tap]               = sample_corner(rest / CORNERS);
                    coefficients[16*tap +: 16] = coefficient_corner(rest % CORNERS);
                end
                history[chosen]               = sample_corner(pair / CORNERS);
                coefficients[16*chosen +: 16] = coefficient_corner(pair % CORNERS);
            end

            // Sample corners across taps
            SAMPLE_CORNERS: begin
                digits = index % combinations;
                for (int tap = 0; tap < TAPS; tap++) begin
                    history[tap]               = sample_corner(digits % CORNERS);
                    coefficients[16*tap +: 16] = coefficient_corner(index / combinations);
                    digits                     = digits / CORNERS;
                end
            end

            // Coefficient corners across taps
            COEFFICIENT_CORNERS: begin
                digits = index % combinations;
                for (int tap = 0; tap < TAPS; tap++) begin
                    history[tap]               = sample_corner(index / combinations);
                    coefficients[16*tap +: 16] = coefficient_corner(digits % CORNERS);
                    digits                     = digits / CORNERS;
                end
            end

            // Random, a quarter corners
            RANDOM: begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    if ($urandom % 4 == 0) history[tap] = sample_corner($urandom % CORNERS);
                    else                   history[tap] = 10'($urandom);
                    if ($urandom % 4 == 0) coefficients[16*tap +: 16] = coefficient_corner($urandom % CORNERS);
                    else                   coefficients[16*tap +: 16] = 16'($urandom);
                end
            end

            default: begin
            end
        endcase
    endtask

    // ================================================================
    // Compare and drive
    // ================================================================

    int          cycle;
    int          index;
    int          driven;
    int          compared;
    int          errors;
    int          report_limit;
    int unsigned seed;
    phase_t      phase;
    phase_t      phases [LATENCY];

    initial begin
        if (!$value$plusargs("seed=%d", seed))           seed         = 1;
        if (!$value$plusargs("report=%d", report_limit)) report_limit = 10;
        void'($urandom(seed));
        cycle    = 0;
        index    = 0;
        driven   = 0;
        compared = 0;
        errors   = 0;
        phase    = UNIFORM;
    end

    // One always block steps the phases at the falling edge. Tasks that
    // wait on the clock themselves lost their counters in the optimized
    // build of Verilator 5.046.
    always @(negedge clk) begin

        // Compare sums

        if (cycle >= LATENCY) begin
            compared = compared + 1;
            if (sum_netlist !== sum_reference) begin
                if (errors < report_limit) begin
                    $display("ERROR cycle %0d %s: netlist sum %h, RTL sum %h",
                             cycle - LATENCY, phase_name(phases[cycle % LATENCY]),
                             sum_netlist, sum_reference);
                end
                errors = errors + 1;
            end
        end

        // Next phase
        while (phase != DONE && index == lengths[phase]) begin
            if (phase != DRAIN) $display("CYCLES %s %0d", phase_name(phase), index);
            phase = phase_t'(phase + 1);
            index = 0;
        end

        // Result or next inputs
        if (phase == DONE) begin
            $display("fir-netlist taps %0d: %0d cycles compared, %0d mismatches",
                     TAPS, compared, errors);
            if (errors == 0 && compared == driven) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL");
            end
            $finish;
        end else begin
            stimulus(phase, index);
            phases[cycle % LATENCY] = phase;
            if (phase != DRAIN) driven = driven + 1;
            index = index + 1;
            cycle = cycle + 1;
        end
    end

endmodule
