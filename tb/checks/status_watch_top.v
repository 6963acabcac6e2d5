`timescale 1ns / 1ps

module status_watch_top;

    kiviuq_rob_tb bench ();

    status_watch watch ();

endmodule
