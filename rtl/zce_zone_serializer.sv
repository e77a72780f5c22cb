// Zone serializer

module zce_zone_serializer #(
  parameter int GRANT_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         table_request_valid,
  input  logic         table_request_write,
  input  logic [7:0]   table_request_zone,
  input  logic [39:0]  table_write_start,
  input  logic [20:0]  table_write_capacity,
  input  logic [20:0]  table_write_pointer,
  input  logic [1:0]   table_write_state,
  output logic         table_request_taken,
  output logic         table_done,
  output logic [39:0]  table_read_start,
  output logic [20:0]  table_read_capacity,
  output logic [20:0]  table_read_pointer,
  output logic [1:0]   table_read_state,
  output logic         table_read_valid,

  input  logic         extent_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] extent_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         extent_pop,

  input  logic         append_request_valid,
  input  logic [15:0]  append_request_tag,
  input  logic [7:0]   append_request_zone,
  input  logic [15:0]  append_request_count,
  output logic         append_request_taken,
  output logic         append_result_valid,
  output logic         append_result_granted,

  output logic         grant_valid,
  output logic         grant_append,
  output logic [7:0]   grant_zone,
  output logic [59:0]  grant_lba,
  output logic [15:0]  grant_count,
  output logic [59:0]  grant_source,
  input  logic         grant_release,

  output logic         record_valid,
  output logic [15:0]  record_tag,
  output logic [2:0]   record_status,
  output logic [59:0]  record_lba
);

  localparam logic [1:0] KIND_READ   = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_COPY   = 2'd2;
  localparam logic [1:0] KIND_APPEND = 2'd3;

  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_FULL = 2'd2;

  localparam int CREDIT_BITS = $clog2(GRANT_DEPTH + 1);

  typedef struct packed {
    logic [39:0] start;
    logic [20:0] capacity;
    logic [20:0] pointer;
    logic [1:0]  state;
    logic        valid;
    logic [20:0] room;
  } entry_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  zone;
    logic [15:0] count;
    logic [15:0] tag;
    logic [59:0] source;
    logic        first;
    logic        last;
  } request_t;

  // Unpack the extent
  logic [59:0] extent_source;
  logic [15:0] extent_count;
  logic [15:0] extent_tag;
  logic [7:0]  extent_zone;
  logic        extent_first;
  logic        extent_last;

  assign extent_source = extent_data[59:0];
  assign extent_count = extent_data[75:60];
  assign extent_tag = extent_data[91:76];
  assign extent_zone = extent_data[99:92];
  assign extent_first = extent_data[100];
  assign extent_last = extent_data[101];

  // Hold pipeline state
  logic                   r1_valid;
  request_t               r1_request;
  logic                   r1_read;
  logic [39:0]            r1_write_start;
  logic [20:0]            r1_write_capacity;
  logic [20:0]            r1_write_pointer;
  logic [1:0]             r1_write_state;

  logic                   r2_valid;
  request_t               r2_request;
  entry_t                 r2_entry;
  logic                   r2_from_w;
  logic                   r2_from_last;

  logic                   w_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  request_t               w_request;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t                 w_entry;
  logic                   w_granted;
  logic [2:0]             w_status;
  logic [59:0]            w_lba;
  logic [59:0]            w_record_lba;

  entry_t                 last_entry;

  logic [CREDIT_BITS-1:0] credits;
  logic                   turn_append;
  logic                   copy_open;
  logic                   abort_active;
  logic [2:0]             abort_status;
  logic [59:0]            first_lba;
  logic [255:0]           zone_valid;

  // Choose the R0 request
  logic     copy_ready;
  logic     choose_table;
  logic     choose_copy;
  logic     choose_append;
  request_t r0_request;
  logic     r0_same_zone;
  logic     w_writes_b;
  logic     w_writes_a;
  logic     r0_issue;
  logic     r0_read;

  assign copy_ready = extent_valid & (credits != '0);
  assign choose_table = table_request_valid;
  assign choose_copy = !choose_table & copy_ready & (copy_open | !append_request_valid | !turn_append);
  assign choose_append = !choose_table & !copy_open & append_request_valid & (!copy_ready | turn_append);

  always_comb begin
    r0_request = '0;
    if (choose_table) begin
      r0_request.kind = table_request_write ? KIND_WRITE : KIND_READ;
      r0_request.zone = table_request_zone;
    end else if (choose_copy) begin
      r0_request.kind = KIND_COPY;
      r0_request.zone = extent_zone;
      r0_request.count = extent_count;
      r0_request.tag = extent_tag;
      r0_request.source = extent_source;
      r0_request.first = extent_first;
      r0_request.last = extent_last;
    end else begin
      r0_request.kind = KIND_APPEND;
      r0_request.zone = append_request_zone;
      r0_request.count = append_request_count;
      r0_request.tag = append_request_tag;
      r0_request.first = 1'b1;
      r0_request.last = 1'b1;
    end
  end

  // Hold a request that needs a table read while W writes
  // The request one stage ahead covers a same-zone request through the
  // bypass, so that request skips the read and never waits.
  assign r0_same_zone = r1_valid & (r1_request.zone == r0_request.zone);
  assign w_writes_b = w_valid & (w_granted | (w_request.kind == KIND_WRITE));
  assign w_writes_a = w_valid & (w_request.kind == KIND_WRITE);
  assign r0_issue = (choose_table | choose_copy | choose_append) & (r0_same_zone | !w_writes_b);
  assign r0_read = r0_issue & !r0_same_zone;

  assign table_request_taken = r0_issue & choose_table;
  assign extent_pop = r0_issue & choose_copy;
  assign append_request_taken = r0_issue & choose_append;

  // Zone tables
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_a_data;
  logic [63:0] table_b_data;
  /* verilator lint_on UNUSEDSIGNAL */

  zce_sram_256x64 u_table_a (
    .clk          (clk),
    .chip_enable  (r0_read | w_writes_a),
    .write_enable (w_writes_a),
    .address      (w_writes_a ? w_request.zone : r0_request.zone),
    .write_data   ({3'd0, w_entry.capacity, w_entry.start}),
    .read_data    (table_a_data)
  );

  zce_sram_256x64 u_table_b (
    .clk          (clk),
    .chip_enable  (r0_read | w_writes_b),
    .write_enable (w_writes_b),
    .address      (w_writes_b ? w_request.zone : r0_request.zone),
    .write_data   ({41'd0, w_entry.state, w_entry.pointer}),
    .read_data    (table_b_data)
  );

  // Advance R0 to R1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_issue;
    end
  end

  always_ff @(posedge clk) begin
    r1_request <= r0_request;
    r1_read <= r0_read;
    r1_write_start <= table_write_start;
    r1_write_capacity <= table_write_capacity;
    r1_write_pointer <= table_write_pointer;
    r1_write_state <= table_write_state;
  end

  // Form the R1 entry
  // The macro output goes straight into a register, and R2 forms the room
  // left, so no arithmetic follows the macro's late read data.
  logic   r1_write;
  entry_t r1_entry;

  assign r1_write = r1_request.kind == KIND_WRITE;

  always_comb begin
    r1_entry.room = '0;
    if (r1_write) begin
      r1_entry.start = r1_write_start;
      r1_entry.capacity = r1_write_capacity;
      r1_entry.pointer = r1_write_pointer;
      r1_entry.state = r1_write_state;
      r1_entry.valid = 1'b1;
    end else begin
      r1_entry.start = table_a_data[39:0];
      r1_entry.capacity = table_a_data[60:40];
      r1_entry.pointer = table_b_data[20:0];
      r1_entry.state = table_b_data[22:21];
      r1_entry.valid = zone_valid[r1_request.zone];
    end
  end

  // Capture the entry only when one was read or written
  logic r2_entry_clock;

  zce_clock_gate u_r2_entry_gate (
    .clk       (clk),
    .enable    (r1_valid & (r1_read | r1_write)),
    .scan_en   (scan_en),
    .gated_clk (r2_entry_clock)
  );

  always_ff @(posedge r2_entry_clock) begin
    r2_entry <= r1_entry;
  end

  // Advance R1 to R2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r2_valid <= 1'b0;
      r2_from_w <= 1'b0;
      r2_from_last <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r2_from_w <= r1_valid & !r1_write & r2_valid & (r2_request.zone == r1_request.zone);
      r2_from_last <= r1_valid & !r1_write & w_valid & (w_request.zone == r1_request.zone);
    end
  end

  always_ff @(posedge clk) begin
    r2_request <= r1_request;
  end

  // Select the youngest copy of the entry
  logic   bypass;
  entry_t bypass_entry;
  entry_t entry;

  assign bypass = r2_from_w | r2_from_last;
  assign bypass_entry = r2_from_w ? w_entry : last_entry;
  assign entry = bypass ? bypass_entry : r2_entry;

  // Form the room left on both paths
  // A bypassed entry carries its room, so the same-zone loop is one
  // subtraction. A table entry subtracts pointer and count together, and a
  // pointer past the capacity leaves no room.
  logic [21:0] bypass_left;
  logic [22:0] table_left;
  logic [21:0] table_span;
  logic [20:0] table_room;
  logic        room_short;
  logic        room_exact;
  logic [20:0] room_after;
  logic [20:0] room_before;

  assign bypass_left = {1'b0, bypass_entry.room} - {6'd0, r2_request.count};
  assign table_left = {2'b0, r2_entry.capacity} - {2'b0, r2_entry.pointer} - {7'd0, r2_request.count};
  assign table_span = {1'b0, r2_entry.capacity} - {1'b0, r2_entry.pointer};
  assign table_room = table_span[21] ? 21'd0 : table_span[20:0];

  assign room_short = bypass ? bypass_left[21] : table_left[22];
  assign room_exact = bypass ? (bypass_entry.room == {5'd0, r2_request.count}) : (table_left == '0);
  assign room_after = bypass ? bypass_left[20:0] : table_left[20:0];
  assign room_before = bypass ? bypass_entry.room : table_room;

  // Check the reservation
  logic        reservation;
  logic        continued;
  logic [20:0] pointer_next;
  logic [2:0]  status;
  logic        granted;
  entry_t      entry_next;
  logic [59:0] lba;

  assign reservation = r2_request.kind[1];
  assign continued = (r2_request.kind == KIND_COPY) & !r2_request.first & abort_active;
  assign pointer_next = entry.pointer + {5'd0, r2_request.count};
  assign lba = {entry.start, entry.pointer[19:0]};

  always_comb begin
    if (continued) begin
      status = abort_status;
    end else if (r2_request.count == '0) begin
      status = 3'd4;
    end else if (!entry.valid) begin
      status = 3'd1;
    end else if (entry.state != STATE_OPEN) begin
      status = 3'd2;
    end else if (room_short) begin
      status = 3'd3;
    end else begin
      status = 3'd0;
    end
  end

  assign granted = reservation & (status == 3'd0);

  always_comb begin
    entry_next = entry;
    entry_next.room = room_before;
    if (granted) begin
      entry_next.pointer = pointer_next;
      entry_next.room = room_after;
      if (room_exact) begin
        entry_next.state = STATE_FULL;
      end
    end
  end

  // Track the command in progress
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      abort_active <= 1'b0;
      abort_status <= 3'd0;
    end else if (r2_valid && r2_request.kind == KIND_COPY) begin
      abort_active <= !r2_request.last & (status != 3'd0);
      abort_status <= status;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid && r2_request.first) begin
      first_lba <= granted ? lba : 60'd0;
    end
  end

  // Register the R2 result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_valid <= 1'b0;
      w_granted <= 1'b0;
    end else begin
      w_valid <= r2_valid;
      w_granted <= r2_valid & granted;
    end
  end

  always_ff @(posedge clk) begin
    w_request <= r2_request;
    w_entry <= entry_next;
    w_status <= status;
    w_lba <= lba;
    if (r2_request.first) begin
      w_record_lba <= granted ? lba : 60'd0;
    end else begin
      w_record_lba <= first_lba;
    end
  end

  // Keep the entry retired last
  always_ff @(posedge clk) begin
    last_entry <= w_entry;
  end

  // Mark zones valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      zone_valid <= '0;
    end else if (w_writes_a) begin
      zone_valid[w_request.zone] <= 1'b1;
    end
  end

  // Count grant queue places
  logic copy_issued;
  logic copy_rejected;

  assign copy_issued = r0_issue & choose_copy;
  assign copy_rejected = w_valid & (w_request.kind == KIND_COPY) & !w_granted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_BITS'(GRANT_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(copy_issued) + CREDIT_BITS'(grant_release) + CREDIT_BITS'(copy_rejected);
    end
  end

  // Keep command extents together and alternate with appends
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_open <= 1'b0;
      turn_append <= 1'b0;
    end else if (copy_issued) begin
      copy_open <= !r0_request.last;
      turn_append <= 1'b1;
    end else if (append_request_taken) begin
      turn_append <= 1'b0;
    end
  end

  // Drive results from W
  assign grant_valid = w_granted;
  assign grant_append = w_request.kind == KIND_APPEND;
  assign grant_zone = w_request.zone;
  assign grant_lba = w_lba;
  assign grant_count = w_request.count;
  assign grant_source = w_request.source;

  assign append_result_valid = w_valid & (w_request.kind == KIND_APPEND);
  assign append_result_granted = w_granted;

  assign record_valid = w_valid & w_request.kind[1] & w_request.last;
  assign record_tag = w_request.tag;
  assign record_status = w_status;
  assign record_lba = w_record_lba;

  assign table_done = w_valid & !w_request.kind[1];
  assign table_read_start = w_entry.start;
  assign table_read_capacity = w_entry.capacity;
  assign table_read_pointer = w_entry.pointer;
  assign table_read_state = w_entry.state;
  assign table_read_valid = w_entry.valid;

endmodule
