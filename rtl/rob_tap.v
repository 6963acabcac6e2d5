// Test access port with IDCODE, BYPASS and the MBIST control and status registers.
module rob_tap (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       tms,
    input  wire       tdi,
    output wire       tdo,

    output wire       mbist_start,
    input  wire       mbist_done,
    input  wire       mbist_active,
    input  wire [8:0] mbist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE = 4'd1;
    localparam [3:0] SELECT_DR = 4'd2;
    localparam [3:0] CAPTURE_DR = 4'd3;
    localparam [3:0] SHIFT_DR = 4'd4;
    localparam [3:0] EXIT1_DR = 4'd5;
    localparam [3:0] PAUSE_DR = 4'd6;
    localparam [3:0] EXIT2_DR = 4'd7;
    localparam [3:0] UPDATE_DR = 4'd8;
    localparam [3:0] SELECT_IR = 4'd9;
    localparam [3:0] CAPTURE_IR = 4'd10;
    localparam [3:0] SHIFT_IR = 4'd11;
    localparam [3:0] EXIT1_IR = 4'd12;
    localparam [3:0] PAUSE_IR = 4'd13;
    localparam [3:0] EXIT2_IR = 4'd14;
    localparam [3:0] UPDATE_IR = 4'd15;

    localparam [3:0] IR_IDCODE = 4'b0001;
    localparam [3:0] IR_MBIST_CONTROL = 4'b1000;
    localparam [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam [31:0] IDCODE_VALUE = 32'h14B52001;

    // CONTROLLER
    reg [3:0] state;
    reg [3:0] state_next;

    always @* begin
        case (state)
            TEST_LOGIC_RESET:
                state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:
                state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:
                state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:
                state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:
                state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:
                state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:
                state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:
                state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:
                state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:
                state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:
                state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:
                state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:
                state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:
                state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:
                state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:
                state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // trst_n acts directly, because the TAP must reset without a running tck
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= state_next;
    end

    // INSTRUCTION REGISTER
    reg [3:0] instruction;
    reg [3:0] instruction_shift;

    // Falling edge in Update-IR
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            instruction <= IR_IDCODE;
        else if (state == TEST_LOGIC_RESET)
            instruction <= IR_IDCODE;
        else if (state == UPDATE_IR)
            instruction <= instruction_shift;
    end

    always @(posedge tck) begin
        if (state == CAPTURE_IR)
            instruction_shift <= 4'b0001;
        else if (state == SHIFT_IR)
            instruction_shift <= {tdi, instruction_shift[3:1]};
    end

    // MBIST REQUEST AND STATUS
    wire done_seen;
    wire active_seen;
    reg  run_request;

    // done and active change one bit at a time, so they share one synchronizer
    rob_sync #(
        .WIDTH (2)
    ) status_sync (
        .clk      (tck),
        .data_in  ({mbist_done, mbist_active}),
        .data_out ({done_seen, active_seen})
    );

    wire select_idcode = (instruction == IR_IDCODE);
    wire select_control = (instruction == IR_MBIST_CONTROL);
    wire select_status = (instruction == IR_MBIST_STATUS);

    reg [31:0] data_shift;

    wire run_busy = active_seen & ~done_seen;
    wire run_done = active_seen & done_seen;
    wire [8:0] run_fail = run_done ? mbist_fail : 9'd0;
    wire run_pass = run_done & ~(|mbist_fail);

    wire start_write = (state == UPDATE_DR) & select_control & data_shift[0];
    wire start_clear = (state == CAPTURE_DR) & select_control & ~run_busy;

    // The controller starts a run when the request rises and stops it when the request falls. A scan of
    // MBIST_CONTROL that captures running 0 lowers the request in Capture-DR, so its Update-DR gives a new rising
    // edge even over a request left standing by a completed run or by a start lost in rst_n. A scan that captures
    // running 1 leaves the request standing, and its start is ignored. A run's active flag reaches the status
    // synchronizer at most 5 clk cycles after its Update-DR, before the next rising tck edge, so the earliest
    // following Capture-DR already reads running 1.
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            run_request <= 1'b0;
        else if (state == TEST_LOGIC_RESET)
            run_request <= 1'b0;
        else if (start_write)
            run_request <= 1'b1;
        else if (start_clear)
            run_request <= 1'b0;
    end

    assign mbist_start = run_request;

    // DATA REGISTERS
    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            if (select_idcode)
                data_shift <= IDCODE_VALUE;
            else if (select_status)
                data_shift[11:0] <= {run_fail, run_done, run_busy, run_pass};
            else if (select_control)
                data_shift[0] <= run_busy;
            else
                data_shift[0] <= 1'b0;
        end else if (state == SHIFT_DR) begin
            if (select_idcode)
                data_shift <= {tdi, data_shift[31:1]};
            else if (select_status)
                data_shift[11:0] <= {tdi, data_shift[11:1]};
            else
                data_shift[0] <= tdi;
        end
    end

    // TEST DATA OUT
    reg tdo_reg;

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo_reg <= 1'b0;
        else if (state == SHIFT_IR)
            tdo_reg <= instruction_shift[0];
        else if (state == SHIFT_DR)
            tdo_reg <= data_shift[0];
        else
            tdo_reg <= 1'b0;
    end

    assign tdo = tdo_reg;

endmodule
