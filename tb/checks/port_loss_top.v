`timescale 1ns / 1ps

// The top-level testbench with a count of the return ports' lost write cycles beside it.
module port_loss_top;

    kiviuq_rob_tb bench ();

    port_loss watch ();

endmodule
