`timescale 1ns / 1ps

module clock_gate_watch;

    localparam GATES = 5;

    wire             clock = clock_gate_top.bench.clk;
    wire [GATES-1:0] gated = {clock_gate_top.nets.mbist, clock_gate_top.nets.registers, clock_gate_top.nets.queue,
                              clock_gate_top.nets.staging, clock_gate_top.nets.order};

    reg [8*16-1:0]   test_name;
    reg [8*12-1:0]   gate_name [0:GATES-1];
    reg [GATES-1:0]  low_phase;
    reg [GATES-1:0]  rising;
    reg              idle_done;
    integer          total_edges [0:GATES-1];
    integer          idle_edges [0:GATES-1];
    integer          work_edges [0:GATES-1];
    integer          bist_edges [0:GATES-1];
    integer          idle_cycles;
    integer          bist_cycles;
    integer          failures;
    integer          gate;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        gate_name[0] = "order";
        gate_name[1] = "staging";
        gate_name[2] = "queue";
        gate_name[3] = "registers";
        gate_name[4] = "mbist";
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            total_edges[gate] = 0;
            idle_edges[gate] = 0;
            work_edges[gate] = 0;
            bist_edges[gate] = 0;
        end
        low_phase = {GATES{1'b1}};
        idle_done = 1'b0;
        idle_cycles = 0;
        bist_cycles = 0;
    end

    // EDGE COUNTS
    // An edge is counted when a gate's output is low in the low phase of clk and high just after its rising
    // edge, so an output stuck high counts as no edge.
    always @(negedge clock) begin
        #(0.1);
        low_phase = gated;
    end

    always @(posedge clock) begin
        #(0.1);
        rising = gated & ~low_phase;
        if (clock_gate_top.bench.idle_watch) begin
            idle_cycles = idle_cycles + 1;
            idle_done = 1'b1;
        end
        if (clock_gate_top.bench.hold_allowed)
            bist_cycles = bist_cycles + 1;
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            if (rising[gate]) begin
                total_edges[gate] = total_edges[gate] + 1;
                if (clock_gate_top.bench.idle_watch)
                    idle_edges[gate] = idle_edges[gate] + 1;
                else if (idle_done)
                    work_edges[gate] = work_edges[gate] + 1;
                if (clock_gate_top.bench.hold_allowed)
                    bist_edges[gate] = bist_edges[gate] + 1;
            end
        end
    end

    // VERDICT
    final begin
        failures = 0;
        for (gate = 0; gate < GATES; gate = gate + 1) begin
            $display("GATE %0s edges %0d, idle window %0d of %0d cycles, after idle %0d, memory BIST %0d of %0d cycles",
                     gate_name[gate], total_edges[gate], idle_edges[gate], idle_cycles, work_edges[gate],
                     bist_edges[gate], bist_cycles);
            if (total_edges[gate] == 0) begin
                $display("GATE FAIL %0s passed no edge in the whole run, so its output is not watched", gate_name[gate]);
                failures = failures + 1;
            end
        end
        if (test_name == "idle") begin
            if (idle_cycles == 0) begin
                $display("GATE FAIL the idle window never opened");
                failures = failures + 1;
            end
            for (gate = 0; gate < GATES; gate = gate + 1) begin
                if (idle_edges[gate] != 0) begin
                    $display("GATE FAIL %0s passed %0d edges in the idle window", gate_name[gate], idle_edges[gate]);
                    failures = failures + 1;
                end
                if (gate != 4 && work_edges[gate] == 0) begin
                    $display("GATE FAIL %0s passed no edge under the traffic after the idle window", gate_name[gate]);
                    failures = failures + 1;
                end
            end
        end else if (test_name == "tap") begin
            if (bist_cycles == 0 || bist_edges[4] == 0) begin
                $display("GATE FAIL mbist passed %0d edges in %0d cycles of a memory BIST run", bist_edges[4], bist_cycles);
                failures = failures + 1;
            end
        end else begin
            $display("GATE FAIL no gate rule for test %0s", test_name);
            failures = failures + 1;
        end
        if (failures == 0)
            $display("CHECK PASS");
        else
            $display("CHECK FAIL %0d failures", failures);
    end

endmodule
