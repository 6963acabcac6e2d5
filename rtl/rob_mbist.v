// March C- memory BIST controller for all nine macros.
module rob_mbist (
    input  wire       clk,
    input  wire       rst_sync_n,
    input  wire       scan_en,

    input  wire       start_tck,
    output wire       mbist_hold,

    output wire       bist_sel,
    output wire       bist_ce,
    output wire       bist_we,
    output wire [6:0] bist_addr,
    output wire       bist_data_bit,
    output wire       bist_checker,
    output wire       bist_cmp_en,
    output wire       bist_exp_bit,
    output wire       bist_clear,
    input  wire [8:0] bist_fail,

    output wire       done,
    output wire       active,
    output wire [8:0] fail_status
);

    // START REQUEST
    wire start_seen;
    reg  start_last;
    reg  running;

    rob_sync start_sync (
        .clk      (clk),
        .data_in  (start_tck),
        .data_out (start_seen)
    );

    // The edge detector takes no reset, so a request that rises or stands during rst_n starts no run after it
    always @(posedge clk) begin
        start_last <= start_seen;
    end

    wire begin_run = start_seen & ~start_last & ~running;

    // CLOCK GATE
    wire bist_clk;

    rob_clock_gate bist_gate (
        .clk         (clk),
        .enable      (running | begin_run | ~rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    // MARCH SEQUENCE
    // Elements in order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
    // Every read is followed by a cycle at the same address in which the macros compare its data.
    reg       clearing;
    reg       finishing;
    reg [1:0] finish_count;
    reg [2:0] element;
    reg       phase;
    reg       background;
    reg [6:0] address_count;
    reg       done_flag;
    reg       active_flag;
    reg [8:0] fail_flags;

    wire single_phase = (element == 3'd0);
    wire last_address = (address_count == 7'd127);
    wire address_step = ~clearing & ~finishing & (single_phase | phase);
    wire element_end = address_step & last_address;
    wire last_element = (element == 3'd5);
    wire sequence_end = element_end & last_element & background;

    // The comparators' sticky bits settle during the last cycles before the result is taken
    wire run_complete = running & start_seen & finishing & (finish_count == 2'd3);

    always @(posedge bist_clk) begin
        if (!rst_sync_n) begin
            running <= 1'b0;
            clearing <= 1'b0;
            finishing <= 1'b0;
            finish_count <= 2'd0;
            element <= 3'd0;
            phase <= 1'b0;
            background <= 1'b0;
            address_count <= 7'd0;
            done_flag <= done_flag & active_flag;
            active_flag <= 1'b0;
        end else if (begin_run) begin
            running <= 1'b1;
            clearing <= 1'b1;
            finishing <= 1'b0;
            finish_count <= 2'd0;
            element <= 3'd0;
            phase <= 1'b0;
            background <= 1'b0;
            address_count <= 7'd0;
            done_flag <= 1'b0;
        end else if (running && !start_seen) begin
            running <= 1'b0;
            active_flag <= 1'b0;
        end else if (running) begin
            clearing <= 1'b0;
            if (clearing)
                active_flag <= 1'b1;
            if (!clearing && !finishing && !single_phase)
                phase <= ~phase;
            if (address_step)
                address_count <= address_count + 7'd1;
            if (element_end)
                element <= last_element ? 3'd0 : element + 3'd1;
            if (element_end && last_element)
                background <= 1'b1;
            if (sequence_end)
                finishing <= 1'b1;
            if (finishing)
                finish_count <= finish_count + 2'd1;
            if (run_complete)
                running <= 1'b0;
            if (run_complete)
                done_flag <= 1'b1;
        end
    end

    // The result takes no reset, since the TAP reads it only while done is high
    always @(posedge bist_clk) begin
        if (run_complete)
            fail_flags <= bist_fail;
    end

    // MACRO CONTROLS
    // Word bit i is written as bist_data_bit ^ (bist_checker & (i[0] ^ bist_addr[0])) and expected alike.
    wire stepping = running & ~clearing & ~finishing;
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire read_op = stepping & ~single_phase & ~phase;
    wire write_op = stepping & (single_phase | (phase & ~last_element));

    assign mbist_hold = running;
    assign bist_sel = running;
    assign bist_ce = read_op | write_op;
    assign bist_we = write_op;
    assign bist_addr = address_count ^ {7{descending}};
    assign bist_data_bit = (element == 3'd1) | (element == 3'd3);
    assign bist_exp_bit = (element == 3'd2) | (element == 3'd4);
    assign bist_checker = background;
    assign bist_cmp_en = stepping & ~single_phase & phase;
    assign bist_clear = running & clearing;

    // The pair {done, active} crosses to tck through one synchronizer, so every change is one bit: idle 00,
    // running 01, done 11. A run clears done in its first cycle and sets active in its second. Under rst_n active
    // falls one edge before done (11, 10, 00), and the TAP reads 10 as idle.
    assign done = done_flag;
    assign active = active_flag;
    assign fail_status = fail_flags;

endmodule
