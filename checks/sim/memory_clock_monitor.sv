// ============================================================================
// memory_clock_monitor.sv
// Edges at one gated memory clock pin
// ============================================================================

`timescale 1ps/1ps

module memory_clock_monitor #(
    parameter bit READ_PORT    = 1'b0,
    parameter int REPORT_LIMIT = 1
) (
    input  var string name,
    input  logic   clk_in,
    input  logic   clk_memory,
    input  logic   access,
    input  logic   unit_reset,
    input  logic   gate_reset,
    input  logic   scan_en,
    input  logic   clk_read,
    output bit     started,
    output longint input_edges,
    output longint memory_edges,
    output longint accesses,
    output longint held_edges,
    output longint read_edges,
    output int     errors
);

    bit     edge_due;
    bit     reset_seen;
    longint edge_time;
    logic   edge_access;
    logic   edge_reset;
    logic   edge_scan;
    int     memory_pulses;
    longint memory_time;
    int     read_pulses;
    longint read_time;

    initial begin
        started       = 1'b0;
        input_edges   = 0;
        memory_edges  = 0;
        accesses      = 0;
        held_edges    = 0;
        read_edges    = 0;
        errors        = 0;
        edge_due      = 1'b0;
        memory_pulses = 0;
        read_pulses   = 0;
    end

    function automatic void report(input string text);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $error("memory_clocks: %s at %0d ps: %s", name, $time, text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Edges
    // ------------------------------------------------------------------------

    // Values are taken as they stood just before the edge, as the gate's
    // latch and the macro see them, whichever process runs first in the
    // time step. The registers start unknown and the unit's reset clears
    // them at its first edge, so the check starts at the edge after that.
    // The gate's own reset input may be tied low, as the memory gates' is,
    // and then the first edge in reset can pass an unknown enable.
    always @(posedge clk_in) begin
        if (!started && reset_seen) begin
            started = 1'b1;
        end
        if ($sampled(unit_reset) === 1'b1) begin
            reset_seen = 1'b1;
        end
        if (started) begin
            if (edge_due) begin
                report("input clock rose twice without falling");
            end
            if (clk_in !== 1'b1) begin
                report("input clock unknown");
            end
            edge_due    = 1'b1;
            edge_time   = $time;
            edge_access = $sampled(access);
            edge_reset  = $sampled(gate_reset);
            edge_scan   = $sampled(scan_en);
        end
    end

    always @(posedge clk_memory) begin
        if (started && clk_memory !== 1'b1) begin
            report("memory clock unknown");
        end
        memory_pulses++;
        memory_time = $time;
    end

    always @(posedge clk_read) begin
        read_pulses++;
        read_time = $time;
    end

    // ------------------------------------------------------------------------
    // Check of each input-clock edge
    // ------------------------------------------------------------------------

    // By the falling edge every edge of the rising edge's time step has
    // arrived, so the pulses counted since the last check belong to it. An
    // edge still open when the run ends is left out of every count.
    always @(negedge clk_in) begin
        if (started && edge_due) begin
            check_edge();
        end else if (started && (memory_pulses != 0 || read_pulses != 0)) begin
            memory_edges += memory_pulses;
            read_edges += read_pulses;
            report("memory clock edge without an input-clock edge");
        end
        edge_due = 1'b0;
        memory_pulses = 0;
        read_pulses = 0;
    end

    function automatic void check_edge();
        bit held;
        bit passed;
        held = edge_reset === 1'b1 || edge_scan === 1'b1;
        passed = memory_pulses != 0;
        input_edges++;
        memory_edges += memory_pulses;
        read_edges += read_pulses;
        if ($isunknown(edge_reset) || $isunknown(edge_scan)) begin
            report("gate reset or scan_en unknown");
        end
        if (memory_pulses > 1) begin
            report($sformatf("%0d memory clock edges at one input-clock edge", memory_pulses));
        end
        if (passed && memory_time != edge_time) begin
            report("memory clock edge apart from the input-clock edge");
        end
        if (edge_access === 1'b1) begin
            accesses++;
        end
        if (passed && held) begin
            held_edges++;
        end

        if (held) begin
            if (!passed) begin
                report("no memory clock edge while reset or scan_en holds the gate open");
            end
        end else if ($isunknown(edge_access)) begin
            report("access unknown while the gate follows it");
        end else if (edge_access && !passed) begin
            report("access with no memory clock edge");
        end else if (!edge_access && passed) begin
            report("memory clock edge with no access");
        end

        // The read clock is not gated
        if (READ_PORT && (read_pulses != 1 || read_time != edge_time)) begin
            report("read clock does not follow the input-clock edge");
        end
    endfunction

endmodule
