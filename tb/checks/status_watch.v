`timescale 1ns / 1ps

module status_watch;

    wire       clock = status_watch_top.bench.clk;
    wire       reset_n = status_watch_top.bench.rst_n;
    wire [1:0] pair = status_watch_top.bench.dut.tap.status_sync.data_in;    // {done, active}

    reg [8*16-1:0] test_name;
    reg [1:0]      previous;
    reg            started;
    integer        edges;
    integer        changes;
    integer        failures;
    integer        done_in_reset;
    integer        active_in_reset;
    integer        active_out_of_reset;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        started = 1'b0;
        edges = 0;
        changes = 0;
        failures = 0;
        done_in_reset = 0;
        active_in_reset = 0;
        active_out_of_reset = 0;
    end

    // CHANGES AT EACH CLK EDGE
    // The pair is judged only once it is known, since the flags take their first value from rst_n.
    always @(posedge clock) begin
        #(0.1);
        if (started && pair !== previous) begin
            changes = changes + 1;
            if (^pair === 1'bx || (pair[0] !== previous[0] && pair[1] !== previous[1])) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("STATUS FAIL %0t ps: {done, active} went from %b to %b at one clk edge, rst_n %b", $time,
                             previous, pair, reset_n);
            end
            if (previous == 2'b11 && !reset_n)
                done_in_reset = done_in_reset + 1;
            if (previous == 2'b01 && !reset_n)
                active_in_reset = active_in_reset + 1;
            if (previous == 2'b01 && pair == 2'b00 && reset_n)
                active_out_of_reset = active_out_of_reset + 1;
        end
        if (^pair !== 1'bx)
            started = 1'b1;
        previous = pair;
        edges = edges + 1;
    end

    // VERDICT
    // Each run must have led the pair through the case it is there for.
    final begin
        $display("STATUS %0d changes of {done, active} in %0d clk edges", changes, edges);
        $display("STATUS left done in rst_n %0d, left a run in rst_n %0d, left a run out of rst_n %0d", done_in_reset,
                 active_in_reset, active_out_of_reset);
        if (test_name == "tap" && done_in_reset == 0) begin
            $display("STATUS FAIL no completed run was followed by rst_n");
            failures = failures + 1;
        end else if (test_name == "reset_rst" && active_in_reset == 0) begin
            $display("STATUS FAIL no run was stopped by rst_n");
            failures = failures + 1;
        end else if (test_name == "reset_trst" && active_out_of_reset == 0) begin
            $display("STATUS FAIL no run was stopped by Test-Logic-Reset");
            failures = failures + 1;
        end else if (test_name != "tap" && test_name != "reset_rst" && test_name != "reset_trst") begin
            $display("STATUS FAIL no rule for test %0s", test_name);
            failures = failures + 1;
        end
        if (failures == 0)
            $display("CHECK PASS");
        else
            $display("CHECK FAIL %0d failures", failures);
    end

endmodule
