// Four-state check that no control output of the netlist is unknown after reset.
`timescale 1ns / 1ps

module xprop_tb;

    localparam real CLK_PERIOD = 1.176;
    localparam real CFG_PERIOD = 5.0;
    localparam real TCK_PERIOD = 20.0;
    localparam RESET_TCK_CYCLES = 8;
    localparam CHECK_CYCLES = 800;
    localparam [31:0] IDCODE = 32'h14B5_2001;

    // CLOCKS
    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg tck = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #0.37;
        forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
    end

    initial begin
        #1.13;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // DUT
    reg rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;
    reg trst_n = 1'b0;
    reg reg_req = 1'b0;
    reg reg_write = 1'b0;
    reg [7:0] reg_addr = 8'h00;
    reg tms = 1'b1;
    reg tdi = 1'b0;

    wire req_ready;
    wire [7:0] req_slot;
    wire ret0_ready;
    wire ret1_ready;
    wire rel_valid;
    wire [511:0] rel_data;
    wire [5:0] rel_requester;
    wire [24:0] rel_txn;
    wire rel_bypass;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire tdo;
    wire [15:0] scan_out;

    kiviuq_rob dut (
        .clk           (clk),
        .cfg_clk       (cfg_clk),
        .tck           (tck),
        .rst_n         (rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .trst_n        (trst_n),
        .req_valid     (1'b0),
        .req_ready     (req_ready),
        .req_requester (6'd0),
        .req_txn       (25'd0),
        .req_bypass    (1'b0),
        .req_slot      (req_slot),
        .ret0_valid    (1'b0),
        .ret0_ready    (ret0_ready),
        .ret0_slot     (8'd0),
        .ret0_sector   (1'b0),
        .ret0_data     (256'd0),
        .ret1_valid    (1'b0),
        .ret1_ready    (ret1_ready),
        .ret1_slot     (8'd0),
        .ret1_sector   (1'b0),
        .ret1_data     (256'd0),
        .rel_valid     (rel_valid),
        .rel_ready     (1'b1),
        .rel_data      (rel_data),
        .rel_requester (rel_requester),
        .rel_txn       (rel_txn),
        .rel_bypass    (rel_bypass),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (32'd0),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // CONTROL OUTPUTS
    wire [13:0] control = {req_ready, req_slot, ret0_ready, ret1_ready, rel_valid, reg_ack, tdo};

    function [8*80-1:0] unknown_names;
        input [13:0] value;
        begin
            unknown_names = "";
            if (value[13] === 1'bx || value[13] === 1'bz) unknown_names = {unknown_names, " req_ready"};
            if (^value[12:5] === 1'bx) unknown_names = {unknown_names, " req_slot"};
            if (value[4] === 1'bx || value[4] === 1'bz) unknown_names = {unknown_names, " ret0_ready"};
            if (value[3] === 1'bx || value[3] === 1'bz) unknown_names = {unknown_names, " ret1_ready"};
            if (value[2] === 1'bx || value[2] === 1'bz) unknown_names = {unknown_names, " rel_valid"};
            if (value[1] === 1'bx || value[1] === 1'bz) unknown_names = {unknown_names, " reg_ack"};
            if (value[0] === 1'bx || value[0] === 1'bz) unknown_names = {unknown_names, " tdo"};
        end
    endfunction

    // Every clk cycle from the last reset release on, sampled just before the rising edge.
    reg checking = 1'b0;
    integer cycles_checked = 0;
    integer unknown_samples = 0;
    real first_unknown_ns = -1.0;
    reg [8*80-1:0] first_unknown_outputs = "";

    always @(posedge clk) begin
        if (checking) begin
            cycles_checked = cycles_checked + 1;
            if (^control === 1'bx) begin
                unknown_samples = unknown_samples + 1;
                if (first_unknown_ns < 0.0) begin
                    first_unknown_ns = $realtime;
                    first_unknown_outputs = unknown_names(control);
                end
            end
        end
    end

    // RESETS
    // +skip_reset=NAME leaves that reset inactive from time zero, to show that the check sees the result.
    reg [8*16-1:0] skip_reset;

    initial begin
        if (!$value$plusargs("skip_reset=%s", skip_reset))
            skip_reset = "none";
        if (skip_reset == "rst_n")
            rst_n = 1'b1;
        if (skip_reset == "cfg_rst_n")
            cfg_rst_n = 1'b1;
        if (skip_reset == "trst_n")
            trst_n = 1'b1;
    end

    // TAP
    reg [31:0] tap_shifted;
    reg tap_tdo;
    integer step;

    // tdo changes on the falling edge and is taken at the next rising edge.
    task tap_step;
        input tms_value;
        input tdi_value;
        begin
            @(negedge tck);
            tms = tms_value;
            tdi = tdi_value;
            @(posedge tck);
            tap_tdo = tdo;
        end
    endtask

    // Test-Logic-Reset to Shift-DR selects IDCODE, which is shifted out and compared.
    task read_idcode;
        begin
            tap_step(1'b0, 1'b0);
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (step = 0; step < 32; step = step + 1) begin
                tap_step(step == 31, 1'b0);
                tap_shifted[step] = tap_tdo;
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    // REGISTER READ
    task read_register;
        input [7:0] address;
        begin
            @(posedge cfg_clk);
            #1.0;
            reg_addr = address;
            reg_write = 1'b0;
            reg_req = 1'b1;
            wait (reg_ack === 1'b1);
            @(posedge cfg_clk);
            #1.0;
            reg_req = 1'b0;
            wait (reg_ack === 1'b0);
        end
    endtask

    // SEQUENCE
    integer failures = 0;

    initial begin
        #(RESET_TCK_CYCLES * TCK_PERIOD);

        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge tck);
        trst_n = 1'b1;
        @(negedge clk);
        checking = 1'b1;

        read_idcode;
        if (tap_shifted !== IDCODE) begin
            $display("xprop: IDCODE shifted out as %h, expected %h", tap_shifted, IDCODE);
            failures = failures + 1;
        end
        read_register(8'h00);
        while (cycles_checked < CHECK_CYCLES)
            @(negedge clk);

        if (unknown_samples > 0)
            failures = failures + 1;
        $display("RESULT skipped_reset = %0s", skip_reset);
        $display("RESULT cycles_checked = %0d", cycles_checked);
        $display("RESULT unknown_samples = %0d", unknown_samples);
        if (unknown_samples > 0)
            $display("RESULT first_unknown = %0.3f ns:%0s", first_unknown_ns, first_unknown_outputs);
        if (failures == 0)
            $display("CHECK PASS");
        else
            $display("CHECK FAIL");
        $finish;
    end

    // A stuck handshake would otherwise hang the run.
    initial begin
        #((RESET_TCK_CYCLES + 200) * TCK_PERIOD);
        $display("RESULT unknown_samples = %0d", unknown_samples);
        $display("CHECK FAIL timeout with reg_req %b, reg_ack %b", reg_req, reg_ack);
        $finish;
    end

endmodule
