// Per-slot ordering state, stream pointers and the oldest-ready grant.
module rob_order #(
  parameter NUM_STREAMS = 8
) (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         alloc_valid,
  input  wire [7:0]   alloc_slot,
  input  wire [3:0]   alloc_stream,
  input  wire         alloc_bypass,
  input  wire [7:0]   alloc_ptr,
  output wire [255:0] slot_busy,
  input  wire         chk0_valid,
  input  wire [7:0]   chk0_slot,
  input  wire         chk0_sector,
  input  wire         chk1_valid,
  input  wire [7:0]   chk1_slot,
  input  wire         chk1_sector,
  output wire         chk0_accept,
  output wire         chk1_accept,
  output wire         chk0_free_slot,
  output wire         chk0_duplicate,
  output wire         chk1_free_slot,
  output wire         chk1_duplicate,
  input  wire         set0_valid,
  input  wire [7:0]   set0_slot,
  input  wire         set0_sector,
  input  wire         set1_valid,
  input  wire [7:0]   set1_slot,
  input  wire         set1_sector,
  input  wire         credit_ok,
  output reg          gnt_valid,
  output reg  [7:0]   gnt_slot,
  output reg  [8:0]   occupancy
);

  localparam SLOTS = 256;

  // PREFIX OR
  // Bit i of the result is the OR of bits 0..i. The dense form (eight levels, fan-out two) serves the grant
  // loop. The sparse form (an up and a down sweep, fifteen levels) has a quarter of the gates and serves the
  // searches that are off the loop.
  function [SLOTS-1:0] dense_prefix;
    input [SLOTS-1:0] value;
    integer level;
    begin
      dense_prefix = value;
      for (level = 0; level < 8; level = level + 1) begin
        dense_prefix = dense_prefix | (dense_prefix << (1 << level));
      end
    end
  endfunction

  function [SLOTS-1:0] sparse_prefix;
    input [SLOTS-1:0] value;
    begin
      sparse_prefix = value;
      sparse_prefix = sparse_prefix | ((sparse_prefix << 1) & {128{2'b10}});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 2) & {64{4'h8}});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 4) & {32{8'h80}});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 8) & {16{16'h8000}});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 16) & {8{32'h8000_0000}});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 32) & {4{1'b1, 63'd0}});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 64) & {2{1'b1, 127'd0}});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 128) & {1'b1, 255'd0});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 64) & {64'd0, 1'b1, 63'd0, 128'd0});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 32) & {{3{32'd0, 1'b1, 31'd0}}, 64'd0});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 16) & {{7{16'd0, 1'b1, 15'd0}}, 32'd0});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 8) & {{15{16'h0080}}, 16'd0});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 4) & {{31{8'h08}}, 8'd0});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 2) & {{63{4'h2}}, 4'd0});
      sparse_prefix = sparse_prefix | ((sparse_prefix << 1) & {{127{2'b01}}, 2'd0});
    end
  endfunction

  // GROUP FUNCTIONS
  function [15:0] group_any;
    input [SLOTS-1:0] value;
    integer group;
    begin
      for (group = 0; group < 16; group = group + 1) begin
        group_any[group] = |value[16*group +: 16];
      end
    end
  endfunction

  function [SLOTS-1:0] group_prefix;
    input [SLOTS-1:0] value;
    integer level;
    begin
      group_prefix = value;
      for (level = 0; level < 4; level = level + 1) begin
        group_prefix = group_prefix | ((group_prefix << (1 << level)) & {16{16'hFFFF << (1 << level)}});
      end
    end
  endfunction

  function [15:0] prefix16;
    input [15:0] value;
    integer level;
    begin
      prefix16 = value;
      for (level = 0; level < 4; level = level + 1) begin
        prefix16 = prefix16 | (prefix16 << (1 << level));
      end
    end
  endfunction

  // SLOT DECODE FUNCTIONS
  // Two 16-line decoders on the index halves and one AND per slot.
  function [SLOTS-1:0] spread16;
    input [15:0] value;
    integer group;
    begin
      for (group = 0; group < 16; group = group + 1) begin
        spread16[16*group +: 16] = {16{value[group]}};
      end
    end
  endfunction

  function [SLOTS-1:0] decode;
    input       valid;
    input [7:0] index;
    begin
      decode = spread16((16'd1 << index[7:4]) & {16{valid}}) & {16{16'd1 << index[3:0]}};
    end
  endfunction

  function [SLOTS-1:0] at_or_above;
    input [7:0] index;
    begin
      at_or_above = spread16(16'hFFFE << index[7:4]) | (spread16(16'd1 << index[7:4]) & {16{16'hFFFF << index[3:0]}});
    end
  endfunction

  // STATE
  reg  [SLOTS-1:0]             busy;
  reg  [SLOTS-1:0]             seen0;
  reg  [SLOTS-1:0]             seen1;
  reg  [SLOTS-1:0]             in0;
  reg  [SLOTS-1:0]             in1;
  reg  [SLOTS-1:0]             bypass;
  reg  [SLOTS-1:0]             oldest;          // one-hot per stream over its pending slots
  reg  [SLOTS-1:0]             next_oldest;
  reg  [NUM_STREAMS*SLOTS-1:0] pending;         // stream s at [256s+255:256s]
  reg  [NUM_STREAMS-1:0]       oldest_valid;
  reg  [NUM_STREAMS-1:0]       next_valid;
  reg                          work_pending;

  wire order_clk;

  // CLOCK GATE
  wire order_enable = work_pending | alloc_valid | ~core_rst_n;

  rob_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (order_enable),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  assign slot_busy = busy;

  // RETURN CHECK
  wire chk0_seen = chk0_sector ? seen1[chk0_slot] : seen0[chk0_slot];
  wire chk1_seen = chk1_sector ? seen1[chk1_slot] : seen0[chk1_slot];
  wire chk1_twin = chk0_valid & (chk0_slot == chk1_slot) & (chk0_sector == chk1_sector);

  assign chk0_accept    = chk0_valid & busy[chk0_slot] & ~chk0_seen;
  assign chk1_accept    = chk1_valid & busy[chk1_slot] & ~chk1_seen & ~chk1_twin;
  assign chk0_free_slot = chk0_valid & ~busy[chk0_slot];
  assign chk1_free_slot = chk1_valid & ~busy[chk1_slot];
  assign chk0_duplicate = chk0_valid & busy[chk0_slot] & ~chk0_accept;
  assign chk1_duplicate = chk1_valid & busy[chk1_slot] & ~chk1_accept;

  // SLOT DECODE
  wire [SLOTS-1:0] alloc_hit = decode(alloc_valid, alloc_slot);
  wire [SLOTS-1:0] read_hit  = decode(gnt_valid, gnt_slot);
  wire [SLOTS-1:0] seen0_hit = decode(chk0_accept & ~chk0_sector, chk0_slot) | decode(chk1_accept & ~chk1_sector, chk1_slot);
  wire [SLOTS-1:0] seen1_hit = decode(chk0_accept & chk0_sector, chk0_slot) | decode(chk1_accept & chk1_sector, chk1_slot);
  wire [SLOTS-1:0] in0_hit   = decode(set0_valid & ~set0_sector, set0_slot) | decode(set1_valid & ~set1_sector, set1_slot);
  wire [SLOTS-1:0] in1_hit   = decode(set0_valid & set0_sector, set0_slot) | decode(set1_valid & set1_sector, set1_slot);

  // AGE ORIGIN
  // The slots at or above the pointer are registered, one cycle behind the live pointer, to keep the
  // 256 comparisons out of the grant loop. The only slot between the two origins is the one in the request
  // input register, which is not yet busy and in no mask, so the age order of every candidate is unchanged.
  reg [SLOTS-1:0] upper;

  always @(posedge order_clk) begin
    upper <= at_or_above(alloc_ptr);
  end

  genvar s;

  // RELEASABLE
  wire [SLOTS-1:0] releasable = busy & in0 & in1 & (bypass | oldest);

  // GRANT SELECT
  // Two prefix trees give, for every slot, whether a releasable slot lies before it counting from
  // the allocation pointer and counting from slot 0. Slots below the pointer come after every slot above it.
  wire [SLOTS-1:0] high_prefix = dense_prefix(releasable & upper);
  wire [SLOTS-1:0] low_prefix  = dense_prefix(releasable);

  wire             any_high    = high_prefix[SLOTS-1];
  wire             any_grant   = low_prefix[SLOTS-1] & credit_ok;
  wire [SLOTS-1:0] high_before = {high_prefix[SLOTS-2:0], 1'b0};
  wire [SLOTS-1:0] low_before  = {low_prefix[SLOTS-2:0], 1'b0};
  // The credit is applied after the search, so that its fanout to 256 slots runs beside the prefix trees.
  wire [SLOTS-1:0] grant_hit   = {SLOTS{credit_ok}} & releasable & ((upper & ~high_before) | (~upper & ~({SLOTS{any_high}} | low_before)));

  // GRANT INDEX
  wire [7:0] grant_index;

  assign grant_index[0] = |(grant_hit & {128{2'b10}});
  assign grant_index[1] = |(grant_hit & {64{4'b1100}});
  assign grant_index[2] = |(grant_hit & {32{8'hF0}});
  assign grant_index[3] = |(grant_hit & {16{16'hFF00}});
  assign grant_index[4] = |(grant_hit & {8{32'hFFFF_0000}});
  assign grant_index[5] = |(grant_hit & {4{{32{1'b1}}, 32'd0}});
  assign grant_index[6] = |(grant_hit & {2{{64{1'b1}}, 64'd0}});
  assign grant_index[7] = |(grant_hit & {{128{1'b1}}, 128'd0});

  // GRANT BY GROUP
  // The stream pointers take their grant from the same search split into 16 groups of 16 slots, not from
  // grant_hit, so that each stream's OR within a group runs beside the prefix across the groups. An OR of
  // grant_hit over each mask, after the full search, missed the clk period after global routing.
  wire [SLOTS-1:0] high_release      = releasable & upper;
  wire [SLOTS-1:0] high_local        = group_prefix(high_release);
  wire [SLOTS-1:0] low_local         = group_prefix(releasable);
  wire [SLOTS-1:0] high_first        = high_release & ~({high_local[SLOTS-2:0], 1'b0} & {16{16'hFFFE}});
  wire [SLOTS-1:0] low_first         = releasable & ~upper & ~({low_local[SLOTS-2:0], 1'b0} & {16{16'hFFFE}});
  wire [15:0]      high_group_prefix = prefix16(group_any(high_release));
  wire [15:0]      low_group_prefix  = prefix16(group_any(releasable));
  wire [15:0]      high_group_clear  = ~{high_group_prefix[14:0], 1'b0};
  wire [15:0]      low_group_clear   = ~({low_group_prefix[14:0], 1'b0} | {16{high_group_prefix[15]}});

  // STREAM POINTERS
  // When a stream's oldest is granted, next moves up and the new next is the first pending slot that is
  // neither, found from registered state. The request entering this cycle is the stream's youngest and
  // fills whichever pointer is empty after that shift.
  wire [(NUM_STREAMS+1)*SLOTS-1:0] third_merge;
  wire [(NUM_STREAMS+1)*SLOTS-1:0] granted_merge;
  wire [NUM_STREAMS-1:0] oldest_granted;
  wire [NUM_STREAMS-1:0] third_valid;
  wire [NUM_STREAMS-1:0] alloc_join;
  wire [NUM_STREAMS-1:0] oldest_after;
  wire [NUM_STREAMS-1:0] next_after;
  wire [NUM_STREAMS-1:0] fill_oldest_stream;
  wire [NUM_STREAMS-1:0] fill_next_stream;

  assign third_merge[SLOTS-1:0]   = {SLOTS{1'b0}};
  assign granted_merge[SLOTS-1:0] = {SLOTS{1'b0}};

  generate
    for (s = 0; s < NUM_STREAMS; s = s + 1) begin : stream
      wire [SLOTS-1:0] mask      = pending[s*SLOTS +: SLOTS];
      wire [SLOTS-1:0] candidate = mask & ~oldest & ~next_oldest;
      wire [SLOTS-1:0] high_scan = sparse_prefix(candidate & upper);
      wire [SLOTS-1:0] low_scan  = sparse_prefix(candidate);

      wire             scan_any_high    = high_scan[SLOTS-1];
      wire [SLOTS-1:0] scan_high_before = {high_scan[SLOTS-2:0], 1'b0};
      wire [SLOTS-1:0] scan_low_before  = {low_scan[SLOTS-2:0], 1'b0};
      wire [SLOTS-1:0] third = candidate & ((upper & ~scan_high_before) | (~upper & ~({SLOTS{scan_any_high}} | scan_low_before)));
      wire [15:0]      high_owned = group_any(high_first & mask) & high_group_clear;
      wire [15:0]      low_owned  = group_any(low_first & mask) & low_group_clear;

      assign third_valid[s]        = low_scan[SLOTS-1];
      assign oldest_granted[s]     = credit_ok & (|high_owned | |low_owned);
      assign third_merge[(s+1)*SLOTS +: SLOTS]   = third_merge[s*SLOTS +: SLOTS] | third;
      assign granted_merge[(s+1)*SLOTS +: SLOTS] = granted_merge[s*SLOTS +: SLOTS] | (mask & {SLOTS{oldest_granted[s]}});
      assign alloc_join[s]         = alloc_valid & ~alloc_bypass & (alloc_stream == s);
      assign oldest_after[s]       = oldest_granted[s] ? next_valid[s] : oldest_valid[s];
      assign next_after[s]         = oldest_granted[s] ? third_valid[s] : next_valid[s];
      assign fill_oldest_stream[s] = alloc_join[s] & ~oldest_after[s];
      assign fill_next_stream[s]   = alloc_join[s] & oldest_after[s] & ~next_after[s];
    end
  endgenerate

  wire [SLOTS-1:0] third_slot     = third_merge[NUM_STREAMS*SLOTS +: SLOTS];
  wire [SLOTS-1:0] stream_granted = granted_merge[NUM_STREAMS*SLOTS +: SLOTS];
  wire             fill_oldest    = |fill_oldest_stream;
  wire             fill_next      = |fill_next_stream;

  // NEXT STATE
  wire [SLOTS-1:0] oldest_update = (oldest & ~grant_hit) | (next_oldest & stream_granted) | (alloc_hit & {SLOTS{fill_oldest}});
  wire [SLOTS-1:0] next_update   = (next_oldest & ~stream_granted) | (third_slot & stream_granted) | (alloc_hit & {SLOTS{fill_next}});

  wire [NUM_STREAMS*SLOTS-1:0] pending_update;

  generate
    for (s = 0; s < NUM_STREAMS; s = s + 1) begin : mask_update
      assign pending_update[s*SLOTS +: SLOTS] = (pending[s*SLOTS +: SLOTS] & ~grant_hit) | (alloc_hit & {SLOTS{alloc_join[s]}});
    end
  endgenerate

  wire [8:0] occupancy_update = occupancy + {8'd0, alloc_valid} - {8'd0, gnt_valid};

  // ORDERING ARRAY
  // Seen bits are held until the slot is freed, one cycle after its grant, so that a copy of a sector
  // arriving in the read cycle is dropped as a duplicate instead of being written again.
  always @(posedge order_clk) begin
    if (!core_rst_n) begin
      busy         <= {SLOTS{1'b0}};
      seen0        <= {SLOTS{1'b0}};
      seen1        <= {SLOTS{1'b0}};
      in0          <= {SLOTS{1'b0}};
      in1          <= {SLOTS{1'b0}};
      bypass       <= {SLOTS{1'b0}};
      oldest       <= {SLOTS{1'b0}};
      next_oldest  <= {SLOTS{1'b0}};
      pending      <= {NUM_STREAMS*SLOTS{1'b0}};
      oldest_valid <= {NUM_STREAMS{1'b0}};
      next_valid   <= {NUM_STREAMS{1'b0}};
      gnt_valid    <= 1'b0;
      gnt_slot     <= 8'd0;
      occupancy    <= 9'd0;
    end else begin
      busy         <= alloc_hit | (busy & ~read_hit);
      seen0        <= (seen0 | seen0_hit) & ~read_hit;
      seen1        <= (seen1 | seen1_hit) & ~read_hit;
      in0          <= (in0 | in0_hit) & ~grant_hit;
      in1          <= (in1 | in1_hit) & ~grant_hit;
      bypass       <= (alloc_hit & {SLOTS{alloc_bypass}}) | (bypass & ~alloc_hit & ~grant_hit);
      oldest       <= oldest_update;
      next_oldest  <= next_update;
      pending      <= pending_update;
      oldest_valid <= oldest_after | alloc_join;
      next_valid   <= next_after | (alloc_join & oldest_after);
      gnt_valid    <= any_grant;
      gnt_slot     <= grant_index;
      occupancy    <= occupancy_update;
    end
  end

  // WORK FLAG
  always @(posedge clk) begin
    if (!core_rst_n) begin
      work_pending <= 1'b0;
    end else begin
      work_pending <= (occupancy_update != 9'd0);
    end
  end

endmodule
