// Release path: bank and header reads, the output queue with its credits, and the release port.
module rob_release (
    input  wire          clk,
    input  wire          core_rst_n,
    input  wire          scan_en,

    // GRANT
    input  wire          gnt_valid,
    input  wire [7:0]    gnt_slot,
    output wire          credit_ok,

    // READS
    output wire          rd_valid,
    output wire [1:0]    rd_bank,
    output wire [5:0]    rd_word,
    output wire          hdr_rd_valid,
    output wire [7:0]    hdr_rd_slot,
    input  wire [2047:0] bank_rd_data,           // bank b at [512*b +: 512], half 1 above half 0
    input  wire [31:0]   hdr_rd_data,            // {bypass, requester, txn}

    // RELEASE PORT
    input  wire          rel_ready,
    output wire          rel_valid,
    output wire [511:0]  rel_data,
    output wire [5:0]    rel_requester,
    output wire [24:0]   rel_txn,
    output wire          rel_bypass,
    output reg           line_released
);

    // READ CYCLE
    wire [1:0] grant_bank;

    rob_bank_map grant_map (
        .slot (gnt_slot),
        .bank (grant_bank)
    );

    assign rd_valid = gnt_valid;
    assign rd_bank = grant_bank;
    assign rd_word = gnt_slot[7:2];
    assign hdr_rd_valid = gnt_valid;
    assign hdr_rd_slot = gnt_slot;

    // DATA CYCLE
    reg          data_valid;
    reg  [3:0]   data_bank;                    // one-hot bank select
    wire [511:0] bank_line;
    wire [543:0] data_line;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            data_valid <= 1'b0;
            data_bank <= 4'b0000;
        end else begin
            data_valid <= gnt_valid;
            data_bank[0] <= gnt_valid & (grant_bank == 2'd0);
            data_bank[1] <= gnt_valid & (grant_bank == 2'd1);
            data_bank[2] <= gnt_valid & (grant_bank == 2'd2);
            data_bank[3] <= gnt_valid & (grant_bank == 2'd3);
        end
    end

    assign bank_line = ({512{data_bank[0]}} & bank_rd_data[511:0])
                     | ({512{data_bank[1]}} & bank_rd_data[1023:512])
                     | ({512{data_bank[2]}} & bank_rd_data[1535:1024])
                     | ({512{data_bank[3]}} & bank_rd_data[2047:1536]);
    assign data_line = {hdr_rd_data, bank_line};

    // QUEUE CONTROL
    // The head register is the fourth queue entry. It loads whenever rel_ready is high or it is empty,
    // taking the oldest queued line, else the line of the data cycle.
    reg        head_valid;
    reg  [1:0] queue_count;
    reg  [2:0] queue_write;                    // one-hot write entry
    reg  [2:0] queue_read;                     // one-hot read entry
    wire       head_load;
    wire       transfer;
    wire       queue_empty;
    wire       queue_push;
    wire       queue_pop;

    assign transfer = rel_valid & rel_ready;
    assign head_load = rel_ready | ~head_valid;
    assign queue_empty = (queue_count == 2'd0);
    assign queue_pop = head_load & ~queue_empty;
    assign queue_push = data_valid & ~(head_load & queue_empty);

    always @(posedge clk) begin
        if (!core_rst_n) begin
            head_valid <= 1'b0;
            queue_count <= 2'd0;
            queue_write <= 3'b001;
            queue_read <= 3'b001;
            line_released <= 1'b0;
        end else begin
            if (head_load)
                head_valid <= ~queue_empty | data_valid;
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
            if (queue_push)
                queue_write <= {queue_write[1:0], queue_write[2]};
            if (queue_pop)
                queue_read <= {queue_read[1:0], queue_read[2]};
            line_released <= transfer;
        end
    end

    // QUEUE ENTRIES
    wire          queue_clk;
    reg  [1631:0] queue_line;
    wire [543:0]  queue_head;

    rob_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (data_valid | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    // The line of the data cycle is copied into the free entry whenever the head is occupied, and the
    // write pointer moves only on a push. This keeps rel_ready off the entries' load enables.
    wire queue_copy;

    assign queue_copy = data_valid & head_valid;

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_entry
            always @(posedge queue_clk) begin
                if (queue_copy & queue_write[entry])
                    queue_line[544*entry +: 544] <= data_line;
            end
        end
    endgenerate

    assign queue_head = ({544{queue_read[0]}} & queue_line[543:0])
                      | ({544{queue_read[1]}} & queue_line[1087:544])
                      | ({544{queue_read[2]}} & queue_line[1631:1088]);

    // HEAD REGISTER
    reg [543:0] head_line;

    always @(posedge clk) begin
        if (head_load)
            head_line <= queue_empty ? data_line : queue_head;
    end

    // CREDITS
    // credit_count holds the credits not taken by lines past their read cycle. credit_ok is a register, so
    // it assumes that a grant was made whenever it was high. The credit it reserves is back a cycle later
    // if no grant came.
    reg  [2:0] credit_count;
    reg        credit_ok_q;
    wire [2:0] credit_next;

    assign credit_next = credit_count - {2'b00, gnt_valid} + {2'b00, transfer};

    always @(posedge clk) begin
        if (!core_rst_n) begin
            credit_count <= 3'd4;
            credit_ok_q <= 1'b0;
        end else begin
            credit_count <= credit_next;
            credit_ok_q <= (credit_next > {2'b00, credit_ok_q});
        end
    end

    assign credit_ok = credit_ok_q;

    // OUTPUTS
    assign rel_valid = head_valid & core_rst_n;
    assign rel_data = head_line[511:0];
    assign rel_txn = head_line[536:512];
    assign rel_requester = head_line[542:537];
    assign rel_bypass = head_line[543];

endmodule
