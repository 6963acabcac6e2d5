// Memory BIST run of the netlist, started and read through the TAP.
`timescale 1ns / 1ps

module mbist_tb;

    localparam real CLK_PERIOD = 1.176;
    localparam real CFG_PERIOD = 5.0;
    localparam real TCK_PERIOD = 20.0;
    localparam RESET_TCK_CYCLES = 8;
    localparam MAX_POLLS = 60;

    // Opcodes, lengths and status bits come from the same table as the test team's ICL and PDL
    `include "tap_registers.vh"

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
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (8'd0),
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

    // TAP
    reg tap_tdo;
    reg [31:0] tap_shifted;
    integer step;
    integer failures = 0;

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

    // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle.
    task tap_instruction;
        input [TAP_IR_LENGTH-1:0] code;
        begin
            tap_step(1'b1, 1'b0);
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (step = 0; step < TAP_IR_LENGTH; step = step + 1) begin
                tap_step(step == TAP_IR_LENGTH - 1, code[step]);
                tap_shifted[step] = tap_tdo;
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            if (tap_shifted[TAP_IR_LENGTH-1:0] !== TAP_IR_CAPTURE) begin
                $display("mbist: Capture-IR shifted out %b, expected %b", tap_shifted[TAP_IR_LENGTH-1:0],
                         TAP_IR_CAPTURE);
                failures = failures + 1;
            end
        end
    endtask

    // From Run-Test/Idle through Shift-DR and back to Run-Test/Idle.
    task tap_data;
        input integer length;
        input [31:0] data;
        begin
            tap_shifted = 32'd0;
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (step = 0; step < length; step = step + 1) begin
                tap_step(step == length - 1, data[step]);
                tap_shifted[step] = tap_tdo;
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    // EXPECTED RESULT
    // +expect_fail=MASK gives the fail bits that a faulty macro model must set, TAP_HEADER_FAIL_BIT for the header.
    reg [8:0] expected_fail;

    initial begin
        if (!$value$plusargs("expect_fail=%h", expected_fail))
            expected_fail = 9'h000;
    end

    // SEQUENCE
    reg [TAP_MBIST_STATUS_LENGTH-1:0] status;
    integer polls;
    integer start_cycle;
    integer clk_cycles = 0;

    always @(posedge clk)
        clk_cycles = clk_cycles + 1;

    initial begin
        #(RESET_TCK_CYCLES * TCK_PERIOD);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge tck);
        trst_n = 1'b1;

        tap_step(1'b0, 1'b0);

        // IDENTIFICATION AND BYPASS
        tap_instruction(TAP_IR_IDCODE);
        tap_data(TAP_IDCODE_LENGTH, 32'd0);
        $display("RESULT idcode = 0x%08h", tap_shifted);
        if (tap_shifted !== TAP_IDCODE_VALUE) begin
            $display("mbist: IDCODE read 0x%08h, expected 0x%08h", tap_shifted, TAP_IDCODE_VALUE);
            failures = failures + 1;
        end

        // A one-bit register returns its capture value first, then tdi one step late
        tap_instruction(TAP_IR_BYPASS);
        tap_data(4, 32'b0110);
        if (tap_shifted[3:0] !== 4'b1100) begin
            $display("mbist: BYPASS shifted out %b for 0110, expected 1100", tap_shifted[3:0]);
            failures = failures + 1;
        end

        // RUN
        tap_instruction(TAP_IR_MBIST_CONTROL);
        tap_data(TAP_MBIST_CONTROL_LENGTH, 32'd1 << TAP_CONTROL_START_BIT);
        start_cycle = clk_cycles;

        tap_instruction(TAP_IR_MBIST_STATUS);
        polls = 0;
        status = 0;
        while (status[TAP_STATUS_DONE_BIT] !== 1'b1 && polls < MAX_POLLS) begin
            tap_data(TAP_MBIST_STATUS_LENGTH, 32'd0);
            status = tap_shifted[TAP_MBIST_STATUS_LENGTH-1:0];
            polls = polls + 1;
            if (status[TAP_STATUS_DONE_BIT] !== 1'b1 && status[TAP_STATUS_RUNNING_BIT] !== 1'b1) begin
                $display("mbist: status %b shows neither running nor done", status);
                polls = MAX_POLLS;
            end
        end

        $display("RESULT status = 0x%03h", status);
        $display("RESULT done = %b", status[TAP_STATUS_DONE_BIT]);
        $display("RESULT pass = %b", status[TAP_STATUS_PASS_BIT]);
        $display("RESULT fail_bits = 0x%03h", status[TAP_STATUS_FAIL_MSB:TAP_STATUS_FAIL_LSB]);
        $display("RESULT expected_fail_bits = 0x%03h", expected_fail);
        $display("RESULT clk_cycles_until_done_read = %0d", clk_cycles - start_cycle);
        if (status[TAP_STATUS_DONE_BIT] !== 1'b1 || status[TAP_STATUS_FAIL_MSB:TAP_STATUS_FAIL_LSB] !== expected_fail
            || status[TAP_STATUS_PASS_BIT] !== (expected_fail == 9'h000))
            failures = failures + 1;
        if (failures == 0)
            $display("CHECK PASS");
        else
            $display("CHECK FAIL");
        $finish;
    end

endmodule
