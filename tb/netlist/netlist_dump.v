// Activity dump of the netlist under the top-level testbench, over the window that its run measures.
`timescale 1ns / 1ps

module netlist_dump;

    reg [8*256-1:0] dump_file;
    reg [8*32-1:0] test_name;
    reg signed [63:0] second_window_end;

    // The idle run marks its window with idle_watch. The workload's steady window runs from the start of the
    // first phase's measured window to the end of the second phase's. The run ends with the window, so that
    // the dump holds only that activity, and reports the failures seen up to then.
    initial begin
        if ($value$plusargs("vcd=%s", dump_file)) begin
            if (!$value$plusargs("test=%s", test_name))
                test_name = "workload";
            $dumpfile(dump_file);
            if (test_name == "idle") begin
                wait (netsim_top.bench.idle_watch == 1'b1);
                $dumpvars(1, netsim_top.nets);
                $display("NETSIM window_start_ns %0d", $rtoi($realtime));
                wait (netsim_top.bench.idle_watch == 1'b0);
            end else begin
                wait (netsim_top.bench.window_end >= 0);
                wait (netsim_top.bench.cycle >= netsim_top.bench.window_start);
                $dumpvars(1, netsim_top.nets);
                $display("NETSIM window_start_ns %0d", $rtoi($realtime));
                second_window_end = netsim_top.bench.window_end;
                wait (netsim_top.bench.window_end != second_window_end);
                second_window_end = netsim_top.bench.window_end;
                wait (netsim_top.bench.cycle >= second_window_end);
            end
            $display("NETSIM window_end_ns %0d", $rtoi($realtime));
            $display("NETSIM failures %0d", netsim_top.bench.failures);
            $dumpflush;
            $finish;
        end
    end

endmodule
