// Scan shift through every chain of the netlist, checked against the chain definition file.
`timescale 1ns / 1ps

module scan_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 4096;
    localparam real SHIFT_PERIOD = 10.0;
    localparam EXTRA_CYCLES = 64;

    // CLOCKS
    // The tester drives clk and cfg_clk together in shift mode.
    reg shift_clk = 1'b0;
    reg shift_running = 1'b0;

    always #(SHIFT_PERIOD / 2.0) if (shift_running || shift_clk) shift_clk = ~shift_clk;

    // DUT
    reg [15:0] scan_in = 16'd0;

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
        .clk           (shift_clk),
        .cfg_clk       (shift_clk),
        .tck           (1'b0),
        .rst_n         (1'b1),
        .cfg_rst_n     (1'b1),
        .trst_n        (1'b0),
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
        .rel_ready     (1'b0),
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
        .tms           (1'b1),
        .tdi           (1'b0),
        .tdo           (tdo),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CHAIN DEFINITION
    integer netlist_flops;
    integer chain_flops [0:CHAINS-1];
    integer chain_inverted [0:CHAINS-1];
    integer chain;
    integer longest;
    integer defined_flops;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_flops[chain] = 0;
            chain_inverted[chain] = 0;
        end
`include "scan_chains.vh"
    end

    // PATTERN
    // Each chain is flushed with zeros, then gets a single one as a marker and a random tail longer than the
    // chain. The marker's arrival at scan_out measures the length, and the tail is compared bit by bit.
    reg [MAX_CYCLES-1:0] shifted_in [0:CHAINS-1];
    reg [MAX_CYCLES-1:0] shifted_out [0:CHAINS-1];
    integer marker_cycle;
    integer cycles;
    integer cycle;
    integer seed = 7;

    // ELEMENT CHECK
    integer element_errors [0:CHAINS-1];

    task check_element;
        input integer element_chain;
        input integer position;
        input integer flop_index;
        input integer inverted;
        input value;
        reg expected;
        begin
            expected = shifted_in[element_chain][cycles - flop_index] ^ inverted[0];
            if (value !== expected) begin
                if (element_errors[element_chain] < 4)
                    $display("scan: chain %0d position %0d reads %b, expected %b", element_chain, position, value,
                             expected);
                element_errors[element_chain] = element_errors[element_chain] + 1;
            end
        end
    endtask

    // SEQUENCE
    integer measured_length [0:CHAINS-1];
    integer measured_inverted [0:CHAINS-1];
    integer data_errors [0:CHAINS-1];
    integer chains_passed;
    integer failures;

    initial begin
        #1;
        longest = 0;
        defined_flops = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_flops[chain] > longest)
                longest = chain_flops[chain];
            defined_flops = defined_flops + chain_flops[chain];
        end
        marker_cycle = longest + 16;
        cycles = marker_cycle + 1 + longest + EXTRA_CYCLES;
        if (cycles > MAX_CYCLES) begin
            $display("scan: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
            $display("CHECK FAIL");
            $finish;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            shifted_in[chain] = {MAX_CYCLES{1'b0}};
            shifted_out[chain] = {MAX_CYCLES{1'bx}};
            shifted_in[chain][marker_cycle] = 1'b1;
            for (cycle = marker_cycle + 1; cycle < cycles; cycle = cycle + 1)
                shifted_in[chain][cycle] = $random(seed);
            element_errors[chain] = 0;
        end

        // Bit n is set up before rising edge n, and scan_out is taken just before edge n + 1.
        shift_running = 1'b1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = shifted_in[chain][cycle];
            @(posedge shift_clk);
            #(SHIFT_PERIOD - 0.1);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                shifted_out[chain][cycle] = scan_out[chain];
        end
        shift_running = 1'b0;
        #1;

`include "scan_elements.vh"

        chains_passed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            measured_inverted[chain] = shifted_out[chain][marker_cycle - 1];
            measured_length[chain] = 0;
            for (cycle = cycles - 1; cycle >= marker_cycle; cycle = cycle - 1)
                if (shifted_out[chain][cycle] !== shifted_out[chain][marker_cycle - 1] && cycle - marker_cycle < longest + 8)
                    measured_length[chain] = cycle - marker_cycle + 1;
            data_errors[chain] = 0;
            for (cycle = marker_cycle - 1; cycle < cycles; cycle = cycle + 1)
                if (measured_length[chain] == 0 ||
                    shifted_out[chain][cycle] !== (shifted_in[chain][cycle + 1 - measured_length[chain]] ^
                                                   shifted_out[chain][marker_cycle - 1]))
                    data_errors[chain] = data_errors[chain] + 1;
            if (shifted_out[chain][marker_cycle - 1] !== 1'b0 && shifted_out[chain][marker_cycle - 1] !== 1'b1)
                measured_inverted[chain] = -1;
            $display("RESULT chain_%0d_length = %0d", chain, measured_length[chain]);
            if (measured_length[chain] == chain_flops[chain] && measured_length[chain] > 0 &&
                measured_inverted[chain] == chain_inverted[chain] && data_errors[chain] == 0 &&
                element_errors[chain] == 0)
                chains_passed = chains_passed + 1;
            else
                $display("scan: chain %0d measured %0d flops and inversion %0d, file gives %0d and %0d, %0d data and %0d element mismatches",
                         chain, measured_length[chain], measured_inverted[chain], chain_flops[chain],
                         chain_inverted[chain], data_errors[chain], element_errors[chain]);
        end

        failures = 0;
        if (chains_passed != CHAINS)
            failures = failures + 1;
        if (defined_flops != netlist_flops) begin
            $display("scan: the chain file holds %0d flops, the netlist %0d scan flops", defined_flops, netlist_flops);
            failures = failures + 1;
        end
        $display("RESULT chains_passed = %0d", chains_passed);
        $display("RESULT chain_file_flops = %0d", defined_flops);
        $display("RESULT netlist_scan_flops = %0d", netlist_flops);
        $display("RESULT shift_cycles = %0d", cycles);
        if (failures == 0)
            $display("CHECK PASS");
        else
            $display("CHECK FAIL");
        $finish;
    end

endmodule
