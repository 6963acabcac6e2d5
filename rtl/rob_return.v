// Return ports with their staging entries and the write issue to the data banks.
module rob_return (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    // RETURN PORTS
    input  wire         ret0_valid,
    output wire         ret0_ready,
    input  wire [7:0]   ret0_slot,
    input  wire         ret0_sector,
    input  wire [255:0] ret0_data,
    input  wire         ret1_valid,
    output wire         ret1_ready,
    input  wire [7:0]   ret1_slot,
    input  wire         ret1_sector,
    input  wire [255:0] ret1_data,

    // RETURN CHECK
    output wire         chk0_valid,
    output wire [7:0]   chk0_slot,
    output wire         chk0_sector,
    input  wire         chk0_accept,
    input  wire         chk0_free_slot,
    input  wire         chk0_duplicate,
    output wire         chk1_valid,
    output wire [7:0]   chk1_slot,
    output wire         chk1_sector,
    input  wire         chk1_accept,
    input  wire         chk1_free_slot,
    input  wire         chk1_duplicate,

    // WRITE ISSUE
    output wire         set0_valid,
    output wire [7:0]   set0_slot,
    output wire         set0_sector,
    output wire         set1_valid,
    output wire [7:0]   set1_slot,
    output wire         set1_sector,
    output wire         wr0_valid,
    output wire [1:0]   wr0_bank,
    output wire         wr0_half,
    output wire [5:0]   wr0_word,
    output wire [255:0] wr0_data,
    output wire         wr1_valid,
    output wire [1:0]   wr1_bank,
    output wire         wr1_half,
    output wire [5:0]   wr1_word,
    output wire [255:0] wr1_data,

    // RELEASE READ
    input  wire         rd_valid,
    input  wire [1:0]   rd_bank,

    // ERRORS
    output reg  [1:0]   err_free_slot,
    output reg  [1:0]   err_duplicate
);

    // PORT VECTORS
    wire [1:0]   port_valid;
    wire [15:0]  port_slot;
    wire [1:0]   port_sector;
    wire [511:0] port_data;
    wire [1:0]   check_accept;
    wire [1:0]   check_free_slot;
    wire [1:0]   check_duplicate;

    assign port_valid = {ret1_valid, ret0_valid};
    assign port_slot = {ret1_slot, ret0_slot};
    assign port_sector = {ret1_sector, ret0_sector};
    assign port_data = {ret1_data, ret0_data};
    assign check_accept = {chk1_accept, chk0_accept};
    assign check_free_slot = {chk1_free_slot, chk0_free_slot};
    assign check_duplicate = {chk1_duplicate, chk0_duplicate};

    // STATE
    reg  [1:0]    ready_q;
    reg  [1:0]    input_valid;
    reg  [1:0]    input_fresh;                 // first cycle in the input register, checked now
    reg  [15:0]   input_slot;
    reg  [1:0]    input_sector;
    reg  [511:0]  input_data;
    reg  [3:0]    input_bank;
    reg  [15:0]   input_macro;                 // one-hot {bank, half} per port
    reg  [5:0]    stage_valid;                 // entry 3*port+e
    reg  [47:0]   stage_slot;
    reg  [5:0]    stage_sector;
    reg  [11:0]   stage_bank;
    reg  [47:0]   stage_macro;                 // one-hot {bank, half} per entry
    reg  [1535:0] stage_data;
    reg  [5:0]    stage_order;                 // per port, entry 0 older than 1, 0 older than 2, 1 older than 2

    wire [1:0]    port_ready;
    wire [1:0]    transfer;

    assign port_ready = ready_q & {2{core_rst_n}};
    assign transfer = port_valid & port_ready;

    // ENTRIES
    // Entries 0 to 2 of a port are its staging entries, entry 3 is its input register.
    wire [7:0]  entry_valid;                   // 4*port+entry
    wire [23:0] entry_code;                    // {bank, half} at 3*(4*port+entry)
    wire [63:0] entry_macro;                   // one-hot {bank, half} at 8*(4*port+entry)

    assign entry_valid = {input_valid[1], stage_valid[5:3], input_valid[0], stage_valid[2:0]};
    assign entry_code = {input_bank[3:2], input_sector[1],
                         stage_bank[11:10], stage_sector[5],
                         stage_bank[9:8], stage_sector[4],
                         stage_bank[7:6], stage_sector[3],
                         input_bank[1:0], input_sector[0],
                         stage_bank[5:4], stage_sector[2],
                         stage_bank[3:2], stage_sector[1],
                         stage_bank[1:0], stage_sector[0]};
    assign entry_macro = {input_macro[15:8], stage_macro[47:24], input_macro[7:0], stage_macro[23:0]};

    // OLDEST READY ENTRY
    // The input register holds the youngest entry of its port.
    function [3:0] oldest_ready;
        input [3:0] ready;
        input [2:0] order;
        begin
            oldest_ready[0] = ready[0] & ~(ready[1] & ~order[0]) & ~(ready[2] & ~order[1]);
            oldest_ready[1] = ready[1] & ~(ready[0] & order[0]) & ~(ready[2] & ~order[2]);
            oldest_ready[2] = ready[2] & ~(ready[0] & order[1]) & ~(ready[1] & order[2]);
            oldest_ready[3] = ready[3] & ~(|ready[2:0]);
        end
    endfunction

    // SHARED MACROS
    // same_macro[4*second+first] is set when entry second of port 1 and entry first of port 0 hold the
    // same macro.
    wire [15:0] same_macro;

    genvar first;
    genvar second;
    generate
        for (second = 0; second < 4; second = second + 1) begin : g_second
            for (first = 0; first < 4; first = first + 1) begin : g_first
                assign same_macro[4*second+first] = |(entry_macro[8*(second+4) +: 8] & entry_macro[8*first +: 8]);
            end
        end
    endgenerate

    // PICKS PER READ CASE
    // Both ports' picks are worked out from registers for each read case (bank 0 to 3 read, or no read).
    // The read bank, which arrives late from the grant, then only selects one case. Port 0 takes its oldest
    // free entry that leaves port 1 a free entry of another macro, and only when it has none its oldest free
    // entry. Port 1 takes its oldest free entry outside port 0's pick, even when port 0's input entry is then
    // refused by the check. Port 1's pick for each of port 0's possible picks is found beside port 0's, so
    // that port 0's pick only selects one of them.
    wire [39:0] case_pick;                     // 8*case+4*port+entry

    genvar read_case;
    genvar entry;
    generate
        for (read_case = 0; read_case < 5; read_case = read_case + 1) begin : g_case
            wire [7:0]  bank_free;
            wire [3:0]  first_free;
            wire [3:0]  second_free;
            wire [15:0] second_left;           // 4*first+second: port 1's free entries outside port 0's entry first
            wire [3:0]  first_spares;          // port 0's entry leaves port 1 a free entry, or port 1 has none
            wire [3:0]  first_good;
            wire [3:0]  first_pick;
            wire [19:0] second_choice;         // port 1's pick for port 0's pick of entry 0 to 3, or of none

            for (entry = 0; entry < 8; entry = entry + 1) begin : g_bank
                if (read_case == 4) begin : g_none
                    assign bank_free[entry] = 1'b1;
                end else begin : g_read
                    assign bank_free[entry] = ~(entry_macro[8*entry+2*read_case] | entry_macro[8*entry+2*read_case+1]);
                end
            end

            assign first_free = entry_valid[3:0] & bank_free[3:0];
            assign second_free = entry_valid[7:4] & bank_free[7:4];

            for (first = 0; first < 4; first = first + 1) begin : g_left
                assign second_left[4*first +: 4] = second_free & ~{same_macro[12+first], same_macro[8+first],
                                                                   same_macro[4+first], same_macro[first]};
                assign first_spares[first] = ~(|second_free) | (|second_left[4*first +: 4]);
                assign second_choice[4*first +: 4] = oldest_ready(second_left[4*first +: 4], stage_order[5:3]);
            end
            assign second_choice[16 +: 4] = oldest_ready(second_free, stage_order[5:3]);

            assign first_good = first_free & first_spares;
            assign first_pick = (|first_good) ? oldest_ready(first_good, stage_order[2:0])
                                              : oldest_ready(first_free, stage_order[2:0]);

            assign case_pick[8*read_case +: 4] = first_pick;
            assign case_pick[8*read_case+4 +: 4] = ({4{first_pick[0]}} & second_choice[3:0])
                                                 | ({4{first_pick[1]}} & second_choice[7:4])
                                                 | ({4{first_pick[2]}} & second_choice[11:8])
                                                 | ({4{first_pick[3]}} & second_choice[15:12])
                                                 | ({4{~(|first_pick)}} & second_choice[19:16]);
        end
    endgenerate

    // READ CASE SELECT
    wire [4:0] case_select;
    wire [7:0] pick;

    assign case_select[0] = rd_valid & (rd_bank == 2'd0);
    assign case_select[1] = rd_valid & (rd_bank == 2'd1);
    assign case_select[2] = rd_valid & (rd_bank == 2'd2);
    assign case_select[3] = rd_valid & (rd_bank == 2'd3);
    assign case_select[4] = ~rd_valid;

    assign pick = ({8{case_select[0]}} & case_pick[7:0])
                | ({8{case_select[1]}} & case_pick[15:8])
                | ({8{case_select[2]}} & case_pick[23:16])
                | ({8{case_select[3]}} & case_pick[31:24])
                | ({8{case_select[4]}} & case_pick[39:32]);

    // ISSUE
    wire [1:0]   input_ok;
    wire [1:0]   issue;
    wire [15:0]  issue_slot;
    wire [5:0]   issue_macro;
    wire [511:0] issue_data;

    assign input_ok = ~input_fresh | check_accept;

    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : g_issue
            wire [3:0] port_pick;

            assign port_pick = pick[4*port +: 4];
            assign issue[port] = (|port_pick[2:0]) | (port_pick[3] & input_ok[port]);

            assign issue_macro[3*port +: 3] = ({3{port_pick[0]}} & entry_code[12*port +: 3])
                                            | ({3{port_pick[1]}} & entry_code[12*port+3 +: 3])
                                            | ({3{port_pick[2]}} & entry_code[12*port+6 +: 3])
                                            | ({3{port_pick[3]}} & entry_code[12*port+9 +: 3]);
            assign issue_slot[8*port +: 8] = ({8{port_pick[0]}} & stage_slot[24*port +: 8])
                                           | ({8{port_pick[1]}} & stage_slot[24*port+8 +: 8])
                                           | ({8{port_pick[2]}} & stage_slot[24*port+16 +: 8])
                                           | ({8{port_pick[3]}} & input_slot[8*port +: 8]);
            assign issue_data[256*port +: 256] = ({256{port_pick[0]}} & stage_data[768*port +: 256])
                                               | ({256{port_pick[1]}} & stage_data[768*port+256 +: 256])
                                               | ({256{port_pick[2]}} & stage_data[768*port+512 +: 256])
                                               | ({256{port_pick[3]}} & input_data[256*port +: 256]);
        end
    endgenerate

    // MOVE INTO STAGING
    // The data is copied whenever the input entry is not picked for issue. The check result only decides
    // whether the copy becomes valid.
    wire [5:0] free_first;
    wire [1:0] any_free;
    wire [5:0] stage_load;
    wire [1:0] input_hold;
    wire [5:0] stage_valid_next;
    wire [1:0] ready_next;

    generate
        for (port = 0; port < 2; port = port + 1) begin : g_move
            wire [2:0] valid;

            assign valid = stage_valid[3*port +: 3];
            assign free_first[3*port] = ~valid[0];
            assign free_first[3*port+1] = valid[0] & ~valid[1];
            assign free_first[3*port+2] = valid[0] & valid[1] & ~valid[2];
            assign any_free[port] = ~(&valid);
            assign stage_load[3*port +: 3] = {3{input_valid[port] & ~pick[4*port+3]}} & free_first[3*port +: 3];
            assign input_hold[port] = input_valid[port] & input_ok[port] & ~pick[4*port+3] & ~any_free[port];
            assign stage_valid_next[3*port +: 3] = (valid & ~pick[4*port +: 3]) | (stage_load[3*port +: 3] & {3{input_ok[port]}});

            // Ready stays high while one entry is left after this cycle's arrival, which covers the
            // sector of the next cycle.
            assign ready_next[port] = ~((transfer[port] | input_hold[port]) & (&stage_valid_next[3*port +: 3]));
        end
    endgenerate

    // PORT CONTROL
    always @(posedge clk) begin
        if (!core_rst_n) begin
            ready_q <= 2'b00;
            input_valid <= 2'b00;
            input_fresh <= 2'b00;
            stage_valid <= 6'b000000;
            err_free_slot <= 2'b00;
            err_duplicate <= 2'b00;
        end else begin
            ready_q <= ready_next;
            input_valid <= transfer | input_hold;
            input_fresh <= transfer;
            stage_valid <= stage_valid_next;
            err_free_slot <= input_valid & input_fresh & check_free_slot;
            err_duplicate <= input_valid & input_fresh & check_duplicate;
        end
    end

    // INPUT REGISTERS
    // The bank and the one-hot macro are decoded from the port's slot and sector ahead of their flops,
    // because the entry may issue in its first cycle. The slot itself goes straight to its flop.
    wire [3:0]  port_bank;
    wire [15:0] port_macro;

    rob_bank_map port0_map (
        .slot (ret0_slot),
        .bank (port_bank[1:0])
    );

    rob_bank_map port1_map (
        .slot (ret1_slot),
        .bank (port_bank[3:2])
    );

    genvar index;
    genvar code;
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_input
            for (code = 0; code < 8; code = code + 1) begin : g_decode
                assign port_macro[8*index+code] = ({port_bank[2*index +: 2], port_sector[index]} == code);
            end

            always @(posedge clk) begin
                if (transfer[index]) begin
                    input_slot[8*index +: 8] <= port_slot[8*index +: 8];
                    input_sector[index] <= port_sector[index];
                    input_bank[2*index +: 2] <= port_bank[2*index +: 2];
                    input_macro[8*index +: 8] <= port_macro[8*index +: 8];
                    input_data[256*index +: 256] <= port_data[256*index +: 256];
                end
            end
        end
    endgenerate

    // AGE ORDER
    // A loaded entry becomes the youngest of its port. Order bits of an empty entry are never used.
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_order
            always @(posedge clk) begin
                if (stage_load[3*index]) begin
                    stage_order[3*index] <= 1'b0;
                    stage_order[3*index+1] <= 1'b0;
                end
                if (stage_load[3*index+1]) begin
                    stage_order[3*index] <= 1'b1;
                    stage_order[3*index+2] <= 1'b0;
                end
                if (stage_load[3*index+2]) begin
                    stage_order[3*index+1] <= 1'b1;
                    stage_order[3*index+2] <= 1'b1;
                end
            end
        end
    endgenerate

    // STAGING DATA
    wire stage_clk;

    rob_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      ((|input_valid) | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    generate
        for (index = 0; index < 6; index = index + 1) begin : g_stage
            always @(posedge stage_clk) begin
                if (stage_load[index]) begin
                    stage_slot[8*index +: 8] <= input_slot[8*(index/3) +: 8];
                    stage_sector[index] <= input_sector[index/3];
                    stage_bank[2*index +: 2] <= input_bank[2*(index/3) +: 2];
                    stage_macro[8*index +: 8] <= input_macro[8*(index/3) +: 8];
                    stage_data[256*index +: 256] <= input_data[256*(index/3) +: 256];
                end
            end
        end
    endgenerate

    // OUTPUTS
    assign ret0_ready = port_ready[0];
    assign ret1_ready = port_ready[1];

    assign chk0_valid = input_valid[0] & input_fresh[0];
    assign chk0_slot = input_slot[7:0];
    assign chk0_sector = input_sector[0];
    assign chk1_valid = input_valid[1] & input_fresh[1];
    assign chk1_slot = input_slot[15:8];
    assign chk1_sector = input_sector[1];

    assign set0_valid = issue[0];
    assign set0_slot = issue_slot[7:0];
    assign set0_sector = issue_macro[0];
    assign set1_valid = issue[1];
    assign set1_slot = issue_slot[15:8];
    assign set1_sector = issue_macro[3];

    assign wr0_valid = issue[0];
    assign wr0_bank = issue_macro[2:1];
    assign wr0_half = issue_macro[0];
    assign wr0_word = issue_slot[7:2];
    assign wr0_data = issue_data[255:0];
    assign wr1_valid = issue[1];
    assign wr1_bank = issue_macro[5:4];
    assign wr1_half = issue_macro[3];
    assign wr1_word = issue_slot[15:10];
    assign wr1_data = issue_data[511:256];

endmodule
