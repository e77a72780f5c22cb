// Zone copy engine top level

module zce_top #(
  parameter int NUM_BANKS = 16
) (
  input  logic         rtn0_valid,
  input  logic [3:0]   rtn0_slot,
  input  logic [8:0]   rtn0_index,
  input  logic         rtn0_error,
  input  logic [127:0] rtn0_data,
  output logic         rtn0_credit,

  input  logic         rtn1_valid,
  input  logic [3:0]   rtn1_slot,
  input  logic [8:0]   rtn1_index,
  input  logic         rtn1_error,
  input  logic [127:0] rtn1_data,
  output logic         rtn1_credit,

  input  logic         rtn2_valid,
  input  logic [3:0]   rtn2_slot,
  input  logic [8:0]   rtn2_index,
  input  logic         rtn2_error,
  input  logic [127:0] rtn2_data,
  output logic         rtn2_credit,

  input  logic         rtn3_valid,
  input  logic [3:0]   rtn3_slot,
  input  logic [8:0]   rtn3_index,
  input  logic         rtn3_error,
  input  logic [127:0] rtn3_data,
  output logic         rtn3_credit,

  input  logic         app_tvalid,
  input  logic [127:0] app_tdata,
  input  logic         app_tlast,
  output logic         app_tready,

  input  logic         desc_tvalid,
  input  logic [127:0] desc_tdata,
  input  logic         desc_tlast,
  output logic         desc_tready,

  output logic         rdreq_valid,
  output logic [63:0]  rdreq_data,
  output logic         rdreq_active,
  input  logic         rdreq_ready,

  output logic         drain0_tvalid,
  output logic [127:0] drain0_tdata,
  output logic         drain0_tlast,
  output logic [8:0]   drain0_tuser,
  input  logic         drain0_tready,

  output logic         drain1_tvalid,
  output logic [127:0] drain1_tdata,
  output logic         drain1_tlast,
  output logic [8:0]   drain1_tuser,
  input  logic         drain1_tready,

  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  output logic         irq,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // Tie off scan outputs
  // The chains are stitched in layout and scan_in stays unread here.
  assign scan_out = 16'd0;

  // Clocks and resets
  logic core_reset_n;
  logic lite_domain_clk;
  logic lite_reset_n;

  zce_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_n)
  );

  zce_clock_mux u_lite_clock_mux (
    .clk_functional(lite_clk),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(lite_domain_clk)
  );

  zce_reset_sync u_lite_reset_sync (
    .clk(lite_domain_clk),
    .reset_in_n(lite_rst_n),
    .reset_out_n(lite_reset_n)
  );

  // Register port
  logic        access_request;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic        irq_pending;

  zce_regs u_regs (
    .lite_clk(lite_domain_clk),
    .lite_reset_n(lite_reset_n),
    .core_reset_n(core_reset_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .irq_pending(irq_pending)
  );

  // Core configuration
  logic                    stray_beat;
  logic                    guard_error;
  logic                    read_error;
  logic                    format_error;
  logic [2*NUM_BANKS-1:0]  slot_state;
  logic [8*NUM_BANKS-1:0]  slot_zone;
  logic [16*NUM_BANKS-1:0] slot_age;

  logic [6:0]  completion_waiting;
  logic [15:0] completion_tag;
  logic [2:0]  completion_status;
  logic [59:0] completion_lba;
  logic [7:0]  completion_sequence;
  logic        completion_pop;
  logic [7:0]  completion_pop_sequence;

  logic        table_request_valid;
  logic        table_request_write;
  logic [7:0]  table_request_zone;
  logic [39:0] table_write_start;
  logic [20:0] table_write_capacity;
  logic [20:0] table_write_pointer;
  logic [1:0]  table_write_state;
  logic        table_request_taken;
  logic        table_done;
  logic [39:0] table_read_start;
  logic [20:0] table_read_capacity;
  logic [20:0] table_read_pointer;
  logic [1:0]  table_read_state;
  logic        table_read_valid;

  zce_config #(
    .NUM_BANKS(NUM_BANKS)
  ) u_config (
    .clk(clk),
    .reset_n(core_reset_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .irq_pending(irq_pending),
    .stray_beat(stray_beat),
    .guard_error(guard_error),
    .read_error(read_error),
    .format_error(format_error),
    .slot_state(slot_state),
    .slot_zone(slot_zone),
    .slot_age(slot_age),
    .completion_waiting(completion_waiting),
    .completion_tag(completion_tag),
    .completion_status(completion_status),
    .completion_lba(completion_lba),
    .completion_sequence(completion_sequence),
    .completion_pop(completion_pop),
    .completion_pop_sequence(completion_pop_sequence),
    .table_request_valid(table_request_valid),
    .table_request_write(table_request_write),
    .table_request_zone(table_request_zone),
    .table_write_start(table_write_start),
    .table_write_capacity(table_write_capacity),
    .table_write_pointer(table_write_pointer),
    .table_write_state(table_write_state),
    .table_request_taken(table_request_taken),
    .table_done(table_done),
    .table_read_start(table_read_start),
    .table_read_capacity(table_read_capacity),
    .table_read_pointer(table_read_pointer),
    .table_read_state(table_read_state),
    .table_read_valid(table_read_valid)
  );

  // Descriptor intake
  logic         desc_place_ready;
  logic         desc_place_take;
  logic         extent_push_valid;
  logic [127:0] extent_push_data;
  logic         extent_push_ready;
  logic         extent_valid;
  logic [127:0] extent_data;
  logic         extent_pop;

  zce_desc_parser u_desc_parser (
    .clk(clk),
    .reset_n(core_reset_n),
    .desc_tvalid(desc_tvalid),
    .desc_tdata(desc_tdata),
    .desc_tlast(desc_tlast),
    .desc_tready(desc_tready),
    .place_ready(desc_place_ready),
    .place_take(desc_place_take),
    .extent_valid(extent_push_valid),
    .extent_data(extent_push_data),
    .extent_ready(extent_push_ready)
  );

  zce_extent_queue u_extent_queue (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .push_valid(extent_push_valid),
    .push_data(extent_push_data),
    .push_ready(extent_push_ready),
    .head_valid(extent_valid),
    .head_data(extent_data),
    .pop(extent_pop)
  );

  // Append intake
  logic         append_place_ready;
  logic         append_place_take;
  logic         append_request_valid;
  logic [15:0]  append_request_tag;
  logic [7:0]   append_request_zone;
  logic [15:0]  append_request_count;
  logic         append_request_taken;
  logic         append_result_valid;
  logic         append_result_granted;
  logic         append_slot_request;
  logic         append_slot_valid;
  logic [3:0]   append_slot;
  logic         app_write_valid;
  logic [3:0]   app_write_slot;
  logic [8:0]   app_write_index;
  logic [127:0] app_write_data;
  logic         app_write_ready;
  logic         app_close_valid;
  logic [3:0]   app_close_slot;

  zce_append_intake u_append_intake (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .app_tvalid(app_tvalid),
    .app_tdata(app_tdata),
    .app_tlast(app_tlast),
    .app_tready(app_tready),
    .place_ready(append_place_ready),
    .place_take(append_place_take),
    .request_valid(append_request_valid),
    .request_tag(append_request_tag),
    .request_zone(append_request_zone),
    .request_count(append_request_count),
    .request_taken(append_request_taken),
    .result_valid(append_result_valid),
    .result_granted(append_result_granted),
    .slot_request(append_slot_request),
    .slot_valid(append_slot_valid),
    .slot_number(append_slot),
    .app_write_valid(app_write_valid),
    .app_write_slot(app_write_slot),
    .app_write_index(app_write_index),
    .app_write_data(app_write_data),
    .app_write_ready(app_write_ready),
    .app_close_valid(app_close_valid),
    .app_close_slot(app_close_slot),
    .format_error(format_error)
  );

  // Reservations
  logic        grant_valid;
  logic        grant_append;
  logic [7:0]  grant_zone;
  logic [59:0] grant_lba;
  logic [15:0] grant_count;
  logic [59:0] grant_source;
  logic        grant_release;
  logic        record_valid;
  logic [15:0] record_tag;
  logic [2:0]  record_status;
  logic [59:0] record_lba;

  zce_zone_serializer u_zone_serializer (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .table_request_valid(table_request_valid),
    .table_request_write(table_request_write),
    .table_request_zone(table_request_zone),
    .table_write_start(table_write_start),
    .table_write_capacity(table_write_capacity),
    .table_write_pointer(table_write_pointer),
    .table_write_state(table_write_state),
    .table_request_taken(table_request_taken),
    .table_done(table_done),
    .table_read_start(table_read_start),
    .table_read_capacity(table_read_capacity),
    .table_read_pointer(table_read_pointer),
    .table_read_state(table_read_state),
    .table_read_valid(table_read_valid),
    .extent_valid(extent_valid),
    .extent_data(extent_data),
    .extent_pop(extent_pop),
    .append_request_valid(append_request_valid),
    .append_request_tag(append_request_tag),
    .append_request_zone(append_request_zone),
    .append_request_count(append_request_count),
    .append_request_taken(append_request_taken),
    .append_result_valid(append_result_valid),
    .append_result_granted(append_result_granted),
    .grant_valid(grant_valid),
    .grant_append(grant_append),
    .grant_zone(grant_zone),
    .grant_lba(grant_lba),
    .grant_count(grant_count),
    .grant_source(grant_source),
    .grant_release(grant_release),
    .record_valid(record_valid),
    .record_tag(record_tag),
    .record_status(record_status),
    .record_lba(record_lba)
  );

  zce_completion_queue u_completion_queue (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .desc_place_ready(desc_place_ready),
    .desc_place_take(desc_place_take),
    .append_place_ready(append_place_ready),
    .append_place_take(append_place_take),
    .record_valid(record_valid),
    .record_tag(record_tag),
    .record_status(record_status),
    .record_lba(record_lba),
    .pop_valid(completion_pop),
    .pop_sequence(completion_pop_sequence),
    .waiting(completion_waiting),
    .head_tag(completion_tag),
    .head_status(completion_status),
    .head_lba(completion_lba),
    .head_sequence(completion_sequence)
  );

  // Slot allocation and read requests
  logic [NUM_BANKS-1:0] slot_free;
  logic                 alloc_valid;
  logic [3:0]           alloc_slot;
  logic [7:0]           alloc_zone;
  logic [59:0]          alloc_lba;
  logic                 alloc_append;
  logic                 read_space;
  logic                 read_request_valid;
  logic [3:0]           read_request_slot;
  logic [59:0]          read_request_source;

  zce_block_sequencer #(
    .NUM_BANKS(NUM_BANKS)
  ) u_block_sequencer (
    .clk(clk),
    .reset_n(core_reset_n),
    .grant_valid(grant_valid),
    .grant_append(grant_append),
    .grant_zone(grant_zone),
    .grant_lba(grant_lba),
    .grant_count(grant_count),
    .grant_source(grant_source),
    .grant_release(grant_release),
    .slot_free(slot_free),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_zone(alloc_zone),
    .alloc_lba(alloc_lba),
    .alloc_append(alloc_append),
    .append_slot_request(append_slot_request),
    .append_slot_valid(append_slot_valid),
    .append_slot(append_slot),
    .read_space(read_space),
    .read_valid(read_request_valid),
    .read_slot(read_request_slot),
    .read_source(read_request_source)
  );

  logic links_open;

  zce_read_requester u_read_requester (
    .clk(clk),
    .reset_n(core_reset_n),
    .request_valid(read_request_valid),
    .request_slot(read_request_slot),
    .request_source(read_request_source),
    .request_space(read_space),
    .rdreq_valid(rdreq_valid),
    .rdreq_data(rdreq_data),
    .rdreq_active(rdreq_active),
    .rdreq_ready(rdreq_ready),
    .links_open(links_open)
  );

  // Read-return links
  logic [3:0]   rtn_valid;
  logic [15:0]  rtn_slot;
  logic [35:0]  rtn_index;
  logic [3:0]   rtn_error;
  logic [511:0] rtn_data;
  logic [3:0]   rtn_credit;

  assign rtn_valid = {rtn3_valid, rtn2_valid, rtn1_valid, rtn0_valid};
  assign rtn_slot = {rtn3_slot, rtn2_slot, rtn1_slot, rtn0_slot};
  assign rtn_index = {rtn3_index, rtn2_index, rtn1_index, rtn0_index};
  assign rtn_error = {rtn3_error, rtn2_error, rtn1_error, rtn0_error};
  assign rtn_data = {rtn3_data, rtn2_data, rtn1_data, rtn0_data};
  assign {rtn3_credit, rtn2_credit, rtn1_credit, rtn0_credit} = rtn_credit;

  // Collect writer beats
  // Writers 0 to 3 are the links and writer 4 is the append intake. The
  // scheduler sees each link's head beat and the beat behind it, and the
  // write_ fields below carry the beat that it takes.
  logic [4:0]   head_valid;
  logic [19:0]  head_slot;
  logic [44:0]  head_index;
  logic [15:0]  link_bank;
  logic [3:0]   next_valid;
  logic [15:0]  next_slot;
  logic [3:0]   next_high_index;
  logic [15:0]  next_bank;
  logic [3:0]   write_next;
  logic [19:0]  write_slot;
  logic [44:0]  write_index;
  logic [639:0] write_data;
  logic [3:0]   link_error;
  logic [4:0]   write_taken;
  logic [4:0]   write_accepted;
  logic [3:0]   write_stray;
  logic [4:0]   write_grant;
  logic [39:0]  write_address;
  logic [159:0] write_fields;
  logic [4:0]   write_protection;

  for (genvar link = 0; link < 4; link++) begin : gen_link
    zce_link_ingress #(
      .NUM_BANKS(NUM_BANKS)
    ) u_link_ingress (
      .clk(clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .link_open(links_open),
      .rtn_valid(rtn_valid[link]),
      .rtn_slot(rtn_slot[4*link +: 4]),
      .rtn_index(rtn_index[9*link +: 9]),
      .rtn_error(rtn_error[link]),
      .rtn_data(rtn_data[128*link +: 128]),
      .rtn_credit(rtn_credit[link]),
      .head_valid(head_valid[link]),
      .head_slot(head_slot[4*link +: 4]),
      .head_index(head_index[9*link +: 9]),
      .head_bank(link_bank[4*link +: 4]),
      .next_valid(next_valid[link]),
      .next_slot(next_slot[4*link +: 4]),
      .next_high_index(next_high_index[link]),
      .next_bank(next_bank[4*link +: 4]),
      .beat_taken(write_taken[link]),
      .beat_next(write_next[link]),
      .beat_slot(write_slot[4*link +: 4]),
      .beat_index(write_index[9*link +: 9]),
      .beat_error(link_error[link]),
      .beat_data(write_data[128*link +: 128])
    );
  end

  assign head_valid[4] = app_write_valid;
  assign head_slot[19:16] = app_write_slot;
  assign head_index[44:36] = app_write_index;
  assign write_slot[19:16] = app_write_slot;
  assign write_index[44:36] = app_write_index;
  assign write_data[639:512] = app_write_data;
  assign app_write_ready = write_taken[4];

  // Split writer fields
  for (genvar writer = 0; writer < 5; writer++) begin : gen_writer
    assign write_address[8*writer +: 8] = write_index[9*writer +: 8];
    assign write_protection[writer] = write_index[9*writer + 8];
    assign write_fields[32*writer +: 32] = write_data[128*writer +: 32];
  end

  // Staging control
  logic [1:0]             read_valid;
  logic [1:0]             read_grant;
  logic [7:0]             issue_bank;
  logic [15:0]            read_address;
  logic [8*NUM_BANKS-1:0] bank_select;
  logic [NUM_BANKS-1:0]   slot_waiting;
  logic [NUM_BANKS-1:0]   slot_copy_waiting;
  logic [NUM_BANKS-1:0]   eligible;
  logic [NUM_BANKS-1:0]   oldest;
  logic [NUM_BANKS-1:0]   tlast_ready;
  logic [NUM_BANKS-1:0]   start_ready;
  logic [1:0]             start_valid;
  logic [7:0]             start_slot;
  logic [NUM_BANKS-1:0]   slot_error;
  logic [32*NUM_BANKS-1:0] slot_lba;
  logic [16*NUM_BANKS-1:0] slot_guard;
  logic [16*NUM_BANKS-1:0] slot_tag;
  logic [1:0]             take;
  logic [1:0]             candidate;
  logic [1:0]             release_valid;
  logic [7:0]             release_slot;
  logic [1:0]             drain_guard_error;

  zce_bank_scheduler #(
    .NUM_BANKS(NUM_BANKS)
  ) u_bank_scheduler (
    .clk(clk),
    .reset_n(core_reset_n),
    .slot_waiting(slot_waiting),
    .slot_copy_waiting(slot_copy_waiting),
    .write_valid(head_valid),
    .write_slot(head_slot),
    .write_index(head_index),
    .link_bank(link_bank),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .next_high_index(next_high_index),
    .next_bank(next_bank),
    .write_next(write_next),
    .write_taken(write_taken),
    .write_accepted(write_accepted),
    .write_stray(write_stray),
    .write_grant(write_grant),
    .read_valid(read_valid),
    .read_bank(issue_bank),
    .read_grant(read_grant),
    .bank_select(bank_select)
  );

  zce_slot_table #(
    .NUM_BANKS(NUM_BANKS)
  ) u_slot_table (
    .clk(clk),
    .reset_n(core_reset_n),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_zone(alloc_zone),
    .alloc_lba(alloc_lba),
    .alloc_append(alloc_append),
    .slot_free(slot_free),
    .slot_waiting(slot_waiting),
    .slot_copy_waiting(slot_copy_waiting),
    .write_accepted(write_accepted),
    .write_stray(write_stray),
    .write_slot(write_slot),
    .write_protection(write_protection),
    .write_error(link_error),
    .write_fields(write_fields),
    .app_close_valid(app_close_valid),
    .app_close_slot(app_close_slot),
    .eligible(eligible),
    .oldest(oldest),
    .tlast_ready(tlast_ready),
    .start_ready(start_ready),
    .take(|take),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .slot_zone(slot_zone),
    .slot_lba(slot_lba),
    .slot_guard(slot_guard),
    .slot_tag(slot_tag),
    .slot_error(slot_error),
    .slot_state(slot_state),
    .slot_age(slot_age),
    .stray_beat(stray_beat),
    .read_error(read_error)
  );

  // Staging banks
  logic [NUM_BANKS-1:0]     bank_write;
  logic [NUM_BANKS-1:0]     bank_store;
  logic [2*NUM_BANKS-1:0]   bank_read;
  logic [8*NUM_BANKS-1:0]   bank_read_address;
  logic [8*NUM_BANKS-1:0]   bank_write_address;
  logic [128*NUM_BANKS-1:0] bank_data;
  logic [2*NUM_BANKS-1:0]   bank_owner;
  logic [128*NUM_BANKS-1:0] bank_read_data;
  logic [255:0]             egress_data;

  zce_ingress_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) u_ingress_xbar (
    .clk(clk),
    .scan_en(scan_en),
    .write_grant(write_grant),
    .write_address(write_address),
    .write_data(write_data),
    .read_grant(read_grant),
    .read_address(read_address),
    .bank_select(bank_select),
    .bank_write(bank_write),
    .bank_store(bank_store),
    .bank_read(bank_read),
    .bank_read_address(bank_read_address),
    .bank_write_address(bank_write_address),
    .bank_data(bank_data)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    zce_staging_bank u_bank (
      .clk(clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .access_write(bank_write[b]),
      .access_store(bank_store[b]),
      .access_read(bank_read[2*b +: 2]),
      .access_read_address(bank_read_address[8*b +: 8]),
      .access_write_address(bank_write_address[8*b +: 8]),
      .access_data(bank_data[128*b +: 128]),
      .read_owner(bank_owner[2*b +: 2]),
      .read_data(bank_read_data[128*b +: 128])
    );
  end

  zce_egress_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) u_egress_xbar (
    .clk(clk),
    .bank_owner(bank_owner),
    .bank_data(bank_read_data),
    .drain_data(egress_data)
  );

  // Drains
  logic [1:0]   drain_tvalid;
  logic [255:0] drain_tdata;
  logic [1:0]   drain_tlast;
  logic [17:0]  drain_tuser;
  logic [1:0]   drain_tready;

  assign drain_tready = {drain1_tready, drain0_tready};

  // Drain 1 yields to drain 0 when both could take a block or report a
  // guard error in the same cycle.
  for (genvar drain = 0; drain < 2; drain++) begin : gen_drain
    zce_drain #(
      .NUM_BANKS(NUM_BANKS)
    ) u_drain (
      .clk(clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .eligible(eligible),
      .oldest(oldest),
      .take_blocked(drain == 1 ? take[0] : 1'b0),
      .take(take[drain]),
      .other_candidate(candidate[1-drain]),
      .other_bank(issue_bank[4*(1-drain) +: 4]),
      .candidate(candidate[drain]),
      .issue_bank(issue_bank[4*drain +: 4]),
      .read_valid(read_valid[drain]),
      .read_address(read_address[8*drain +: 8]),
      .read_grant(read_grant[drain]),
      .egress_data(egress_data[128*drain +: 128]),
      .slot_zone(slot_zone),
      .slot_lba(slot_lba),
      .slot_guard(slot_guard),
      .slot_tag(slot_tag),
      .slot_error(slot_error),
      .tlast_ready(tlast_ready),
      .start_ready(start_ready),
      .start_valid(start_valid[drain]),
      .start_slot(start_slot[4*drain +: 4]),
      .release_valid(release_valid[drain]),
      .release_slot(release_slot[4*drain +: 4]),
      .guard_blocked(drain == 1 ? drain_guard_error[0] : 1'b0),
      .guard_error(drain_guard_error[drain]),
      .drain_tvalid(drain_tvalid[drain]),
      .drain_tdata(drain_tdata[128*drain +: 128]),
      .drain_tlast(drain_tlast[drain]),
      .drain_tuser(drain_tuser[9*drain +: 9]),
      .drain_tready(drain_tready[drain])
    );
  end

  assign guard_error = |drain_guard_error;

  assign drain0_tvalid = drain_tvalid[0];
  assign drain0_tdata = drain_tdata[127:0];
  assign drain0_tlast = drain_tlast[0];
  assign drain0_tuser = drain_tuser[8:0];
  assign drain1_tvalid = drain_tvalid[1];
  assign drain1_tdata = drain_tdata[255:128];
  assign drain1_tlast = drain_tlast[1];
  assign drain1_tuser = drain_tuser[17:9];

endmodule
