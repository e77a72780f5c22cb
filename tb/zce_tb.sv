// Zapateado-ZCE top-level testbench

module zce_tb;
  import zce_tb_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  real period_ns = 0.9416;
  real drive_ns = 0.2;

  // A held lite_clk stays high and resumes in its old phase
  logic lite_phase = 1'b0;
  bit   lite_clock_held = 1'b0;

  // Read-return links
  logic [3:0]   rtn_valid = '0;
  logic [3:0]   rtn_slot [NUM_LINKS];
  logic [8:0]   rtn_index [NUM_LINKS];
  logic [3:0]   rtn_error = '0;
  logic [127:0] rtn_data [NUM_LINKS];
  wire  [3:0]   rtn_credit;

  // Appends and descriptors
  logic         app_tvalid = 1'b0;
  logic [127:0] app_tdata = '0;
  logic         app_tlast = 1'b0;
  wire          app_tready;
  logic         desc_tvalid = 1'b0;
  logic [127:0] desc_tdata = '0;
  logic         desc_tlast = 1'b0;
  wire          desc_tready;

  // Read requests
  wire          rdreq_valid;
  wire  [63:0]  rdreq_data;
  wire          rdreq_active;
  logic         rdreq_ready = 1'b0;

  // Drains
  wire  [1:0]   drain_tvalid;
  wire  [127:0] drain_tdata [2];
  wire  [1:0]   drain_tlast;
  wire  [8:0]   drain_tuser [2];
  logic [1:0]   drain_tready = '0;

  // Test and scan
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          irq;

  // AXI4-Lite
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  zce_top dut (
    .rtn0_valid(rtn_valid[0]), .rtn0_slot(rtn_slot[0]), .rtn0_index(rtn_index[0]),
    .rtn0_error(rtn_error[0]), .rtn0_data(rtn_data[0]), .rtn0_credit(rtn_credit[0]),
    .rtn1_valid(rtn_valid[1]), .rtn1_slot(rtn_slot[1]), .rtn1_index(rtn_index[1]),
    .rtn1_error(rtn_error[1]), .rtn1_data(rtn_data[1]), .rtn1_credit(rtn_credit[1]),
    .rtn2_valid(rtn_valid[2]), .rtn2_slot(rtn_slot[2]), .rtn2_index(rtn_index[2]),
    .rtn2_error(rtn_error[2]), .rtn2_data(rtn_data[2]), .rtn2_credit(rtn_credit[2]),
    .rtn3_valid(rtn_valid[3]), .rtn3_slot(rtn_slot[3]), .rtn3_index(rtn_index[3]),
    .rtn3_error(rtn_error[3]), .rtn3_data(rtn_data[3]), .rtn3_credit(rtn_credit[3]),
    .app_tvalid(app_tvalid), .app_tdata(app_tdata), .app_tlast(app_tlast), .app_tready(app_tready),
    .desc_tvalid(desc_tvalid), .desc_tdata(desc_tdata), .desc_tlast(desc_tlast), .desc_tready(desc_tready),
    .rdreq_valid(rdreq_valid), .rdreq_data(rdreq_data), .rdreq_active(rdreq_active), .rdreq_ready(rdreq_ready),
    .drain0_tvalid(drain_tvalid[0]), .drain0_tdata(drain_tdata[0]), .drain0_tlast(drain_tlast[0]),
    .drain0_tuser(drain_tuser[0]), .drain0_tready(drain_tready[0]),
    .drain1_tvalid(drain_tvalid[1]), .drain1_tdata(drain_tdata[1]), .drain1_tlast(drain_tlast[1]),
    .drain1_tuser(drain_tuser[1]), .drain1_tready(drain_tready[1]),
    .clk(clk), .lite_clk(lite_clk), .rst_n(rst_n), .lite_rst_n(lite_rst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out), .irq(irq),
    .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready), .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr), .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp)
  );

  // Reporting
  string test_name = "smoke";
  int fail_count = 0;
  int cycle = 0;
  int lite_cycle = 0;
  int watchdog_cycles = 200000;
  bit bench_started = 1'b0;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= 80)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    else if (fail_count == 81)
      $display("BENCH FAIL more failures follow and are not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clock generation
  initial begin : clock_gen
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.9416;
    high_ns = period_ns / 2.0;
    low_ns = period_ns - high_ns;
    drive_ns = period_ns * 0.2;
    forever begin
      #(low_ns * 1ns);
      clk = 1'b1;
      lite_phase = ~lite_phase;
      lite_clk = lite_phase || lite_clock_held;
      #(high_ns * 1ns);
      clk = 1'b0;
    end
  end

  // Scoreboard types and state

  typedef struct {
    bit          valid;
    int          state;
    logic [59:0] start;
    int          capacity;
    int          wp;
    bit          shared;
  } zone_t;

  typedef struct {
    bit          is_copy;
    logic [15:0] tag;
    int          zone;
    int          range_base;
    int          range_count;
    int          blocks;
    logic [59:0] key_base;
    bit          header_last;
    int          shape;
    int          cut_block;
    int          cut_beat;
    bit          resolved;
    bit          recorded;
    bit          lost;
    int          status;
    logic [59:0] first_lba;
    int          read_base;
    int          read_count;
    int          read_matched;
    int          rewrite_before;
    zone_t       rewrite_entry;
    int          record_seq;
    int          seen_status;
    logic [59:0] seen_lba;
  } command_t;

  typedef struct {
    logic [59:0]  key;
    logic [59:0]  dest;
    int           command;
    int           defined_beats;
    bit           protection_defined;
    logic [15:0]  app_tag;
    bit           error_beat;
    bit           cut;
    int           corrupt_index;
    logic [127:0] corrupt_mask;
  } block_t;

  typedef struct {
    int          command;
    int          status;
    logic [59:0] lba;
  } record_t;

  typedef struct {
    int port;
    int zone;
    int order;
    int base;
    bit error;
    bit short_packet;
    int first_cycle;
    int last_cycle;
  } packet_t;

  zone_t       zones [256];
  block_t      zone_blocks [256][$];
  int          zone_started [256];
  int          zone_finished [256];

  command_t    commands [$];
  logic [59:0] range_lba [$];
  int          range_blocks [$];
  logic [59:0] read_pool [$];
  int          tag_command [int];
  int          copy_sequence [$];
  int          copy_read_pointer = 0;
  logic [59:0] reads_seen [$];
  logic [15:0] next_tag = 16'h0100;
  logic [31:0] append_serial = 0;
  logic [15:0] append_app_tag [logic [59:0]];
  int          submitted [$];
  record_t     records_read [$];
  bit          scoreboard_dirty = 1'b0;

  // Expected register side effects
  int          expected_seq = 0;
  int          last_recorded [2] = '{-1, -1};
  int          expected_stray = 0;
  int          expected_format = 0;
  int          expected_guard = 0;
  bit          guard_count_known = 1'b1;
  logic [4:0]  expected_irq_bits = '0;
  logic [4:0]  irq_unknown_bits = '0;

  // Back-end error injection, keyed by source LBA
  int           inject_corrupt_beat [logic [59:0]];
  logic [127:0] inject_corrupt_mask [logic [59:0]];
  int           inject_error_beat [logic [59:0]];

  // Host model

  logic [128:0] desc_queue [$];
  logic [128:0] app_queue [$];
  int  desc_gap_percent = 0;
  int  desc_stop_count = -1;
  int  app_gap_percent = 0;
  int  desc_accepted = 0;
  int  app_accepted = 0;
  bit  expect_desc_first = 1'b0;
  bit  expect_app_first = 1'b0;

  bit          n_desc_valid = 1'b0;
  logic [128:0] n_desc_beat = '0;
  bit          n_app_valid = 1'b0;
  logic [128:0] n_app_beat = '0;

  function automatic void host_edge();
    bit desc_taken = desc_tvalid && desc_tready;
    bit app_taken = app_tvalid && app_tready;

    // Retire accepted beats
    if (desc_taken && desc_queue.size() > 0) begin
      void'(desc_queue.pop_front());
      desc_accepted++;
    end
    if (app_taken && app_queue.size() > 0) begin
      void'(app_queue.pop_front());
      app_accepted++;
    end

    // Offer the next beats, holding any beat not yet taken
    if (desc_queue.size() == 0)
      n_desc_valid = 1'b0;
    else if (desc_tvalid && !desc_taken)
      n_desc_valid = 1'b1;
    else if (desc_stop_count >= 0 && desc_accepted >= desc_stop_count)
      n_desc_valid = 1'b0;
    else
      n_desc_valid = $urandom_range(99) >= desc_gap_percent;
    if (desc_queue.size() > 0)
      n_desc_beat = desc_queue[0];

    if (app_queue.size() == 0)
      n_app_valid = 1'b0;
    else if (app_tvalid && !app_taken)
      n_app_valid = 1'b1;
    else
      n_app_valid = $urandom_range(99) >= app_gap_percent;
    if (app_queue.size() > 0)
      n_app_beat = app_queue[0];
  endfunction

  // Flash back end

  typedef struct packed {
    logic         raw;
    logic [3:0]   slot;
    logic [8:0]   index;
    logic         error;
    logic [127:0] data;
  } link_beat_t;

  link_beat_t link_queue [NUM_LINKS][$];
  link_beat_t slow_queue [$];
  int  slow_interval = 8;
  int  slow_next_cycle = 0;
  logic [59:0] slow_lba_low = '1;
  logic [59:0] slow_lba_high = '0;
  bit  [3:0] link_enable = 4'hF;
  bit  [3:0] link_pause = 4'h0;
  int  credits [NUM_LINKS];
  bit  backend_up = 1'b0;
  bit  backend_hold = 1'b0;
  int  held_slots [$];
  int  rdreq_ready_percent = 100;
  int  slot_beats_left [NUM_SLOTS];
  bit  slot_requested [NUM_SLOTS];
  logic [59:0] slot_lba [NUM_SLOTS];
  int  slot_request_cycle [NUM_SLOTS];
  int  slot_last_cycle [NUM_SLOTS];
  int  blocks_returned = 0;
  int  requests_seen = 0;
  int  credit_window_start = 0;
  bit  backend_keep_last = 1'b0;
  link_beat_t kept_beats [$];
  int  link_beats [NUM_LINKS] = '{0, 0, 0, 0};
  int  link_starved [NUM_LINKS] = '{0, 0, 0, 0};
  int  link_sent_cycle [NUM_LINKS][$];
  int  credit_loop_max = 0;
  int  credit_loop_long = 0;

  // The back end sees rdreq_active one cycle late. It counts the edges from the first edge that samples
  // rdreq_active low and drops its credits and reads on edge backend_stop_edge. At 2 it drops as soon as
  // it sees the fall. At 12 its last beat reaches the pins on the 12th edge after the fall, which is the
  // latest that the interface allows.
  bit  active_view = 1'b0;
  int  fall_edges = 0;
  int  backend_stop_edge = 2;
  int  late_beats [NUM_LINKS] = '{0, 0, 0, 0};
  int  late_last_edge = 0;

  bit          n_rdreq_ready = 1'b0;
  bit  [3:0]   n_rtn_valid = '0;
  link_beat_t  n_rtn_beat [NUM_LINKS];

  function automatic bit is_slow(logic [59:0] lba);
    return lba >= slow_lba_low && lba <= slow_lba_high;
  endfunction

  function automatic void backend_clear();
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_queue[link].delete();
      link_sent_cycle[link].delete();
      credits[link] = 0;
    end
    slow_queue.delete();
    held_slots.delete();
    kept_beats.delete();
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_beats_left[slot] = 0;
      slot_requested[slot] = 1'b0;
    end
  endfunction

  // Queue the 257 beats of a request in a random order over the enabled links
  function automatic void backend_answer(int slot);
    logic [59:0] lba = slot_lba[slot];
    int order [BLOCK_BEATS];
    int links [$];
    int offset;
    bit slow = is_slow(lba);

    for (int link = 0; link < NUM_LINKS; link++)
      if (link_enable[link]) links.push_back(link);
    for (int index = 0; index < BLOCK_BEATS; index++)
      order[index] = index;
    for (int index = BLOCK_BEATS - 1; index > 0; index--) begin
      int other = $urandom_range(index);
      int swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    offset = $urandom_range(links.size() - 1);
    for (int position = 0; position < BLOCK_BEATS; position++) begin
      link_beat_t beat;
      int index = order[position];
      beat.raw = 1'b0;
      beat.slot = 4'(slot);
      beat.index = 9'(index);
      beat.error = inject_error_beat.exists(lba) && inject_error_beat[lba] == index;
      if (index < 256) begin
        beat.data = beat_data(lba, index);
        if (inject_corrupt_beat.exists(lba) && inject_corrupt_beat[lba] == index)
          beat.data ^= inject_corrupt_mask[lba];
      end else begin
        beat.data = {$urandom(), $urandom(), $urandom(), source_app_tag(lba), block_guard(lba)};
      end
      if (position == BLOCK_BEATS - 1 && backend_keep_last)
        kept_beats.push_back(beat);
      else if (slow)
        slow_queue.push_back(beat);
      else
        link_queue[links[(position + offset) % links.size()]].push_back(beat);
    end
    slot_beats_left[slot] = BLOCK_BEATS;
  endfunction

  function automatic void backend_release(int slot);
    foreach (held_slots[position])
      if (held_slots[position] == slot) begin
        held_slots.delete(position);
        backend_answer(slot);
        return;
      end
    fail($sformatf("bench: slot %0d is not held by the back end", slot));
  endfunction

  function automatic void match_reads();
    while (reads_seen.size() > 0) begin
      int id;
      if (copy_read_pointer >= copy_sequence.size()) begin
        fail($sformatf("read request for LBA 0x%0h that no granted copy extent explains", reads_seen[0]));
        void'(reads_seen.pop_front());
        continue;
      end
      id = copy_sequence[copy_read_pointer];
      if (commands[id].lost) begin
        copy_read_pointer++;
        continue;
      end
      if (!commands[id].resolved)
        break;
      if (commands[id].read_matched >= commands[id].read_count) begin
        copy_read_pointer++;
        continue;
      end
      begin
        logic [59:0] expected = read_pool[commands[id].read_base + commands[id].read_matched];
        if (reads_seen[0] !== expected)
          fail($sformatf("read request order: expected LBA 0x%0h (tag 0x%0h block %0d), seen 0x%0h",
                         expected, commands[id].tag, commands[id].read_matched, reads_seen[0]));
        void'(reads_seen.pop_front());
        commands[id].read_matched++;
      end
    end
  endfunction

  function automatic void backend_edge();
    bit active_seen = active_view;
    active_view = rdreq_active;

    // Drop credits and reads at the stop edge
    if (fall_edges > 0 || (backend_up && !rdreq_active))
      fall_edges++;
    if (fall_edges >= backend_stop_edge) begin
      backend_clear();
      backend_up = 1'b0;
      fall_edges = 0;
    end

    // Stay down until the rise is seen
    if (!backend_up && !active_seen) begin
      for (int link = 0; link < NUM_LINKS; link++)
        if (rtn_credit[link])
          fail($sformatf("link %0d returned a credit before the back end saw rdreq_active high", link));
      n_rtn_valid = '0;
      n_rdreq_ready = $urandom_range(99) < rdreq_ready_percent;
      return;
    end
    if (!backend_up) begin
      backend_clear();
      credit_window_start = cycle;
    end
    backend_up = 1'b1;

    // Count returned credits
    for (int link = 0; link < NUM_LINKS; link++)
      if (rtn_credit[link]) begin
        credits[link]++;
        if (cycle - credit_window_start >= LINK_CREDITS && link_sent_cycle[link].size() > 0) begin
          int loop = cycle - link_sent_cycle[link].pop_front();
          if (loop > credit_loop_max) credit_loop_max = loop;
          if (loop > 7) credit_loop_long++;
        end
        if (credits[link] > LINK_CREDITS)
          fail($sformatf("link %0d returned a credit beyond its %0d", link, LINK_CREDITS));
      end

    // Take a read request
    if (rdreq_valid && rdreq_ready) begin
      int slot = rdreq_data[63:60];
      logic [59:0] lba = rdreq_data[59:0];
      requests_seen++;
      if (slot_requested[slot] && slot_beats_left[slot] > 0)
        fail($sformatf("read request to slot %0d while %0d beats of its last request are unsent",
                       slot, slot_beats_left[slot]));
      foreach (held_slots[position])
        if (held_slots[position] == slot)
          fail($sformatf("read request to slot %0d while its last request is unanswered", slot));
      slot_requested[slot] = 1'b1;
      slot_lba[slot] = lba;
      slot_request_cycle[slot] = cycle;
      reads_seen.push_back(lba);
      scoreboard_dirty = 1'b1;
      if (backend_hold)
        held_slots.push_back(slot);
      else
        backend_answer(slot);
    end

    // Send beats where a credit is held
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_beat_t beat;
      bit found = 1'b0;
      n_rtn_valid[link] = 1'b0;
      if (credits[link] == 0 && link_queue[link].size() > 0)
        link_starved[link]++;
      if (credits[link] == 0 || link_pause[link])
        continue;
      if (link_queue[link].size() > 0 && link_queue[link][0].raw) begin
        beat = link_queue[link].pop_front();
        found = 1'b1;
      end else if (link_enable[link] && slow_queue.size() > 0 && cycle >= slow_next_cycle) begin
        beat = slow_queue.pop_front();
        slow_next_cycle = cycle + slow_interval;
        found = 1'b1;
      end else if (link_queue[link].size() > 0) begin
        beat = link_queue[link].pop_front();
        found = 1'b1;
      end
      if (!found)
        continue;
      credits[link]--;
      link_beats[link]++;
      if (fall_edges > 0) begin
        late_beats[link]++;
        late_last_edge = fall_edges + 1;
      end
      link_sent_cycle[link].push_back(cycle + 1);
      n_rtn_valid[link] = 1'b1;
      n_rtn_beat[link] = beat;
      if (!beat.raw) begin
        slot_beats_left[beat.slot]--;
        if (slot_beats_left[beat.slot] == 0) begin
          slot_last_cycle[beat.slot] = cycle + 1;
          blocks_returned++;
        end
      end
    end

    n_rdreq_ready = $urandom_range(99) < rdreq_ready_percent;
  endfunction

  function automatic int backend_pending();
    int total = slow_queue.size() + held_slots.size() + kept_beats.size();
    for (int link = 0; link < NUM_LINKS; link++)
      total += link_queue[link].size();
    return total;
  endfunction

  // Drain receiver and block checks

  int  drain_ready_percent [2] = '{100, 100};
  bit  [1:0] packet_open = '0;
  int  packet_beat [2];
  int  packet_zone [2];
  int  packet_order [2];
  int  packet_base [2];
  int  packet_first_cycle [2];
  logic [127:0] beat_store [int];
  int  beat_store_next = 0;
  packet_t unchecked [$];
  int  tlast_cycle [2][$];
  int  tlast_zone [2][$];
  int  blocks_drained = 0;
  bit  [1:0] n_drain_ready = '0;

  function automatic logic [127:0] expected_beat(block_t block, int index);
    logic [127:0] value = beat_data(block.key, index);
    if (index == block.corrupt_index)
      value ^= block.corrupt_mask;
    return value;
  endfunction

  function automatic void check_packet(packet_t packet, block_t block);
    int mismatches = 0;
    int first_bad = -1;
    logic [127:0] protection = beat_store[packet.base + 256];
    logic [15:0] guard = block_guard(block.key);
    bit guard_mismatch = 1'b0;
    bit expected_error;
    string where = $sformatf("zone %0d LBA 0x%0h (port %0d, tag 0x%0h)", packet.zone, block.dest,
                             packet.port, commands[block.command].tag);

    // Data beats
    for (int index = 0; index < block.defined_beats; index++)
      if (beat_store[packet.base + index] !== expected_beat(block, index)) begin
        if (first_bad < 0) first_bad = index;
        mismatches++;
      end
    if (mismatches > 0)
      fail($sformatf("drain data %s: %0d beats differ, first is beat %0d: expected 0x%032h, seen 0x%032h",
                     where, mismatches, first_bad, expected_beat(block, first_bad),
                     beat_store[packet.base + first_bad]));

    // Protection beat
    if (block.protection_defined && protection[15:0] !== guard)
      fail($sformatf("drain guard %s: expected 0x%04h, seen 0x%04h", where, guard, protection[15:0]));
    if (block.protection_defined && protection[31:16] !== block.app_tag)
      fail($sformatf("drain application tag %s: expected 0x%04h, seen 0x%04h", where, block.app_tag,
                     protection[31:16]));
    if (protection[63:32] !== block.dest[31:0])
      fail($sformatf("drain reference tag %s: expected 0x%08h, seen 0x%08h (tlast beats of a zone must come in write-pointer order)",
                     where, block.dest[31:0], protection[63:32]));
    if (protection[127:64] !== 64'h0)
      fail($sformatf("drain protection beat %s: bits [127:64] expected 0, seen 0x%016h", where,
                     protection[127:64]));

    // Error bit and guard accounting
    if (block.defined_beats == 256 && block.protection_defined) begin
      if (block.corrupt_index >= 0) begin
        logic [15:0] crc = 16'h0000;
        for (int index = 0; index < 256; index++)
          crc = crc16_beat(crc, expected_beat(block, index));
        guard_mismatch = crc != guard;
      end
      if (guard_mismatch) begin
        expected_guard++;
        expected_irq_bits[IRQ_GUARD] = 1'b1;
      end
    end else begin
      guard_count_known = 1'b0;
      irq_unknown_bits[IRQ_GUARD] = 1'b1;
    end
    expected_error = guard_mismatch || block.error_beat || block.cut;
    if (packet.error !== expected_error)
      fail($sformatf("drain tuser error %s: expected %0d, seen %0d", where, expected_error, packet.error));

    for (int index = 0; index < BLOCK_BEATS; index++)
      beat_store.delete(packet.base + index);
  endfunction

  function automatic void check_packets();
    for (int position = 0; position < unchecked.size(); position++) begin
      packet_t packet = unchecked[position];
      if (zone_blocks[packet.zone].size() > packet.order) begin
        if (!packet.short_packet)
          check_packet(packet, zone_blocks[packet.zone][packet.order]);
        unchecked.delete(position);
        position--;
      end
    end
  endfunction

  function automatic void drain_close(int port, bit error, bit short_packet);
    packet_t packet;
    int zone = packet_zone[port];
    packet.port = port;
    packet.zone = zone;
    packet.order = zone_finished[zone];
    packet.base = packet_base[port];
    packet.error = error;
    packet.short_packet = short_packet;
    packet.first_cycle = packet_first_cycle[port];
    packet.last_cycle = cycle;
    packet_open[port] = 1'b0;
    if (verbose)
      note($sformatf("drain %0d ends zone %0d block %0d, reference tag 0x%08h", port, zone, packet.order,
                     beat_store[packet.base + 256][63:32]));

    // The k-th tlast of a zone carries its k-th block, which must also have been the k-th to start
    if (packet_order[port] != packet.order)
      fail($sformatf("drain %0d: zone %0d block %0d in write-pointer order started in position %0d (first beat valid in cycle %0d)",
                     port, zone, packet.order, packet_order[port], packet.first_cycle));
    zone_finished[zone]++;
    tlast_cycle[port].push_back(cycle);
    tlast_zone[port].push_back(zone);
    blocks_drained++;
    unchecked.push_back(packet);
    scoreboard_dirty = 1'b1;
  endfunction

  // A block starts on the first cycle its first beat is valid, taken or not
  function automatic void drain_edge();
    for (int port = 0; port < 2; port++) begin
      if (drain_tvalid[port]) begin
        int zone = drain_tuser[port][7:0];
        if (!packet_open[port]) begin
          packet_open[port] = 1'b1;
          packet_beat[port] = 0;
          packet_zone[port] = zone;
          packet_order[port] = zone_started[zone];
          zone_started[zone]++;
          packet_base[port] = beat_store_next;
          beat_store_next += BLOCK_BEATS;
          packet_first_cycle[port] = cycle;
          if (verbose)
            note($sformatf("drain %0d starts zone %0d block %0d, beat 0 0x%032h%s", port, zone, packet_order[port],
                           drain_tdata[port], drain_tready[port] ? "" : " (not ready)"));
        end else if (zone != packet_zone[port]) begin
          fail($sformatf("drain %0d: tuser zone changed from %0d to %0d inside a block", port,
                         packet_zone[port], zone));
        end
      end
      if (drain_tready[port] && drain_tvalid[port]) begin
        int zone = drain_tuser[port][7:0];
        if (packet_beat[port] < 256 && drain_tuser[port][8])
          fail($sformatf("drain %0d: tuser error set on beat %0d, not the tlast beat", port, packet_beat[port]));
        beat_store[packet_base[port] + packet_beat[port]] = drain_tdata[port];
        packet_beat[port]++;
        if (drain_tlast[port] && packet_beat[port] < BLOCK_BEATS) begin
          fail($sformatf("drain %0d: tlast on beat %0d of a block of zone %0d", port, packet_beat[port] - 1, zone));
          drain_close(port, drain_tuser[port][8], 1'b1);
        end else if (packet_beat[port] == BLOCK_BEATS) begin
          if (!drain_tlast[port])
            fail($sformatf("drain %0d: no tlast on beat 256 of a block of zone %0d", port, zone));
          drain_close(port, drain_tuser[port][8], 1'b0);
        end
      end
      n_drain_ready[port] = $urandom_range(99) < drain_ready_percent[port];
    end
  endfunction

  // Core reset handling and the core-domain loop

  int  core_up_edges = 0;
  int  core_resets = 0;
  event core_tick;

  function automatic void check_core_outputs_low(string when);
    if (desc_tready || app_tready || rdreq_valid || rdreq_active || drain_tvalid != 2'b00 || rtn_credit != 4'h0)
      fail($sformatf("%s: outputs not low (desc_tready %0d app_tready %0d rdreq_valid %0d rdreq_active %0d drain_tvalid %b credit %b)",
                     when, desc_tready, app_tready, rdreq_valid, rdreq_active, drain_tvalid, rtn_credit));
  endfunction

  // Discard every model of core state, as the engine discards its own
  function automatic void core_reset_actions();
    core_resets++;
    desc_queue.delete();
    app_queue.delete();
    n_desc_valid = 1'b0;
    n_app_valid = 1'b0;
    packet_open = '0;
    foreach (unchecked[position])
      if (!zones[unchecked[position].zone].shared)
        fail($sformatf("drained block of zone %0d order %0d was never expected", unchecked[position].zone,
                       unchecked[position].order));
    unchecked.delete();
    beat_store.delete();
    for (int zone = 0; zone < 256; zone++) begin
      zone_blocks[zone].delete();
      zone_started[zone] = 0;
      zone_finished[zone] = 0;
      zones[zone].valid = 1'b0;
      zones[zone].shared = 1'b0;
    end
    foreach (commands[id])
      if (!commands[id].recorded)
        commands[id].lost = 1'b1;
    reads_seen.delete();
    records_read.delete();
    copy_read_pointer = copy_sequence.size();
    expected_seq = 0;
    last_recorded = '{-1, -1};
    expected_stray = 0;
    expected_format = 0;
    expected_guard = 0;
    guard_count_known = 1'b1;
    expected_irq_bits = '0;
    irq_unknown_bits = '0;
  endfunction

  function automatic void core_edge();
    if (!rst_n) begin
      if (core_up_edges != 0 || core_resets == 0)
        core_reset_actions();
      core_up_edges = 0;
    end else if (core_up_edges < 1000000) begin
      core_up_edges++;
    end

    // Reset gating
    if (cycle > 1 && core_up_edges <= 2)
      check_core_outputs_low(core_up_edges == 0 ? "core reset" : "core reset release");
    if (rdreq_valid && !rdreq_active)
      fail("rdreq_valid high while rdreq_active is low");
    if (rtn_credit != 4'h0 && !rdreq_active)
      fail($sformatf("credits %b returned while rdreq_active is low", rtn_credit));

    // Check the link restart
    // The internal release is on the second edge after rst_n rises, so edge k + 2 samples cycle k after it.
    if (core_up_edges >= 3 && core_up_edges <= 2 + LINK_RESTART_CYCLES && rdreq_active)
      fail($sformatf("rdreq_active high in cycle %0d after the internal release, expected low for %0d cycles",
                     core_up_edges - 2, LINK_RESTART_CYCLES));
    if (core_up_edges >= 3 + LINK_RESTART_CYCLES && !rdreq_active)
      fail($sformatf("rdreq_active low in cycle %0d after the internal release, expected high from cycle %0d",
                     core_up_edges - 2, LINK_RESTART_CYCLES + 1));
    if (core_up_edges == 3 + LINK_RESTART_CYCLES && rtn_credit != 4'h0)
      fail($sformatf("credits %b in the cycle in which rdreq_active rose, expected the first one cycle later",
                     rtn_credit));
    if (core_up_edges >= 4 + LINK_RESTART_CYCLES && core_up_edges < 4 + LINK_RESTART_CYCLES + LINK_CREDITS &&
        rtn_credit != 4'hF)
      fail($sformatf("credit pulse %0d after rdreq_active rose: expected 1111, seen %b",
                     core_up_edges - 4 - LINK_RESTART_CYCLES, rtn_credit));
    if (core_up_edges == 3) begin
      if (expect_desc_first && !(desc_tvalid && desc_tready))
        fail("descriptor not accepted in the first cycle after the core reset ended");
      if (expect_app_first && !(app_tvalid && app_tready))
        fail("append header not accepted in the first cycle after the core reset ended");
      expect_desc_first = 1'b0;
      expect_app_first = 1'b0;
    end

    host_edge();
    backend_edge();
    drain_edge();
    scoreboard_step();
  endfunction

  function automatic void core_drive();
    desc_tvalid = n_desc_valid;
    if (n_desc_valid) {desc_tlast, desc_tdata} = n_desc_beat;
    app_tvalid = n_app_valid;
    if (n_app_valid) {app_tlast, app_tdata} = n_app_beat;
    rdreq_ready = n_rdreq_ready;
    for (int link = 0; link < NUM_LINKS; link++) begin
      rtn_valid[link] = n_rtn_valid[link];
      if (n_rtn_valid[link]) begin
        rtn_slot[link] = n_rtn_beat[link].slot;
        rtn_index[link] = n_rtn_beat[link].index;
        rtn_error[link] = n_rtn_beat[link].error;
        rtn_data[link] = n_rtn_beat[link].data;
      end
    end
    drain_tready = n_drain_ready;
  endfunction

  initial begin : core_loop
    for (int link = 0; link < NUM_LINKS; link++) begin
      rtn_slot[link] = '0;
      rtn_index[link] = '0;
      rtn_data[link] = '0;
      credits[link] = 0;
      n_rtn_beat[link] = '0;
    end
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_beats_left[slot] = 0;
      slot_requested[slot] = 1'b0;
      slot_lba[slot] = '0;
      slot_request_cycle[slot] = 0;
      slot_last_cycle[slot] = 0;
    end
    for (int zone = 0; zone < 256; zone++) begin
      zones[zone] = '{valid: 1'b0, state: 0, start: '0, capacity: 0, wp: 0, shared: 1'b0};
      zone_started[zone] = 0;
      zone_finished[zone] = 0;
    end
    for (int port = 0; port < 2; port++) begin
      packet_beat[port] = 0;
      packet_zone[port] = 0;
      packet_order[port] = 0;
      packet_base[port] = 0;
      packet_first_cycle[port] = 0;
    end
    forever begin
      @(posedge clk);
      cycle++;
      core_edge();
      #(drive_ns * 1ns);
      core_drive();
      ->core_tick;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  // AXI4-Lite monitor and firmware master

  int lite_up_edges = 0;
  int axil_timeout = 400;

  initial begin : lite_loop
    forever begin
      @(posedge lite_clk);
      lite_cycle++;
      if (!lite_rst_n)
        lite_up_edges = 0;
      else if (lite_up_edges < 1000000)
        lite_up_edges++;
      if (lite_cycle > 1 && lite_up_edges <= 2 &&
          (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq))
        fail($sformatf("AXI4-Lite reset: outputs not low (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d irq %0d)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq));
    end
  end

  task automatic lite_align();
    @(posedge lite_clk);
    #(drive_ns * 1ns);
  endtask

  // Run every firmware access in this one process. Verilator inlines a task at each of its calls, and
  // with the handshake inlined at every register access the bench takes too long to compile.
  bit          access_pending = 1'b0;
  bit          access_write = 1'b0;
  logic [11:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [3:0]  access_strobe = 4'hF;
  logic [1:0]  access_expected = RESP_OKAY;
  logic [31:0] access_read_data = '0;
  logic [1:0]  access_response = '0;

  initial begin : axil_master
    int waited;
    forever begin
      wait (access_pending);
      lite_align();

      // Address and data handshake
      if (access_write) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = access_address;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = access_data;
        s_axil_wstrb = access_strobe;
      end else begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = access_address;
      end
      waited = 0;
      forever begin
        @(posedge lite_clk);
        if (access_write && s_axil_awready !== s_axil_wready)
          fail($sformatf("write 0x%03h: awready %0d and wready %0d not raised together", access_address,
                         s_axil_awready, s_axil_wready));
        if (access_write ? (s_axil_awready && s_axil_wready) : s_axil_arready)
          break;
        if (++waited > axil_timeout) begin
          fail($sformatf("%s 0x%03h: not accepted in %0d lite_clk cycles", access_write ? "write" : "read",
                         access_address, axil_timeout));
          break;
        end
      end
      #(drive_ns * 1ns);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = access_write;
      s_axil_rready = !access_write;

      // Response
      waited = 0;
      access_response = 2'bxx;
      access_read_data = 'x;
      forever begin
        @(posedge lite_clk);
        if (access_write && s_axil_bvalid) begin
          access_response = s_axil_bresp;
          break;
        end
        if (!access_write && s_axil_rvalid) begin
          access_response = s_axil_rresp;
          access_read_data = s_axil_rdata;
          break;
        end
        if (++waited > axil_timeout) begin
          fail($sformatf("%s 0x%03h: no response in %0d lite_clk cycles", access_write ? "write" : "read",
                         access_address, axil_timeout));
          break;
        end
      end
      #(drive_ns * 1ns);
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      if (access_response !== access_expected)
        fail($sformatf("%s 0x%03h: expected response %0d, seen %0d", access_write ? "write" : "read",
                       access_address, access_expected, access_response));
      access_pending = 1'b0;
    end
  end

  task automatic fw_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           logic [1:0] expected_response);
    access_write = write;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_expected = expected_response;
    access_pending = 1'b1;
    wait (!access_pending);
  endtask

  task automatic fw_write(input logic [11:0] address, input logic [31:0] data,
                          input logic [1:0] expected_response = RESP_OKAY, input logic [3:0] strobe = 4'hF);
    fw_access(1'b1, address, data, strobe, expected_response);
  endtask

  task automatic fw_read(input logic [11:0] address, output logic [31:0] data,
                         input logic [1:0] expected_response = RESP_OKAY);
    fw_access(1'b0, address, '0, 4'hF, expected_response);
    data = access_read_data;
  endtask

  task automatic fw_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string what);
    logic [31:0] data;
    fw_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h): expected 0x%08h, seen 0x%08h under mask 0x%08h", what, address,
                     expected & mask, data & mask, mask));
  endtask

  // Zone table access
  task automatic fw_wait_zone_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      fw_read(REG_STATUS, status);
      if (!status[16])
        return;
    end
    fail("STATUS[16] zone command busy did not fall");
  endtask

  task automatic fw_load_zone(int zone, logic [59:0] start, int capacity, int wp, int state, bit shared = 1'b0);
    fw_wait_zone_idle();
    fw_write(REG_ZONE_INDEX, 32'(zone));
    fw_write(REG_ZONE_START_LO, start[51:20]);
    fw_write(REG_ZONE_START_HI, {24'h0, start[59:52]});
    fw_write(REG_ZONE_CAPACITY, 32'(capacity));
    fw_write(REG_ZONE_WP, 32'(wp));
    fw_write(REG_ZONE_STATE, 32'(state));
    fw_write(REG_ZONE_COMMAND, 32'd1);
    fw_wait_zone_idle();
    zones[zone] = '{valid: 1'b1, state: state, start: {start[59:20], 20'h0}, capacity: capacity, wp: wp,
                    shared: shared};
  endtask

  task automatic fw_read_zone(input int zone, output logic [31:0] fields [5]);
    fw_wait_zone_idle();
    fw_write(REG_ZONE_INDEX, 32'(zone));
    fw_write(REG_ZONE_COMMAND, 32'd2);
    fw_wait_zone_idle();
    fw_read(REG_ZONE_START_LO, fields[0]);
    fw_read(REG_ZONE_START_HI, fields[1]);
    fw_read(REG_ZONE_CAPACITY, fields[2]);
    fw_read(REG_ZONE_WP, fields[3]);
    fw_read(REG_ZONE_STATE, fields[4]);
  endtask

  task automatic fw_check_zone(int zone);
    logic [31:0] fields [5];
    zone_t model;
    fw_read_zone(zone, fields);
    model = zones[zone];
    if (fields[0] !== model.start[51:20] || fields[1][7:0] !== model.start[59:52] ||
        fields[2][20:0] !== 21'(model.capacity) || fields[3][20:0] !== 21'(model.wp) ||
        fields[4][1:0] !== 2'(model.state) || fields[4][8] !== model.valid)
      fail($sformatf("zone %0d entry: expected start 0x%0h cap %0d wp %0d state %0d valid %0d, seen start 0x%0h cap %0d wp %0d state %0d valid %0d",
                     zone, model.start, model.capacity, model.wp, model.state, model.valid,
                     {fields[1][7:0], fields[0], 20'h0}, fields[2][20:0], fields[3][20:0], fields[4][1:0],
                     fields[4][8]));
  endtask

  // Commands and their predicted outcome

  function automatic int reserve_verdict(int zone, int count);
    if (count == 0) return CPL_MALFORMED;
    if (!zones[zone].valid) return CPL_INVALID;
    if (zones[zone].state != ZONE_OPEN) return CPL_NOT_OPEN;
    if (zones[zone].wp + count > zones[zone].capacity) return CPL_CAPACITY;
    return CPL_OK;
  endfunction

  function automatic void add_block(int id, logic [59:0] key, int block_number);
    block_t block;
    int zone = commands[id].zone;
    command_t command = commands[id];
    block.key = key;
    block.dest = zones[zone].start | 60'(zones[zone].wp);
    block.command = id;
    block.defined_beats = 256;
    block.protection_defined = 1'b1;
    block.error_beat = inject_error_beat.exists(key);
    block.cut = 1'b0;
    block.corrupt_index = inject_corrupt_beat.exists(key) ? inject_corrupt_beat[key] : -1;
    block.corrupt_mask = inject_corrupt_mask.exists(key) ? inject_corrupt_mask[key] : '0;
    block.app_tag = command.is_copy ? source_app_tag(key) : append_app_tag[key];
    if (!command.is_copy && command.cut_block >= 0 && block_number >= command.cut_block) begin
      block.cut = 1'b1;
      block.protection_defined = 1'b0;
      block.defined_beats = block_number == command.cut_block ? command.cut_beat + 1 : 0;
    end
    zone_blocks[zone].push_back(block);
    zones[zone].wp++;
    if (zones[zone].wp == zones[zone].capacity)
      zones[zone].state = ZONE_FULL;
  endfunction

  function automatic void resolve(int id);
    int zone = commands[id].zone;
    int status = CPL_OK;
    logic [59:0] first = '0;

    commands[id].read_base = read_pool.size();
    commands[id].read_count = 0;
    if (commands[id].is_copy) begin
      bit rewritten = 1'b0;
      if (commands[id].range_count == 0)
        status = CPL_MALFORMED;
      for (int range = 0; range < commands[id].range_count && status == CPL_OK; range++) begin
        logic [59:0] lba = range_lba[commands[id].range_base + range];
        int count = range_blocks[commands[id].range_base + range];
        // A firmware write of the whole entry that entered the pipeline between two extents
        if (range == commands[id].rewrite_before) begin
          zones[zone] = commands[id].rewrite_entry;
          rewritten = 1'b1;
        end
        status = reserve_verdict(zone, count);
        if (status != CPL_OK)
          break;
        if (range == 0)
          first = zones[zone].start | 60'(zones[zone].wp);
        for (int block = 0; block < count; block++) begin
          add_block(id, lba + 60'(block), block);
          read_pool.push_back(lba + 60'(block));
          commands[id].read_count++;
        end
      end
      if (commands[id].rewrite_before >= 0 && !rewritten)
        zones[zone] = commands[id].rewrite_entry;
    end else begin
      if (commands[id].header_last || commands[id].blocks == 0)
        status = CPL_MALFORMED;
      else begin
        if (commands[id].rewrite_before == 0)
          zones[zone] = commands[id].rewrite_entry;
        status = reserve_verdict(zone, commands[id].blocks);
      end
      if (status == CPL_OK) begin
        first = zones[zone].start | 60'(zones[zone].wp);
        for (int block = 0; block < commands[id].blocks; block++)
          add_block(id, commands[id].key_base + 60'(block), block);
      end
      if (commands[id].rewrite_before > 0)
        zones[zone] = commands[id].rewrite_entry;
    end
    commands[id].status = status;
    commands[id].first_lba = first;
    commands[id].resolved = 1'b1;
    scoreboard_dirty = 1'b1;
  endfunction

  function automatic command_t new_command(bit is_copy, int zone);
    command_t command;
    command.is_copy = is_copy;
    command.tag = next_tag;
    next_tag++;
    command.zone = zone;
    command.range_base = range_lba.size();
    command.range_count = 0;
    command.blocks = 0;
    command.key_base = '0;
    command.header_last = 1'b0;
    command.shape = 0;
    command.cut_block = -1;
    command.cut_beat = 0;
    command.resolved = 1'b0;
    command.recorded = 1'b0;
    command.lost = 1'b0;
    command.status = -1;
    command.first_lba = '0;
    command.read_base = 0;
    command.read_count = 0;
    command.read_matched = 0;
    command.rewrite_before = -1;
    command.rewrite_entry = '{valid: 1'b0, state: 0, start: '0, capacity: 0, wp: 0, shared: 1'b0};
    command.record_seq = -1;
    command.seen_status = -1;
    command.seen_lba = '0;
    return command;
  endfunction

  function automatic logic [127:0] junk128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Queue a command, which the core loop turns into beats on its next edge
  function automatic int submit_copy(int zone, logic [59:0] lbas [$], int counts [$]);
    command_t command = new_command(1'b1, zone);
    int id = commands.size();

    command.range_count = lbas.size();
    command.header_last = lbas.size() == 0;
    foreach (lbas[range]) begin
      range_lba.push_back(lbas[range]);
      range_blocks.push_back(counts[range]);
    end
    commands.push_back(command);
    tag_command[int'(command.tag)] = id;
    copy_sequence.push_back(id);
    submitted.push_back(id);
    return id;
  endfunction

  function automatic void build_descriptor(int id);
    logic [127:0] header = junk128();
    header[23:0] = {8'(commands[id].zone), commands[id].tag};
    desc_queue.push_back({commands[id].header_last, header});
    for (int range = 0; range < commands[id].range_count; range++) begin
      logic [127:0] beat = junk128();
      beat[59:0] = range_lba[commands[id].range_base + range];
      beat[79:64] = 16'(range_blocks[commands[id].range_base + range]);
      desc_queue.push_back({range == commands[id].range_count - 1, beat});
    end
  endfunction

  // Append packet shapes
  localparam int APPEND_NORMAL = 0;
  localparam int APPEND_EARLY_LAST = 1;
  localparam int APPEND_MISSING_LAST = 2;
  localparam int APPEND_HEADER_LAST = 3;

  function automatic int submit_append(int zone, int blocks, int shape = APPEND_NORMAL, int cut_block = 0,
                                       int cut_beat = 0);
    command_t command = new_command(1'b0, zone);
    int id = commands.size();

    command.blocks = blocks;
    command.key_base = APPEND_KEY_BASE | {append_serial[27:0], 32'h0};
    append_serial++;
    command.header_last = shape == APPEND_HEADER_LAST;
    command.shape = shape;
    if (shape == APPEND_EARLY_LAST) begin
      command.cut_block = cut_block;
      command.cut_beat = cut_beat;
    end
    commands.push_back(command);
    tag_command[int'(command.tag)] = id;
    submitted.push_back(id);
    return id;
  endfunction

  function automatic void build_append(int id);
    logic [127:0] header = junk128();
    int blocks = commands[id].blocks;
    int shape = commands[id].shape;
    int cut_block = commands[id].cut_block;
    int cut_beat = commands[id].cut_beat;

    header[39:0] = {16'(blocks), 8'(commands[id].zone), commands[id].tag};
    app_queue.push_back({commands[id].header_last, header});

    // Queue each block as 256 data beats and a protection beat
    if (!commands[id].header_last) begin
      for (int block = 0; block < blocks; block++) begin
        logic [59:0] key = commands[id].key_base + 60'(block);
        logic [15:0] app_tag = 16'($urandom());
        append_app_tag[key] = app_tag;
        for (int index = 0; index < BLOCK_BEATS; index++) begin
          logic [127:0] beat;
          bit last;
          if (index < 256)
            beat = beat_data(key, index);
          else
            beat = {64'(junk128()), $urandom(), app_tag, block_guard(key)};
          last = shape == APPEND_NORMAL && block == blocks - 1 && index == 256;
          if (shape == APPEND_EARLY_LAST && block == cut_block && index == cut_beat)
            last = 1'b1;
          app_queue.push_back({last, beat});
          if (last)
            break;
        end
        if (shape == APPEND_EARLY_LAST && block == cut_block)
          break;
      end

      // A count of 0 still needs beats up to tlast, and a missing tlast needs a later one
      if (blocks == 0 || shape == APPEND_MISSING_LAST) begin
        app_queue.push_back({1'b0, junk128()});
        app_queue.push_back({1'b0, junk128()});
        app_queue.push_back({1'b1, junk128()});
      end
    end
  endfunction

  function automatic bit reserves(int id);
    if (commands[id].is_copy)
      return commands[id].range_count > 0;
    return !commands[id].header_last && commands[id].blocks > 0;
  endfunction

  // Completion records
  task automatic check_record(logic [31:0] head, logic [31:0] lba_low, logic [31:0] lba_high);
    int tag = head[15:0];
    int status = head[23:16];
    int seq = head[31:24];
    int id;
    logic [59:0] lba = {lba_high[27:0], lba_low};

    if (seq != (expected_seq & 255))
      fail($sformatf("completion record sequence number: expected %0d, seen %0d", expected_seq & 255, seq));
    expected_seq++;
    if (!tag_command.exists(tag)) begin
      fail($sformatf("completion record with unknown tag 0x%04h", tag));
      return;
    end
    id = tag_command[tag];
    if (commands[id].lost || commands[id].recorded) begin
      fail($sformatf("completion record for tag 0x%04h, which %s", tag,
                     commands[id].lost ? "a core reset discarded" : "already has a record"));
      return;
    end
    if (reserves(id)) begin
      int kind = commands[id].is_copy;
      if (id < last_recorded[kind])
        fail($sformatf("completion record for %s tag 0x%04h came after a later command's", kind ? "copy" : "append",
                       tag));
      else
        last_recorded[kind] = id;
    end
    commands[id].recorded = 1'b1;
    commands[id].record_seq = expected_seq - 1;
    commands[id].seen_status = status;
    commands[id].seen_lba = lba;
    records_read.push_back('{command: id, status: status, lba: lba});
  endtask

  function automatic void judge_record(record_t record);
    int id = record.command;
    if (record.status != commands[id].status || record.lba !== commands[id].first_lba)
      fail($sformatf("completion record of %s tag 0x%04h zone %0d: expected status %0d LBA 0x%0h, seen status %0d LBA 0x%0h",
                     commands[id].is_copy ? "copy" : "append", commands[id].tag, commands[id].zone,
                     commands[id].status, commands[id].first_lba, record.status, record.lba));
  endfunction

  // Do all scoreboard work here, once an edge, so that its code is inlined only once
  function automatic void scoreboard_step();
    int resolve_list [$];
    while (submitted.size() > 0) begin
      int id = submitted.pop_front();
      if (commands[id].lost)
        continue;
      if (commands[id].is_copy)
        build_descriptor(id);
      else
        build_append(id);
      if (!zones[commands[id].zone].shared)
        resolve_list.push_back(id);
    end
    foreach (records_read[position])
      if (!commands[records_read[position].command].resolved)
        resolve_list.push_back(records_read[position].command);
    foreach (resolve_list[position])
      resolve(resolve_list[position]);
    while (records_read.size() > 0)
      judge_record(records_read.pop_front());
    if (scoreboard_dirty) begin
      scoreboard_dirty = 1'b0;
      match_reads();
      check_packets();
    end
  endfunction

  task automatic fw_take_record();
    logic [31:0] head;
    logic [31:0] lba_low;
    logic [31:0] lba_high;
    fw_read(REG_CPL_HEAD, head);
    fw_read(REG_CPL_LBA_LO, lba_low);
    fw_read(REG_CPL_LBA_HI, lba_high);
    check_record(head, lba_low, lba_high);
    fw_write(REG_CPL_POP, {24'h0, head[31:24]});
  endtask

  task automatic fw_service();
    logic [31:0] count;
    fw_read(REG_CPL_COUNT, count);
    if (count[6:0] > 64)
      fail($sformatf("CPL_COUNT %0d is beyond the 64 records the queue holds", count[6:0]));
    repeat (count[6:0]) fw_take_record();
  endtask

  // Waiting and end-of-test checks

  function automatic bit traffic_quiet();
    if (submitted.size() > 0 || records_read.size() > 0)
      return 1'b0;
    if (desc_queue.size() > 0 || app_queue.size() > 0 || desc_tvalid || app_tvalid)
      return 1'b0;
    if (backend_pending() > 0 || rtn_valid != 4'h0)
      return 1'b0;
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      if (slot_beats_left[slot] > 0) return 1'b0;
    if (packet_open != 2'b00 || unchecked.size() > 0)
      return 1'b0;
    for (int zone = 0; zone < 256; zone++)
      if (zone_started[zone] < zone_blocks[zone].size()) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit records_done();
    foreach (commands[id])
      if (!commands[id].recorded && !commands[id].lost) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string quiet_report();
    int waiting_blocks = 0;
    int open_commands = 0;
    for (int zone = 0; zone < 256; zone++)
      waiting_blocks += zone_blocks[zone].size() - zone_started[zone];
    foreach (commands[id])
      if (!commands[id].recorded && !commands[id].lost) open_commands++;
    return $sformatf("desc beats %0d, append beats %0d, back-end beats %0d, blocks not drained %0d, unmatched drains %0d, commands without record %0d, unmatched reads %0d",
                     desc_queue.size(), app_queue.size(), backend_pending(), waiting_blocks, unchecked.size(),
                     open_commands, reads_seen.size());
  endfunction

  task automatic wait_drained(int limit);
    int start = cycle;
    while (!traffic_quiet()) begin
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not finish in %0d cycles: %s", limit, quiet_report()));
        return;
      end
      wait_cycles(16);
    end
  endtask

  task automatic wait_quiet(int limit);
    int start = cycle;
    forever begin
      fw_service();
      if (traffic_quiet() && records_done())
        return;
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not finish in %0d cycles: %s", limit, quiet_report()));
        return;
      end
      wait_cycles(32);
    end
  endtask

  task automatic clear_irq_status();
    fw_write(REG_IRQ_STATUS, 32'h1F);
    expected_irq_bits = '0;
    irq_unknown_bits = '0;
  endtask

  task automatic check_irq_status(string when);
    logic [31:0] status;
    logic [4:0] mask = ~irq_unknown_bits;
    fw_read(REG_IRQ_STATUS, status);
    mask[IRQ_COMPLETION] = 1'b0;
    if ((status[4:0] & mask) !== (expected_irq_bits & mask))
      fail($sformatf("%s: IRQ_STATUS expected 0x%02h, seen 0x%02h under mask 0x%02h", when,
                     expected_irq_bits & mask, status[4:0] & mask, mask));
  endtask

  task automatic check_irq_pin(bit expected, string when);
    repeat (3) @(posedge lite_clk);
    @(posedge lite_clk);
    if (irq !== expected)
      fail($sformatf("%s: irq expected %0d, seen %0d", when, expected, irq));
  endtask

  function automatic bit register_mapped(logic [11:0] address);
    return address <= REG_GUARD_ERRORS || (address >= REG_ZONE_INDEX && address <= REG_ZONE_COMMAND) ||
           (address >= REG_CPL_COUNT && address <= REG_CPL_POP) ||
           (address >= REG_SLOT_STATUS && address < REG_SLOT_STATUS + 12'(4 * NUM_SLOTS));
  endfunction

  // Read every unmapped address that differs from a register in one address bit
  task automatic check_register_aliases(string when);
    bit visited [logic [11:0]];
    for (int offset = 0; offset < 12'h100; offset += 4) begin
      if (!register_mapped(12'(offset)))
        continue;
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        logic [11:0] address = 12'(offset) ^ (12'h1 << bit_index);
        if (register_mapped(address) || visited.exists(address))
          continue;
        visited[address] = 1'b1;
        fw_expect(address, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: unmapped 0x%03h", when, address));
      end
    end
    note($sformatf("%s: %0d unmapped addresses read as 0", when, visited.size()));
  endtask

  task automatic check_counters(string when);
    fw_expect(REG_STRAY_BEATS, 32'hFFFF_FFFF, 32'(expected_stray), {when, ": STRAY_BEATS"});
    fw_expect(REG_FORMAT_ERRORS, 32'hFFFF_FFFF, 32'(expected_format), {when, ": FORMAT_ERRORS"});
    if (guard_count_known)
      fw_expect(REG_GUARD_ERRORS, 32'hFFFF_FFFF, 32'(expected_guard), {when, ": GUARD_ERRORS"});
  endtask

  task automatic final_checks();
    note("final checks");
    wait_quiet(60000);
    wait_cycles(200);
    if (unchecked.size() > 0 || packet_open != 2'b00)
      fail($sformatf("%0d blocks drained that no command explains", unchecked.size() + $countones(packet_open)));
    if (reads_seen.size() > 0)
      fail($sformatf("%0d read requests that no command explains", reads_seen.size()));
    for (int link = 0; link < NUM_LINKS; link++)
      if (credits[link] != LINK_CREDITS)
        fail($sformatf("link %0d holds %0d credits when idle, expected %0d", link, credits[link], LINK_CREDITS));
    fw_expect(REG_STATUS, 32'h0001_7F1F, 32'h0000_0010, "STATUS when idle");
    fw_expect(REG_CPL_COUNT, 32'h7F, 32'h0, "CPL_COUNT when idle");
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      fw_expect(REG_SLOT_STATUS + 12'(4 * slot), 32'h3, 32'h0, $sformatf("SLOT_STATUS[%0d] state when idle", slot));
    check_counters("end of test");
    check_irq_status("end of test");
  endtask

  // Resets

  task automatic core_reset_assert();
    @(core_tick);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    #(period_ns * 0.05 * 1ns);
    check_core_outputs_low("core reset assertion");
    @(core_tick);
  endtask

  task automatic core_reset_release();
    @(core_tick);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
  endtask

  // No shortest rst_n pulse is specified, so the shortest one used here spans a single rising edge
  task automatic core_reset_pulse();
    @(core_tick);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    @(core_tick);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
  endtask

  // Wait out the link restart
  task automatic wait_links_restarted();
    int start = cycle;
    while (core_up_edges < 8 + LINK_RESTART_CYCLES + LINK_CREDITS && cycle - start < 2000)
      wait_cycles(1);
  endtask

  function automatic void check_link_credits(string when);
    note($sformatf("%s: back end holds %0d %0d %0d %0d credits", when, credits[0], credits[1], credits[2],
                   credits[3]));
    for (int link = 0; link < NUM_LINKS; link++)
      if (credits[link] != LINK_CREDITS)
        fail($sformatf("%s: link %0d holds %0d credits, expected %0d", when, link, credits[link], LINK_CREDITS));
  endfunction

  // Called just after a lite_clk edge, so the reset falls between edges
  task automatic lite_reset_assert();
    #(period_ns * 0.25 * 1ns);
    lite_rst_n = 1'b0;
    #(period_ns * 0.05 * 1ns);
    if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
      fail("AXI4-Lite reset assertion: ready and valid outputs did not drop at once");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic bench_start();
    wait_cycles(8);
    @(posedge lite_clk);
    #(period_ns * 0.45 * 1ns);
    lite_rst_n = 1'b1;
    core_reset_release();
    wait_links_restarted();
    if (!rdreq_active)
      fail("rdreq_active did not rise after the first core reset");
    check_link_credits("power-on reset");
  endtask

  // Traffic generation

  logic [59:0] source_next = 60'h0_1234_5000;
  bit traffic_done = 1'b0;
  bit traffic_stop = 1'b0;

  function automatic logic [59:0] take_source(int count);
    logic [59:0] lba = source_next;
    source_next += 60'(count + $urandom_range(3) * 64);
    return lba;
  endfunction

  function automatic logic [59:0] zone_start(int zone);
    logic [63:0] value = mix64(64'(zone) ^ 64'h5A43_4501);
    return {value[39:0], 20'h0};
  endfunction

  task automatic generate_traffic(int total_blocks, int copy_percent, int copy_zones [$], int append_zones [$],
                                  int max_ranges, int max_count, int max_gap);
    int sent = 0;
    while (sent < total_blocks && !traffic_stop) begin
      while ((desc_queue.size() > 24 || app_queue.size() > 1100) && !traffic_stop)
        wait_cycles(8);
      if (traffic_stop)
        break;
      if (append_zones.size() == 0 || (copy_zones.size() > 0 && $urandom_range(99) < copy_percent)) begin
        logic [59:0] lbas [$];
        int counts [$];
        int ranges = $urandom_range(max_ranges, 1);
        for (int range = 0; range < ranges; range++) begin
          int count = $urandom_range(max_count, 1);
          lbas.push_back(take_source(count));
          counts.push_back(count);
          sent += count;
        end
        void'(submit_copy(copy_zones[$urandom_range(copy_zones.size() - 1)], lbas, counts));
      end else begin
        int count = $urandom_range(max_count, 1);
        void'(submit_append(append_zones[$urandom_range(append_zones.size() - 1)], count));
        sent += count;
      end
      wait_cycles(1 + $urandom_range(max_gap));
    end
    traffic_done = 1'b1;
  endtask

  task automatic service_until_done(int limit);
    int start = cycle;
    while (!traffic_done) begin
      fw_service();
      wait_cycles(64);
      if (cycle - start > limit) begin
        fail($sformatf("traffic generation did not finish in %0d cycles: %s", limit, quiet_report()));
        return;
      end
    end
  endtask

  // Steady-state cycles per block on one port, skipping the ramp at each end
  function automatic real port_cycles_per_block(int port, int skip_start, int skip_end, output int blocks);
    int first = skip_start;
    int last = tlast_cycle[port].size() - 1 - skip_end;
    blocks = last - first;
    if (blocks < 1)
      return 1.0e9;
    return real'(tlast_cycle[port][last] - tlast_cycle[port][first]) / real'(blocks);
  endfunction

  function automatic void clear_drain_log();
    for (int port = 0; port < 2; port++) begin
      tlast_cycle[port].delete();
      tlast_zone[port].delete();
    end
  endfunction

  // Tests

  task automatic test_smoke();
    logic [59:0] lbas [$];
    int counts [$];
    logic [31:0] data;
    int copy_id;
    int append_id;

    note("smoke: registers after reset");
    fw_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    fw_expect(REG_STATUS, 32'h0001_7F1F, 32'h0000_0010, "STATUS after reset");
    fw_write(REG_IRQ_ENABLE, 32'h1);
    fw_expect(REG_IRQ_ENABLE, 32'h1F, 32'h1, "IRQ_ENABLE");

    note("smoke: load zones 3 and 9");
    fw_load_zone(3, zone_start(3), 4096, 100, ZONE_OPEN);
    fw_load_zone(9, zone_start(9), 1 << 20, (1 << 20) - 40, ZONE_OPEN);
    fw_check_zone(3);
    fw_check_zone(9);

    note("smoke: one copy of two blocks and one append of two blocks");
    lbas.push_back(60'h0ABC_DEF0_1234);
    counts.push_back(2);
    copy_id = submit_copy(3, lbas, counts);
    append_id = submit_append(9, 2);
    wait_drained(8000);

    note("smoke: completion records");
    wait_cycles(20);
    fw_expect(REG_CPL_COUNT, 32'h7F, 32'd2, "CPL_COUNT with two records");
    fw_expect(REG_STATUS, 32'h0001_7F1F, 32'h0000_0210, "STATUS with two records");
    fw_expect(REG_IRQ_STATUS, 32'h1F, 32'h1, "IRQ_STATUS with records waiting");
    check_irq_pin(1'b1, "records waiting");
    fw_read(REG_CPL_HEAD, data);
    fw_expect(REG_CPL_COUNT, 32'h7F, 32'd2, "CPL_COUNT after reading CPL_HEAD");
    fw_service();
    fw_expect(REG_IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS with no record waiting");
    check_irq_pin(1'b0, "no record waiting");
    if (!commands[copy_id].recorded || !commands[append_id].recorded)
      fail("smoke: a command has no completion record");

    note("smoke: zone entries after reservations");
    fw_check_zone(3);
    fw_check_zone(9);
    final_checks();
  endtask

  task automatic test_workload();
    int copy_zones [$] = '{10, 11};
    int append_zones [$] = '{20, 21};
    real worst = 0.0;

    fw_write(REG_IRQ_ENABLE, 32'h1F);
    foreach (copy_zones[position])
      fw_load_zone(copy_zones[position], zone_start(copy_zones[position]), 1 << 20, 5000 * position, ZONE_OPEN);
    foreach (append_zones[position])
      fw_load_zone(append_zones[position], zone_start(append_zones[position]), 1 << 19, 700, ZONE_OPEN);

    note("workload: 72 blocks of copies and appends over four zones");
    clear_drain_log();
    traffic_done = 1'b0;
    fork
      generate_traffic(72, 75, copy_zones, append_zones, 3, 4, 40);
    join_none
    service_until_done(60000);
    wait_quiet(30000);

    for (int port = 0; port < 2; port++) begin
      int blocks;
      real value = port_cycles_per_block(port, 4, 4, blocks);
      note($sformatf("workload: drain %0d %0.2f cycles per block over %0d blocks", port, value, blocks));
      if (value > worst) worst = value;
    end
    $display("FIGURE drain_cycles_per_block %0.2f", worst);
    foreach (copy_zones[position]) fw_check_zone(copy_zones[position]);
    foreach (append_zones[position]) fw_check_zone(append_zones[position]);
    final_checks();
  endtask

  task automatic test_latency();
    bit measured [NUM_SLOTS];
    int latency [NUM_SLOTS];
    int remaining = NUM_SLOTS;
    int zone = 64;
    int maximum = -1;
    int minimum = 1000;

    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      measured[slot] = 1'b0;
      latency[slot] = 0;
    end
    backend_hold = 1'b1;
    note("latency: one copy block at a time, each in its own zone");
    while (remaining > 0 && zone < 64 + 2 * NUM_SLOTS + 2) begin
      logic [59:0] lbas [$];
      int counts [$];
      int requests = requests_seen;
      int slot;
      int start;
      int port;
      int first_cycle;

      fw_load_zone(zone, zone_start(zone), 1024, 0, ZONE_OPEN);
      lbas.push_back(take_source(1));
      counts.push_back(1);
      void'(submit_copy(zone, lbas, counts));
      start = cycle;
      while (requests_seen == requests && cycle - start < 2000)
        wait_cycles(1);
      if (requests_seen == requests) begin
        fail("latency: no read request for a one-block copy");
        break;
      end
      slot = held_slots[held_slots.size() - 1];
      zone++;

      // Keep a slot already measured busy so the engine moves to another one
      if (measured[slot]) begin
        note($sformatf("latency: slot %0d measured already, held", slot));
        continue;
      end

      // Wait until both drains are idle and empty
      start = cycle;
      while ((packet_open != 2'b00 || drain_tvalid != 2'b00 || unchecked.size() > 0) && cycle - start < 4000)
        wait_cycles(1);
      wait_cycles(24);
      if (drain_tvalid != 2'b00)
        fail("latency: drains not idle before a measurement");

      // Send the final beat alone, once the other 256 have been taken in
      clear_drain_log();
      backend_keep_last = 1'b1;
      backend_release(slot);
      backend_keep_last = 1'b0;
      start = cycle;
      while (slot_beats_left[slot] > 1 && cycle - start < 2000)
        wait_cycles(1);
      wait_cycles(32);
      link_queue[$urandom_range(NUM_LINKS - 1)].push_back(kept_beats.pop_front());
      start = cycle;
      while (tlast_cycle[0].size() + tlast_cycle[1].size() == 0 && !packet_open && cycle - start < 4000)
        wait_cycles(1);
      if (!packet_open && tlast_cycle[0].size() + tlast_cycle[1].size() == 0) begin
        fail($sformatf("latency: block in slot %0d never drained", slot));
        break;
      end
      port = packet_open[0] || tlast_cycle[0].size() > 0 ? 0 : 1;
      first_cycle = packet_first_cycle[port];
      if (port != 0)
        fail($sformatf("latency: with both drains free the block went to drain %0d, expected drain 0", port));
      latency[slot] = first_cycle - slot_last_cycle[slot] - ISSUE_DELAY;
      measured[slot] = 1'b1;
      remaining--;
      $display("bank %0d latency %0d", slot, latency[slot]);
      while (packet_open != 2'b00)
        wait_cycles(1);
    end

    if (remaining > 0)
      fail($sformatf("latency: %0d banks were never reached", remaining));
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      if (measured[slot]) begin
        if (latency[slot] > maximum) maximum = latency[slot];
        if (latency[slot] < minimum) minimum = latency[slot];
      end
    $display("FIGURE drain_latency_max %0d", maximum);
    $display("FIGURE drain_latency_min %0d", minimum);
    if (maximum > 8)
      fail($sformatf("latency: drain read latency %0d is beyond 8 cycles", maximum));
    if (maximum != minimum)
      fail($sformatf("latency: drain read latency differs between banks (%0d to %0d)", minimum, maximum));

    note("latency: release the held blocks");
    backend_hold = 1'b0;
    while (held_slots.size() > 0)
      backend_release(held_slots[0]);
    final_checks();
  endtask

  task automatic test_same_zone();
    int shared_zone = 5;

    fw_write(REG_IRQ_ENABLE, 32'h1);
    fw_load_zone(shared_zone, zone_start(shared_zone), 1 << 20, 1000, ZONE_OPEN, 1'b1);
    fw_load_zone(6, zone_start(6), 1 << 16, 0, ZONE_OPEN);

    note("same_zone: a copy of 12 one-block ranges, appends right behind it");
    begin
      logic [59:0] lbas [$];
      int counts [$];
      for (int range = 0; range < 12; range++) begin
        lbas.push_back(take_source(1));
        counts.push_back(1);
      end
      void'(submit_copy(shared_zone, lbas, counts));
      void'(submit_append(shared_zone, 1));
      void'(submit_append(shared_zone, 2));
      void'(submit_append(shared_zone, 1));
    end
    wait_quiet(30000);
    fw_check_zone(shared_zone);

    note("same_zone: three more rounds of copies and appends into one zone");
    for (int round = 0; round < 3; round++) begin
      logic [59:0] lbas [$];
      int counts [$];
      for (int range = 0; range < 8; range++) begin
        lbas.push_back(take_source(1));
        counts.push_back(1);
      end
      void'(submit_append(shared_zone, 1));
      void'(submit_copy(shared_zone, lbas, counts));
      void'(submit_append(shared_zone, 1));
      lbas.delete();
      counts.delete();
      lbas.push_back(take_source(2));
      counts.push_back(2);
      void'(submit_copy(6, lbas, counts));
    end
    wait_quiet(40000);
    fw_check_zone(shared_zone);
    fw_check_zone(6);

    // The bench sees the write only at the AXI4-Lite port, so it finds the first append offset that a
    // rewrite of a closed zone already affects. That append is the first reservation behind the write.
    // A first write of a zone that is not valid must be granted from the same offset.
    note("same_zone: table write and an append right behind it");
    begin
      int closed_threshold;
      int invalid_threshold;
      race_sweep(1'b1, 140, closed_threshold);
      race_sweep(1'b0, 100, invalid_threshold);
      note($sformatf("same_zone: first granted offset %0d behind a closed zone's write, %0d behind an invalid zone's",
                     closed_threshold, invalid_threshold));
      if (invalid_threshold != closed_threshold)
        fail($sformatf("same_zone: an append right behind the write of an invalid zone was rejected (first grant at offset %0d, closed zone at %0d)",
                       invalid_threshold, closed_threshold));
    end
    wait_quiet(20000);

    note("same_zone: an overrun and then a fitting reservation into one zone in consecutive cycles");
    overrun_then_fit(180, 181);

    // As in the sweep above, the write's cycle is found from the outcomes, here of a three-extent copy and
    // of one append
    note("same_zone: a zone rewrite and then a reservation in each of the next three cycles");
    rewrite_sweep(190, 1'b1);
    rewrite_sweep(222, 1'b0);
    wait_quiet(20000);
    final_checks();
  endtask

  // Table write and append race
  localparam int RACE_FIRST = -2;
  localparam int RACE_LAST = 16;

  bit race_write_done = 1'b0;

  // Write ZONE_COMMAND 1 for a zone whose other fields are set, and offer a one-block append to the zone
  // offset core cycles after the write is handed to the AXI4-Lite master. The zone is either valid and
  // closed before the write, or not valid. Return the completion status of the append.
  task automatic race_table_write(input int zone, input bit was_valid, input int offset, output int status);
    zone_t entry = '{valid: 1'b1, state: ZONE_OPEN, start: zone_start(zone), capacity: 4096, wp: 10,
                     shared: 1'b1};
    logic [31:0] head;
    logic [31:0] lba_low;
    logic [31:0] lba_high;
    logic [31:0] count;
    int start;

    // Set every field but the command
    if (was_valid) begin
      fw_load_zone(zone, entry.start, entry.capacity, entry.wp, ZONE_CLOSED, 1'b1);
    end else begin
      fw_write(REG_ZONE_INDEX, 32'(zone));
      fw_write(REG_ZONE_START_LO, entry.start[51:20]);
      fw_write(REG_ZONE_START_HI, {24'h0, entry.start[59:52]});
      fw_write(REG_ZONE_CAPACITY, 32'(entry.capacity));
      fw_write(REG_ZONE_WP, 32'(entry.wp));
      zones[zone].shared = 1'b1;
    end
    fw_write(REG_ZONE_STATE, 32'(ZONE_OPEN));
    while (app_queue.size() > 0 || app_tvalid)
      wait_cycles(1);

    // Count ticks from a lite_clk edge
    do
      wait_cycles(1);
    while (!lite_clk);
    race_write_done = 1'b0;
    for (int tick = -8; tick <= offset || tick <= 0; tick++) begin
      if (tick == offset)
        void'(submit_append(zone, 1));
      if (tick == 0)
        fork
          begin
            fw_write(REG_ZONE_COMMAND, 32'd1);
            race_write_done = 1'b1;
          end
        join_none
      wait_cycles(1);
    end
    wait (race_write_done);
    fw_wait_zone_idle();

    // Read the append's record
    start = cycle;
    do
      fw_read(REG_CPL_COUNT, count);
    while (count[6:0] == 0 && cycle - start < 4000);
    fw_read(REG_CPL_HEAD, head);
    fw_read(REG_CPL_LBA_LO, lba_low);
    fw_read(REG_CPL_LBA_HI, lba_high);
    status = head[23:16];

    // Tell the scoreboard what the append found
    zones[zone] = entry;
    if (status == CPL_INVALID && !was_valid)
      zones[zone].valid = 1'b0;
    else if (status == CPL_NOT_OPEN && was_valid)
      zones[zone].state = ZONE_CLOSED;
    else if (status != CPL_OK)
      fail($sformatf("same_zone: append at offset %0d into zone %0d completed with status %0d", offset, zone,
                     status));
    check_record(head, lba_low, lba_high);
    fw_write(REG_CPL_POP, {24'h0, head[31:24]});
    if (status != CPL_OK)
      zones[zone] = entry;
    fw_check_zone(zone);
  endtask

  // Sweep the append offset from early to late, stopping three offsets after the first grant, and return
  // the first offset that is granted
  task automatic race_sweep(input bit was_valid, input int first_zone, output int threshold);
    string kind = "invalid";
    int status;
    int granted = 0;
    if (was_valid)
      kind = "closed";
    threshold = RACE_LAST + 1;
    for (int offset = RACE_FIRST; offset <= RACE_LAST && granted < 3; offset++) begin
      race_table_write(first_zone + offset - RACE_FIRST, was_valid, offset, status);
      note($sformatf("same_zone: %s zone, append offset %0d, status %0d", kind, offset, status));
      if (status == CPL_OK) begin
        if (granted == 0)
          threshold = offset;
        granted++;
      end else if (granted > 0) begin
        fail($sformatf("same_zone: append at offset %0d rejected after a grant at offset %0d", offset,
                       threshold));
      end
    end
    if (threshold == RACE_FIRST)
      fail($sformatf("same_zone: the %s zone sweep granted its earliest append, so it found no threshold", kind));
    if (threshold > RACE_LAST)
      fail($sformatf("same_zone: the %s zone sweep granted no append", kind));
  endtask

  // Overrun a zone, then fit a reservation into it in the next cycle
  // This is the sixth counterexample in Model checking, section Counterexamples and testbench checks
  // (serializer fault 3). A copy is held on desc_ after its first two ranges, which are granted, and an append to the same zone is
  // offered. No reservation may enter between two extents of a copy, so the append header waits at the
  // serializer. When the last range follows, its extent overruns the zone and is rejected, and the append,
  // the only request waiting, is taken in the next cycle (one reservation a cycle, copy extents and append
  // headers in turn). Neither reservation in front of the overrun is recent, so the append can take its
  // entry only from the rejected extent. A one-extent copy into another zone follows on desc_.
  localparam int OVERRUN_CAPACITY = 1000;
  localparam int OVERRUN_WP = 990;

  task automatic overrun_then_fit(int zone, int other_zone);
    logic [59:0] start = zone_start(zone);
    logic [59:0] lbas [$];
    int counts [$];
    logic [31:0] fields [5];
    int copy_id;
    int append_id;
    int fill_id;
    int requests_before;
    int app_before;
    int wait_start;

    fw_load_zone(zone, start, OVERRUN_CAPACITY, OVERRUN_WP, ZONE_OPEN);
    fw_load_zone(other_zone, zone_start(other_zone), 4096, 300, ZONE_OPEN);
    while (desc_queue.size() > 0 || desc_tvalid || app_queue.size() > 0 || app_tvalid)
      wait_cycles(1);

    // Send the header and the ranges [990, 992) and [992, 995), then hold the range of 20 blocks
    lbas = '{take_source(2), take_source(3), take_source(20)};
    counts = '{2, 3, 20};
    requests_before = requests_seen;
    desc_stop_count = desc_accepted + 3;
    copy_id = submit_copy(zone, lbas, counts);
    wait_start = cycle;
    while ((desc_accepted < desc_stop_count || requests_seen < requests_before + 5) && cycle - wait_start < 2000)
      wait_cycles(1);
    if (requests_seen != requests_before + 5)
      fail($sformatf("same_zone: %0d read requests for the first two extents of the held copy, expected 5",
                     requests_seen - requests_before));

    // The append header is taken, and its result must wait for the rest of the copy
    app_before = app_accepted;
    append_id = submit_append(zone, 4);
    lbas = '{take_source(1)};
    counts = '{1};
    void'(submit_copy(other_zone, lbas, counts));
    wait_start = cycle;
    while (app_accepted == app_before && cycle - wait_start < 400)
      wait_cycles(1);
    wait_cycles(60);
    if (app_accepted != app_before + 1)
      fail($sformatf("same_zone: %0d append beats taken while a copy into the zone was held between two extents, expected the header only",
                     app_accepted - app_before));
    desc_stop_count = -1;
    wait_quiet(20000);

    // The interface's outcome, stated here apart from the scoreboard, which checks the same and the drains
    if (commands[copy_id].seen_status != CPL_CAPACITY || commands[copy_id].seen_lba !== (start | 60'(OVERRUN_WP)))
      fail($sformatf("same_zone: copy whose last extent overruns zone %0d: expected status %0d LBA 0x%0h, seen status %0d LBA 0x%0h",
                     zone, CPL_CAPACITY, start | 60'(OVERRUN_WP), commands[copy_id].seen_status,
                     commands[copy_id].seen_lba));
    if (commands[append_id].seen_status != CPL_OK || commands[append_id].seen_lba !== (start | 60'(995)))
      fail($sformatf("same_zone: append right behind the overrun in zone %0d: expected status %0d LBA 0x%0h, seen status %0d LBA 0x%0h",
                     zone, CPL_OK, start | 60'(995), commands[append_id].seen_status, commands[append_id].seen_lba));
    if (commands[append_id].record_seq != commands[copy_id].record_seq + 1)
      fail($sformatf("same_zone: the append's record is number %0d, expected %0d right behind the overrunning copy's",
                     commands[append_id].record_seq, commands[copy_id].record_seq + 1));
    fw_read_zone(zone, fields);
    if (fields[3][20:0] !== 21'd999 || fields[4][1:0] !== 2'(ZONE_OPEN))
      fail($sformatf("same_zone: zone %0d after the overrun and the append: expected wp 999 state %0d, seen wp %0d state %0d",
                     zone, ZONE_OPEN, fields[3][20:0], fields[4][1:0]));
    fw_check_zone(zone);
    fw_check_zone(other_zone);

    // The last block fills the zone
    fill_id = submit_append(zone, 1);
    wait_quiet(8000);
    if (commands[fill_id].seen_status != CPL_OK || commands[fill_id].seen_lba !== (start | 60'(999)))
      fail($sformatf("same_zone: append of the last block of zone %0d: expected status %0d LBA 0x%0h, seen status %0d LBA 0x%0h",
                     zone, CPL_OK, start | 60'(999), commands[fill_id].seen_status, commands[fill_id].seen_lba));
    fw_read_zone(zone, fields);
    if (fields[3][20:0] !== 21'(OVERRUN_CAPACITY) || fields[4][1:0] !== 2'(ZONE_FULL))
      fail($sformatf("same_zone: zone %0d after its last block: expected wp %0d state %0d, seen wp %0d state %0d",
                     zone, OVERRUN_CAPACITY, ZONE_FULL, fields[3][20:0], fields[4][1:0]));
    fw_check_zone(zone);
  endtask

  // Rewrite a whole zone entry, then reserve right behind the write
  // This is the seventh counterexample in Model checking, section Counterexamples and testbench checks
  // (serializer fault 6). The whole entry of a zone (start, capacity, write pointer) is rewritten, and a
  // reservation into the zone follows in each of the next three cycles. The reservations are offered a swept number of cycles after ZONE_COMMAND is handed to the AXI4-Lite master,
  // and the write pointer afterwards tells how many of them went ahead of the write. Two sweeps are run:
  //   copy    the three extents of one copy (1, 2 and 1 blocks), which reach the serializer one a cycle. A
  //           firmware write may enter between two extents, so the write lands after k of them. At the first
  //           offset with k = 0 the write is followed by an extent in each of the next three cycles.
  //   append  one append of 4 blocks, swept until it has been offered in the write's cycle and in each of
  //           the four cycles after it, so it is taken in the first, second and third cycle behind. A
  //           reservation two cycles behind, with none between, reads the table before the write reaches it,
  //           which is the case that the model found.
  // The extents and the append fit under the old entry, and fill the zone exactly under the new one. The old
  // capacity is too small for the new write pointer, and every start bit differs.
  localparam int REWRITE_FIRST = -6;
  localparam int REWRITE_LAST = 24;
  localparam int REWRITE_OLD_CAPACITY = 202;
  localparam int REWRITE_OLD_WP = 100;
  localparam int REWRITE_NEW_CAPACITY = 204;
  localparam int REWRITE_NEW_WP = 200;

  function automatic logic [59:0] rewrite_start(int zone);
    logic [59:0] start = zone_start(zone);
    return {~start[59:20], 20'h0};
  endfunction

  // Write pointer after the reservations when the first k of them went ahead of the write
  function automatic int rewrite_wp(int counts [$], int k);
    int wp = REWRITE_NEW_WP;
    for (int position = k; position < counts.size(); position++)
      wp += counts[position];
    return wp;
  endfunction

  task automatic rewrite_race(input int zone, input int offset, input bit copy, output int k);
    zone_t old_entry = '{valid: 1'b1, state: ZONE_OPEN, start: zone_start(zone), capacity: REWRITE_OLD_CAPACITY,
                         wp: REWRITE_OLD_WP, shared: 1'b1};
    zone_t new_entry = '{valid: 1'b1, state: ZONE_OPEN, start: rewrite_start(zone), capacity: REWRITE_NEW_CAPACITY,
                         wp: REWRITE_NEW_WP, shared: 1'b1};
    string what = copy ? "copy" : "append";
    logic [59:0] lbas [$];
    int counts [$];
    logic [31:0] fields [5];
    logic [31:0] head;
    logic [31:0] lba_low;
    logic [31:0] lba_high;
    logic [31:0] count;
    logic [59:0] first;
    int id = -1;
    int start;

    if (copy) begin
      lbas = '{take_source(1), take_source(2), take_source(1)};
      counts = '{1, 2, 1};
    end else begin
      counts = '{4};
    end

    // The old entry, then every field of the new one but the command
    fw_load_zone(zone, old_entry.start, old_entry.capacity, old_entry.wp, ZONE_OPEN, 1'b1);
    fw_write(REG_ZONE_INDEX, 32'(zone));
    fw_write(REG_ZONE_START_LO, new_entry.start[51:20]);
    fw_write(REG_ZONE_START_HI, {24'h0, new_entry.start[59:52]});
    fw_write(REG_ZONE_CAPACITY, 32'(new_entry.capacity));
    fw_write(REG_ZONE_WP, 32'(new_entry.wp));
    fw_write(REG_ZONE_STATE, 32'(ZONE_OPEN));
    while (desc_queue.size() > 0 || desc_tvalid || app_queue.size() > 0 || app_tvalid)
      wait_cycles(1);

    // Count ticks from a lite_clk edge
    do
      wait_cycles(1);
    while (!lite_clk);
    race_write_done = 1'b0;
    for (int tick = offset < -8 ? offset : -8; tick <= offset || tick <= 0; tick++) begin
      if (tick == offset)
        id = copy ? submit_copy(zone, lbas, counts) : submit_append(zone, counts[0]);
      if (tick == 0)
        fork
          begin
            fw_write(REG_ZONE_COMMAND, 32'd1);
            race_write_done = 1'b1;
          end
        join_none
      wait_cycles(1);
    end
    wait (race_write_done);
    fw_wait_zone_idle();

    // The record, then the entry, whose write pointer tells how many reservations the write followed
    start = cycle;
    do
      fw_read(REG_CPL_COUNT, count);
    while (count[6:0] == 0 && cycle - start < 4000);
    if (count[6:0] == 0)
      fail($sformatf("same_zone: no completion record for the %s into rewritten zone %0d", what, zone));
    fw_read(REG_CPL_HEAD, head);
    fw_read(REG_CPL_LBA_LO, lba_low);
    fw_read(REG_CPL_LBA_HI, lba_high);
    fw_read_zone(zone, fields);
    k = -1;
    for (int ahead = 0; ahead <= counts.size(); ahead++)
      if (fields[3][20:0] == 21'(rewrite_wp(counts, ahead)))
        k = ahead;
    if (k < 0)
      fail($sformatf("same_zone: %s at offset %0d into rewritten zone %0d: wp %0d afterwards fits no place of the write among its reservations",
                     what, offset, zone, fields[3][20:0]));

    // The interface's outcome for k, stated here apart from the scoreboard
    first = k == 0 ? (new_entry.start | 60'(REWRITE_NEW_WP)) : (old_entry.start | 60'(REWRITE_OLD_WP));
    if (head[15:0] !== commands[id].tag || head[23:16] != 8'(CPL_OK) || {lba_high[27:0], lba_low} !== first)
      fail($sformatf("same_zone: %s at offset %0d into zone %0d, %0d reservations ahead of the rewrite: expected tag 0x%04h status %0d LBA 0x%0h, seen tag 0x%04h status %0d LBA 0x%0h",
                     what, offset, zone, k, commands[id].tag, CPL_OK, first, head[15:0], head[23:16],
                     {lba_high[27:0], lba_low}));
    if ({fields[1][7:0], fields[0], 20'h0} !== new_entry.start || fields[2][20:0] !== 21'(REWRITE_NEW_CAPACITY) ||
        fields[4][1:0] !== 2'(k == 0 ? ZONE_FULL : ZONE_OPEN) || fields[4][8] !== 1'b1)
      fail($sformatf("same_zone: rewritten zone %0d after a %s with %0d reservations ahead of the write: expected start 0x%0h cap %0d state %0d valid 1, seen start 0x%0h cap %0d state %0d valid %0d",
                     zone, what, k, new_entry.start, REWRITE_NEW_CAPACITY, k == 0 ? ZONE_FULL : ZONE_OPEN,
                     {fields[1][7:0], fields[0], 20'h0}, fields[2][20:0], fields[4][1:0], fields[4][8]));

    // The scoreboard applies the write ahead of reservation k, then checks the record, the drained blocks
    // and the entry
    zones[zone] = old_entry;
    if (id >= 0) begin
      commands[id].rewrite_before = k < 0 ? 0 : k;
      commands[id].rewrite_entry = new_entry;
    end
    check_record(head, lba_low, lba_high);
    fw_write(REG_CPL_POP, {24'h0, head[31:24]});
    wait_cycles(2);
    fw_check_zone(zone);
  endtask

  // Sweep from early to late. The write reaches the serializer in a fixed cycle, and the reservations one
  // cycle later for each offset, so the number ahead of the write falls by one an offset while the extents
  // pass it. A firmware access goes first, so at the first offset with none ahead the first reservation
  // reached the serializer in the write's cycle, and the copy's extents follow the write in each of the next
  // three cycles. The copy sweep runs 3 offsets with none ahead and the append sweep 5, which offer the
  // append in the write's cycle and in each of the four cycles after it, so that it is taken in the first,
  // second and third cycle behind the write. The last copy offset offers the first extent two cycles after
  // the write, so it reads the table before the write reaches it.
  task automatic rewrite_sweep(int first_zone, bit copy);
    string what = copy ? "copy" : "append";
    int top = copy ? 3 : 1;
    int ahead [$];
    int offsets [$];
    int k;
    int behind = 0;
    int first_behind = -1;
    for (int offset = REWRITE_FIRST; offset <= REWRITE_LAST && behind < (copy ? 3 : 5); offset++) begin
      rewrite_race(first_zone + offset - REWRITE_FIRST, offset, copy, k);
      note($sformatf("same_zone: rewritten zone, %s offset %0d, %0d of %0d reservations ahead of the write", what,
                     offset, k, top));
      ahead.push_back(k);
      offsets.push_back(offset);
      if (k == 0) begin
        if (behind == 0)
          first_behind = ahead.size() - 1;
        behind++;
      end
    end
    if (ahead[0] != top)
      fail($sformatf("same_zone: the %s rewrite sweep began with %0d reservations ahead of the write, expected %0d",
                     what, ahead[0], top));
    for (int position = 1; position < ahead.size(); position++)
      if (ahead[position] > ahead[position - 1] || ahead[position] < ahead[position - 1] - 1)
        fail($sformatf("same_zone: %s with %0d reservations ahead of the write at offset %0d, but %0d one offset earlier",
                       what, ahead[position], offsets[position], ahead[position - 1]));
    if (first_behind < 0)
      fail($sformatf("same_zone: the %s rewrite sweep never placed the write ahead of every reservation", what));
    else if (behind < (copy ? 3 : 5))
      fail($sformatf("same_zone: the %s rewrite sweep ended %0d offsets after the write first went ahead", what,
                     behind - 1));
    else if (first_behind < top)
      fail($sformatf("same_zone: the %s rewrite sweep did not pass the write one reservation an offset", what));
    else
      note($sformatf("same_zone: %s right behind the write from offset %0d", what, offsets[first_behind]));
  endtask

  task automatic test_core_reset();
    int copy_zones [$] = '{12, 13};
    int append_zones [$] = '{22};
    logic [31:0] data;
    logic [59:0] lbas [$];
    int counts [$];
    int start;

    fw_write(REG_IRQ_ENABLE, 32'h1);
    foreach (copy_zones[position])
      fw_load_zone(copy_zones[position], zone_start(copy_zones[position]), 1 << 20, 20, ZONE_OPEN);
    fw_load_zone(22, zone_start(22), 1 << 20, 0, ZONE_OPEN);

    note("core_reset: traffic before the reset");
    traffic_stop = 1'b0;
    traffic_done = 1'b0;
    fork
      generate_traffic(400, 70, copy_zones, append_zones, 3, 4, 0);
    join_none
    start = cycle;
    while (blocks_drained < 10 && cycle - start < 20000) begin
      fw_service();
      wait_cycles(32);
    end

    // Leave a handshake pending on every port, links 0 and 1 holding credits
    note("core_reset: stall read requests, pause links 0 and 1, then stall both drains");
    rdreq_ready_percent = 0;
    link_pause = 4'b0011;
    start = cycle;
    while (!rdreq_valid && cycle - start < 3000) begin
      fw_service();
      wait_cycles(8);
    end
    drain_ready_percent = '{0, 0};
    wait_cycles(40);
    traffic_stop = 1'b1;
    if (desc_queue.size() == 0) begin
      logic [59:0] extra_lbas [$] = '{take_source(1)};
      int extra_counts [$] = '{1};
      void'(submit_copy(12, extra_lbas, extra_counts));
    end
    if (app_queue.size() == 0)
      void'(submit_append(22, 1));
    wait_cycles(3);
    note($sformatf("core_reset: before reset desc_tvalid %0d app_tvalid %0d rdreq_valid %0d drain_tvalid %b credits %0d %0d %0d %0d",
                   desc_tvalid, app_tvalid, rdreq_valid, drain_tvalid, credits[0], credits[1], credits[2], credits[3]));
    if (!desc_tvalid || !app_tvalid || !rdreq_valid || drain_tvalid != 2'b11 || credits[0] == 0 || credits[1] == 0)
      fail("core_reset: the bench could not leave a handshake pending on every port before the reset");

    // Raise every ready for the cycle in which the reset asserts
    drain_ready_percent = '{100, 100};
    rdreq_ready_percent = 100;
    @(core_tick);
    note("core_reset: assert rst_n between edges");
    core_reset_assert();
    link_pause = 4'h0;
    wait_cycles(4);

    note("core_reset: register access during the core reset");
    fw_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during core reset");
    fw_read(REG_STATUS, data, RESP_SLVERR);
    if (data !== 32'h0)
      fail($sformatf("STATUS read during core reset returned 0x%08h, expected 0", data));
    fw_write(REG_IRQ_ENABLE, 32'h1F, RESP_SLVERR);

    // Zones are invalid after the reset, so both commands fail with status 1
    lbas.push_back(take_source(1));
    counts.push_back(1);
    void'(submit_copy(12, lbas, counts));
    void'(submit_append(22, 1));
    expect_desc_first = 1'b1;
    expect_app_first = 1'b1;
    wait_cycles(4);

    note("core_reset: release rst_n between edges");
    core_reset_release();
    wait_links_restarted();
    check_link_credits("core_reset: links restarted");
    note("core_reset: registers after release");
    fw_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after core reset");
    fw_expect(REG_STRAY_BEATS, 32'hFFFF_FFFF, 32'h0, "STRAY_BEATS after core reset");
    fw_expect(REG_ZONE_INDEX, 32'hFFFF_FFFF, 32'h0, "ZONE_INDEX after core reset");
    wait_quiet(4000);
    for (int zone = 12; zone <= 13; zone++) begin
      logic [31:0] fields [5];
      fw_read_zone(zone, fields);
      if (fields[4][8] !== 1'b0)
        fail($sformatf("zone %0d valid after a core reset, before it was written", zone));
    end

    note("core_reset: reload zones, traffic after the reset");
    fw_write(REG_IRQ_ENABLE, 32'h1);
    foreach (copy_zones[position])
      fw_load_zone(copy_zones[position], zone_start(copy_zones[position] + 100), 1 << 20, 4000, ZONE_OPEN);
    fw_load_zone(22, zone_start(122), 1 << 20, 300, ZONE_OPEN);
    traffic_stop = 1'b0;
    traffic_done = 1'b0;
    fork
      generate_traffic(24, 70, copy_zones, append_zones, 3, 4, 20);
    join_none
    service_until_done(40000);
    wait_quiet(30000);
    foreach (copy_zones[position]) fw_check_zone(copy_zones[position]);

    test_short_core_resets(copy_zones);
    final_checks();
  endtask

  // Reload zones and run traffic after a core reset
  task automatic traffic_after_reset(int copy_zones [$], int wp, string when);
    foreach (copy_zones[position])
      fw_load_zone(copy_zones[position], zone_start(copy_zones[position] + 100), 1 << 20, wp, ZONE_OPEN);
    fw_load_zone(22, zone_start(122), 1 << 20, wp, ZONE_OPEN);
    traffic_stop = 1'b0;
    traffic_done = 1'b0;
    fork
      generate_traffic(16, 70, copy_zones, '{22}, 3, 4, 20);
    join_none
    service_until_done(40000);
    wait_quiet(30000);
    foreach (copy_zones[position]) fw_check_zone(copy_zones[position]);
    fw_check_zone(22);
    check_counters(when);
    check_irq_status(when);
  endtask

  task automatic test_short_core_resets(int copy_zones [$]);
    int start;

    // Hold every read at the back end
    note("core_reset: shortest rst_n pulse while the back end holds credits and reads");
    backend_hold = 1'b1;
    for (int command = 0; command < 2; command++) begin
      logic [59:0] lbas [$] = '{take_source(2)};
      int counts [$] = '{2};
      void'(submit_copy(copy_zones[command], lbas, counts));
    end
    start = cycle;
    while (held_slots.size() < 4 && cycle - start < 4000)
      wait_cycles(1);
    wait_cycles(20);
    note($sformatf("core_reset: %0d reads held, credits %0d %0d %0d %0d", held_slots.size(), credits[0],
                   credits[1], credits[2], credits[3]));
    if (held_slots.size() < 4 || credits[0] + credits[1] + credits[2] + credits[3] == 0)
      fail("core_reset: the back end holds no reads or no credits before the short reset");

    // Pulse rst_n, the back end dropping its credits and reads on the 12th edge after the fall
    backend_stop_edge = BACKEND_STOP_CYCLES;
    core_reset_pulse();
    wait_links_restarted();
    backend_hold = 1'b0;
    backend_stop_edge = 2;
    check_link_credits("core_reset: after the shortest pulse");
    check_counters("core_reset: after the shortest pulse");
    check_irq_status("core_reset: after the shortest pulse");

    note("core_reset: traffic after the shortest pulse");
    traffic_after_reset(copy_zones, 6000, "core_reset: traffic after the shortest pulse");

    // Fill every link queue
    note("core_reset: short reset with a beat and a credit in flight on every link");
    link_pause = 4'hF;
    begin
      logic [59:0] lbas [$] = '{take_source(4)};
      int counts [$] = '{4};
      void'(submit_copy(copy_zones[0], lbas, counts));
    end
    start = cycle;
    while (cycle - start < 4000) begin
      bit ready = 1'b1;
      for (int link = 0; link < NUM_LINKS; link++)
        if (credits[link] != LINK_CREDITS || link_queue[link].size() < 16)
          ready = 1'b0;
      if (ready)
        break;
      wait_cycles(1);
    end

    // Run the links for two cycles, so that one beat reaches the engine before the fall and one after it
    late_beats = '{0, 0, 0, 0};
    late_last_edge = 0;
    backend_stop_edge = BACKEND_STOP_CYCLES;
    link_pause = 4'h0;
    wait_cycles(1);
    @(core_tick);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    note($sformatf("core_reset: rst_n falls with credits %0d %0d %0d %0d at the back end, beats in flight %b",
                   credits[0], credits[1], credits[2], credits[3], rtn_valid));
    for (int link = 0; link < NUM_LINKS; link++)
      if (credits[link] == LINK_CREDITS || !rtn_valid[link])
        fail($sformatf("core_reset: link %0d has no beat or no credit in flight when rst_n falls", link));

    // Hold the links, release rst_n, then send the last beats to arrive on edges 9 to 12 after the fall
    link_pause = 4'hF;
    @(core_tick);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;

    // Offer a copy for the first cycle after the release, rejected because its zone is not valid
    begin
      logic [59:0] lbas [$] = '{take_source(1)};
      int counts [$] = '{1};
      void'(submit_copy(copy_zones[1], lbas, counts));
      expect_desc_first = 1'b1;
    end
    wait_cycles(BACKEND_STOP_CYCLES - 6);
    link_pause = 4'h0;
    wait_links_restarted();
    backend_stop_edge = 2;
    note($sformatf("core_reset: late beats %0d %0d %0d %0d, the last on edge %0d after the fall", late_beats[0],
                   late_beats[1], late_beats[2], late_beats[3], late_last_edge));
    for (int link = 0; link < NUM_LINKS; link++)
      if (late_beats[link] < 2)
        fail($sformatf("core_reset: link %0d sent %0d beats after the fall, expected at least 2", link,
                       late_beats[link]));
    if (late_last_edge != BACKEND_STOP_CYCLES)
      fail($sformatf("core_reset: the last late beat arrived on edge %0d after the fall, expected %0d",
                     late_last_edge, BACKEND_STOP_CYCLES));
    check_link_credits("core_reset: after late beats");
    check_counters("core_reset: after late beats");
    check_irq_status("core_reset: after late beats");

    // A copy is granted only once firmware has written its zone again, so it follows the first zone write
    note("core_reset: copy right after the zone is reloaded");
    fw_load_zone(copy_zones[0], zone_start(copy_zones[0] + 200), 1 << 20, 9000, ZONE_OPEN);
    begin
      logic [59:0] lbas [$] = '{take_source(3), take_source(2)};
      int counts [$] = '{3, 2};
      void'(submit_copy(copy_zones[0], lbas, counts));
    end
    wait_quiet(10000);
    fw_check_zone(copy_zones[0]);
    check_counters("core_reset: copy after late beats");
    check_irq_status("core_reset: copy after late beats");
    traffic_after_reset(copy_zones, 12000, "core_reset: traffic after late beats");
  endtask

  // Present an access from the release of lite_rst_n and count lite_clk edges until it is taken
  task automatic lite_release_with_access(bit write, logic [11:0] address, logic [31:0] data,
                                          output logic [31:0] read_data);
    int edges = 0;
    @(posedge lite_clk);
    #(period_ns * 0.45 * 1ns);
    lite_rst_n = 1'b1;
    if (write) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
    end else begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = address;
    end
    forever begin
      @(posedge lite_clk);
      edges++;
      if (write ? (s_axil_awready && s_axil_wready) : s_axil_arready)
        break;
      if (edges > 40)
        break;
    end
    note($sformatf("lite_reset: access taken on lite_clk edge %0d after lite_rst_n rose", edges));
    if (edges > 6)
      fail($sformatf("lite_reset: first access taken %0d lite_clk cycles after lite_rst_n rose, expected by the fourth cycle after release",
                     edges));
    #(drive_ns * 1ns);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = write;
    s_axil_rready = !write;
    read_data = 'x;
    for (int waited = 0; waited < 100; waited++) begin
      @(posedge lite_clk);
      if (write && s_axil_bvalid) begin
        if (s_axil_bresp !== RESP_OKAY) fail($sformatf("lite_reset: write after release answered %0d, expected OKAY", s_axil_bresp));
        break;
      end
      if (!write && s_axil_rvalid) begin
        if (s_axil_rresp !== RESP_OKAY) fail($sformatf("lite_reset: read after release answered %0d, expected OKAY", s_axil_rresp));
        read_data = s_axil_rdata;
        break;
      end
    end
    #(drive_ns * 1ns);
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic test_lite_reset();
    int copy_zones [$] = '{14};
    int append_zones [$] = '{23};
    logic [31:0] data;
    int start;

    fw_write(REG_IRQ_ENABLE, 32'h3);
    fw_load_zone(14, zone_start(14), 1 << 20, 0, ZONE_OPEN);
    fw_load_zone(23, zone_start(23), 1 << 20, 0, ZONE_OPEN);
    fw_write(REG_ZONE_INDEX, 32'h5A);

    note("lite_reset: two stray beats to set STRAY_BEATS");
    link_queue[0].push_front('{raw: 1'b1, slot: 4'd2, index: 9'd400, error: 1'b0, data: junk128()});
    link_queue[1].push_front('{raw: 1'b1, slot: 4'd9, index: 9'd511, error: 1'b0, data: junk128()});
    expected_stray += 2;
    expected_irq_bits[IRQ_STRAY] = 1'b1;

    note("lite_reset: traffic");
    traffic_done = 1'b0;
    fork
      generate_traffic(36, 70, copy_zones, append_zones, 2, 4, 30);
    join_none
    start = cycle;
    while (blocks_drained < 6 && cycle - start < 20000) begin
      fw_service();
      wait_cycles(32);
    end

    note("lite_reset: reset with a read waiting for its handshake");
    lite_align();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_STATUS;
    s_axil_rready = 1'b1;
    lite_reset_assert();
    repeat (3) @(posedge lite_clk);
    lite_release_with_access(1'b0, REG_IRQ_ENABLE, 32'h0, data);
    if (data !== 32'h3)
      fail($sformatf("lite_reset: IRQ_ENABLE after the reset is 0x%08h, expected 0x3", data));

    note("lite_reset: reset with a write waiting for its response");
    lite_align();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_IRQ_ENABLE;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h3;
    s_axil_wstrb = 4'hF;
    for (int waited = 0; waited < 100; waited++) begin
      @(posedge lite_clk);
      if (s_axil_awready && s_axil_wready) break;
    end
    #(drive_ns * 1ns);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    lite_reset_assert();
    repeat (3) @(posedge lite_clk);
    lite_release_with_access(1'b0, REG_STRAY_BEATS, 32'h0, data);
    if (data !== 32'(expected_stray))
      fail($sformatf("lite_reset: STRAY_BEATS after the reset is %0d, expected %0d", data, expected_stray));

    note("lite_reset: reset with a read waiting for its data");
    lite_align();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_CPL_HEAD;
    for (int waited = 0; waited < 100; waited++) begin
      @(posedge lite_clk);
      if (s_axil_arready) break;
    end
    #(drive_ns * 1ns);
    s_axil_arvalid = 1'b0;
    lite_reset_assert();
    repeat (2) @(posedge lite_clk);
    lite_release_with_access(1'b1, REG_IRQ_ENABLE, 32'h3, data);

    note("lite_reset: configuration after the resets");
    fw_expect(REG_IRQ_ENABLE, 32'h1F, 32'h3, "IRQ_ENABLE after AXI4-Lite resets");
    fw_expect(REG_ZONE_INDEX, 32'hFF, 32'h5A, "ZONE_INDEX after AXI4-Lite resets");
    check_counters("after AXI4-Lite resets");
    check_irq_pin(1'b1, "STRAY with its enable set, after AXI4-Lite resets");

    service_until_done(40000);
    wait_quiet(30000);
    fw_check_zone(14);
    fw_check_zone(23);
    final_checks();
  endtask

  task automatic test_errors();
    logic [59:0] lbas [$];
    int counts [$];
    int source_zone [logic [59:0]];
    logic [59:0] lba;
    logic [31:0] data;
    int id;

    fw_write(REG_IRQ_ENABLE, 32'h1E);
    fw_load_zone(30, zone_start(30), 1 << 18, 0, ZONE_OPEN);
    fw_load_zone(31, zone_start(31), 64, 58, ZONE_OPEN);
    fw_load_zone(32, zone_start(32), 4096, 0, ZONE_CLOSED);
    fw_load_zone(33, zone_start(33), 4096, 0, ZONE_OPEN);
    fw_load_zone(34, zone_start(34), 4096, 0, ZONE_OPEN);

    note("errors: guard mismatch from one corrupted data beat");
    lba = take_source(2);
    inject_corrupt_beat[lba + 1] = 17;
    inject_corrupt_mask[lba + 1] = 128'h1 << $urandom_range(127);
    lbas = '{lba};
    counts = '{2};
    void'(submit_copy(30, lbas, counts));
    wait_quiet(6000);
    check_counters("guard mismatch");
    check_irq_status("guard mismatch");
    check_irq_pin(1'b1, "guard mismatch");
    clear_irq_status();
    check_irq_status("after clearing IRQ_STATUS");
    check_irq_pin(1'b0, "after clearing IRQ_STATUS");

    note("errors: a beat returned with its error flag");
    lba = take_source(1);
    inject_error_beat[lba] = 100;
    lbas = '{lba};
    counts = '{1};
    void'(submit_copy(30, lbas, counts));
    expected_irq_bits[IRQ_READ_ERROR] = 1'b1;
    wait_quiet(6000);
    check_counters("read error");
    check_irq_status("read error");
    check_irq_pin(1'b1, "read error");
    clear_irq_status();

    note("errors: capacity overrun in the middle extent");
    lbas = '{take_source(4), take_source(3), take_source(1)};
    counts = '{4, 3, 1};
    id = submit_copy(31, lbas, counts);
    wait_quiet(8000);
    if (commands[id].status != CPL_CAPACITY)
      fail("bench: zone 31 was set up for a capacity overrun");
    fw_check_zone(31);
    void'(submit_append(31, 2));
    lbas = '{take_source(1)};
    counts = '{1};
    void'(submit_copy(31, lbas, counts));
    wait_quiet(8000);
    fw_check_zone(31);

    note("errors: first extent rejected, the zone rewritten before the next extent of the command");
    fw_load_zone(35, zone_start(35), 64, 60, ZONE_OPEN);
    lbas = '{take_source(8), take_source(2), take_source(1)};
    counts = '{8, 2, 1};
    copy_across_table_write(35, lbas, counts, 1, 35, 0, CPL_CAPACITY);

    note("errors: middle extent rejected, another zone written before the last extent of the command");
    fw_load_zone(36, zone_start(36), 64, 58, ZONE_OPEN);
    lbas = '{take_source(4), take_source(3), take_source(1)};
    counts = '{4, 3, 1};
    copy_across_table_write(36, lbas, counts, 2, 37, 0, CPL_CAPACITY);

    note("errors: closed zone, zone not loaded, malformed packets");
    lbas = '{take_source(2)};
    counts = '{2};
    void'(submit_copy(32, lbas, counts));
    void'(submit_append(32, 2));
    lbas = '{take_source(1)};
    counts = '{1};
    void'(submit_copy(200, lbas, counts));
    void'(submit_append(200, 1));
    lbas.delete();
    counts.delete();
    void'(submit_copy(30, lbas, counts));
    lbas = '{take_source(2), take_source(1), take_source(1)};
    counts = '{2, 0, 1};
    void'(submit_copy(30, lbas, counts));
    void'(submit_append(30, 0));
    void'(submit_append(30, 1, APPEND_HEADER_LAST));
    wait_quiet(10000);
    check_counters("rejected commands");
    check_irq_status("rejected commands");

    note("errors: stray beat to a free slot");
    link_queue[1].push_front('{raw: 1'b1, slot: 4'd5, index: 9'd3, error: 1'b0, data: junk128()});
    expected_stray++;
    expected_irq_bits[IRQ_STRAY] = 1'b1;
    wait_cycles(40);
    check_counters("stray beat to a free slot");
    check_irq_status("stray beat to a free slot");
    check_irq_pin(1'b1, "stray beat");
    clear_irq_status();

    note("errors: stray beats to a complete slot and beyond index 256");
    begin
      int older;
      int younger;
      int start;
      backend_hold = 1'b1;
      lbas = '{take_source(2)};
      counts = '{2};
      void'(submit_copy(34, lbas, counts));
      start = cycle;
      while (held_slots.size() < 2 && cycle - start < 4000)
        wait_cycles(1);
      backend_hold = 1'b0;
      if (held_slots.size() < 2) begin
        fail("errors: the two read requests of a copy did not arrive");
      end else begin
        older = held_slots[0];
        younger = held_slots[1];
        backend_release(younger);
        start = cycle;
        while (slot_beats_left[younger] > 0 && cycle - start < 4000)
          wait_cycles(1);
        wait_cycles(40);
        fw_expect(REG_SLOT_STATUS + 12'(4 * younger), 32'hFF03, {16'h0, 8'd34, 8'd2},
                  $sformatf("SLOT_STATUS[%0d] of a complete block behind an older one", younger));
        fw_expect(REG_SLOT_STATUS + 12'(4 * older), 32'hFF03, {16'h0, 8'd34, 8'd1},
                  $sformatf("SLOT_STATUS[%0d] of a block waiting for data", older));
        link_queue[2].push_front('{raw: 1'b1, slot: 4'(younger), index: 9'd7, error: 1'b0, data: junk128()});
        link_queue[3].push_front('{raw: 1'b1, slot: 4'(older), index: 9'd300, error: 1'b0, data: junk128()});
        expected_stray += 2;
        expected_irq_bits[IRQ_STRAY] = 1'b1;
        wait_cycles(40);
        check_counters("stray beats to a complete slot and beyond index 256");
        backend_release(older);
      end
      wait_quiet(8000);
      check_irq_status("stray beats to a complete slot");
      clear_irq_status();
    end

    // Hold the drains so that the blocks of one append occupy every slot in turn
    note("errors: stray beats to append blocks in every slot, drains held");
    begin
      bit [NUM_SLOTS-1:0] struck = '0;
      int start;
      drain_ready_percent = '{0, 0};
      app_gap_percent = 60;
      void'(submit_append(33, NUM_SLOTS));
      start = cycle;
      while (struck != '1 && cycle - start < 30000) begin
        for (int slot = 0; slot < NUM_SLOTS; slot++) begin
          if (struck[slot])
            continue;
          fw_read(REG_SLOT_STATUS + 12'(4 * slot), data);
          if (data[1:0] == 2'd1 && data[15:8] == 8'd33) begin
            link_queue[slot % NUM_LINKS].push_front('{raw: 1'b1, slot: 4'(slot), index: 9'(16 * slot + 5),
                                                      error: 1'b0, data: junk128()});
            struck[slot] = 1'b1;
            expected_stray++;
            expected_irq_bits[IRQ_STRAY] = 1'b1;
          end
        end
      end
      note($sformatf("errors: stray beats sent to append blocks in %0d of %0d slots", $countones(struck), NUM_SLOTS));
      if (struck != '1)
        fail($sformatf("errors: append blocks waiting for data were seen in only %0d of %0d slots",
                       $countones(struck), NUM_SLOTS));
      app_gap_percent = 0;
      drain_ready_percent = '{100, 100};
      wait_quiet(20000);
      check_counters("stray beats to append slots");
      check_irq_status("stray beats to append slots");
      clear_irq_status();
    end

    note("errors: missing app_tlast");
    void'(submit_append(33, 2, APPEND_MISSING_LAST));
    void'(submit_append(33, 1));
    expected_format++;
    expected_irq_bits[IRQ_APPEND_FORMAT] = 1'b1;
    wait_quiet(8000);
    check_counters("missing app_tlast");
    check_irq_status("missing app_tlast");
    clear_irq_status();

    note("errors: early app_tlast in the second of three blocks");
    void'(submit_append(33, 3, APPEND_EARLY_LAST, 1, 99));
    void'(submit_append(33, 1));
    expected_format++;
    expected_irq_bits[IRQ_APPEND_FORMAT] = 1'b1;
    wait_quiet(8000);
    check_counters("early app_tlast");
    check_irq_status("early app_tlast");
    check_irq_pin(1'b1, "early app_tlast");

    for (int zone = 50; zone < 50 + NUM_SLOTS; zone++)
      fw_load_zone(zone, zone_start(zone), 4096, 0, ZONE_OPEN);

    // Split the slots on one bit of the slot number. One half keeps copy blocks waiting for data while
    // cut append blocks close the other half, so that a close reaching the wrong slot shows in its state.
    for (int round = 0; round < 8; round++) begin
      int split_bit = round / 2;
      int waiting_value = round % 2;
      int drained_before;
      int start;
      note($sformatf("errors: cut append blocks in the slots with bit %0d = %0d, copy blocks waiting in the others",
                     split_bit, 1 - waiting_value));

      // Hold the reads of one-block copies into zones of their own, one for each slot
      backend_hold = 1'b1;
      for (int block = 0; block < NUM_SLOTS; block++) begin
        lbas = '{take_source(1)};
        counts = '{1};
        source_zone[lbas[0]] = 50 + block;
        void'(submit_copy(50 + block, lbas, counts));
      end
      start = cycle;
      while (held_slots.size() < NUM_SLOTS && cycle - start < 4000)
        wait_cycles(1);
      if (held_slots.size() < NUM_SLOTS) begin
        fail($sformatf("errors: %0d reads held, expected one for each of %0d slots", held_slots.size(), NUM_SLOTS));
        break;
      end

      // Answer the reads of the slots to be closed and let them drain
      drained_before = blocks_drained;
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        if (((slot >> split_bit) & 1) != waiting_value)
          backend_release(slot);
      start = cycle;
      while (blocks_drained < drained_before + NUM_SLOTS / 2 && cycle - start < 8000)
        wait_cycles(16);
      wait_cycles(40);

      // Cut an append in its first block, drains held, so its blocks take the free half
      drain_ready_percent = '{0, 0};
      void'(submit_append(33, NUM_SLOTS / 2, APPEND_EARLY_LAST, 0, 40));
      expected_format++;
      expected_irq_bits[IRQ_APPEND_FORMAT] = 1'b1;
      wait_cycles(600);
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        bit waiting = ((slot >> split_bit) & 1) == waiting_value;
        int low = (cycle - slot_request_cycle[slot]) / 256 - 1;
        int high;
        fw_read(REG_SLOT_STATUS + 12'(4 * slot), data);
        high = (cycle - slot_request_cycle[slot] + 64) / 256 + 1;
        if (waiting && (data[1:0] != 2'd1 || data[15:8] != 8'(source_zone[slot_lba[slot]]) ||
                        int'(data[31:16]) < low || int'(data[31:16]) > high))
          fail($sformatf("SLOT_STATUS[%0d] of a copy block waiting beside cut blocks: expected state 1 zone %0d age %0d to %0d, seen state %0d zone %0d age %0d",
                         slot, source_zone[slot_lba[slot]], low, high, data[1:0], data[15:8], data[31:16]));
        if (!waiting && (data[1:0] < 2'd2 || data[15:8] != 8'd33))
          fail($sformatf("SLOT_STATUS[%0d] of a cut append block: expected complete or draining in zone 33, seen state %0d zone %0d",
                         slot, data[1:0], data[15:8]));
      end

      // Release the drains and the held reads
      drain_ready_percent = '{100, 100};
      backend_hold = 1'b0;
      while (held_slots.size() > 0)
        backend_release(held_slots[0]);
      wait_quiet(12000);
    end
    check_counters("cut append blocks beside waiting copy blocks");
    check_irq_status("cut append blocks beside waiting copy blocks");

    note("errors: unmapped addresses one bit away from each register, with counters set");
    check_register_aliases("errors");

    note("errors: counters clear on a write, irq follows IRQ_ENABLE");
    fw_write(REG_STRAY_BEATS, 32'h1);
    fw_write(REG_FORMAT_ERRORS, 32'h0);
    fw_write(REG_GUARD_ERRORS, 32'hFFFF_FFFF);
    expected_stray = 0;
    expected_format = 0;
    expected_guard = 0;
    guard_count_known = 1'b1;
    check_counters("after clearing counters");
    fw_write(REG_IRQ_ENABLE, 32'h0);
    check_irq_pin(1'b0, "IRQ_ENABLE cleared");
    fw_write(REG_IRQ_ENABLE, 32'h4);
    check_irq_pin(1'b1, "APPEND_FORMAT enabled");
    clear_irq_status();
    check_irq_pin(1'b0, "IRQ_STATUS cleared");
    fw_check_zone(33);
    final_checks();
  endtask

  // Hold a copy's descriptor after its first ranges, write a zone entry, then send the other ranges. The
  // zone write then enters the reservation pipeline between two extents of the command.
  task automatic copy_across_table_write(int zone, logic [59:0] lbas [$], int counts [$], int ranges_before,
                                         int write_zone, int write_wp, int expected_status);
    int id;
    int start;

    // Send the header and the first ranges
    desc_stop_count = desc_accepted + 1 + ranges_before;
    id = submit_copy(zone, lbas, counts);
    start = cycle;
    while (desc_accepted < desc_stop_count && cycle - start < 2000)
      wait_cycles(1);
    wait_cycles(40);

    // Write the zone, then send the other ranges
    note($sformatf("errors: %0d of %0d ranges taken, zone %0d written", ranges_before, lbas.size(), write_zone));
    fw_load_zone(write_zone, zone_start(write_zone), 64, write_wp, ZONE_OPEN);
    desc_stop_count = -1;
    wait_quiet(8000);
    if (commands[id].status != expected_status)
      fail($sformatf("bench: zone %0d was set up for completion status %0d", zone, expected_status));
    fw_check_zone(zone);
    if (write_zone != zone)
      fw_check_zone(write_zone);
  endtask

  task automatic test_backpressure();
    int copy_zones [$] = '{15, 16};
    int append_zones [$] = '{24};
    int start;
    int drained_before;

    fw_write(REG_IRQ_ENABLE, 32'h1);
    fw_load_zone(15, zone_start(15), 1 << 20, 0, ZONE_OPEN);
    fw_load_zone(16, zone_start(16), 1 << 20, 77, ZONE_OPEN);
    fw_load_zone(24, zone_start(24), 1 << 20, 9, ZONE_OPEN);

    note("backpressure: random tready on both drains");
    drain_ready_percent = '{60, 75};
    rdreq_ready_percent = 80;
    desc_gap_percent = 20;
    app_gap_percent = 20;
    traffic_done = 1'b0;
    fork
      generate_traffic(56, 75, copy_zones, append_zones, 3, 4, 10);
    join_none
    start = cycle;
    while (blocks_drained < 16 && cycle - start < 30000) begin
      fw_service();
      wait_cycles(32);
    end

    note("backpressure: drain 1 held off for 700 cycles");
    drain_ready_percent = '{100, 0};
    drained_before = tlast_cycle[0].size();
    start = cycle;
    while (cycle - start < 700) begin
      fw_service();
      wait_cycles(32);
    end
    note($sformatf("backpressure: drain 0 finished %0d blocks while drain 1 was held", tlast_cycle[0].size() - drained_before));

    note("backpressure: random tready again");
    drain_ready_percent = '{70, 50};
    service_until_done(60000);
    wait_quiet(40000);
    drain_ready_percent = '{100, 100};

    // Hold every read so that the slots, then the extent queue, fill up behind one-block extents
    note("backpressure: back end holds every read until the extent queue is full");
    begin
      int commands_sent = 10;
      int ranges = 16;
      int accepted = desc_accepted;
      int extents;
      int last_accepted;
      backend_hold = 1'b1;
      for (int command = 0; command < commands_sent; command++) begin
        logic [59:0] lbas [$];
        int counts [$];
        for (int range = 0; range < ranges; range++) begin
          lbas.push_back(take_source(1));
          counts.push_back(1);
        end
        void'(submit_copy(command % 2 == 0 ? 15 : 16, lbas, counts));
      end

      // Wait until descriptors stop moving
      start = cycle;
      last_accepted = -1;
      while ((desc_accepted != last_accepted || held_slots.size() < NUM_SLOTS) && cycle - start < 4000) begin
        last_accepted = desc_accepted;
        wait_cycles(100);
      end
      extents = desc_accepted - accepted - (desc_accepted - accepted + ranges) / (ranges + 1);
      note($sformatf("backpressure: %0d extents taken, %0d reads held, desc_tready %0d", extents, held_slots.size(),
                     desc_tready));
      if (held_slots.size() != NUM_SLOTS)
        fail($sformatf("backpressure: %0d reads held with every slot waiting for data, expected %0d",
                       held_slots.size(), NUM_SLOTS));
      if (extents < NUM_SLOTS + 128)
        fail($sformatf("backpressure: only %0d extents taken before desc_tready stayed low, expected at least %0d (one a slot and 128 in the extent queue)",
                       extents, NUM_SLOTS + 128));
      if (desc_queue.size() == 0)
        fail("backpressure: every descriptor beat was taken, so the extent queue never filled");

      note("backpressure: back end answers again");
      backend_hold = 1'b0;
      while (held_slots.size() > 0)
        backend_release(held_slots[0]);
      wait_quiet(40000);
    end
    foreach (copy_zones[position]) fw_check_zone(copy_zones[position]);
    fw_check_zone(24);
    final_checks();
  endtask

  task automatic test_two_links();
    int copy_zones [$] = '{17, 18};
    int total_blocks = 264;
    int phase_blocks = 24;
    int start;

    fw_write(REG_IRQ_ENABLE, 32'h1);
    fw_load_zone(17, zone_start(17), 1 << 20, 1000, ZONE_OPEN);
    fw_load_zone(18, zone_start(18), 1 << 20, 2000, ZONE_OPEN);
    link_enable = 4'b0011;

    // Fill every slot before the drains start. The two links carry exactly what the two drains take, so
    // a backlog can only shrink, and a link loss shows once it runs out.
    note($sformatf("two_links: %0d blocks of copies over links 0 and 1, drains held until every slot holds a block",
                   total_blocks));
    drain_ready_percent = '{0, 0};
    clear_drain_log();
    traffic_done = 1'b0;
    fork
      generate_traffic(total_blocks, 100, copy_zones, '{}, 3, 4, 0);
    join_none
    start = cycle;
    while (blocks_returned < NUM_SLOTS && cycle - start < 20000) begin
      fw_service();
      wait_cycles(16);
    end
    note($sformatf("two_links: %0d blocks complete, drains released", blocks_returned));
    drain_ready_percent = '{100, 100};
    start = cycle;
    link_beats = '{0, 0, 0, 0};
    link_starved = '{0, 0, 0, 0};
    credit_loop_max = 0;
    credit_loop_long = 0;
    service_until_done(80000);
    while (blocks_returned < total_blocks && cycle - start < 80000) begin
      fw_service();
      wait_cycles(16);
    end
    note($sformatf("two_links: over %0d cycles link 0 sent %0d beats (%0d cycles without a credit), link 1 %0d (%0d)",
                   cycle - start, link_beats[0], link_starved[0], link_beats[1], link_starved[1]));
    note($sformatf("two_links: credit loop up to %0d cycles, %0d credits came back after more than 7",
                   credit_loop_max, credit_loop_long));
    wait_quiet(40000);

    // Judge each port in back-to-back phases, skipping the ramp at each end
    for (int port = 0; port < 2; port++) begin
      int blocks;
      int phases = 0;
      real value = port_cycles_per_block(port, 2, 4, blocks);
      note($sformatf("two_links: drain %0d %0.2f cycles per block over %0d blocks", port, value, blocks));
      for (int first = 2; first + phase_blocks <= tlast_cycle[port].size() - 5; first += phase_blocks) begin
        real phase_value = real'(tlast_cycle[port][first + phase_blocks] - tlast_cycle[port][first]) /
                           real'(phase_blocks);
        note($sformatf("two_links: drain %0d phase %0d, blocks %0d to %0d: %0.2f cycles per block", port, phases,
                       first, first + phase_blocks, phase_value));
        if (phase_value > 257.0)
          fail($sformatf("two_links: drain %0d takes %0.2f cycles per block in phase %0d, expected 257", port,
                         phase_value, phases));
        phases++;
      end
      if (phases < 4)
        fail($sformatf("two_links: drain %0d carried too few blocks (%0d) for four phases of %0d", port,
                       tlast_cycle[port].size(), phase_blocks));
    end
    link_enable = 4'hF;
    final_checks();
  endtask

  task automatic test_slow_zone();
    int stream_zones [$] = '{25};
    int slow_zone = 19;
    int start;
    int slow_blocks = 0;

    fw_write(REG_IRQ_ENABLE, 32'h1);
    fw_load_zone(slow_zone, zone_start(slow_zone), 1 << 20, 0, ZONE_OPEN);
    fw_load_zone(25, zone_start(25), 1 << 20, 0, ZONE_OPEN);

    // Reads from this LBA range return one beat every 6 cycles
    slow_lba_low = 60'h0F00_0000_0000;
    slow_lba_high = 60'h0F00_FFFF_FFFF;
    slow_interval = 6;

    note("slow_zone: two slow blocks first, then a streaming zone");
    clear_drain_log();
    begin
      logic [59:0] lbas [$] = '{slow_lba_low, slow_lba_low + 60'h100};
      int counts [$] = '{1, 1};
      void'(submit_copy(slow_zone, lbas, counts));
    end
    traffic_done = 1'b0;
    fork
      generate_traffic(64, 100, stream_zones, '{}, 3, 4, 0);
    join_none
    start = cycle;
    while (cycle - start < 2500) begin
      fw_service();
      wait_cycles(32);
    end
    note("slow_zone: two more slow blocks");
    begin
      logic [59:0] lbas [$] = '{slow_lba_low + 60'h200, slow_lba_low + 60'h300};
      int counts [$] = '{1, 1};
      void'(submit_copy(slow_zone, lbas, counts));
    end
    service_until_done(60000);
    wait_quiet(40000);

    for (int port = 0; port < 2; port++) begin
      int blocks;
      int stream_blocks = 0;
      real value = port_cycles_per_block(port, 3, 3, blocks);
      for (int position = 0; position < tlast_zone[port].size(); position++)
        if (tlast_zone[port][position] == 25) stream_blocks++;
        else slow_blocks++;
      note($sformatf("slow_zone: drain %0d %0.2f cycles per block over %0d blocks, %0d of them streaming",
                     port, value, blocks, stream_blocks));
      if (blocks < 8)
        fail($sformatf("slow_zone: drain %0d carried too few blocks (%0d) to measure", port, blocks));
      else if (value > 257.0)
        fail($sformatf("slow_zone: drain %0d takes %0.2f cycles per block beside a slow zone, expected 257",
                       port, value));
    end
    if (slow_blocks != 4)
      fail($sformatf("slow_zone: %0d slow blocks drained, expected 4", slow_blocks));
    final_checks();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] head;
    logic [11:0] unmapped [$] = '{12'h01C, 12'h03C, 12'h054, 12'h060, 12'h07C, 12'h0C0, 12'h400, 12'hFFC};
    logic [11:0] read_only [$] = '{REG_ID, REG_STATUS, REG_CPL_COUNT, REG_CPL_HEAD, REG_CPL_LBA_LO,
                                   REG_CPL_LBA_HI, REG_SLOT_STATUS + 12'h0C};
    logic [11:0] rw_address [$] = '{REG_IRQ_ENABLE, REG_ZONE_INDEX, REG_ZONE_START_LO, REG_ZONE_START_HI,
                                    REG_ZONE_CAPACITY, REG_ZONE_WP, REG_ZONE_STATE};
    logic [31:0] rw_mask [$] = '{32'h1F, 32'hFF, 32'hFFFF_FFFF, 32'hFF, 32'h1F_FFFF, 32'h1F_FFFF, 32'h3};

    note("registers: reset values");
    fw_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    fw_expect(REG_STATUS, 32'h0001_7F1F, 32'h0000_0010, "STATUS after reset");
    fw_expect(REG_IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS after reset");
    foreach (rw_address[position])
      fw_expect(rw_address[position], 32'hFFFF_FFFF, 32'h0, $sformatf("register 0x%03h after reset", rw_address[position]));
    fw_expect(REG_ZONE_STATE, 32'h100, 32'h0, "ZONE_STATE valid after reset");
    fw_expect(REG_CPL_COUNT, 32'h7F, 32'h0, "CPL_COUNT after reset");
    check_counters("after reset");
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      fw_expect(REG_SLOT_STATUS + 12'(4 * slot), 32'h3, 32'h0, $sformatf("SLOT_STATUS[%0d] after reset", slot));

    note("registers: read and write of RW registers");
    foreach (rw_address[position]) begin
      fw_write(rw_address[position], 32'hFFFF_FFFF);
      fw_expect(rw_address[position], rw_mask[position], 32'hFFFF_FFFF, $sformatf("register 0x%03h ones", rw_address[position]));
      fw_write(rw_address[position], 32'hA5C3_5A3C);
      fw_expect(rw_address[position], rw_mask[position], 32'hA5C3_5A3C, $sformatf("register 0x%03h pattern", rw_address[position]));
      fw_write(rw_address[position], 32'h0);
      fw_expect(rw_address[position], rw_mask[position], 32'h0, $sformatf("register 0x%03h zeros", rw_address[position]));
    end
    fw_write(REG_ZONE_STATE, 32'h101);
    fw_expect(REG_ZONE_STATE, 32'h103, 32'h001, "ZONE_STATE valid bit is read only");
    fw_write(REG_IRQ_ENABLE, 32'h15, RESP_OKAY, 4'h0);
    fw_expect(REG_IRQ_ENABLE, 32'h1F, 32'h15, "IRQ_ENABLE written with wstrb 0");

    note("registers: unmapped addresses and read-only registers");
    foreach (unmapped[position]) begin
      fw_write(unmapped[position], 32'hFFFF_FFFF);
      fw_expect(unmapped[position], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped 0x%03h", unmapped[position]));
    end
    foreach (read_only[position])
      fw_write(read_only[position], 32'h0000_0FFF);
    fw_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    fw_expect(REG_STATUS, 32'h0001_7F1F, 32'h0000_0010, "STATUS after a write");
    fw_expect(REG_CPL_COUNT, 32'h7F, 32'h0, "CPL_COUNT after a write");
    fw_expect(REG_SLOT_STATUS + 12'h0C, 32'h3, 32'h0, "SLOT_STATUS[3] after a write");
    fw_expect(REG_IRQ_ENABLE, 32'h1F, 32'h15, "IRQ_ENABLE after unmapped writes");

    note("registers: a write and a read waiting together");
    begin
      int write_edge = -1;
      int read_edge = -1;
      lite_align();
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = REG_ZONE_INDEX;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = 32'h33;
      s_axil_wstrb = 4'hF;
      s_axil_arvalid = 1'b1;
      s_axil_araddr = REG_ZONE_INDEX;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      for (int edge_count = 1; edge_count < 100 && (write_edge < 0 || read_edge < 0); edge_count++) begin
        @(posedge lite_clk);
        if (s_axil_awvalid && s_axil_awready && s_axil_wready) write_edge = edge_count;
        if (s_axil_arvalid && s_axil_arready) read_edge = edge_count;
        if (s_axil_rvalid) data = s_axil_rdata;
        #(drive_ns * 1ns);
        if (write_edge >= 0) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        if (read_edge >= 0)
          s_axil_arvalid = 1'b0;
      end
      repeat (30) begin
        @(posedge lite_clk);
        if (s_axil_rvalid) data = s_axil_rdata;
      end
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      if (write_edge < 0 || read_edge < 0)
        fail("registers: a write and a read waiting together were not both taken");
      else if (read_edge <= write_edge)
        fail($sformatf("registers: read taken on edge %0d, not after the write on edge %0d", read_edge, write_edge));
      else if (data[7:0] !== 8'h33)
        fail($sformatf("registers: read behind a write returned 0x%02h, expected 0x33", data[7:0]));
    end

    note("registers: zone table write and read-back after reservations");
    fw_write(REG_IRQ_ENABLE, 32'h1);
    fw_load_zone(40, zone_start(40), 1000, 10, ZONE_OPEN, 1'b1);
    fw_check_zone(40);
    fw_load_zone(41, 60'hFFF_FFFF_FFF0_0000, 12, 10, ZONE_OPEN);
    fw_check_zone(41);
    fw_load_zone(42, zone_start(42), 500, 499, ZONE_CLOSED);
    fw_check_zone(42);
    begin
      logic [59:0] lbas [$] = '{take_source(3)};
      int counts [$] = '{3};
      void'(submit_copy(40, lbas, counts));
      void'(submit_append(40, 2));
      void'(submit_append(41, 2));
    end
    wait_quiet(10000);
    fw_check_zone(40);
    fw_check_zone(41);

    note("registers: completion pop with a wrong and a right sequence number");
    begin
      logic [59:0] lbas [$];
      int counts [$];
      void'(submit_copy(40, lbas, counts));
      void'(submit_copy(40, lbas, counts));
    end
    wait_drained(2000);
    wait_cycles(20);
    fw_expect(REG_CPL_COUNT, 32'h7F, 32'd2, "CPL_COUNT with two records");
    fw_read(REG_CPL_HEAD, head);
    fw_write(REG_CPL_POP, {24'h0, head[31:24] + 8'd1});
    fw_expect(REG_CPL_COUNT, 32'h7F, 32'd2, "CPL_COUNT after a pop with a wrong sequence number");
    fw_expect(REG_CPL_HEAD, 32'hFFFF_FFFF, head, "CPL_HEAD after a pop with a wrong sequence number");
    fw_take_record();
    fw_expect(REG_CPL_COUNT, 32'h7F, 32'd1, "CPL_COUNT after one pop");
    fw_expect(REG_CPL_HEAD, 32'hFF00_0000, {head[31:24] + 8'd1, 24'h0}, "CPL_HEAD sequence number after one pop");
    fw_take_record();

    note("registers: slot age while a block waits for data");
    begin
      logic [59:0] lbas [$] = '{take_source(1)};
      int counts [$] = '{1};
      int start;
      int slot;
      int low;
      int high;
      backend_hold = 1'b1;
      void'(submit_copy(40, lbas, counts));
      start = cycle;
      while (held_slots.size() == 0 && cycle - start < 2000)
        wait_cycles(1);
      backend_hold = 1'b0;
      if (held_slots.size() == 0) begin
        fail("registers: read request for the slot age check did not arrive");
      end else begin
        slot = held_slots[0];
        wait_cycles(700);
        low = (cycle - slot_request_cycle[slot]) / 256 - 1;
        fw_read(REG_SLOT_STATUS + 12'(4 * slot), data);
        high = (cycle - slot_request_cycle[slot] + 64) / 256 + 1;
        if (data[1:0] !== 2'd1 || data[15:8] !== 8'd40 || int'(data[31:16]) < low || int'(data[31:16]) > high)
          fail($sformatf("SLOT_STATUS[%0d] of a waiting block: expected state 1 zone 40 age %0d to %0d, seen state %0d zone %0d age %0d",
                         slot, low, high, data[1:0], data[15:8], data[31:16]));
        backend_release(slot);
      end
      wait_quiet(6000);
    end

    note("registers: completion queue full, then sequence numbers past 255");
    begin
      logic [59:0] lbas [$];
      int counts [$];
      int accepted = desc_accepted;
      for (int command = 0; command < 70; command++)
        void'(submit_copy(40, lbas, counts));
      wait_cycles(300);
      if (desc_accepted - accepted != 64)
        fail($sformatf("registers: %0d header-only descriptors taken with the completion queue unread, expected 64",
                       desc_accepted - accepted));
      fw_expect(REG_CPL_COUNT, 32'h7F, 32'd64, "CPL_COUNT with a full queue");
      fw_expect(REG_STATUS, 32'h7F00, 32'h4000, "STATUS records waiting with a full queue");
      fw_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS COMPLETION with records waiting");
      fw_write(REG_IRQ_STATUS, 32'h1);
      fw_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS COMPLETION after a write of 1");
      check_irq_pin(1'b1, "completion records waiting");
      wait_quiet(20000);
      for (int command = 0; command < 200; command++)
        void'(submit_copy(40, lbas, counts));
      wait_quiet(40000);
      if (expected_seq < 256)
        fail("registers: sequence numbers did not pass 255");
    end
    fw_check_zone(40);
    fw_check_zone(42);

    // Stop lite_clk, so that irq can only follow a stray beat once test_mode clocks its flop from clk
    note("registers: irq with lite_clk stopped, then with test_mode 1");
    fw_write(REG_IRQ_ENABLE, 32'h2);
    clear_irq_status();
    check_irq_pin(1'b0, "STRAY clear before lite_clk stops");
    lite_align();
    lite_clock_held = 1'b1;
    link_queue[0].push_front('{raw: 1'b1, slot: 4'd3, index: 9'd300, error: 1'b0, data: junk128()});
    expected_stray++;
    expected_irq_bits[IRQ_STRAY] = 1'b1;
    wait_cycles(40);
    if (irq !== 1'b0)
      fail("registers: irq rose while lite_clk was stopped and test_mode was 0");

    // Raise test_mode while clk is low and drop it while clk is high, so the muxed clock gets no extra edge
    @(negedge clk);
    #(period_ns * 0.1 * 1ns);
    test_mode = 1'b1;
    wait_cycles(8);
    if (irq !== 1'b1)
      fail("registers: irq did not follow IRQ_STATUS.STRAY on clk with test_mode 1 and lite_clk stopped");
    @(posedge clk);
    #(period_ns * 0.1 * 1ns);
    test_mode = 1'b0;
    lite_clock_held = 1'b0;
    wait_cycles(8);

    note("registers: registers after test_mode");
    check_counters("after test_mode");
    check_irq_status("after test_mode");
    clear_irq_status();
    check_irq_pin(1'b0, "STRAY cleared after test_mode");
    final_checks();
  endtask

  // Main sequence and watchdog

  initial begin : watchdog
    forever begin
      @(core_tick);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles: %s", test_name, watchdog_cycles,
                       quiet_report()));
        $display("BENCH FAIL %0d checks failed", fail_count);
        $finish;
      end
    end
  end

  initial begin : main
    int seed = 1;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "smoke";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    note($sformatf("test %s, seed %0d", test_name, seed));

    // Check the CRC against its published check value
    begin
      logic [15:0] crc = 16'h0000;
      string text = "123456789";
      for (int position = 0; position < text.len(); position++)
        crc = crc16_byte(crc, text[position]);
      if (crc != 16'hD0DB)
        fail($sformatf("bench CRC check value: expected 0xD0DB, computed 0x%04h", crc));
    end

    bench_start();
    note($sformatf("resets released, period %0.4f ns", period_ns));
    if (!(test_name inside {"smoke", "workload", "latency", "same_zone", "core_reset", "lite_reset", "errors", "backpressure", "two_links", "slow_zone", "registers"})) begin
      fail($sformatf("unknown test %s", test_name));
      end_test();
    end
    bench_started = 1'b1;
  end

  task automatic end_test();
    note($sformatf("test %s done after %0d cycles, %0d blocks drained", test_name, cycle, blocks_drained));
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  endtask

  // Give each test a process of its own, which keeps every generated C++ function small
  initial begin : run_smoke
    wait (bench_started);
    if (test_name == "smoke") begin
      test_smoke();
      end_test();
    end
  end

  initial begin : run_workload
    wait (bench_started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin : run_latency
    wait (bench_started);
    if (test_name == "latency") begin
      test_latency();
      end_test();
    end
  end

  initial begin : run_same_zone
    wait (bench_started);
    if (test_name == "same_zone") begin
      test_same_zone();
      end_test();
    end
  end

  initial begin : run_core_reset
    wait (bench_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_test();
    end
  end

  initial begin : run_lite_reset
    wait (bench_started);
    if (test_name == "lite_reset") begin
      test_lite_reset();
      end_test();
    end
  end

  initial begin : run_errors
    wait (bench_started);
    if (test_name == "errors") begin
      test_errors();
      end_test();
    end
  end

  initial begin : run_backpressure
    wait (bench_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_test();
    end
  end

  initial begin : run_two_links
    wait (bench_started);
    if (test_name == "two_links") begin
      test_two_links();
      end_test();
    end
  end

  initial begin : run_slow_zone
    wait (bench_started);
    if (test_name == "slow_zone") begin
      test_slow_zone();
      end_test();
    end
  end

  initial begin : run_registers
    wait (bench_started);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

endmodule
