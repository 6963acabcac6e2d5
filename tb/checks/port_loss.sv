`timescale 1ns / 1ps

// Counts, inside each paced workload window, the cycles in which a return port holds waiting sectors and writes
// none, split by cause: every waiting sector's macro is taken by the release read, or some is free of the read
// and port 0's write takes its macro (port 1 only). Also counts each port's writes and the cycles in which its
// ready is low. One line is printed at the end of each paced window.
module port_loss;

    wire        clock = port_loss_top.bench.clk;
    wire [7:0]  entry_valid = port_loss_top.bench.dut.returns.entry_valid;
    wire [63:0] entry_macro = port_loss_top.bench.dut.returns.entry_macro;
    wire [1:0]  issue = port_loss_top.bench.dut.returns.issue;
    wire        read_valid = port_loss_top.bench.dut.returns.rd_valid;
    wire [1:0]  read_bank = port_loss_top.bench.dut.returns.rd_bank;
    wire [1:0]  ready = port_loss_top.bench.dut.returns.ready_q;

    longint writes [2];
    longint idle [2];
    longint by_read [2];
    longint by_port0 [2];
    longint ready_low [2];
    longint cycles;
    bit     in_window = 1'b0;

    task automatic clear();
        cycles = 0;
        for (int port = 0; port < 2; port++) begin
            writes[port] = 0;
            idle[port] = 0;
            by_read[port] = 0;
            by_port0[port] = 0;
            ready_low[port] = 0;
        end
    endtask

    initial clear();

    always @(posedge clock) begin
        bit now;
        now = port_loss_top.bench.channel_paced && port_loss_top.bench.cycle >= port_loss_top.bench.window_start
              && port_loss_top.bench.cycle < port_loss_top.bench.window_end;
        if (now) begin
            cycles++;
            for (int port = 0; port < 2; port++) begin
                bit some_free;
                some_free = 1'b0;
                writes[port] += issue[port];
                ready_low[port] += !ready[port];
                if (entry_valid[4*port +: 4] != 4'b0000 && !issue[port]) begin
                    idle[port]++;
                    for (int entry = 0; entry < 4; entry++)
                        if (entry_valid[4*port+entry] && !(read_valid && (entry_macro[8*(4*port+entry)+2*read_bank]
                                                                       || entry_macro[8*(4*port+entry)+2*read_bank+1])))
                            some_free = 1'b1;
                    if (some_free)
                        by_port0[port]++;
                    else
                        by_read[port]++;
                end
            end
        end else if (in_window) begin
            $display("PORT LOSS %0d cycles: port 0 writes %0d, idle with sectors %0d (read %0d, port 0 %0d), ready low %0d; port 1 writes %0d, idle with sectors %0d (read %0d, port 0 %0d), ready low %0d",
                     cycles, writes[0], idle[0], by_read[0], by_port0[0], ready_low[0], writes[1], idle[1], by_read[1],
                     by_port0[1], ready_low[1]);
            clear();
        end
        in_window = now;
    end

endmodule
