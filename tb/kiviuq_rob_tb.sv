// Self-checking top-level testbench of the Kiviuq-ROB read reorder buffer.
`timescale 1ns / 1ps

module kiviuq_rob_tb;

  // CONSTANTS
  localparam int SLOTS = 256;
  localparam int REQUESTERS = 64;
  localparam int RECORDS = 1024;
  localparam int OUTPUT_QUEUE_LINES = 4;
  localparam int DRAIN_CYCLES = 512;
  localparam int DRAIN_LATEST = 520;
  localparam int LATENCY_LIMIT = 8;
  localparam int REGISTER_ACK_CYCLES = 10;
  localparam int MBIST_CYCLES = 6000;
  localparam int RUN_START_LIMIT = 100;     // clk cycles from a start's scan to the run taking the ports
  localparam real MIN_RELEASE_GBPS = 51.2;
  localparam int BLOCK_REQUESTS = 60;       // a block holds count x (BLOCK_REQUESTS / count) requests
  localparam int BLOCK_LATENCY = 40;        // its lines start that many cycles plus one a request after its first
  localparam int CHANNEL_FRAME = 17;         // the channel moves 16 lines in 17 cycles
  localparam int BACKLOG_LIMIT = 12;
  localparam int BACKLOG_AVERAGE = 300;     // cycles over which the backlog is averaged at each end
  localparam int LONG_AVERAGE_PERCENT = 10; // of a long phase's window, averaged at each end
  localparam int BLOCK_WARM_UP = 300;
  localparam int LOADED_CYCLES = 1300;
  localparam int PACED_CYCLES = 2300;
  localparam int LONG_WARM_UP = 1500;
  localparam real CFG_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real SAMPLE_LEAD = 0.05;

  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h04;
  localparam bit [7:0] ADDRESS_STATUS = 8'h08;
  localparam bit [7:0] ADDRESS_STREAM_MAP = 8'h10;
  localparam bit [7:0] ADDRESS_COUNT_REQUESTS = 8'h40;
  localparam bit [7:0] ADDRESS_COUNT_RELEASES = 8'h44;
  localparam bit [7:0] ADDRESS_COUNT_FREE_SLOT = 8'h48;
  localparam bit [7:0] ADDRESS_COUNT_DUPLICATE = 8'h4C;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [31:0] IDCODE = 32'h14B5_2001;

  localparam int EXPECT_ACCEPT = 0;
  localparam int EXPECT_FREE_SLOT = 1;
  localparam int EXPECT_DUPLICATE = 2;
  localparam int EXPECT_DROP = 3;

  localparam int CONTROLLER_OFF = 0;
  localparam int CONTROLLER_RANDOM = 1;
  localparam int CONTROLLER_WINDOW = 2;
  localparam int CONTROLLER_BLOCKS = 3;

  localparam int RELEASE_HIGH = 0;
  localparam int RELEASE_LOW = 1;
  localparam int RELEASE_TOGGLE = 2;
  localparam int RELEASE_RANDOM = 3;

  // RUN SETTINGS
  string test_name;
  int paced_cycles;                         // length of the long paced phases, 0 for none
  string paced_counts;                      // their requester counts, as a string of hex digits: "589"
  int unsigned seed;
  real period_ns;
  real drive_delay;
  bit trace_enable;
  int hdr_stuck_bit;
  bit hdr_stuck;

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    period_ns = 1.176;
    seed = 1;
    paced_cycles = 0;
    paced_counts = "";
    hdr_stuck_bit = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hdr_stuck_bit=%d", hdr_stuck_bit));
    void'($value$plusargs("paced_cycles=%d", paced_cycles));
    void'($value$plusargs("paced_counts=%s", paced_counts));
    trace_enable = $test$plusargs("trace");
    hdr_stuck = hdr_stuck_bit >= 0;
    drive_delay = period_ns * 0.2;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    #1.13;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // DUT
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [5:0] req_requester = '0;
  logic [24:0] req_txn = '0;
  logic req_bypass = 1'b0;
  logic ret_valid [2];
  logic [7:0] ret_slot [2];
  logic ret_sector [2];
  logic [255:0] ret_data [2];
  logic rel_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;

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

  initial begin
    for (int port = 0; port < 2; port++) begin
      ret_valid[port] = 1'b0;
      ret_slot[port] = '0;
      ret_sector[port] = 1'b0;
      ret_data[port] = '0;
    end
  end

  kiviuq_rob dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .tck(tck),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .trst_n(trst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_requester(req_requester),
    .req_txn(req_txn),
    .req_bypass(req_bypass),
    .req_slot(req_slot),
    .ret0_valid(ret_valid[0]),
    .ret0_ready(ret0_ready),
    .ret0_slot(ret_slot[0]),
    .ret0_sector(ret_sector[0]),
    .ret0_data(ret_data[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_ready(ret1_ready),
    .ret1_slot(ret_slot[1]),
    .ret1_sector(ret_sector[1]),
    .ret1_data(ret_data[1]),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .rel_requester(rel_requester),
    .rel_txn(rel_txn),
    .rel_bypass(rel_bypass),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [255:0] random_sector();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // FAILURE REPORTING
  longint cycle = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL cycle %0d (%0t ps): %s", cycle, $time, message);
    if (failures == 30)
      $fatal(1, "kiviuq_rob_tb: 30 failures, run stopped");
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // LINE RECORDS
  typedef struct packed {
    bit live;
    bit lost;
    bit reused;                    // slot taken again while the line waits in the output queue
    bit bypass_given;
    bit bypass;
    bit [1:0] sector_in;
    bit [3:0] stream;
    bit [5:0] requester;
    bit [7:0] slot;
    bit [24:0] txn;
    int index;
    longint accept_cycle;
    longint complete_cycle;
    longint shown_cycle;
    bit [511:0] data;
  } line_t;

  line_t lines [RECORDS];
  int stream_queue [16][$];
  int slot_owner [SLOTS];
  int pointer_model = 0;
  int allocations = 0;
  int live_count = 0;
  int reused_waiting = 0;
  int num_streams = 8;
  bit [3:0] map_model [REQUESTERS];
  bit bypass_enable_model = 1'b0;

  // expected register contents
  int expect_requests = 0;
  int expect_releases = 0;
  int expect_free_slot = 0;
  int expect_duplicate = 0;
  int expect_either = 0;           // drops that may count as either reason
  bit [2:0] expect_status = '0;

  // run statistics
  int released_total = 0;
  int accepted_sectors = 0;
  bit measure_latency = 1'b0;
  int latency_max = -1;
  int latency_lines = 0;

  // exact order expectations of a generated case
  int expect_order [$];
  int case_line [512];
  int burst_remaining = 0;
  longint burst_last_cycle = -1;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++)
      slot_owner[slot] = -1;
    for (int requester = 0; requester < REQUESTERS; requester++)
      map_model[requester] = '0;
    for (int record = 0; record < RECORDS; record++)
      lines[record] = '0;
  end

  function automatic string line_name(int index);
    line_t line;
    line = lines[index % RECORDS];
    if (line.bypass)
      return $sformatf("txn 0x%07h (slot %0d, requester %0d, bypass)", line.txn, line.slot, line.requester);
    return $sformatf("txn 0x%07h (slot %0d, requester %0d, stream %0d)", line.txn, line.slot, line.requester,
                     line.stream);
  endfunction

  // REQUEST SOURCE
  typedef struct packed {
    bit [5:0] requester;
    bit bypass;
    int expect_slot;
    longint not_before;
    int tag;
  } request_t;

  request_t request_queue [$];
  request_t request_presented;
  bit request_presented_directed = 1'b0;
  bit request_transferred = 1'b0;
  bit request_auto = 1'b0;
  bit request_round_robin = 1'b0;
  int request_stall_percent = 0;
  int bypass_percent = 0;
  int request_budget = -1;
  bit [5:0] requester_list [$];
  int requester_turn = 0;
  int block_lines = BLOCK_REQUESTS;
  bit requester_frozen [REQUESTERS];
  bit bypass_frozen = 1'b0;
  bit channel_paced = 1'b0;
  int request_credit = 0;

  initial
    for (int requester = 0; requester < REQUESTERS; requester++)
      requester_frozen[requester] = 1'b0;

  function automatic void present_request(request_t request, bit directed);
    bit [63:0] upper;
    request_presented = request;
    request_presented_directed = directed;
    req_valid = 1'b1;
    req_requester = request.requester;
    req_bypass = request.bypass;
    upper = random64();
    req_txn = {upper[14:0], 10'(allocations)};
  endfunction

  function automatic void drive_request();
    request_t request;
    if (req_valid && request_transferred)
      req_valid = 1'b0;
    request_transferred = 1'b0;
    if (req_valid)
      return;
    if (request_queue.size() > 0) begin
      if (request_queue[0].not_before <= cycle)
        present_request(request_queue[0], 1'b1);
      return;
    end
    if (!request_auto || request_budget == 0 || requester_list.size() == 0 || chance(request_stall_percent))
      return;
    if (channel_paced && request_credit <= 0)
      return;
    for (int attempt = 0; attempt < requester_list.size(); attempt++) begin
      int choice;
      if (request_round_robin) begin
        choice = requester_turn % requester_list.size();
        requester_turn++;
      end else
        choice = random_below(requester_list.size());
      if (!requester_frozen[requester_list[choice]]) begin
        request.requester = requester_list[choice];
        request.bypass = !bypass_frozen && chance(bypass_percent);
        request.expect_slot = -1;
        request.not_before = 0;
        request.tag = -1;
        present_request(request, 1'b0);
        if (channel_paced)
          request_credit--;
        return;
      end
    end
  endfunction

  // RETURN SOURCE
  typedef struct packed {
    int line;                      // allocation number, -1 for a raw slot
    int tag;                       // case line, -1 when the line is given
    bit [7:0] slot;
    bit sector;
    bit own_data;
    bit [255:0] data;
    longint not_before;
    int outcome;
  } return_t;

  typedef struct packed {
    int line;
    bit sector;
    longint earliest;
  } pending_t;

  return_t return_directed [2][$];
  return_t return_presented [2];
  bit return_presented_directed [2];
  bit return_transferred [2];
  pending_t return_pool [$];
  pending_t return_fifo [2][$];
  int controller_mode = CONTROLLER_OFF;
  bit return_pause = 1'b0;
  int return_stall_percent = 0;
  int delay_min = 1;
  int delay_max = 40;
  int window_size = 32;
  int window_latency = 48;
  bit window_row_hits = 1'b0;
  int window_lines [$];
  longint window_opened = 0;
  bit window_flush = 1'b0;

  initial
    for (int port = 0; port < 2; port++) begin
      return_presented_directed[port] = 1'b0;
      return_transferred[port] = 1'b0;
    end

  function automatic void schedule_returns(int index);
    pending_t pending;
    case (controller_mode)
      CONTROLLER_RANDOM: begin
        for (int sector = 0; sector < 2; sector++) begin
          pending.line = index;
          pending.sector = sector[0];
          pending.earliest = cycle + 1 + random_range(delay_min, delay_max);
          return_pool.push_back(pending);
        end
      end
      CONTROLLER_WINDOW, CONTROLLER_BLOCKS: begin
        if (window_lines.size() == 0)
          window_opened = cycle;
        window_lines.push_back(index);
        if (window_lines.size() >= (controller_mode == CONTROLLER_BLOCKS ? block_lines : window_size))
          close_window();
      end
      default: ;
    endcase
  endfunction

  // The scheduler serves a window of requests in its own order: row-hit runs give all of one requester's
  // sectors back to back. Sectors leave two per cycle, so the ports stay busy at the channel's full rate.
  function automatic void close_window();
    pending_t order [$];
    pending_t pending;
    int groups [$];
    longint base;
    if (window_lines.size() == 0)
      return;
    if (controller_mode == CONTROLLER_BLOCKS) begin
      close_block();
      return;
    end
    if (window_row_hits) begin
      foreach (window_lines[position]) begin
        int requester;
        bit known;
        requester = lines[window_lines[position] % RECORDS].requester;
        known = 1'b0;
        foreach (groups[group])
          known |= groups[group] == requester;
        if (!known)
          groups.push_back(requester);
      end
      for (int group = groups.size() - 1; group > 0; group--) begin
        int other;
        int swap;
        other = random_below(group + 1);
        swap = groups[group];
        groups[group] = groups[other];
        groups[other] = swap;
      end
      foreach (groups[group]) begin
        pending_t run [$];
        foreach (window_lines[position])
          if (lines[window_lines[position] % RECORDS].requester == groups[group])
            for (int sector = 0; sector < 2; sector++) begin
              pending.line = window_lines[position];
              pending.sector = sector[0];
              run.push_back(pending);
            end
        shuffle_pending(run);
        foreach (run[position])
          order.push_back(run[position]);
      end
    end else begin
      foreach (window_lines[position])
        for (int sector = 0; sector < 2; sector++) begin
          pending.line = window_lines[position];
          pending.sector = sector[0];
          order.push_back(pending);
        end
      shuffle_pending(order);
    end
    base = cycle + window_latency;
    for (int pair = 0; 2 * pair < order.size(); pair++) begin
      bit swap;
      swap = chance(50);
      for (int member = 0; member < 2 && 2 * pair + member < order.size(); member++) begin
        order[2 * pair + member].earliest = base + pair;
        return_fifo[member ^ int'(swap)].push_back(order[2 * pair + member]);
      end
    end
    window_lines.delete();
  endfunction

  // A block comes back one requester at a time, in the order of requester_list, each line in allocation order
  // with both sectors in one cycle. Paced by the channel, each sector takes a port at random.
  function automatic void close_block();
    pending_t pending;
    int groups [$];
    longint base;
    int pair;
    foreach (requester_list[position])
      groups.push_back(requester_list[position]);
    foreach (window_lines[position]) begin
      int requester;
      requester = lines[window_lines[position] % RECORDS].requester;
      if (!(requester inside {groups}))
        groups.push_back(requester);
    end
    base = window_opened + block_lines + BLOCK_LATENCY;
    if (base <= cycle)
      base = cycle + 1;
    pair = 0;
    foreach (groups[group])
      foreach (window_lines[position])
        if (lines[window_lines[position] % RECORDS].requester == groups[group]) begin
          for (int sector = 0; sector < 2; sector++) begin
            int port;
            port = sector;
            if (channel_paced)
              port = random_below(2);
            pending.line = window_lines[position];
            pending.sector = sector[0];
            pending.earliest = base + pair + (channel_paced ? pair / (CHANNEL_FRAME - 1) : 0);
            return_fifo[port].push_back(pending);
          end
          pair++;
        end
    window_lines.delete();
  endfunction

  function automatic void shuffle_pending(ref pending_t items [$]);
    for (int position = items.size() - 1; position > 0; position--) begin
      int other;
      pending_t swap;
      other = random_below(position + 1);
      swap = items[position];
      items[position] = items[other];
      items[other] = swap;
    end
  endfunction

  function automatic void present_return(int port, return_t item, bit directed);
    if (item.own_data)
      item.data = lines[item.line % RECORDS].data[item.sector * 256 +: 256];
    return_presented[port] = item;
    return_presented_directed[port] = directed;
    ret_valid[port] = 1'b1;
    ret_slot[port] = item.slot;
    ret_sector[port] = item.sector;
    ret_data[port] = item.data;
  endfunction

  function automatic return_t pending_return(pending_t pending);
    return_t item;
    item.line = pending.line;
    item.tag = -1;
    item.slot = lines[pending.line % RECORDS].slot;
    item.sector = pending.sector;
    item.own_data = 1'b1;
    item.data = '0;
    item.not_before = 0;
    item.outcome = EXPECT_ACCEPT;
    return item;
  endfunction

  function automatic bit directed_ready(ref return_t item);
    if (item.not_before > cycle)
      return 1'b0;
    if (item.tag >= 0) begin
      if (case_line[item.tag] < 0)
        return 1'b0;
      item.line = case_line[item.tag];
      item.slot = lines[item.line % RECORDS].slot;
    end
    if (item.line >= 0 && lines[item.line % RECORDS].accept_cycle >= cycle)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_return(int port);
    if (ret_valid[port] && return_transferred[port])
      ret_valid[port] = 1'b0;
    return_transferred[port] = 1'b0;
    if (ret_valid[port])
      return;
    if (return_directed[port].size() > 0) begin
      return_t item;
      item = return_directed[port][0];
      if (directed_ready(item))
        present_return(port, item, 1'b1);
      return;
    end
    if (return_pause || chance(return_stall_percent))
      return;
    if (controller_mode == CONTROLLER_WINDOW || controller_mode == CONTROLLER_BLOCKS) begin
      if (return_fifo[port].size() > 0 && return_fifo[port][0].earliest <= cycle)
        present_return(port, pending_return(return_fifo[port].pop_front()), 1'b0);
    end else if (controller_mode == CONTROLLER_RANDOM) begin
      int eligible [$];
      foreach (return_pool[position]) begin
        if (return_pool[position].earliest <= cycle)
          eligible.push_back(position);
        if (eligible.size() >= 6)
          break;
      end
      if (eligible.size() > 0) begin
        int position;
        position = eligible[random_below(eligible.size())];
        present_return(port, pending_return(return_pool[position]), 1'b0);
        return_pool.delete(position);
      end
    end
  endfunction

  // Lines the channel has sent that the block has not yet taken: requests owed and sectors due.
  function automatic real channel_backlog();
    int due;
    due = 0;
    for (int port = 0; port < 2; port++) begin
      foreach (return_fifo[port][position])
        due += int'(return_fifo[port][position].earliest <= cycle);
      due += int'(ret_valid[port]);
    end
    return real'(request_credit) + real'(due) / 2.0;
  endfunction

  function automatic int returns_pending();
    return return_pool.size() + return_fifo[0].size() + return_fifo[1].size() + window_lines.size() +
           int'(ret_valid[0]) + int'(ret_valid[1]);
  endfunction

  // RELEASE SINK
  int release_mode = RELEASE_HIGH;
  int release_percent = 50;

  function automatic void drive_release();
    case (release_mode)
      RELEASE_HIGH: rel_ready = 1'b1;
      RELEASE_LOW: rel_ready = 1'b0;
      RELEASE_TOGGLE: rel_ready = !rel_ready;
      default: rel_ready = chance(release_percent);
    endcase
  endfunction

  // TRACE
  function automatic void trace(string text);
    if (trace_enable)
      $display("TRACE %s", text);
  endfunction

  // SCOREBOARD
  function automatic void on_request(int slot);
    int previous;
    int index;
    line_t line;
    if (slot != pointer_model)
      fail($sformatf("request took req_slot %0d, expected slot %0d (the allocation pointer)", slot, pointer_model));
    previous = slot_owner[slot];
    if (previous >= 0 && lines[previous % RECORDS].live) begin
      if (lines[previous % RECORDS].sector_in != 2'b11)
        fail($sformatf("slot %0d taken again while %s waits for data", slot, line_name(previous)));
      else begin
        if (!lines[previous % RECORDS].bypass) begin
          int stream;
          stream = lines[previous % RECORDS].stream;
          for (int position = 0; position < stream_queue[stream].size(); position++) begin
            int older;
            older = stream_queue[stream][position];
            if (older == previous)
              break;
            if (!lines[older % RECORDS].reused)
              fail($sformatf("slot %0d taken again while %s still waits behind %s", slot, line_name(previous),
                             line_name(older)));
          end
        end
        lines[previous % RECORDS].reused = 1'b1;
        reused_waiting++;
        if (reused_waiting > OUTPUT_QUEUE_LINES)
          fail($sformatf("%0d lines read out of their slots and not yet released, the output queue holds %0d",
                         reused_waiting, OUTPUT_QUEUE_LINES));
      end
    end
    index = allocations;
    if (lines[index % RECORDS].live)
      fail($sformatf("%s was never released (%0d requests later)", line_name(index - RECORDS), RECORDS));
    line = '0;
    line.live = 1'b1;
    line.index = index;
    line.slot = slot[7:0];
    line.requester = req_requester;
    line.txn = req_txn;
    line.bypass_given = req_bypass;
    line.bypass = req_bypass && bypass_enable_model;
    line.stream = map_model[req_requester];
    line.accept_cycle = cycle;
    line.complete_cycle = -1;
    line.shown_cycle = -1;
    line.data = {random_sector(), random_sector()};
    lines[index % RECORDS] = line;
    if (!line.bypass)
      stream_queue[line.stream].push_back(index);
    slot_owner[slot] = index;
    pointer_model = (slot + 1) % SLOTS;
    allocations++;
    live_count++;
    expect_requests++;
    trace($sformatf("REQ %0h %0h %0h %0h", slot, line.requester, line.txn, line.bypass_given));
    if (request_presented_directed) begin
      if (request_presented.expect_slot >= 0 && request_presented.expect_slot != slot)
        fail($sformatf("generated case expects slot %0d, request took slot %0d", request_presented.expect_slot, slot));
      if (request_presented.tag >= 0)
        case_line[request_presented.tag] = index;
      void'(request_queue.pop_front());
    end else if (request_budget > 0)
      request_budget--;
    schedule_returns(index);
    request_transferred = 1'b1;
  endfunction

  function automatic void count_drop(int outcome, return_t item);
    case (outcome)
      EXPECT_FREE_SLOT: begin
        expect_free_slot++;
        expect_status[1] = 1'b1;
      end
      EXPECT_DUPLICATE: begin
        expect_duplicate++;
        expect_status[2] = 1'b1;
      end
      default: expect_either++;
    endcase
    trace($sformatf("DROP %0h %0h", item.slot, item.sector));
  endfunction

  function automatic void on_return(int port);
    return_t item;
    int outcome;
    item = return_presented[port];
    outcome = item.outcome;
    if (item.line >= 0 && item.outcome == EXPECT_ACCEPT) begin
      if (!lines[item.line % RECORDS].live || lines[item.line % RECORDS].index != item.line)
        outcome = EXPECT_FREE_SLOT;
      else if (lines[item.line % RECORDS].sector_in[item.sector])
        outcome = EXPECT_DUPLICATE;
    end
    if (outcome == EXPECT_ACCEPT) begin
      lines[item.line % RECORDS].sector_in[item.sector] = 1'b1;
      if (lines[item.line % RECORDS].sector_in == 2'b11)
        lines[item.line % RECORDS].complete_cycle = cycle;
      accepted_sectors++;
      trace($sformatf("RET %0h %0h", item.slot, item.sector));
    end else
      count_drop(outcome, item);
    if (return_presented_directed[port])
      void'(return_directed[port].pop_front());
    return_transferred[port] = 1'b1;
  endfunction

  function automatic void remove_from_stream(int stream, int index);
    foreach (stream_queue[stream][position])
      if (stream_queue[stream][position] == index) begin
        stream_queue[stream].delete(position);
        return;
      end
  endfunction

  function automatic void on_release(bit [511:0] data, bit [5:0] requester, bit [24:0] txn, bit bypass);
    int record;
    line_t line;
    record = txn[9:0];
    line = lines[record];
    trace($sformatf("REL %0h %0h %0h", requester, txn, bypass));
    if (!line.live || line.txn != txn) begin
      string reason;
      if (line.txn != txn)
        reason = "never requested";
      else if (line.lost)
        reason = "lost in a reset or memory BIST run";
      else
        reason = "released before";
      fail($sformatf("released line with txn 0x%07h, requester %0d is not outstanding (%s)", txn, requester, reason));
      return;
    end
    if (line.requester != requester)
      fail($sformatf("%s released with rel_requester %0d", line_name(line.index), requester));
    if (line.bypass_given != bypass)
      fail($sformatf("%s released with rel_bypass %0d, request gave %0d", line_name(line.index), bypass,
                     line.bypass_given));
    if (line.sector_in != 2'b11)
      fail($sformatf("%s released with sectors %b accepted", line_name(line.index), line.sector_in));
    else if (line.data != data)
      for (int sector = 0; sector < 2; sector++)
        if (line.data[sector * 256 +: 256] != data[sector * 256 +: 256])
          fail($sformatf("%s released with other data in sector %0d: expected %h..., seen %h...", line_name(line.index),
                         sector, line.data[sector * 256 + 192 +: 64], data[sector * 256 + 192 +: 64]));
    if (!line.bypass) begin
      if (stream_queue[line.stream].size() == 0 || stream_queue[line.stream][0] != line.index) begin
        if (stream_queue[line.stream].size() > 0)
          fail($sformatf("%s released ahead of %s of its stream", line_name(line.index),
                         line_name(stream_queue[line.stream][0])));
        remove_from_stream(line.stream, line.index);
      end else
        void'(stream_queue[line.stream].pop_front());
    end
    if (expect_order.size() > 0) begin
      int expected;
      expected = case_line[expect_order.pop_front()];
      if (expected != line.index)
        fail($sformatf("generated case expects %s next, released %s", line_name(expected), line_name(line.index)));
    end
    if (burst_remaining > 0) begin
      if (burst_last_cycle >= 0 && cycle != burst_last_cycle + 1)
        fail($sformatf("%s released in cycle %0d, its predecessor in the same stream left in cycle %0d",
                       line_name(line.index), cycle, burst_last_cycle));
      burst_last_cycle = cycle;
      burst_remaining--;
      if (burst_remaining == 0)
        burst_last_cycle = -1;
    end
    if (measure_latency) begin
      int latency;
      latency = int'(line.shown_cycle - line.complete_cycle);
      latency_lines++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("%s shown %0d cycles after its last sector, the limit is %0d", line_name(line.index), latency,
                       LATENCY_LIMIT));
    end
    if (line.reused)
      reused_waiting--;
    if (slot_owner[line.slot] == line.index)
      slot_owner[line.slot] = -1;
    lines[record].live = 1'b0;
    live_count--;
    released_total++;
    expect_releases++;
  endfunction

  // Every line still outstanding is lost: rst_n or a memory BIST run frees every slot. Sectors still inside
  // the controller are returned later and must be dropped as returns to free slots.
  function automatic void core_lost();
    for (int record = 0; record < RECORDS; record++)
      if (lines[record].live) begin
        lines[record].live = 1'b0;
        lines[record].lost = 1'b1;
      end
    for (int stream = 0; stream < 16; stream++)
      stream_queue[stream].delete();
    for (int slot = 0; slot < SLOTS; slot++)
      slot_owner[slot] = -1;
    pointer_model = 0;
    live_count = 0;
    reused_waiting = 0;
    foreach (return_pool[position])
      if (return_pool[position].earliest > cycle + 100)
        return_pool[position].earliest = cycle + 100;
    trace("CORE_RESET");
  endfunction

  function automatic void registers_reset();
    for (int requester = 0; requester < REQUESTERS; requester++)
      map_model[requester] = '0;
    bypass_enable_model = 1'b0;
    expect_requests = 0;
    expect_releases = 0;
    expect_free_slot = 0;
    expect_duplicate = 0;
    expect_either = 0;
    expect_status = '0;
    trace("RESET");
  endfunction

  // SCAN-MODE RELEASES
  // In scan_mode each macro's read data is its test-point bit on every bit, so a released line carries two
  // replicated data words and a replicated header, and the line is identified as the only one outstanding.
  bit scan_read = 1'b0;
  bit [1:0] scan_header_values = '0;
  int scan_lines = 0;

  function automatic void on_scan_release(bit [511:0] data, bit [5:0] requester, bit [24:0] txn, bit bypass);
    bit [31:0] header;
    int found;
    header = {bypass, requester, txn};
    for (int sector = 0; sector < 2; sector++)
      if (data[sector * 256 +: 256] != '0 && data[sector * 256 +: 256] != '1)
        fail($sformatf("scan_mode: released sector %0d is not one bit replicated, %h...", sector,
                       data[sector * 256 + 192 +: 64]));
    if (header != '0 && header != '1)
      fail($sformatf("scan_mode: released header 0x%08h is not one bit replicated", header));
    else
      scan_header_values[header[0]] = 1'b1;
    found = -1;
    for (int record = 0; record < RECORDS; record++)
      if (lines[record].live) begin
        if (found >= 0 || lines[record].sector_in != 2'b11)
          fail("scan_mode: a line was released while another line was outstanding or incomplete");
        found = record;
      end
    if (found < 0) begin
      fail("scan_mode: a line was released with none outstanding");
      return;
    end
    if (slot_owner[lines[found].slot] == lines[found].index)
      slot_owner[lines[found].slot] = -1;
    if (!lines[found].bypass)
      remove_from_stream(lines[found].stream, lines[found].index);
    lines[found].live = 1'b0;
    live_count--;
    released_total++;
    expect_releases++;
    scan_lines++;
  endfunction

  // CLK DOMAIN ENGINE
  bit previous_rel_shown = 1'b0;
  bit previous_rel_taken = 1'b0;
  bit [511:0] previous_rel_data;
  bit [5:0] previous_rel_requester;
  bit [24:0] previous_rel_txn;
  bit previous_rel_bypass;
  bit hold_allowed = 1'b0;         // a memory BIST run may drop the ports
  bit hold_seen = 1'b0;
  longint reset_edges = 0;
  bit drain_watch = 1'b0;
  bit drain_after_mbist = 1'b0;
  longint drain_release_cycle = 0;
  longint ports_up_cycle = -1;
  longint ports_rise_cycle = -1;
  bit previous_ports_up = 1'b0;
  bit drain_late_reported = 1'b0;
  bit idle_watch = 1'b0;
  longint window_start = -1;
  longint window_end = -1;
  int window_releases = 0;
  int window_request_stalls = 0;  // req_valid waiting on req_ready
  int window_request_full = 0;    // of those, the slot under the pointer still waits for data
  int window_return_stalls = 0;   // a return port's valid waiting on its ready
  int window_return_idle = 0;     // a return port with nothing to send
  int window_release_idle = 0;    // rel_ready high with no line offered
  bit sample_ret_ready [2];
  bit previous_request_taken = 1'b0;
  bit drain_bypassed = 1'b0;       // rst_n released in scan_mode, where it skips the synchronizer

  task automatic sample_outputs();
    bit s_req_ready;
    bit [7:0] s_req_slot;
    bit s_rel_valid;
    bit [511:0] s_rel_data;
    bit [5:0] s_rel_requester;
    bit [24:0] s_rel_txn;
    bit s_rel_bypass;
    s_req_ready = req_ready;
    s_req_slot = req_slot;
    sample_ret_ready[0] = ret0_ready;
    sample_ret_ready[1] = ret1_ready;
    s_rel_valid = rel_valid;
    s_rel_data = rel_data;
    s_rel_requester = rel_requester;
    s_rel_txn = rel_txn;
    s_rel_bypass = rel_bypass;

    // reset
    if (!rst_n) begin
      previous_ports_up = 1'b0;
      if (s_req_ready || sample_ret_ready[0] || sample_ret_ready[1] || s_rel_valid)
        fail($sformatf("handshake output high while rst_n is asserted: req_ready %0d ret0_ready %0d ret1_ready %0d rel_valid %0d",
                       s_req_ready, sample_ret_ready[0], sample_ret_ready[1], s_rel_valid));
      if (reset_edges > 0 && s_req_slot != 0)
        fail($sformatf("req_slot %0d in reset, expected 0 from the first clk edge in reset", s_req_slot));
      reset_edges++;
      previous_rel_shown = 1'b0;
      previous_request_taken = 1'b0;
      return;
    end
    reset_edges = 0;

    // drain window
    if (sample_ret_ready[0] && !previous_ports_up)
      ports_rise_cycle = cycle;
    previous_ports_up = sample_ret_ready[0];

    // a memory BIST run holds the ports low; when they come back the drain window of rst_n follows
    if (hold_allowed && !sample_ret_ready[0])
      hold_seen = 1'b1;
    if (hold_allowed && hold_seen && sample_ret_ready[0]) begin
      hold_allowed = 1'b0;
      hold_seen = 1'b0;
      drain_after_mbist = 1'b1;
      drain_late_reported = 1'b0;
      drain_watch = 1'b1;
    end
    if (drain_watch) begin
      longint edges;
      edges = cycle - drain_release_cycle;
      if ((sample_ret_ready[0] || sample_ret_ready[1]) && ports_up_cycle < 0) begin
        ports_up_cycle = cycle;
        if (!drain_after_mbist && !drain_bypassed && !(edges inside {[3:4]}))
          fail($sformatf("return ports ready at edge %0d after rst_n release, expected edge 3 or 4", edges));
        if (drain_bypassed && !(edges inside {[1:2]}))
          fail($sformatf("return ports ready at edge %0d after rst_n release in scan_mode, expected edge 1 or 2 with the synchronizer bypassed",
                         edges));
      end
      if (s_req_ready) begin
        if (drain_after_mbist || drain_bypassed) begin
          if (!((cycle - ports_rise_cycle) inside {[DRAIN_CYCLES - 4:DRAIN_LATEST - 3]}))
            fail($sformatf("req_ready rose %0d cycles after the return ports came back, expected %0d to %0d",
                           cycle - ports_rise_cycle, DRAIN_CYCLES - 4, DRAIN_LATEST - 3));
        end else if (edges < DRAIN_CYCLES)
          fail($sformatf("req_ready rose at edge %0d after rst_n release, the drain window lasts %0d edges", edges,
                         DRAIN_CYCLES));
        else if (edges > DRAIN_LATEST)
          fail($sformatf("req_ready rose at edge %0d after rst_n release, at the latest edge %0d", edges, DRAIN_LATEST));
        drain_watch = 1'b0;
        if (returns_pending() > 0)
          fail($sformatf("bench controller still holds %0d sectors from before the reset at the end of the drain window",
                         returns_pending()));
      end else if (!drain_after_mbist && req_valid && edges > DRAIN_LATEST && !drain_late_reported) begin
        fail($sformatf("req_ready still low at edge %0d after rst_n release with req_valid waiting", edges));
        drain_late_reported = 1'b1;
      end
    end

    // idle
    if (idle_watch && (!s_req_ready || !sample_ret_ready[0] || !sample_ret_ready[1] || s_rel_valid || s_req_slot != pointer_model))
      fail($sformatf("idle block changed its ports: req_ready %0d ret0_ready %0d ret1_ready %0d rel_valid %0d req_slot %0d",
                     s_req_ready, sample_ret_ready[0], sample_ret_ready[1], s_rel_valid, s_req_slot));

    // workload window
    if (cycle >= window_start && cycle < window_end) begin
      window_request_stalls += int'(req_valid && !s_req_ready);
      if (req_valid && !s_req_ready && slot_owner[pointer_model] >= 0 && lines[slot_owner[pointer_model] % RECORDS].live &&
          lines[slot_owner[pointer_model] % RECORDS].sector_in != 2'b11)
        window_request_full++;
      window_release_idle += int'(rel_ready && !s_rel_valid);
      for (int port = 0; port < 2; port++) begin
        window_return_stalls += int'(ret_valid[port] && !sample_ret_ready[port]);
        window_return_idle += int'(!ret_valid[port]);
      end
    end

    // The header write queue may lower req_ready only in the cycle after a transfer, when its slot is free.
    if (!s_req_ready && !drain_watch && !hold_allowed && !previous_request_taken) begin
      int owner;
      owner = slot_owner[pointer_model];
      if (owner < 0 || !lines[owner % RECORDS].live)
        fail($sformatf("req_ready low with slot %0d free and no request transferred in the previous cycle",
                       pointer_model));
    end
    previous_request_taken = s_req_ready && req_valid;

    // request port
    if (s_req_ready) begin
      int owner;
      if (s_req_slot != pointer_model)
        fail($sformatf("req_slot %0d while req_ready is high, expected %0d", s_req_slot, pointer_model));
      owner = slot_owner[pointer_model];
      if (owner >= 0 && lines[owner % RECORDS].live && lines[owner % RECORDS].sector_in != 2'b11)
        fail($sformatf("req_ready high while slot %0d holds %s, waiting for data", pointer_model, line_name(owner)));
      if (req_valid)
        on_request(s_req_slot);
    end

    // return ports
    for (int port = 0; port < 2; port++)
      if (ret_valid[port] && sample_ret_ready[port])
        on_return(port);

    // release port
    if (s_rel_valid && scan_read) begin
      if (rel_ready)
        on_scan_release(s_rel_data, s_rel_requester, s_rel_txn, s_rel_bypass);
    end else if (s_rel_valid) begin
      if (previous_rel_shown && !previous_rel_taken) begin
        if (s_rel_data != previous_rel_data || s_rel_txn != previous_rel_txn || s_rel_requester != previous_rel_requester ||
            s_rel_bypass != previous_rel_bypass)
          fail($sformatf("release outputs changed while rel_valid waited for rel_ready: txn 0x%07h became 0x%07h",
                         previous_rel_txn, s_rel_txn));
      end else if (lines[s_rel_txn[9:0]].live && lines[s_rel_txn[9:0]].txn == s_rel_txn)
        lines[s_rel_txn[9:0]].shown_cycle = cycle;
      if (rel_ready) begin
        on_release(s_rel_data, s_rel_requester, s_rel_txn, s_rel_bypass);
        if (cycle >= window_start && cycle < window_end)
          window_releases++;
      end
    end else if (previous_rel_shown && !previous_rel_taken && !hold_allowed)
      fail($sformatf("rel_valid fell without a transfer while txn 0x%07h waited", previous_rel_txn));
    previous_rel_shown = s_rel_valid;
    previous_rel_taken = s_rel_valid && rel_ready;
    previous_rel_data = s_rel_data;
    previous_rel_txn = s_rel_txn;
    previous_rel_requester = s_rel_requester;
    previous_rel_bypass = s_rel_bypass;
  endtask

  // lines left, listed once after a failed wait
  bit list_outstanding = 1'b0;

  always @(posedge list_outstanding) begin
    int shown;
    shown = 0;
    for (int record = 0; record < RECORDS && shown < 8; record++)
      if (lines[record].live) begin
        $display("BENCH FAIL   outstanding %s, sectors accepted %b", line_name(lines[record].index),
                 lines[record].sector_in);
        shown++;
      end
    list_outstanding = 1'b0;
  end

  initial begin : engine
    #0.001;
    forever begin
      @(posedge clk);
      cycle++;
      #(drive_delay);
      if (controller_mode == CONTROLLER_WINDOW && window_lines.size() > 0 &&
          (window_flush || cycle - window_opened > 2 * window_size))
        close_window();
      if (controller_mode == CONTROLLER_BLOCKS && window_flush)
        close_window();
      window_flush = 1'b0;
      if (channel_paced && cycle % CHANNEL_FRAME != 0)
        request_credit++;
      drive_request();
      drive_return(0);
      drive_return(1);
      drive_release();
      #(period_ns - drive_delay - SAMPLE_LEAD);
      sample_outputs();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_requests_done(int limit = 5000);
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || req_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d requests not taken in %0d cycles", request_queue.size() + int'(req_valid), limit));
    wait_cycles(2);
  endtask

  task automatic wait_returns_done(int limit = 5000);
    int waited;
    waited = 0;
    while ((return_directed[0].size() > 0 || return_directed[1].size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("directed returns not taken in %0d cycles", limit));
  endtask

  task automatic wait_released(int limit);
    int waited;
    waited = 0;
    release_mode = RELEASE_HIGH;
    while ((live_count > 0 || returns_pending() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (live_count > 0) begin
      fail($sformatf("%0d lines not released %0d cycles after the traffic stopped", live_count, limit));
      list_outstanding = 1'b1;
    end
    wait_cycles(8);
  endtask

  task automatic stop_traffic();
    request_auto = 1'b0;
    request_budget = -1;
    wait_requests_done();
    window_flush = 1'b1;
  endtask

  // REGISTER PORT HOST
  bit register_busy = 1'b0;

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(1.0);
  endtask

  task automatic cfg_sample_point();
    @(negedge cfg_clk);
    #(CFG_PERIOD / 2.0 - SAMPLE_LEAD);
  endtask

  // The simulator expands a task at every call, so the handshake runs once, in the host process below, and an
  // access only queues its request and waits. That keeps the bench's build short.
  typedef struct packed {
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    int limit;
  } register_request_t;

  register_request_t register_requests [$];
  int register_ack_min = 1000;
  int register_ack_max = 0;
  int register_issued = 0;
  int register_completed = 0;
  bit [31:0] register_result;

  // The limit is 10 cycles unless a reset holds the access.
  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, input int limit = REGISTER_ACK_CYCLES);
    register_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.limit = limit;
    register_requests.push_back(request);
    register_issued++;
    ticket = register_issued;
    wait (register_completed >= ticket);
    read_data = register_result;
  endtask

  initial begin : register_host
    forever begin
      register_request_t request;
      int count;
      bit acknowledged;
      wait (register_issued > register_completed);
      request = register_requests.pop_front();
      cfg_drive_point();
      reg_req = 1'b1;
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.data;
      register_busy = 1'b1;
      count = 0;
      acknowledged = 1'b0;
      register_result = '0;
      while (!acknowledged && count < request.limit) begin
        cfg_sample_point();
        count++;
        acknowledged = reg_ack;
      end
      if (!acknowledged)
        fail($sformatf("no reg_ack %0d cfg_clk cycles after reg_req rose (access to 0x%02h, write %0d)", count,
                       request.address, request.write));
      else if (request.limit == REGISTER_ACK_CYCLES) begin
        register_ack_min = count < register_ack_min ? count : register_ack_min;
        register_ack_max = count > register_ack_max ? count : register_ack_max;
      end
      register_result = reg_rdata;
      cfg_drive_point();
      reg_req = 1'b0;
      count = 0;
      while (acknowledged && count < request.limit) begin
        cfg_sample_point();
        count++;
        if (reg_ack && !request.write && reg_rdata != register_result)
          fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", register_result, reg_rdata));
        acknowledged = reg_ack;
      end
      if (acknowledged)
        fail($sformatf("reg_ack still high %0d cfg_clk cycles after reg_req fell (address 0x%02h)", count,
                       request.address));
      register_busy = 1'b0;
      register_completed++;
    end
  end

  task automatic register_read(input bit [7:0] address, output bit [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic register_write(input bit [7:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    register_access(1'b1, address, value, ignored);
  endtask

  task automatic register_expect(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  function automatic bit [31:0] map_value(int index);
    bit [31:0] value;
    value = '0;
    for (int field = 0; field < 8; field++)
      value[4 * field +: 4] = map_model[8 * index + field];
    return value;
  endfunction

  function automatic void map_apply(int index, bit [31:0] value);
    for (int field = 0; field < 8; field++)
      if (int'(value[4 * field +: 4]) < num_streams)
        map_model[8 * index + field] = value[4 * field +: 4];
      else
        expect_status[0] = 1'b1;
    trace($sformatf("MAP %0h %0h", index, value));
  endfunction

  // Map writes, CONTROL writes and counter checks also run in one host process, for the same reason.
  localparam int SETTING_MAP = 0;
  localparam int SETTING_CONTROL = 1;
  localparam int SETTING_COUNTERS = 2;

  typedef struct packed {
    int kind;
    int index;
    bit [31:0] value;
  } setting_t;

  setting_t settings [$];
  string setting_names [$];
  int settings_issued = 0;
  int settings_completed = 0;

  task automatic setting(int kind, int index, bit [31:0] value, string what);
    setting_t item;
    int ticket;
    item.kind = kind;
    item.index = index;
    item.value = value;
    settings.push_back(item);
    setting_names.push_back(what);
    settings_issued++;
    ticket = settings_issued;
    wait (settings_completed >= ticket);
  endtask

  task automatic map_write(int index, bit [31:0] value);
    setting(SETTING_MAP, index, value, "");
  endtask

  task automatic map_requester(int requester, int stream);
    bit [31:0] value;
    value = map_value(requester / 8);
    value[4 * (requester % 8) +: 4] = 4'(stream);
    map_write(requester / 8, value);
  endtask

  task automatic bypass_enable_write(bit enable);
    setting(SETTING_CONTROL, 0, {31'b0, enable}, "");
  endtask

  // Counters are compared where no traffic moves.
  task automatic counters_expect(string what);
    setting(SETTING_COUNTERS, 0, '0, what);
  endtask

  task automatic status_clear();
    register_write(ADDRESS_STATUS, 32'h7);
    expect_status = '0;
  endtask

  // Requests of the requesters that a map write changes, or bypass requests for a CONTROL write, are held
  // back from reg_req to reg_ack, so every request's stream and bypass flag are known.
  initial begin : settings_host
    forever begin
      setting_t item;
      string what;
      bit [31:0] counters [4];
      wait (settings_issued > settings_completed);
      item = settings.pop_front();
      what = setting_names.pop_front();
      case (item.kind)
        SETTING_MAP, SETTING_CONTROL: begin
          if (item.kind == SETTING_MAP)
            for (int field = 0; field < 8; field++)
              requester_frozen[8 * item.index + field] = 1'b1;
          else
            bypass_frozen = 1'b1;
          while (req_valid && (item.kind == SETTING_MAP ? req_requester / 8 == item.index : req_bypass))
            @(posedge clk);
          repeat (2) @(posedge clk);
          register_write(item.kind == SETTING_MAP ? ADDRESS_STREAM_MAP + 8'(4 * item.index) : ADDRESS_CONTROL,
                         item.value);
          if (item.kind == SETTING_MAP) begin
            map_apply(item.index, item.value);
            for (int field = 0; field < 8; field++)
              requester_frozen[8 * item.index + field] = 1'b0;
          end else begin
            bypass_enable_model = item.value[0];
            trace($sformatf("CONTROL %0h", item.value[0]));
            bypass_frozen = 1'b0;
          end
        end
        default: begin
          for (int counter = 0; counter < 4; counter++)
            register_read(ADDRESS_COUNT_REQUESTS + 8'(4 * counter), counters[counter]);
          if (counters[0] != expect_requests || counters[1] != expect_releases)
            fail($sformatf("%s: COUNT_REQUESTS %0d and COUNT_RELEASES %0d, expected %0d and %0d", what, counters[0],
                           counters[1], expect_requests, expect_releases));
          if (expect_either == 0 && (counters[2] != expect_free_slot || counters[3] != expect_duplicate))
            fail($sformatf("%s: COUNT_FREE_SLOT %0d and COUNT_DUPLICATE %0d, expected %0d and %0d", what, counters[2],
                           counters[3], expect_free_slot, expect_duplicate));
          if (expect_either != 0 && (counters[2] < expect_free_slot || counters[3] < expect_duplicate ||
                                     counters[2] + counters[3] != expect_free_slot + expect_duplicate + expect_either))
            fail($sformatf("%s: COUNT_FREE_SLOT %0d and COUNT_DUPLICATE %0d, expected %0d and %0d plus %0d of either",
                           what, counters[2], counters[3], expect_free_slot, expect_duplicate, expect_either));
        end
      endcase
      settings_completed++;
    end
  end

  task automatic status_expect(string what, int occupancy);
    bit [31:0] value;
    register_read(ADDRESS_STATUS, value);
    if (value[2:0] != expect_status && expect_either == 0)
      fail($sformatf("%s: STATUS error bits %b, expected %b", what, value[2:0], expect_status));
    if (occupancy >= 0 && value[24:16] != occupancy)
      fail($sformatf("%s: STATUS occupancy %0d, expected %0d", what, value[24:16], occupancy));
    if (value[15:3] != 0 || value[31:25] != 0)
      fail($sformatf("%s: STATUS unused bits set, 0x%08h", what, value));
  endtask

  // cfg_clk monitor
  initial begin : register_monitor
    forever begin
      cfg_sample_point();
      if (!cfg_rst_n && reg_ack)
        fail("reg_ack high while cfg_rst_n is asserted");
      else if (reg_ack && !register_busy && cfg_rst_n)
        fail("reg_ack high with no register access in progress");
    end
  end

  // TAP HOST
  // As for the register port, one process drives tck-side scans and the tasks below queue them. A scan gives
  // tms and tdi for each step, least significant bit first, and returns tdo as sampled before each rising edge.
  typedef struct packed {
    bit release_trst;              // raise trst_n at the falling edge of the first step
    int count;
    bit [63:0] tms_bits;
    bit [63:0] tdi_bits;
  } tap_scan_t;

  tap_scan_t tap_scans [$];
  int tap_issued = 0;
  int tap_completed = 0;
  bit [63:0] tap_result;

  task automatic tap_scan(input bit release_trst, input int count, input bit [63:0] tms_bits, input bit [63:0] tdi_bits,
                          output bit [63:0] tdo_bits);
    tap_scan_t scan;
    int ticket;
    scan.release_trst = release_trst;
    scan.count = count;
    scan.tms_bits = tms_bits;
    scan.tdi_bits = tdi_bits;
    tap_scans.push_back(scan);
    tap_issued++;
    ticket = tap_issued;
    wait (tap_completed >= ticket);
    tdo_bits = tap_result;
  endtask

  initial begin : tap_host
    forever begin
      tap_scan_t scan;
      wait (tap_issued > tap_completed);
      scan = tap_scans.pop_front();
      tap_result = '0;
      for (int step = 0; step < scan.count; step++) begin
        @(negedge tck);
        if (step == 0 && scan.release_trst)
          trst_n = 1'b1;
        #(1.0);
        tms = scan.tms_bits[step];
        tdi = scan.tdi_bits[step];
        #(TCK_PERIOD / 2.0 - 1.0 - SAMPLE_LEAD);
        tap_result[step] = tdo;
      end
      tap_completed++;
    end
  end

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    bit [63:0] result;
    tap_scan(1'b0, 1, {63'b0, tms_value}, {63'b0, tdi_value}, result);
    tdo_value = result[0];
  endtask

  task automatic tap_steps(input bit [15:0] pattern, input int count);
    bit [63:0] ignored;
    tap_scan(1'b0, count, {48'b0, pattern}, '0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    tap_steps(16'b011111, 6);
  endtask

  // From Run-Test/Idle through Shift-IR and back; the captured value must be 0001.
  task automatic tap_instruction(input bit [3:0] code);
    bit [63:0] result;
    tap_scan(1'b0, 10, 64'b01_1000_0011, {56'b0, code, 4'b0}, result);
    if (result[7:4] != 4'b0001)
      fail($sformatf("Capture-IR loaded %b, expected 0001", result[7:4]));
  endtask

  // From Run-Test/Idle through Shift-DR, length bits, and back.
  task automatic tap_data(input int length, input bit [31:0] data_in, output bit [31:0] data_out);
    bit [63:0] tms_bits;
    bit [63:0] result;
    tms_bits = 64'b1;
    tms_bits[length + 2] = 1'b1;
    tms_bits[length + 3] = 1'b1;
    tap_scan(1'b0, length + 5, tms_bits, {29'b0, data_in, 3'b0}, result);
    data_out = result[34:3];
    if (length < 32)
      data_out = data_out & ((32'b1 << length) - 1);
  endtask

  task automatic tap_read_idcode(string what);
    bit [31:0] value;
    tap_instruction(IR_IDCODE);
    tap_data(32, 32'h0, value);
    if (value != IDCODE)
      fail($sformatf("%s: IDCODE reads 0x%08h, expected 0x%08h", what, value, IDCODE));
  endtask

  task automatic mbist_status(output bit [11:0] status);
    bit [31:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(12, 32'h0, value);
    status = value[11:0];
  endtask

  task automatic mbist_start();
    bit [31:0] ignored;
    tap_instruction(IR_MBIST_CONTROL);
    tap_data(1, 32'h1, ignored);
  endtask

  // The TAP is released on a falling tck edge with tms high, and tms 0, 1, 0, 0 from the very next rising
  // edge must reach Shift-DR, where IDCODE is selected.
  task automatic tap_release_and_read(string what);
    bit [63:0] tms_bits;
    bit [63:0] result;
    tms_bits = 64'b0010;
    tms_bits[35] = 1'b1;
    tms_bits[36] = 1'b1;
    tap_scan(1'b1, 38, tms_bits, '0, result);
    if (result[35:4] != IDCODE)
      fail($sformatf("%s: first Shift-DR after trst_n reads 0x%08h, expected IDCODE 0x%08h", what, result[35:4], IDCODE));
  endtask

  // RESET CONTROL
  task automatic rst_assert(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    #0.001;
    if (req_ready || ret0_ready || ret1_ready || rel_valid)
      fail($sformatf("handshake outputs did not fall at once with rst_n: req_ready %0d ret0_ready %0d ret1_ready %0d rel_valid %0d",
                     req_ready, ret0_ready, ret1_ready, rel_valid));
    core_lost();
    registers_reset();
    drain_watch = 1'b0;
    hold_allowed = 1'b0;
    hold_seen = 1'b0;
  endtask

  task automatic rst_release(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b1;
    drain_release_cycle = cycle;
    drain_after_mbist = 1'b0;
    drain_bypassed = scan_mode;
    ports_up_cycle = -1;
    drain_late_reported = 1'b0;
    drain_watch = 1'b1;
  endtask

  task automatic release_trst_plain();
    bit [63:0] ignored;
    tap_scan(1'b1, 1, '0, '0, ignored);
  endtask

  task automatic wait_request_ready(int limit);
    int waited;
    waited = 0;
    while (drain_watch && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (drain_watch) begin
      fail($sformatf("req_ready did not rise within %0d cycles", limit));
      drain_watch = 1'b0;
    end
    wait_cycles(2);
  endtask

  // All three resets start asserted with the clocks running; trst_n is left asserted for a run that releases
  // it on its own terms.
  task automatic power_up(bit keep_trst);
    bit [31:0] id;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #(100.0);
    if (tdo !== 1'b0)
      fail("tdo is not 0 with trst_n asserted");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    rst_release(0.4);
    register_read(ADDRESS_ID, id);
    if (id[31:8] != 24'h524F01 || id[7:4] != 0 || !(id[3:0] inside {[6:12]}))
      fail($sformatf("ID reads 0x%08h, expected 0x524F010N with N from 6 to 12", id));
    else
      num_streams = id[3:0];
    note($sformatf("%s, seed %0d, NUM_STREAMS %0d, clk period %0.3f ns", test_name, seed, num_streams, period_ns));
    if (!keep_trst)
      release_trst_plain();
  endtask

  // STREAM SETUP
  task automatic traffic_requesters(int count, bit spread);
    int chosen [$];
    requester_list.delete();
    while (requester_list.size() < count) begin
      int requester;
      requester = random_below(REQUESTERS - 8);
      if (!(requester inside {chosen})) begin
        chosen.push_back(requester);
        requester_list.push_back(6'(requester));
      end
    end
    for (int index = 0; index < 7; index++) begin
      bit [31:0] value;
      bit touched;
      value = map_value(index);
      touched = 1'b0;
      foreach (requester_list[position])
        if (requester_list[position] / 8 == index) begin
          value[4 * (requester_list[position] % 8) +: 4] = 4'(spread ? position % num_streams : random_below(num_streams));
          touched = 1'b1;
        end
      if (touched)
        map_write(index, value);
    end
  endtask

  task automatic random_traffic_knobs();
    controller_mode = CONTROLLER_RANDOM;
    request_auto = 1'b1;
    request_round_robin = 1'b0;
    request_stall_percent = 20;
    return_stall_percent = 10;
    bypass_percent = 10;
    delay_min = 1;
    delay_max = 80;
    release_mode = RELEASE_RANDOM;
    release_percent = 70;
  endtask

  task automatic workload_phase(string name, int length, int warm_up, output real gbps);
    longint start;
    real backlog_start;
    real backlog_end;
    int average;
    // A long phase averages the backlog over a tenth of its window at each end, since the ports' queues
    // wander over a few tens of lines for thousands of cycles.
    average = length - warm_up > 20 * BACKLOG_AVERAGE ? (length - warm_up) * LONG_AVERAGE_PERCENT / 100 : BACKLOG_AVERAGE;
    start = cycle;
    window_start = start + warm_up;
    window_end = start + length;
    window_releases = 0;
    window_request_stalls = 0;
    window_request_full = 0;
    window_return_stalls = 0;
    window_return_idle = 0;
    window_release_idle = 0;
    wait_cycles(warm_up + 1);
    backlog_start = 0.0;
    backlog_end = 0.0;
    for (int position = 0; position < length - warm_up; position++) begin
      if (position < average)
        backlog_start += channel_backlog() / average;
      if (position >= length - warm_up - average)
        backlog_end += channel_backlog() / average;
      @(posedge clk);
    end
    gbps = 64.0 * window_releases / (real'(window_end - window_start) * period_ns);
    $display("workload %s: %0d lines released in %0d cycles, %0.2f GB/s", name, window_releases,
             window_end - window_start, gbps);
    $display("workload %s: request stalls %0d (%0d on a slot waiting for data), return stalls %0d, return ports idle %0d, release port idle %0d cycles, %0d lines outstanding",
             name, window_request_stalls, window_request_full, window_return_stalls, window_return_idle,
             window_release_idle, live_count);
    if (channel_paced) begin
      $display("workload %s: channel backlog %0.1f lines over the window's first %0d cycles, %0.1f over its last", name,
               backlog_start, average, backlog_end);
      if (backlog_end - backlog_start > BACKLOG_LIMIT)
        fail($sformatf("workload %s: the block fell %0.1f lines behind the channel in %0d cycles", name,
                       backlog_end - backlog_start, window_end - window_start - average));
      // The channel's requests come no faster than the block can take them, so none may wait for a slot.
      if (window_request_full > 0)
        fail($sformatf("workload %s: requests waited %0d cycles for a slot that still waited for its data", name,
                       window_request_full));
    end
  endtask

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    return -1;
  endfunction

  // Requesters 0 to count - 1 on streams 0 to count - 1
  task automatic map_requesters_in_order(int count);
    for (int index = 0; 8 * index < count; index++) begin
      bit [31:0] value;
      value = map_value(index);
      for (int field = 0; field < 8 && 8 * index + field < count; field++)
        value[4 * field +: 4] = 4'(8 * index + field);
      map_write(index, value);
    end
  endtask

  // Row-hit runs from interleaved requesters, one block of count x (BLOCK_REQUESTS / count) requests at a
  // time. The n-th request comes from requester n mod count, so each requester's slots are count apart.
  task automatic block_phase(int count, bit paced, int length, int warm_up, output real gbps);
    block_lines = count * (BLOCK_REQUESTS / count);
    requester_list.delete();
    for (int requester = 0; requester < count; requester++)
      requester_list.push_back(6'(requester));
    requester_turn = 0;
    request_round_robin = 1'b1;
    request_stall_percent = 0;
    request_auto = 1'b1;
    bypass_percent = 0;
    release_mode = RELEASE_HIGH;
    request_credit = 0;
    channel_paced = paced;
    controller_mode = CONTROLLER_BLOCKS;
    window_flush = 1'b1;
    if (paced)
      workload_phase($sformatf("%0d requesters at the channel's rate", count), length, warm_up, gbps);
    else
      workload_phase($sformatf("%0d requesters fully loaded", count), length, warm_up, gbps);
  endtask

  // TESTS
  task automatic test_workload();
    real row_hit_gbps;
    real mixed_gbps;
    real block_gbps;
    real lowest_gbps;
    longint steady_start;
    bit [5:0] mixed_list [$];
    int block_counts [$];
    power_up(1'b0);
    traffic_requesters(12, 1'b1);
    mixed_list = requester_list;
    map_requester(4, 0);
    map_requester(13, 1);
    map_requester(22, 2);
    map_requester(47, 3);
    bypass_enable_write(1'b1);
    wait_request_ready(700);

    // interleaved row-hit runs
    requester_list = '{6'd4, 6'd13, 6'd22, 6'd47};
    request_round_robin = 1'b1;
    request_auto = 1'b1;
    bypass_percent = 0;
    controller_mode = CONTROLLER_WINDOW;
    window_size = 32;
    window_latency = 48;
    window_row_hits = 1'b1;
    release_mode = RELEASE_HIGH;
    steady_start = cycle + 800;
    workload_phase("row-hit runs", 3000, 800, row_hit_gbps);

    // random requesters over every stream with bypass
    requester_list = mixed_list;
    request_round_robin = 1'b0;
    bypass_percent = 10;
    window_size = 24;
    window_latency = 64;
    window_row_hits = 1'b0;
    workload_phase("mixed streams", 3000, 800, mixed_gbps);
    $display("FIGURE steady_start_ns %0d", longint'(real'(steady_start) * period_ns));
    $display("FIGURE steady_end_ns %0d", longint'(real'(cycle) * period_ns));
    lowest_gbps = row_hit_gbps < mixed_gbps ? row_hit_gbps : mixed_gbps;
    if (row_hit_gbps < MIN_RELEASE_GBPS || mixed_gbps < MIN_RELEASE_GBPS)
      fail($sformatf("release rate %0.2f GB/s (row-hit runs) and %0.2f GB/s (mixed), the specification asks %0.1f",
                     row_hit_gbps, mixed_gbps, MIN_RELEASE_GBPS));

    // row-hit blocks from 3, 5 and 6 requesters, and from 12 where there are 12 streams
    block_counts = '{3, 5, 6};
    if (num_streams >= 12)
      block_counts.push_back(12);
    map_requesters_in_order(num_streams);
    foreach (block_counts[position]) begin
      block_phase(block_counts[position], 1'b0, LOADED_CYCLES, BLOCK_WARM_UP, block_gbps);
      if (block_gbps < MIN_RELEASE_GBPS)
        fail($sformatf("release rate %0.2f GB/s with row-hit blocks from %0d requesters, the specification asks %0.1f",
                       block_gbps, block_counts[position], MIN_RELEASE_GBPS));
      if (block_gbps < lowest_gbps)
        lowest_gbps = block_gbps;
    end

    // the same blocks paced by the channel, each sector on a random port, each from an empty block, and from 8
    // and 9 requesters where there are 12 streams
    if (num_streams >= 12) begin
      block_counts.push_back(8);
      block_counts.push_back(9);
    end
    foreach (block_counts[position]) begin
      stop_traffic();
      wait_released(2000);
      block_phase(block_counts[position], 1'b1, PACED_CYCLES, BLOCK_WARM_UP, block_gbps);
    end

    // Long paced phases, given by +paced_cycles and +paced_counts: a shortfall of 0.1% shows within about
    // 240,000 cycles. Their figures enter release_gbps.
    foreach (paced_counts[position]) begin
      int count;
      count = hex_digit(paced_counts[position]);
      if (count < 2 || count > num_streams) begin
        fail($sformatf("+paced_counts=%s asks %0d requesters, with %0d streams", paced_counts, count, num_streams));
        continue;
      end
      stop_traffic();
      wait_released(2000);
      block_phase(count, 1'b1, paced_cycles + LONG_WARM_UP, LONG_WARM_UP, block_gbps);
      if (block_gbps < MIN_RELEASE_GBPS)
        fail($sformatf("release rate %0.2f GB/s with row-hit blocks from %0d requesters at the channel's rate, the specification asks %0.1f",
                       block_gbps, count, MIN_RELEASE_GBPS));
      if (block_gbps < lowest_gbps)
        lowest_gbps = block_gbps;
    end
    channel_paced = 1'b0;
    $display("FIGURE release_gbps %0.2f", lowest_gbps);

    stop_traffic();
    wait_released(2000);
    counters_expect("after the workload");
    status_expect("after the workload", 0);
  endtask

  // One request, then its two sectors in the given pattern; the line must leave alone.
  task automatic lone_line(int requester, bit bypass, int pattern, int delay);
    request_t request;
    return_t item;
    int index;
    request.requester = 6'(requester);
    request.bypass = bypass;
    request.expect_slot = -1;
    request.not_before = 0;
    request.tag = -1;
    index = allocations;
    request_queue.push_back(request);
    wait_requests_done();
    item.line = index;
    item.tag = -1;
    item.slot = lines[index % RECORDS].slot;
    item.own_data = 1'b1;
    item.data = '0;
    item.outcome = EXPECT_ACCEPT;
    item.not_before = lines[index % RECORDS].accept_cycle + 1 + delay;
    case (pattern)
      0: begin
        item.sector = 1'b0;
        return_directed[0].push_back(item);
        item.sector = 1'b1;
        return_directed[1].push_back(item);
      end
      1: begin
        item.sector = 1'b0;
        return_directed[1].push_back(item);
        item.sector = 1'b1;
        item.not_before++;
        return_directed[1].push_back(item);
      end
      2: begin
        item.sector = 1'b1;
        return_directed[0].push_back(item);
        item.sector = 1'b0;
        item.not_before += 5;
        return_directed[1].push_back(item);
      end
      default: begin
        item.sector = 1'b1;
        return_directed[1].push_back(item);
        item.sector = 1'b0;
        item.not_before += 2;
        return_directed[0].push_back(item);
      end
    endcase
    wait_returns_done();
    wait_released(40);
  endtask

  // Slot 2k is read in the cycle in which the header of slot 2k+1, taken the cycle before, is written, and
  // requests follow every cycle. The offset sweeps the request stream around that cycle.
  task automatic header_word_collision();
    for (int offset = -2; offset <= 2; offset++) begin
      request_t request;
      return_t item;
      int first;
      longint base;
      if (pointer_model % 2 == 1)
        lone_line(1, 1'b0, 0, 0);
      request_one(1, 1'b0, first);
      return_directed[0].push_back(line_return(first, 1'b0));
      wait_returns_done();
      base = cycle + 6;
      item = line_return(first, 1'b1);
      item.not_before = base;
      return_directed[1].push_back(item);
      request.requester = 6'd1;
      request.bypass = 1'b0;
      request.expect_slot = -1;
      request.not_before = base + 2 + offset;
      request.tag = -1;
      repeat (6)
        request_queue.push_back(request);
      wait_requests_done();
      for (int index = first + 1; index <= first + 6; index++)
        return_line(index);
      wait_released(100);
    end
  endtask

  task automatic test_latency();
    power_up(1'b0);
    map_requester(1, 0);
    map_requester(2, 1);
    wait_request_ready(700);
    release_mode = RELEASE_HIGH;
    measure_latency = 1'b1;
    for (int line = 0; line < 24; line++)
      lone_line(line % 3 == 2 ? 2 : 1, 1'b0, line % 4, line < 4 ? 0 : random_below(30));
    bypass_enable_write(1'b1);
    for (int line = 0; line < 8; line++)
      lone_line(2, 1'b1, line % 4, random_below(10));
    lone_line(1, 1'b0, 0, 200);
    measure_latency = 1'b0;
    header_word_collision();
    if (latency_lines == 0)
      fail("no line measured for the release latency");
    $display("FIGURE release_latency_cycles %0d", latency_max);
    counters_expect("after the lone lines");
  endtask

  task automatic test_idle();
    power_up(1'b0);
    map_requester(3, 2);
    wait_request_ready(700);
    release_mode = RELEASE_HIGH;
    wait_cycles(4);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    idle_watch = 1'b1;
    wait_cycles(3000);
    idle_watch = 1'b0;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // the first sectors and lines after idle
    measure_latency = 1'b1;
    lone_line(3, 1'b0, 0, 0);
    measure_latency = 1'b0;
    requester_list = '{6'd3};
    controller_mode = CONTROLLER_RANDOM;
    delay_min = 1;
    delay_max = 12;
    request_budget = 7;
    request_auto = 1'b1;
    wait_cycles(60);
    stop_traffic();
    wait_released(300);
    counters_expect("after idle");
    status_expect("after idle", 0);
  endtask

  // GENERATED CASES
  localparam int CASE_WORDS = 16384;
  bit [31:0] case_words [CASE_WORDS];

  task automatic run_generated_cases();
    int position;
    int case_count;
    int lines_in_case;
    bit timed;
    longint timed_base;
    int timed_settle;
    for (int word = 0; word < CASE_WORDS; word++)
      case_words[word] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/order.hex", case_words);
    if (case_words[0][31:28] != 4'hD) begin
      fail("tests/cases/order.hex is missing or does not start with a case");
      return;
    end
    position = 0;
    case_count = 0;
    lines_in_case = 0;
    timed = 1'b0;
    timed_base = 0;
    timed_settle = 0;
    forever begin
      bit [31:0] word;
      word = case_words[position];
      position++;
      if (timed && !(word[31:28] inside {4'h9, 4'hA})) begin
        wait_requests_done();
        wait_returns_done();
        wait_cycles(timed_settle);
        timed = 1'b0;
      end
      case (word[31:28])
        4'h1: begin
          bit [31:0] value;
          value = case_words[position];
          position++;
          for (int field = 0; field < 8; field++)
            if (value[4 * field +: 4] == 4'hF)
              value[4 * field +: 4] = 4'(num_streams - 1);
          wait_requests_done();
          map_write(word[2:0], value);
        end
        4'h2: begin
          wait_requests_done();
          bypass_enable_write(word[0]);
        end
        4'h3, 4'h9: begin
          request_t request;
          request.requester = word[13:8];
          request.bypass = word[16];
          request.expect_slot = word[7:0];
          request.not_before = word[31:28] == 4'h9 ? timed_base + word[27:20] : 0;
          request.tag = lines_in_case;
          lines_in_case++;
          request_queue.push_back(request);
        end
        4'h4, 4'hA: begin
          return_t item;
          item.line = -1;
          item.tag = word[8:0];
          item.slot = '0;
          item.sector = word[12];
          item.own_data = 1'b1;
          item.data = '0;
          item.outcome = EXPECT_ACCEPT;
          item.not_before = word[31:28] == 4'hA ? timed_base + word[27:20] : 0;
          if (word[31:28] == 4'h4)
            wait_requests_done();
          return_directed[word[13]].push_back(item);
          if (word[31:28] == 4'h4) begin
            wait_returns_done();
            wait_cycles(word[27:16]);
          end
        end
        4'h5: begin
          wait_requests_done();
          release_mode = word[0] ? RELEASE_HIGH : RELEASE_LOW;
          wait_cycles(word[27:16]);
        end
        4'h7: ;
        4'h8: begin
          timed = 1'b1;
          timed_base = cycle + 4;
          timed_settle = word[15:0];
        end
        4'hB: begin
          burst_remaining = word[8:0];
          burst_last_cycle = -1;
        end
        4'hD: begin
          lines_in_case = 0;
          for (int line = 0; line < 512; line++)
            case_line[line] = -1;
          expect_order.delete();
          for (int scan = position; case_words[scan][31:28] != 4'hE && scan < CASE_WORDS; scan++)
            if (case_words[scan][31:28] == 4'h7)
              expect_order.push_back(case_words[scan][8:0]);
            else if (case_words[scan][31:28] == 4'h1)
              scan++;
          case_count++;
        end
        4'hE: begin
          wait_requests_done();
          wait_returns_done();
          wait_released(3000);
          if (expect_order.size() > 0)
            fail($sformatf("generated case %0d: %0d expected releases did not happen", case_count - 1,
                           expect_order.size()));
          if (burst_remaining > 0)
            fail($sformatf("generated case %0d: burst of releases cut short", case_count - 1));
          expect_order.delete();
          burst_remaining = 0;
        end
        4'hF: break;
        default: begin
          fail($sformatf("tests/cases/order.hex word %0d holds 0x%08h, not a command", position - 1, word));
          break;
        end
      endcase
    end
    note($sformatf("%0d generated cases run", case_count));
    if (case_count < 10)
      fail($sformatf("only %0d generated cases found", case_count));
  endtask

  task automatic test_order();
    power_up(1'b0);
    wait_request_ready(700);
    run_generated_cases();
    counters_expect("after the generated cases");

    // random traffic with map and bypass changes while lines are in flight
    traffic_requesters(16, 1'b0);
    random_traffic_knobs();
    bypass_percent = 15;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(700);
      bypass_enable_write(round % 2 == 0);
      map_requester(requester_list[random_below(requester_list.size())], random_below(num_streams));
      map_requester(requester_list[random_below(requester_list.size())], random_below(num_streams));
    end
    stop_traffic();
    wait_released(3000);
    counters_expect("after random traffic");
  endtask

  task automatic test_backpressure();
    power_up(1'b0);
    bypass_enable_write(1'b1);
    traffic_requesters(8, 1'b0);
    wait_request_ready(700);
    random_traffic_knobs();
    delay_max = 40;
    request_stall_percent = 0;
    release_mode = RELEASE_HIGH;
    wait_cycles(1200);
    release_mode = RELEASE_TOGGLE;
    wait_cycles(1200);
    release_mode = RELEASE_RANDOM;
    release_percent = 30;
    wait_cycles(1200);

    // held low until every slot is taken
    release_mode = RELEASE_LOW;
    wait_cycles(1500);
    if (live_count < SLOTS)
      fail($sformatf("only %0d lines outstanding after 1500 cycles with rel_ready low", live_count));
    status_expect("rel_ready held low", SLOTS);
    release_mode = RELEASE_HIGH;
    wait_cycles(600);
    release_mode = RELEASE_RANDOM;
    release_percent = 90;
    wait_cycles(600);
    stop_traffic();
    wait_released(3000);
    counters_expect("after backpressure");
    status_expect("after backpressure", 0);
  endtask

  function automatic return_t line_return(int index, bit sector);
    return_t item;
    item.line = index;
    item.tag = -1;
    item.slot = lines[index % RECORDS].slot;
    item.sector = sector;
    item.own_data = 1'b1;
    item.data = '0;
    item.not_before = 0;
    item.outcome = EXPECT_ACCEPT;
    return item;
  endfunction

  task automatic return_line(int index);
    return_directed[0].push_back(line_return(index, 1'b0));
    return_directed[1].push_back(line_return(index, 1'b1));
    wait_returns_done();
  endtask

  task automatic test_full();
    int first;
    int bypass_line;
    int waited;
    power_up(1'b0);
    map_requester(0, 0);
    map_requester(1, 1);
    map_requester(2, 2);
    bypass_enable_write(1'b1);
    wait_request_ready(700);

    // every slot taken back to back
    first = allocations;
    requester_list = '{6'd0, 6'd1, 6'd2};
    request_round_robin = 1'b1;
    bypass_percent = 10;
    controller_mode = CONTROLLER_OFF;
    release_mode = RELEASE_HIGH;
    request_budget = SLOTS;
    request_auto = 1'b1;
    waited = 0;
    while (request_budget > 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (request_budget > 0)
      fail($sformatf("only %0d of %0d requests taken into an empty block", SLOTS - request_budget, SLOTS));
    else if (waited > SLOTS + 16)
      fail($sformatf("%0d back-to-back requests took %0d cycles", SLOTS, waited));
    request_auto = 1'b0;
    request_budget = 1;
    request_auto = 1'b1;
    wait_cycles(100);
    if (request_budget != 1)
      fail("a request was taken with every slot in use");
    status_expect("every slot in use", SLOTS);

    // a bypass line leaves, the slot under the pointer stays in use
    bypass_line = -1;
    for (int index = first + 1; index < first + SLOTS; index++)
      if (lines[index % RECORDS].bypass && bypass_line < 0)
        bypass_line = index;
    if (bypass_line < 0)
      bypass_line = first + 1;
    return_line(bypass_line);
    return_line(first + 3);
    wait_cycles(40);
    if (request_budget != 1)
      fail("a request was taken while the slot under the pointer was in use");
    if (lines[bypass_line % RECORDS].bypass && lines[bypass_line % RECORDS].live)
      fail($sformatf("bypass %s not released with every slot in use", line_name(bypass_line)));
    status_expect("lines released around the slot under the pointer", live_count);

    // the oldest line leaves and its slot is taken again
    return_line(first);
    wait_cycles(20);
    if (request_budget != 0)
      fail("the freed slot under the pointer was not taken again");

    // drain at full occupancy with the slots refilled at once; headers of a shared word meet here
    request_budget = -1;
    controller_mode = CONTROLLER_RANDOM;
    for (int index = first + 1; index < allocations; index++)
      if (lines[index % RECORDS].live)
        for (int sector = 0; sector < 2; sector++)
          if (!lines[index % RECORDS].sector_in[sector]) begin
            pending_t pending;
            pending.line = index;
            pending.sector = sector[0];
            pending.earliest = cycle + 230 + (index - first) / 2;
            return_pool.push_back(pending);
          end
    delay_min = 200;
    delay_max = 260;
    wait_cycles(1500);
    release_mode = RELEASE_TOGGLE;
    wait_cycles(600);
    release_mode = RELEASE_HIGH;
    stop_traffic();
    wait_released(3000);
    counters_expect("after the full-occupancy drain");
    status_expect("after the full-occupancy drain", 0);
  endtask

  // RESET TESTS
  task automatic read_across_rst(input real offset, input bit [31:0] previous_value);
    fork
      begin
        bit [31:0] read_value;
        register_access(1'b0, ADDRESS_STREAM_MAP + 8'd28, '0, read_value, 200);
        if (read_value != previous_value && read_value != 0)
          fail($sformatf("read across rst_n returned 0x%08h, expected 0x%08h from before or 0 from after", read_value,
                         previous_value));
      end
      begin
        #(offset);
        rst_assert(0.4);
        wait_cycles(12);
        rst_release(0.6);
      end
    join
  endtask

  task automatic test_reset_rst();
    bit [31:0] value;
    bit [31:0] map7;
    bit [11:0] status;
    int reset_cycles [$];
    longint taken_cycle;
    power_up(1'b0);
    map7 = 32'h0123_4501;
    map_write(7, map7);
    traffic_requesters(10, 1'b0);
    wait_request_ready(700);
    random_traffic_knobs();
    delay_min = 20;
    delay_max = 200;

    // rst_n in mid-traffic and in mid-access, at three points of the access
    for (int trial = 0; trial < 3; trial++) begin
      wait_cycles(900);
      read_across_rst(2.0 + 11.0 * trial, map7);
      register_write(ADDRESS_STREAM_MAP + 8'd28, map7);
      map_apply(7, map7);
      traffic_requesters(10, 1'b0);
      wait_request_ready(700);
      wait_cycles(300);
      request_auto = 1'b0;
      return_pause = 1'b1;
      release_mode = RELEASE_LOW;
      wait_requests_done();
      wait_cycles(20);
      if (expect_free_slot == 0)
        fail("no sector from before rst_n arrived in the drain window");
      register_read(ADDRESS_STATUS, value);
      if (!value[1])
        fail("STATUS.return_to_free_slot not set after returns in the drain window");
      counters_expect($sformatf("rst_n trial %0d", trial));
      return_pause = 1'b0;
      release_mode = RELEASE_RANDOM;
      request_auto = 1'b1;
    end

    // accesses raised during rst_n wait for its end
    wait_cycles(200);
    rst_assert(0.3);
    fork
      begin
        bit [31:0] read_value;
        register_access(1'b0, ADDRESS_STREAM_MAP + 8'd28, '0, read_value, 200);
        if (read_value != 0)
          fail($sformatf("read raised during rst_n returned 0x%08h, expected the reset value 0", read_value));
      end
      begin
        wait_cycles(40);
        if (reg_ack)
          fail("reg_ack rose for an access raised during rst_n before rst_n ended");
        rst_release(0.5);
      end
    join
    rst_assert(0.7);
    fork
      register_access(1'b1, ADDRESS_STREAM_MAP + 8'd24, 32'h0000_0321, value, 200);
      begin
        wait_cycles(40);
        rst_release(0.2);
      end
    join
    map_apply(6, 32'h0000_0321);
    register_expect(ADDRESS_STREAM_MAP + 8'd24, 32'h0000_0321, "write raised during rst_n");
    traffic_requesters(10, 1'b0);
    wait_request_ready(700);

    // starts given during rst_n from an idle TAP
    stop_traffic();
    wait_released(2000);
    reset_cycles = '{2, 3, 8, 20, 40};
    starts_in_reset("idle TAP", 1'b1, reset_cycles);

    // rst_n stops a running memory BIST run
    hold_allowed = 1'b1;
    mbist_start();
    wait_cycles(300);
    if (req_ready)
      fail("req_ready high 300 cycles after a memory BIST start");
    rst_assert(0.5);
    wait_cycles(10);
    rst_release(0.5);
    mbist_status(status);
    if (status[2:0] != 3'b000)
      fail($sformatf("MBIST_STATUS 0x%03h after rst_n stopped a run, expected running, done and pass 0", status));
    wait_request_ready(700);

    // the next start runs, and rst_n stops it again
    hold_allowed = 1'b1;
    mbist_start();
    mbist_taken("start after rst_n stopped a run", taken_cycle);
    rst_assert(0.5);
    wait_cycles(10);
    rst_release(0.5);
    wait_request_ready(700);
    request_auto = 1'b1;
    wait_cycles(400);
    stop_traffic();
    wait_released(3000);
    counters_expect("after the rst_n trials");
  endtask

  task automatic test_reset_cfg();
    bit [31:0] map7;
    bit [31:0] map0;
    power_up(1'b0);
    map7 = 32'h0000_0000;
    traffic_requesters(10, 1'b0);
    map0 = map_value(0);
    wait_request_ready(700);
    random_traffic_knobs();

    for (int trial = 0; trial < 8; trial++) begin
      bit [31:0] value;
      bit [31:0] written;
      bit held;
      bit acknowledged;
      wait_cycles(150);
      held = trial % 2 == 1;
      written = {12'h0, 4'(trial), 8'h0, 4'h5, 4'h0, 4'(trial % 6)};
      for (int field = 0; field < 8; field++)
        if (int'(written[4 * field +: 4]) >= num_streams)
          written[4 * field +: 4] = 4'(num_streams - 1);

      // a write cut by cfg_rst_n, early in the first trials and with reg_ack high in the later ones
      cfg_drive_point();
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDRESS_STREAM_MAP + 8'd28;
      reg_wdata = written;
      register_busy = 1'b1;
      if (trial < 4)
        repeat (trial) @(posedge cfg_clk);
      else begin
        int waited;
        waited = 0;
        while (!reg_ack && waited < REGISTER_ACK_CYCLES) begin
          cfg_sample_point();
          waited++;
        end
        if (!reg_ack)
          fail($sformatf("no reg_ack %0d cfg_clk cycles after reg_req rose", waited));
        repeat (trial - 4) @(posedge cfg_clk);
      end
      #(1.7);
      acknowledged = reg_ack;
      cfg_rst_n = 1'b0;
      #0.001;
      if (reg_ack)
        fail("reg_ack did not fall at once with cfg_rst_n");
      if (trial >= 4 && !acknowledged)
        fail("reg_ack fell before cfg_rst_n while reg_req was still high");
      register_busy = 1'b0;
      @(posedge cfg_clk);
      #(1.0);
      if (!held)
        reg_req = 1'b0;
      repeat (4) @(posedge cfg_clk);
      #(2.2);
      cfg_rst_n = 1'b1;

      // reg_req held through the reset is served as a new access once the cfg side is out of reset
      if (held) begin
        int waited;
        register_busy = 1'b1;
        waited = 0;
        while (!reg_ack && waited < 40) begin
          cfg_sample_point();
          waited++;
        end
        if (waited >= 40)
          fail("reg_req held through cfg_rst_n was not served");
        cfg_drive_point();
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack && waited < 40) begin
          cfg_sample_point();
          waited++;
        end
        register_busy = 1'b0;
      end

      // the first access after cfg_rst_n
      register_access(1'b0, ADDRESS_STREAM_MAP + 8'd28, '0, value, 40);
      if (held && value != written)
        fail($sformatf("write held through cfg_rst_n: STREAM_MAP7 reads 0x%08h, expected 0x%08h", value, written));
      else if (value != map7 && value != written)
        fail($sformatf("write abandoned by cfg_rst_n: STREAM_MAP7 reads 0x%08h, expected 0x%08h or 0x%08h", value,
                       map7, written));
      map7 = value;
      map_apply(7, value);
    end
    register_expect(ADDRESS_STREAM_MAP, map0, "STREAM_MAP0 across cfg_rst_n");
    stop_traffic();
    wait_released(3000);
    counters_expect("after the cfg_rst_n trials");
    controller_mode = CONTROLLER_OFF;
    scan_mode_trials();
  endtask

  // SCAN MODE
  // An ID read is raised while cfg_rst_n is asserted; the result is the number of cfg_clk edges from the
  // release of cfg_rst_n to reg_ack.
  task automatic held_access_edges(output int edges);
    @(posedge cfg_clk);
    #(1.3);
    cfg_rst_n = 1'b0;
    #0.001;
    if (reg_ack)
      fail("reg_ack did not fall at once with cfg_rst_n");
    cfg_drive_point();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_wdata = '0;
    register_busy = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #(2.2);
    cfg_rst_n = 1'b1;
    edges = 0;
    while (!reg_ack && edges < 40) begin
      cfg_sample_point();
      edges++;
    end
    if (!reg_ack)
      fail("ID read raised during cfg_rst_n was not served");
    else if (reg_rdata != {24'h524F01, 4'h0, 4'(num_streams)})
      fail($sformatf("ID read raised during cfg_rst_n returned 0x%08h", reg_rdata));
    cfg_drive_point();
    reg_req = 1'b0;
    while (reg_ack)
      cfg_sample_point();
    register_busy = 1'b0;
  endtask

  // scan_mode is held with scan_en low. Macro read data becomes the test-point bits and both resets
  // act from their pins, without the two synchronizer edges.
  task automatic scan_mode_trials();
    int functional_edges;
    int scan_edges;
    int index;
    held_access_edges(functional_edges);
    @(posedge clk);
    #(drive_delay);
    scan_mode = 1'b1;

    // register port
    register_expect(ADDRESS_ID, {24'h524F01, 4'h0, 4'(num_streams)}, "ID in scan_mode");
    register_write(ADDRESS_STREAM_MAP + 8'd24, 32'h0000_0210);
    map_apply(6, 32'h0000_0210);
    register_expect(ADDRESS_STREAM_MAP + 8'd24, 32'h0000_0210, "STREAM_MAP6 written in scan_mode");
    held_access_edges(scan_edges);
    note($sformatf("access held through cfg_rst_n: reg_ack %0d cfg_clk edges after the release, %0d in scan_mode",
                   functional_edges, scan_edges));
    if (scan_edges >= functional_edges)
      fail($sformatf("access held through cfg_rst_n acknowledged %0d cfg_clk edges after the release in scan_mode and %0d in functional mode, the bypass saves the synchronizer",
                     scan_edges, functional_edges));

    // lines read through the test points
    release_mode = RELEASE_HIGH;
    scan_read = 1'b1;
    scan_header_values = '0;
    scan_lines = 0;
    for (int line = 0; line < 8; line++) begin
      request_one(49, 1'b0, index);
      return_line(index);
      wait_released(40);
    end
    scan_read = 1'b0;
    if (scan_lines != 8)
      fail($sformatf("scan_mode: %0d of 8 lines released", scan_lines));
    if (scan_header_values != 2'b11)
      fail($sformatf("scan_mode: every header over 8 slots read the same test-point value %0d", scan_header_values[1]));

    // rst_n from its pin
    rst_assert(0.4);
    wait_cycles(6);
    rst_release(0.5);
    wait_request_ready(700);
    @(posedge clk);
    #(drive_delay);
    scan_mode = 1'b0;
    lone_line(49, 1'b0, 0, 0);
    counters_expect("after scan_mode");
  endtask

  // All four handshake outputs low within RUN_START_LIMIT cycles: the run owns the macros.
  task automatic mbist_taken(input string what, output longint taken_cycle);
    int waited;
    waited = 0;
    while ((req_ready || ret0_ready || ret1_ready || rel_valid) && waited < RUN_START_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    taken_cycle = cycle;
    if (waited >= RUN_START_LIMIT)
      fail($sformatf("%s: no memory BIST run took the ports within %0d cycles of the start", what, RUN_START_LIMIT));
    else
      core_lost();
  endtask

  function automatic bit [11:0] mbist_result();
    return hdr_stuck ? {1'b1, 8'h00, 3'b100} : 12'b0000_0000_0101;
  endfunction

  // Reset asserted, MBIST_CONTROL updated with a 1, and rst_n released after the k-th clk edge that follows the
  // falling tck edge in Update-DR. The start is lost, so the return ports rise as after any rst_n and stay up.
  task automatic start_in_reset(int k);
    bit [63:0] ignored;
    int waited;
    rst_assert(0.5);
    wait_cycles(4);
    tap_scan(1'b0, 5, 64'b11001, 64'b01000, ignored);
    fork
      begin
        bit [63:0] unused;
        tap_scan(1'b0, 1, 64'b0, 64'b0, unused);
      end
    join_none
    @(negedge tck);
    repeat (k - 1) @(posedge clk);
    rst_release(0.5);
    waited = 0;
    while (!(ret0_ready && ret1_ready) && waited < 8) begin
      @(posedge clk);
      waited++;
    end
    if (!(ret0_ready && ret1_ready)) begin
      fail($sformatf("start given during rst_n, rst_n released %0d cycles after its Update-DR: return ports not up 8 cycles after the release",
                     k));
      return;
    end
    for (int edge_count = 0; edge_count < 2 * RUN_START_LIMIT; edge_count++) begin
      @(posedge clk);
      #(SAMPLE_LEAD);
      if (!ret0_ready || !ret1_ready || req_ready) begin
        fail($sformatf("start given during rst_n, rst_n released %0d cycles after its Update-DR: ports fell %0d cycles after the release as at a memory BIST run",
                       k, waited + edge_count + 1));
        break;
      end
    end
  endtask

  // Starts given during rst_n for each k, then MBIST_STATUS must read 0. From an idle TAP, each start follows
  // a Test-Logic-Reset.
  task automatic starts_in_reset(string what, bit from_idle, int cycles_list [$]);
    bit [11:0] status;
    tap_instruction(IR_MBIST_CONTROL);
    foreach (cycles_list[position]) begin
      if (from_idle && position > 0) begin
        tap_reset_by_tms();
        tap_instruction(IR_MBIST_CONTROL);
      end
      start_in_reset(cycles_list[position]);
    end
    mbist_status(status);
    if (status != 0)
      fail($sformatf("%s: MBIST_STATUS 0x%03h after starts given during rst_n, expected 0", what, status));
    wait_request_ready(700);
  endtask

  task automatic mbist_ports_back();
    int waited;
    waited = 0;
    while (hold_allowed && waited < MBIST_CYCLES + 2000) begin
      @(posedge clk);
      waited++;
    end
    if (hold_allowed) begin
      fail("return ports did not come back after the memory BIST run");
      hold_allowed = 1'b0;
    end
  endtask

  task automatic test_reset_trst();
    bit [11:0] status;
    longint taken_cycle;
    power_up(1'b1);
    tap_release_and_read("power-up");
    traffic_requesters(10, 1'b0);
    wait_request_ready(700);
    random_traffic_knobs();
    wait_cycles(300);

    // in Shift-DR of MBIST_CONTROL with a 1 shifted in, before its update
    begin
      bit ignored;
      tap_instruction(IR_MBIST_CONTROL);
      tap_steps(16'b001, 3);
      tap_step(1'b0, 1'b1, ignored);
      @(posedge tck);
      #(6.3);
      trst_n = 1'b0;
      #0.001;
      if (tdo !== 1'b0)
        fail("tdo not 0 at once with trst_n");
      tms = 1'b1;
      repeat (5) @(posedge tck);
      tap_release_and_read("after trst_n in Shift-DR of MBIST_CONTROL");
    end
    wait_cycles(200);

    // in Shift-IR
    begin
      bit ignored;
      tap_steps(16'b0011, 4);
      tap_step(1'b0, 1'b0, ignored);
      tap_step(1'b0, 1'b0, ignored);
      @(negedge tck);
      #(3.1);
      trst_n = 1'b0;
      tms = 1'b1;
      #0.001;
      if (tdo !== 1'b0)
        fail("tdo not 0 at once with trst_n");
      repeat (4) @(posedge tck);
      tap_release_and_read("after trst_n in Shift-IR");
    end
    mbist_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS 0x%03h with no run started, expected 0", status));
    stop_traffic();
    wait_released(2000);
    counters_expect("traffic across trst_n");

    // trst_n stops a running memory BIST run, lines outstanding are lost
    request_auto = 1'b1;
    return_pause = 1'b1;
    wait_cycles(200);
    request_auto = 1'b0;
    wait_requests_done();
    hold_allowed = 1'b1;
    mbist_start();
    while (req_ready || ret0_ready || ret1_ready || rel_valid)
      @(posedge clk);
    core_lost();
    wait_cycles(400);
    @(posedge tck);
    #(4.0);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (4) @(posedge tck);
    release_trst_plain();
    mbist_ports_back();
    return_pause = 1'b0;
    mbist_status(status);
    if (status[2:0] != 3'b000)
      fail($sformatf("MBIST_STATUS 0x%03h after trst_n stopped a run, expected running, done and pass 0", status));
    wait_request_ready(800);
    request_auto = 1'b1;
    wait_cycles(600);
    stop_traffic();
    wait_released(3000);
    counters_expect("after the trst_n trials");

    // the next start runs, and trst_n stops it again
    hold_allowed = 1'b1;
    mbist_start();
    mbist_taken("start after Test-Logic-Reset stopped a run", taken_cycle);
    mbist_status(status);
    if (status != 12'h002)
      fail($sformatf("MBIST_STATUS 0x%03h during a run started after Test-Logic-Reset stopped one, expected 0x002", status));
    @(posedge tck);
    #(4.0);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (4) @(posedge tck);
    release_trst_plain();
    mbist_ports_back();
    wait_request_ready(800);
  endtask

  // REGISTER AND PROTOCOL ERROR TESTS
  function automatic return_t raw_return(int slot, bit sector, int outcome);
    return_t item;
    item.line = -1;
    item.tag = -1;
    item.slot = 8'(slot);
    item.sector = sector;
    item.own_data = 1'b0;
    item.data = random_sector();
    item.not_before = 0;
    item.outcome = outcome;
    return item;
  endfunction

  task automatic request_one(int requester, bit bypass, output int index);
    request_t request;
    request.requester = 6'(requester);
    request.bypass = bypass;
    request.expect_slot = -1;
    request.not_before = 0;
    request.tag = -1;
    index = allocations;
    request_queue.push_back(request);
    wait_requests_done();
  endtask

  task automatic expect_not_released(int index, string what);
    wait_cycles(20);
    if (!lines[index % RECORDS].live)
      fail($sformatf("%s: %s released too early", what, line_name(index)));
  endtask

  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] pattern;
    int line_a;
    int line_b;
    int line_c;
    int requests_before;
    bit [7:0] unmapped [11];
    power_up(1'b0);

    // reset values
    register_expect(ADDRESS_CONTROL, 0, "CONTROL reset");
    register_expect(ADDRESS_STATUS, 0, "STATUS reset");
    for (int index = 0; index < 8; index++)
      register_expect(ADDRESS_STREAM_MAP + 8'(4 * index), 0, "STREAM_MAP reset");
    for (int address = ADDRESS_COUNT_REQUESTS; address <= ADDRESS_COUNT_DUPLICATE; address += 4)
      register_expect(8'(address), 0, "counter reset");

    // control
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    register_expect(ADDRESS_CONTROL, 1, "CONTROL after writing ones");
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    register_expect(ADDRESS_CONTROL, 0, "CONTROL after writing bit 0 low");

    // stream map, written and refused
    for (int index = 0; index < 8; index++) begin
      pattern = '0;
      for (int field = 0; field < 8; field++)
        pattern[4 * field +: 4] = 4'((index + 3 * field) % num_streams);
      register_write(ADDRESS_STREAM_MAP + 8'(4 * index), pattern);
      map_apply(index, pattern);
    end
    for (int index = 0; index < 8; index++)
      register_expect(ADDRESS_STREAM_MAP + 8'(4 * index), map_value(index), "STREAM_MAP pattern");

    // A field left at 0 by the first pattern gets 1 here, so every field is seen to take a written value
    for (int index = 0; index < 8; index++) begin
      pattern = '0;
      for (int field = 0; field < 8; field++)
        pattern[4 * field +: 4] = 4'((index + 3 * field + 1) % num_streams);
      register_write(ADDRESS_STREAM_MAP + 8'(4 * index), pattern);
      map_apply(index, pattern);
    end
    for (int index = 0; index < 8; index++)
      register_expect(ADDRESS_STREAM_MAP + 8'(4 * index), map_value(index), "STREAM_MAP second pattern");
    register_expect(ADDRESS_STATUS, 0, "STATUS after valid map writes");
    pattern = map_value(2);
    pattern[3:0] = 4'(num_streams);
    pattern[7:4] = 4'hF;
    pattern[11:8] = 4'(num_streams - 1);
    pattern[15:12] = 4'((map_model[19] + 1) % num_streams);
    register_write(ADDRESS_STREAM_MAP + 8'd8, pattern);
    map_apply(2, pattern);
    register_expect(ADDRESS_STREAM_MAP + 8'd8, map_value(2), "STREAM_MAP2 with two refused fields");
    if (!expect_status[0])
      fail("bench model missed the refused fields");
    register_expect(ADDRESS_STATUS, 32'h1, "STATUS.map_refused after refused fields");
    pattern = map_value(6);
    pattern[3:0] = 4'h1;
    register_write(ADDRESS_STREAM_MAP + 8'd24, pattern);
    map_apply(6, pattern);
    register_expect(ADDRESS_STATUS, 32'h1, "STATUS.map_refused after a STREAM_MAP6 write with bit 0 set");
    register_write(ADDRESS_STATUS, 32'h6);
    register_expect(ADDRESS_STATUS, 32'h1, "STATUS.map_refused after writing 0 to it");
    register_write(ADDRESS_STATUS, 32'h1);
    expect_status[0] = 1'b0;
    register_expect(ADDRESS_STATUS, 0, "STATUS after clearing map_refused");

    // read-only registers and unmapped addresses, with CONTROL and the stream map holding nonzero values
    register_write(ADDRESS_ID, 32'h0);
    register_expect(ADDRESS_ID, {24'h524F01, 4'h0, 4'(num_streams)}, "ID after a write");
    register_write(ADDRESS_COUNT_REQUESTS, 32'h1234);
    register_write(ADDRESS_COUNT_FREE_SLOT, 32'h1234);
    register_write(ADDRESS_STATUS, 32'h01FF_0000);
    register_write(ADDRESS_CONTROL, 32'h1);
    unmapped = '{8'h0C, 8'h30, 8'h3C, 8'h50, 8'h80, 8'hFC, 8'h01, 8'h05, 8'h13, 8'h42, 8'h0A};
    foreach (unmapped[position]) begin
      bit [7:0] address;
      address = unmapped[position];
      register_expect(address, 0, $sformatf("unmapped address 0x%02h", address));
      register_write(address, 32'h0000_0000);
      register_write(address, 32'hFFFF_FFFF);
      register_expect(address, 0, $sformatf("unmapped address 0x%02h after writes", address));
    end
    register_expect(ADDRESS_CONTROL, 1, "CONTROL after unmapped writes");
    register_write(ADDRESS_CONTROL, 32'h0);
    register_expect(ADDRESS_STATUS, 0, "STATUS after unmapped writes");
    for (int index = 0; index < 8; index++)
      register_expect(ADDRESS_STREAM_MAP + 8'(4 * index), map_value(index), "STREAM_MAP after unmapped writes");
    counters_expect("after writes to read-only and unmapped addresses");

    // the map and bypass_enable act on allocation
    map_requester(40, 1);
    map_requester(41, 1);
    map_requester(42, 2);
    wait_request_ready(700);
    release_mode = RELEASE_HIGH;
    request_one(40, 1'b0, line_a);
    request_one(41, 1'b0, line_b);
    return_line(line_b);
    expect_not_released(line_b, "same stream");
    return_line(line_a);
    wait_released(40);
    map_requester(41, 2);
    request_one(40, 1'b0, line_a);
    request_one(41, 1'b0, line_b);
    return_line(line_b);
    wait_cycles(20);
    if (lines[line_b % RECORDS].live)
      fail($sformatf("%s not released after its requester moved to another stream", line_name(line_b)));
    return_line(line_a);
    wait_released(40);
    request_one(40, 1'b0, line_a);
    request_one(40, 1'b1, line_b);
    return_line(line_b);
    expect_not_released(line_b, "bypass requested while bypass_enable is 0");
    return_line(line_a);
    wait_released(40);
    bypass_enable_write(1'b1);
    register_expect(ADDRESS_CONTROL, 1, "CONTROL after enabling bypass");
    request_one(40, 1'b0, line_a);
    request_one(40, 1'b1, line_b);
    return_line(line_b);
    wait_cycles(20);
    if (lines[line_b % RECORDS].live)
      fail($sformatf("bypass %s not released ahead of its stream", line_name(line_b)));
    return_line(line_a);
    wait_released(40);

    // occupancy and counters
    for (int line = 0; line < 37; line++)
      request_one(42, 1'b0, line_c);
    status_expect("37 lines waiting for data", 37);
    for (int index = line_c - 36; index <= line_c; index++)
      return_line(index);
    wait_released(100);
    status_expect("after the 37 lines", 0);
    counters_expect("after directed lines");
    traffic_requesters(8, 1'b0);
    random_traffic_knobs();
    request_budget = 300;
    wait_cycles(200);
    requests_before = expect_requests;
    register_read(ADDRESS_COUNT_REQUESTS, value);
    if (value < requests_before || value > expect_requests)
      fail($sformatf("COUNT_REQUESTS read %0d during traffic, the bench counted %0d to %0d during the access", value,
                     requests_before, expect_requests));
    stop_traffic();
    wait_released(2000);
    counters_expect("after counted traffic");

    protocol_errors();
  endtask

  task automatic protocol_errors();
    int line_a;
    int line_b;
    int line_c;
    int free_slot;
    return_t item;
    bit [31:0] value;
    controller_mode = CONTROLLER_OFF;
    map_requester(50, 3);
    release_mode = RELEASE_HIGH;
    status_clear();

    // return to a slot that was never taken
    free_slot = (pointer_model + 100) % SLOTS;
    return_directed[0].push_back(raw_return(free_slot, 1'b0, EXPECT_FREE_SLOT));
    wait_returns_done();
    wait_cycles(20);
    if (rel_valid)
      fail("a return to a free slot produced a line");
    status_expect("return to a free slot", 0);
    counters_expect("return to a free slot");

    // return in the cycle of its own request, then the proper sectors
    begin
      request_t request;
      request.requester = 6'd50;
      request.bypass = 1'b0;
      request.expect_slot = -1;
      request.not_before = cycle + 6;
      request.tag = -1;
      line_a = allocations;
      item = raw_return(pointer_model, 1'b0, EXPECT_FREE_SLOT);
      item.not_before = cycle + 6;
      request_queue.push_back(request);
      return_directed[0].push_back(item);
      wait_requests_done();
      wait_returns_done();
      expect_not_released(line_a, "sector sent in its request's cycle");
      return_line(line_a);
      wait_released(40);
    end

    // second copy while the other sector is missing, the first copy stands
    request_one(50, 1'b0, line_a);
    return_directed[0].push_back(line_return(line_a, 1'b0));
    wait_returns_done();
    return_directed[1].push_back(raw_return(lines[line_a % RECORDS].slot, 1'b0, EXPECT_DUPLICATE));
    wait_returns_done();
    item = raw_return(lines[line_a % RECORDS].slot, 1'b0, EXPECT_DUPLICATE);
    return_directed[0].push_back(item);
    item.data = random_sector();
    return_directed[0].push_back(item);
    wait_returns_done();
    expect_not_released(line_a, "duplicates of sector 0");
    return_directed[1].push_back(line_return(line_a, 1'b1));
    wait_returns_done();
    wait_released(40);
    status_expect("duplicates before completion", 0);
    counters_expect("duplicates before completion");

    // the same sector on both ports in one cycle: port 0 is taken
    request_one(50, 1'b0, line_a);
    item = line_return(line_a, 1'b1);
    item.not_before = cycle + 3;
    return_directed[0].push_back(item);
    item = raw_return(lines[line_a % RECORDS].slot, 1'b1, EXPECT_DUPLICATE);
    item.not_before = cycle + 3;
    return_directed[1].push_back(item);
    wait_returns_done();
    expect_not_released(line_a, "one sector on both ports");
    return_line_sector(line_a, 1'b0, 0);
    wait_released(40);

    // both ports at once, on a free slot and on a sector already in
    free_slot = (pointer_model + 90) % SLOTS;
    item = raw_return(free_slot, 1'b1, EXPECT_FREE_SLOT);
    item.not_before = cycle + 3;
    return_directed[0].push_back(item);
    return_directed[1].push_back(item);
    wait_returns_done();
    request_one(50, 1'b0, line_a);
    return_line_sector(line_a, 1'b0, 1);
    item = raw_return(lines[line_a % RECORDS].slot, 1'b0, EXPECT_DUPLICATE);
    item.not_before = cycle + 3;
    return_directed[0].push_back(item);
    return_directed[1].push_back(item);
    wait_returns_done();
    expect_not_released(line_a, "sector already in, on both ports");
    return_line_sector(line_a, 1'b1, 0);
    wait_released(40);
    counters_expect("both ports at once");

    // duplicate for a complete line that waits behind an older line of its stream
    request_one(50, 1'b0, line_a);
    request_one(50, 1'b0, line_b);
    request_one(50, 1'b0, line_c);
    return_line(line_b);
    return_directed[0].push_back(raw_return(lines[line_b % RECORDS].slot, 1'b1, EXPECT_DUPLICATE));
    return_directed[1].push_back(raw_return(lines[line_b % RECORDS].slot, 1'b0, EXPECT_DUPLICATE));
    wait_returns_done();
    return_line(line_c);
    expect_not_released(line_b, "complete line behind an older one");
    return_line(line_a);
    wait_released(40);
    status_expect("duplicates of a complete line", 0);
    counters_expect("duplicates of a complete line");

    // a copy of the last sector a few cycles after the line completed: before its grant it is a duplicate,
    // from the cycle after its grant a return to a free slot
    for (int offset = 0; offset < 10; offset++) begin
      request_one(50, 1'b0, line_a);
      item = line_return(line_a, 1'b0);
      return_directed[0].push_back(item);
      wait_returns_done();
      item = line_return(line_a, 1'b1);
      item.not_before = cycle + 2;
      return_directed[1].push_back(item);
      item = raw_return(lines[line_a % RECORDS].slot, 1'b1, EXPECT_DROP);
      item.not_before = cycle + 3 + offset;
      return_directed[offset % 2].push_back(item);
      wait_returns_done();
      wait_released(40);
    end
    counters_expect("copies near the grant");

    // copy of a released line, then every slot taken again with normal traffic
    request_one(50, 1'b0, line_a);
    return_line(line_a);
    wait_released(40);
    return_directed[1].push_back(raw_return(lines[line_a % RECORDS].slot, 1'b0, EXPECT_FREE_SLOT));
    wait_returns_done();
    requester_list = '{6'd50, 6'd40, 6'd42};
    controller_mode = CONTROLLER_RANDOM;
    delay_min = 1;
    delay_max = 30;
    request_stall_percent = 0;
    request_budget = 2 * SLOTS;
    request_auto = 1'b1;
    while (request_budget > 0)
      @(posedge clk);
    stop_traffic();
    wait_released(2000);
    counters_expect("after the protocol errors");
    register_read(ADDRESS_STATUS, value);
    if (value[2:1] != 2'b11)
      fail($sformatf("STATUS 0x%08h after returns to free slots and duplicates, expected bits 1 and 2 set", value));
    register_write(ADDRESS_STATUS, 32'h2);
    register_read(ADDRESS_STATUS, value);
    if (value[2:1] != 2'b10)
      fail($sformatf("STATUS 0x%08h after clearing bit 1, expected bit 2 alone", value));
    status_clear();
    status_expect("after clearing the error bits", 0);
  endtask

  task automatic return_line_sector(int index, bit sector, int port);
    return_directed[port].push_back(line_return(index, sector));
    wait_returns_done();
  endtask

  // TAP AND MEMORY BIST
  // tms steps given as text, first step first
  function automatic bit [63:0] tms_steps(string steps);
    bit [63:0] bits;
    bits = '0;
    for (int step = 0; step < steps.len(); step++)
      bits[step] = steps[step] == "1";
    return bits;
  endfunction

  task automatic test_tap();
    bit [31:0] value;
    bit [31:0] shifted;
    bit [11:0] status;
    int polls;
    bit running_seen;
    int free_before;
    int sent;
    longint hold_start;
    bit [3:0] codes [4];
    int run_length;
    int second_offset;
    int waited;
    int reset_cycles [$];
    power_up(1'b1);
    tap_release_and_read("power-up");
    tap_read_idcode("IDCODE instruction");

    // bypass and unused codes
    codes = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b1110};
    foreach (codes[position]) begin
      bit [3:0] code;
      code = codes[position];
      tap_instruction(code);
      tap_data(17, 32'h0001_6A5B, shifted);
      if (shifted[0] != 1'b0 || shifted[16:1] != 16'h6A5B)
        fail($sformatf("instruction %b: 17 bits through the data register gave 0x%05h, expected BYPASS 0x%05h", code,
                       shifted[16:0], {16'h6A5B, 1'b0}));
    end
    tap_reset_by_tms();
    tap_data(32, 32'h0, value);
    if (value != IDCODE)
      fail($sformatf("Shift-DR after Test-Logic-Reset by tms reads 0x%08h, expected IDCODE", value));

    // pauses in the middle of a scan, and captures that go straight to Exit1
    begin
      bit [63:0] result;
      tap_scan(1'b0, 14, tms_steps("11000100100110"), '1, result);
      if ({result[11:10], result[5:4]} != 4'b0001)
        fail($sformatf("Capture-IR shifted out through Pause-IR as %b, expected 0001", {result[11:10], result[5:4]}));
      tap_data(17, 32'h0001_6A5B, shifted);
      if (shifted[0] != 1'b0 || shifted[16:1] != 16'h6A5B)
        fail($sformatf("BYPASS loaded through Pause-IR: 17 bits gave 0x%05h", shifted[16:0]));
      tap_scan(1'b0, 8, tms_steps("11010110"), '0, result);
      tap_scan(1'b0, 7, tms_steps("1010110"), '0, result);
      tap_scan(1'b0, 41, tms_steps("10000000000000000010010000000000000000110"), '0, result);
      if ({result[38:23], result[18:3]} != IDCODE)
        fail($sformatf("IDCODE read through Pause-DR after an empty instruction scan reads 0x%08h",
                       {result[38:23], result[18:3]}));
    end
    mbist_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS 0x%03h before any run, expected 0", status));
    tap_instruction(IR_MBIST_CONTROL);
    tap_data(1, 32'h0, value);
    wait_cycles(300);
    mbist_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS 0x%03h after a 0 was written to MBIST_CONTROL, expected 0", status));

    // lines outstanding when the run starts, some of them in the output queue
    map_requester(5, 1);
    map_requester(6, 2);
    wait_request_ready(700);
    requester_list = '{6'd5, 6'd6};
    controller_mode = CONTROLLER_RANDOM;
    delay_min = 1;
    delay_max = 10;
    request_budget = 8;
    request_auto = 1'b1;
    wait_cycles(60);
    stop_traffic();
    wait_released(100);
    release_mode = RELEASE_LOW;
    return_pause = 1'b1;
    request_budget = 8;
    request_auto = 1'b1;
    wait_cycles(30);
    request_auto = 1'b0;
    request_budget = -1;
    sent = 0;
    for (int record = 0; record < RECORDS && sent < 3; record++)
      if (lines[record].live) begin
        for (int sector = 0; sector < 2; sector++)
          foreach (return_pool[position])
            if (return_pool[position].line == lines[record].index && return_pool[position].sector == sector) begin
              return_directed[sector].push_back(line_return(lines[record].index, sector[0]));
              return_pool.delete(position);
              break;
            end
        sent++;
      end
    wait_returns_done();
    wait_cycles(20);
    if (!rel_valid)
      fail("no line waiting on the release port before the memory BIST run");
    counters_expect("before the memory BIST run");
    free_before = expect_free_slot;

    hold_allowed = 1'b1;
    mbist_start();
    polls = 0;
    running_seen = 1'b0;
    while (req_ready || ret0_ready || ret1_ready || rel_valid) begin
      @(posedge clk);
      polls++;
      if (polls > 2000) begin
        fail("ports still up 2000 cycles after the memory BIST start");
        break;
      end
    end
    hold_start = cycle;
    core_lost();
    return_pause = 1'b0;
    release_mode = RELEASE_HIGH;
    register_read(ADDRESS_STATUS, value);
    if (value[24:16] != 0)
      fail($sformatf("STATUS occupancy %0d during a memory BIST run, expected 0", value[24:16]));
    polls = 0;
    forever begin
      mbist_status(status);
      if (status[1])
        running_seen = 1'b1;
      if (!status[2] && (status[11:3] != 0 || status[0]))
        fail($sformatf("MBIST_STATUS 0x%03h shows fail or pass bits while done is 0", status));
      if (status[2] && status[1])
        fail($sformatf("MBIST_STATUS 0x%03h shows running with done", status));
      if (status[2] && !(ret0_ready && ret1_ready))
        fail("MBIST_STATUS shows done while the return ports are still held by the run");
      if (status[2])
        break;
      polls++;
      if (polls > 40) begin
        fail("memory BIST not done after 40 status polls");
        break;
      end
    end
    if (!running_seen)
      fail("MBIST_STATUS never showed running");
    if (hdr_stuck) begin
      if (status != {1'b1, 8'h00, 3'b100})
        fail($sformatf("MBIST_STATUS 0x%03h with header read bit %0d stuck, expected fail[8] alone, done 1, pass 0",
                       status, hdr_stuck_bit));
    end else if (status != 12'b0000_0000_0101)
      fail($sformatf("MBIST_STATUS 0x%03h, expected done and pass with no fail bit", status));
    $display("memory BIST: MBIST_STATUS 0x%03h after %0d polls", status, polls);

    // the ports come back as after rst_n, lost sectors are dropped in the drain window
    mbist_ports_back();
    $display("memory BIST held the ports for %0d cycles", ports_rise_cycle - hold_start);
    if (ports_rise_cycle - hold_start > MBIST_CYCLES)
      fail($sformatf("memory BIST held the ports for %0d cycles, a run ends within %0d", ports_rise_cycle - hold_start,
                     MBIST_CYCLES));
    wait_request_ready(800);
    if (expect_free_slot == free_before)
      fail("no lost sector was returned in the drain window after the memory BIST run");
    request_budget = 8;
    request_auto = 1'b1;
    wait_cycles(80);
    stop_traffic();
    wait_released(200);
    status_expect("after the memory BIST run", 0);
    counters_expect("after the memory BIST run");
    if (allocations > 32)
      fail("tap run used more than 32 allocations, txn bit 5 may meet the stuck header bit");

    // a start after a completed run runs, and a second start during that run changes nothing
    run_length = ports_rise_cycle - hold_start;
    hold_allowed = 1'b1;
    mbist_start();
    mbist_taken("start after a completed run", hold_start);
    second_offset = random_range(300, 1700);
    wait_cycles(second_offset);
    fork
      begin
        tap_data(1, 32'h1, value);
        if (value[0] != 1'b1)
          fail($sformatf("MBIST_CONTROL captured %0d during a run, expected running 1", value[0]));
        mbist_status(status);
        if (status != 12'h002)
          fail($sformatf("MBIST_STATUS 0x%03h after a start during a run, expected 0x002", status));
      end
      begin
        while (!(ret0_ready || ret1_ready) && cycle < hold_start + MBIST_CYCLES)
          @(posedge clk);
        if (cycle - hold_start < run_length - 4 || cycle - hold_start > run_length + 4)
          fail($sformatf("with a second start scanned in from cycle %0d of the run, the ports came back after %0d cycles, a run lasts %0d",
                         second_offset, cycle - hold_start, run_length));
        waited = 0;
        while (!req_ready && waited < DRAIN_LATEST) begin
          @(posedge clk);
          #(SAMPLE_LEAD);
          waited++;
          if (!ret0_ready || !ret1_ready) begin
            fail($sformatf("return ports fell again %0d cycles after the run ended, before req_ready rose", waited));
            hold_allowed = 1'b1;
            break;
          end
        end
      end
    join
    mbist_ports_back();
    mbist_status(status);
    if (status != mbist_result())
      fail($sformatf("MBIST_STATUS 0x%03h at the end of a run given a second start, expected 0x%03h", status,
                     mbist_result()));
    wait_request_ready(800);

    // starts given during rst_n over the completed run's standing request
    reset_cycles = '{2, 3, 9, 17, 25, 34, 50, 70, 90};
    starts_in_reset("after a completed run", 1'b0, reset_cycles);
  endtask

  // MAIN
  longint watchdog_cycles;

  initial begin : main
    #0.001;
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random64());
    case (test_name)
      "workload": watchdog_cycles = 40000 + longint'(paced_counts.len()) * (paced_cycles + LONG_WARM_UP + 4000);
      "order": watchdog_cycles = 60000;
      "tap": watchdog_cycles = 30000;
      default: watchdog_cycles = 20000;
    endcase
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "idle": test_idle();
      "order": test_order();
      "backpressure": test_backpressure();
      "full": test_full();
      "reset_rst": test_reset_rst();
      "reset_cfg": test_reset_cfg();
      "reset_trst": test_reset_trst();
      "regs": test_regs();
      "tap": test_tap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    if (live_count != 0)
      fail($sformatf("%0d lines outstanding at the end of the run", live_count));
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d requests, %0d sectors accepted, %0d lines released", test_name, allocations, accepted_sectors,
             released_total);
    if (register_ack_max > 0)
      $display("%s: reg_ack seen %0d to %0d cfg_clk cycles after reg_req rose", test_name, register_ack_min,
               register_ack_max);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $fatal(1, "kiviuq_rob_tb: %s failed", test_name);
    end
  end

  initial begin : watchdog
    #0.002;
    wait (cycle > 0);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, watchdog_cycles);
    $fatal(1, "kiviuq_rob_tb: watchdog");
  end

endmodule
