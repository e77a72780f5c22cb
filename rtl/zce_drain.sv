// Staging drain

module zce_drain #(
  parameter int NUM_BANKS = 16
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic [NUM_BANKS-1:0]    eligible,
  input  logic [NUM_BANKS-1:0]    oldest,
  input  logic                    take_blocked,
  output logic                    take,

  input  logic                    other_candidate,
  input  logic [3:0]              other_bank,
  output logic                    candidate,
  output logic [3:0]              issue_bank,

  output logic                    read_valid,
  output logic [7:0]              read_address,
  input  logic                    read_grant,
  input  logic [127:0]            egress_data,

  input  logic [8*NUM_BANKS-1:0]  slot_zone,
  input  logic [32*NUM_BANKS-1:0] slot_lba,
  input  logic [16*NUM_BANKS-1:0] slot_guard,
  input  logic [16*NUM_BANKS-1:0] slot_tag,
  input  logic [NUM_BANKS-1:0]    slot_error,
  input  logic [NUM_BANKS-1:0]    tlast_ready,
  input  logic [NUM_BANKS-1:0]    start_ready,
  output logic                    start_valid,
  output logic [3:0]              start_slot,

  output logic                    release_valid,
  output logic [3:0]              release_slot,
  input  logic                    guard_blocked,
  output logic                    guard_error,

  output logic                    drain_tvalid,
  output logic [127:0]            drain_tdata,
  output logic                    drain_tlast,
  output logic [8:0]              drain_tuser,
  input  logic                    drain_tready
);

  localparam int DEPTH = 8;
  localparam int CAPACITY = DEPTH + 1;
  localparam int WIDTH = 128 + 1 + 1 + 9 + 4;
  localparam logic [15:0] POLYNOMIAL = 16'h8BB7;

  // Build CRC matrix
  // Bits 127:0 of each row select data bits and bits 143:128 select the
  // running CRC. Byte 0 (bits 7:0) is shifted in first, MSB first.
  function automatic logic [16*144-1:0] crc_masks();
    logic [143:0] state [16];
    logic [143:0] feedback;
    logic [16*144-1:0] packed_masks;
    for (int k = 0; k < 16; k++) begin
      state[k] = 144'd1 << (128 + k);
    end
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[15] ^ (144'd1 << (8 * byte_index + bit_index));
        for (int k = 15; k > 0; k--) begin
          state[k] = state[k-1] ^ (POLYNOMIAL[k] ? feedback : 144'd0);
        end
        state[0] = POLYNOMIAL[0] ? feedback : 144'd0;
      end
    end
    for (int k = 0; k < 16; k++) begin
      packed_masks[144*k +: 144] = state[k];
    end
    crc_masks = packed_masks;
  endfunction

  localparam logic [16*144-1:0] CRC_MASKS = crc_masks();

  // Pick the oldest block
  logic                 issue_busy;
  logic [3:0]           issue_slot;
  logic [7:0]           issue_index;
  logic                 next_valid;
  logic [3:0]           next_slot;
  logic [3:0]           take_slot;

  always_comb begin
    take_slot = 4'd0;
    for (int s = 0; s < NUM_BANKS; s++) begin
      take_slot = take_slot | ({4{oldest[s]}} & 4'(s));
    end
  end

  assign take = !next_valid & (!issue_busy | (issue_index == 8'd255)) & (|eligible) & !take_blocked;

  // Decide the staging read
  // The protection beat takes an output place but no read. The last read of
  // a block therefore reserves two places.
  logic [3:0] space;
  logic       last_read;
  logic       starting;
  logic       in_phase;
  logic       issued;
  logic       last_issued;

  assign last_read = issue_index == 8'd255;
  assign candidate = issue_busy & (last_read ? (space >= 4'd2) : (space != 4'd0));
  assign in_phase = other_candidate & (other_bank == issue_bank);
  assign read_valid = candidate & !(starting & in_phase);
  assign read_address = issue_index;
  assign issued = read_valid & read_grant;
  assign last_issued = issued & last_read;

  function automatic logic [3:0] bank_after(input logic [3:0] bank);
    bank_after = (bank == 4'(NUM_BANKS - 1)) ? 4'd0 : bank + 4'd1;
  endfunction

  // Step the read pointer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_busy <= 1'b0;
      next_valid <= 1'b0;
      starting <= 1'b0;
      issue_slot <= 4'd0;
      issue_bank <= 4'd0;
      issue_index <= 8'd0;
      next_slot <= 4'd0;
    end else begin
      if (take && (!issue_busy || last_issued)) begin
        issue_busy <= 1'b1;
        issue_slot <= take_slot;
        issue_bank <= take_slot;
        issue_index <= 8'd0;
        starting <= 1'b1;
      end else if (last_issued && next_valid) begin
        issue_slot <= next_slot;
        issue_bank <= next_slot;
        issue_index <= 8'd0;
        starting <= 1'b1;
      end else if (last_issued) begin
        issue_busy <= 1'b0;
      end else if (issued) begin
        issue_index <= issue_index + 8'd1;
        issue_bank <= bank_after(issue_bank);
        starting <= 1'b0;
      end else if (candidate) begin
        starting <= 1'b0;
      end else if (issue_busy) begin
        starting <= 1'b1;
      end

      if (take && issue_busy && !last_issued) begin
        next_valid <= 1'b1;
        next_slot <= take_slot;
      end else if (last_issued) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Track reads in flight
  logic       tag_valid [1:5];
  logic       tag_first [1:5];
  logic       tag_last  [1:5];
  logic [3:0] tag_slot  [1:5];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= issued;
      for (int stage = 2; stage <= 5; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_first[1] <= issue_index == 8'd0;
    tag_last[1] <= last_read;
    tag_slot[1] <= issue_slot;
    for (int stage = 2; stage <= 5; stage++) begin
      tag_first[stage] <= tag_first[stage-1];
      tag_last[stage] <= tag_last[stage-1];
      tag_slot[stage] <= tag_slot[stage-1];
    end
  end

  // Fetch block fields
  logic [7:0]  beat_zone;
  logic [7:0]  protection_zone;
  logic [31:0] protection_lba;
  logic [15:0] protection_guard;
  logic [15:0] protection_tag;
  logic        protection_error;
  logic [3:0]  protection_slot;

  always_ff @(posedge clk) begin
    beat_zone <= slot_zone[8*tag_slot[4] +: 8];
    if (tag_valid[4] && tag_last[4]) begin
      protection_zone <= slot_zone[8*tag_slot[4] +: 8];
      protection_lba <= slot_lba[32*tag_slot[4] +: 32];
      protection_guard <= slot_guard[16*tag_slot[4] +: 16];
      protection_tag <= slot_tag[16*tag_slot[4] +: 16];
      protection_error <= slot_error[tag_slot[4]];
      protection_slot <= tag_slot[4];
    end
  end

  // Drain input register
  logic [127:0] input_data;
  logic         input_clk;

  zce_clock_gate u_input_gate (
    .clk(clk),
    .enable(tag_valid[4]),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= egress_data;
  end

  // Accumulate guard CRC
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [15:0] crc_start;

  assign crc_start = tag_first[5] ? 16'd0 : crc;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      crc_next[k] = ^({crc_start, input_data} & CRC_MASKS[144*k +: 144]);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[5]) begin
      crc <= crc_next;
    end
  end

  // Form output beats
  logic             protection_pending;
  logic             mismatch;
  logic [WIDTH-1:0] beat_item;
  logic [WIDTH-1:0] protection_item;
  logic [WIDTH-1:0] first_item;
  logic [1:0]       item_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      protection_pending <= 1'b0;
    end else begin
      protection_pending <= tag_valid[5] & tag_last[5];
    end
  end

  assign mismatch = crc != protection_guard;
  assign beat_item = {input_data, tag_first[5], 1'b0, 1'b0, beat_zone, tag_slot[5]};
  assign protection_item = {64'd0, protection_lba, protection_tag, protection_guard,
                            1'b0, 1'b1, protection_error | mismatch, protection_zone, protection_slot};
  assign first_item = protection_pending ? protection_item : beat_item;
  assign item_count = 2'(protection_pending) + 2'(tag_valid[5]);

  // Report guard mismatches
  // Drain 1 holds its report while drain 0 reports, to let the config unit
  // count both.
  logic guard_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      guard_pending <= 1'b0;
    end else if (protection_pending & mismatch) begin
      guard_pending <= 1'b1;
    end else if (!guard_blocked) begin
      guard_pending <= 1'b0;
    end
  end

  assign guard_error = guard_pending & !guard_blocked;

  // Output queue
  // Up to two beats enter in one cycle (a protection beat and the next
  // block's first beat), and the queue then writes both entries. A beat that
  // goes straight to the port register is written as well and skipped by the
  // read pointer, which keeps tready off the entry enables and selects.
  logic [WIDTH-1:0] queue [DEPTH];
  logic [2:0]       queue_write;
  logic [2:0]       queue_read;
  logic [3:0]       queue_count;
  logic             port_valid;
  logic [WIDTH-1:0] port_item;
  logic             port_ready;
  logic             pop;
  logic             port_load;
  logic             port_take;
  logic             queue_empty;

  // Hold a first beat or a tlast behind the older block of the zone
  assign port_ready = (!port_item[14] | start_ready[port_item[3:0]])
                    & (!port_item[13] | tlast_ready[port_item[3:0]]);
  assign pop = port_valid & port_ready & drain_tready;
  assign port_load = !port_valid | pop;
  assign queue_empty = queue_count == 4'd0;
  assign port_take = port_load & (!queue_empty | (item_count != 2'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      port_valid <= 1'b0;
    end else begin
      queue_write <= queue_write + 3'(item_count);
      queue_read <= queue_read + 3'(port_take);
      queue_count <= queue_count + 4'(item_count) - 4'(port_take);
      if (port_load) begin
        port_valid <= !queue_empty | (item_count != 2'd0);
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic write_first;
    logic write_second;
    logic entry_clk;

    assign write_first = (item_count != 2'd0) & (queue_write == 3'(entry));
    assign write_second = (item_count == 2'd2) & (queue_write + 3'd1 == 3'(entry));

    zce_clock_gate u_gate (
      .clk(clk),
      .enable(write_first | write_second),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= (queue_write == 3'(entry)) ? first_item : beat_item;
    end

    assign queue[entry] = word;
  end

  logic port_clk;

  zce_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_item <= queue_empty ? first_item : queue[queue_read];
  end

  // Count free output places
  logic [3:0] space_used;

  assign space_used = issued ? (last_read ? 4'd2 : 4'd1) : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      space <= 4'(CAPACITY);
    end else begin
      space <= space - space_used + 4'(pop);
    end
  end

  // Drive the port
  assign drain_tvalid = reset_n & port_valid & port_ready;
  assign drain_tdata = port_item[WIDTH-1 -: 128];
  assign drain_tlast = port_item[13];

  // Hold tuser at zero until a block arrives, since the item register has no reset
  assign drain_tuser = port_valid ? port_item[12:4] : 9'd0;
  assign release_valid = pop & port_item[13];
  assign release_slot = port_item[3:0];
  assign start_valid = port_valid & port_ready & port_item[14];
  assign start_slot = port_item[3:0];

endmodule
