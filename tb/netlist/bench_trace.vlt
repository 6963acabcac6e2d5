`verilator_config

// Only the copies of the netlist's nets in netlist_nets are traced. A testbench instance with tracing off
// hides everything below it from the trace, and tracing the testbench itself stops Verilator 5.046 with an
// internal error in V3Localize.
tracing_off -file "*tb/kiviuq_rob_tb.sv"
tracing_off -file "*tb/netlist/netlist_dump.v"
tracing_off -file "*tb/netlist/*_cells.v"
tracing_off -file "*tb/models/*.v"
tracing_off -file "*/cells.v"
tracing_off -file "*/trace/input_stage.v"
tracing_off -file "*/trace/netlist.v"
