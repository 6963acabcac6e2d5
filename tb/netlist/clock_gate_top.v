`timescale 1ns / 1ps

module clock_gate_top;

    kiviuq_rob_tb bench ();

    clock_gate_nets nets ();

    clock_gate_watch watch ();

endmodule
