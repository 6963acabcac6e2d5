(* blackbox *)
module flop_cut (
    input  wire C,
    input  wire D,
    output wire Q
);
endmodule

(* blackbox *)
module set_reset_flop_cut (
    input  wire C,
    input  wire S,
    input  wire R,
    input  wire D,
    output wire Q
);
endmodule

(* blackbox *)
module latch_cut (
    input  wire E,
    input  wire D,
    output wire Q
);
endmodule

(* blackbox *)
module test_point_cut (
    input  wire C,
    input  wire D,
    output wire Q
);
endmodule
