// Top level that runs the top-level testbench on the netlist and dumps the netlist's nets.
`timescale 1ns / 1ps

module netsim_top;

    kiviuq_rob_tb bench ();

    netlist_nets nets ();

    netlist_dump dump ();

endmodule
