module clock_gate_nets;

    wire order = clock_gate_top.bench.dut.order.u_order_gate.gate_cell.GCLK;
    wire staging = clock_gate_top.bench.dut.returns.u_stage_gate.gate_cell.GCLK;
    wire queue = clock_gate_top.bench.dut.release_port.u_queue_gate.gate_cell.GCLK;
    wire registers = clock_gate_top.bench.dut.registers.register_gate.gate_cell.GCLK;
    wire mbist = clock_gate_top.bench.dut.mbist.bist_gate.gate_cell.GCLK;

endmodule
