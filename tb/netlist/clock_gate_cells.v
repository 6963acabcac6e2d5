// Integrated clock-gating cells of the kit, which Yosys cannot read from Liberty.

// The enable latch is open while CLK is low, so GCLK only ever carries whole high phases of CLK.
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @*
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @*
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx1_ASAP7_75t_SL (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @*
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
