// Block sequencer

module zce_block_sequencer #(
  parameter int NUM_BANKS   = 16,
  parameter int GRANT_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 grant_valid,
  input  logic                 grant_append,
  input  logic [7:0]           grant_zone,
  input  logic [59:0]          grant_lba,
  input  logic [15:0]          grant_count,
  input  logic [59:0]          grant_source,
  output logic                 grant_release,

  input  logic [NUM_BANKS-1:0] slot_free,
  output logic                 alloc_valid,
  output logic [3:0]           alloc_slot,
  output logic [7:0]           alloc_zone,
  output logic [59:0]          alloc_lba,
  output logic                 alloc_append,

  input  logic                 append_slot_request,
  output logic                 append_slot_valid,
  output logic [3:0]           append_slot,

  input  logic                 read_space,
  output logic                 read_valid,
  output logic [3:0]           read_slot,
  output logic [59:0]          read_source
);

  localparam int POINTER_BITS = $clog2(GRANT_DEPTH);
  localparam int COUNT_BITS = $clog2(GRANT_DEPTH + 2);

  typedef struct packed {
    logic [7:0]  zone;
    logic [59:0] lba;
    logic [15:0] count;
    logic [59:0] source;
  } grant_t;

  // Queue copy grants
  // A grant that arrives while an append is being given slots is marked,
  // so it waits for that append if it targets the same zone.
  grant_t                  queue [GRANT_DEPTH];
  logic [GRANT_DEPTH-1:0]  queue_after;
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [COUNT_BITS-1:0]   queue_count;
  logic                    push;
  grant_t                  incoming;

  assign push = grant_valid & !grant_append;
  assign incoming.zone = grant_zone;
  assign incoming.lba = grant_lba;
  assign incoming.count = grant_count;
  assign incoming.source = grant_source;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= incoming;
    end
  end

  // Hold the current copy grant
  logic        copy_active;
  grant_t      copy;
  logic        copy_after;

  // Hold the current append grant
  logic                  append_active;
  logic [7:0]            append_zone;
  logic [59:0]           append_lba;
  logic [15:0]           append_left;
  logic [COUNT_BITS-1:0] append_ahead;

  // Pick the lowest free slot
  // The slot given out in the last cycle still reads free, so it is masked.
  logic [NUM_BANKS-1:0] given;
  logic [NUM_BANKS-1:0] available;
  logic                 any_available;
  logic [3:0]           chosen;

  always_comb begin
    given = '0;
    if (alloc_valid) begin
      given[alloc_slot] = 1'b1;
    end
  end

  assign available = slot_free & ~given;
  assign any_available = |available;

  always_comb begin
    chosen = '0;
    for (int slot = NUM_BANKS - 1; slot >= 0; slot--) begin
      if (available[slot]) begin
        chosen = 4'(slot);
      end
    end
  end

  // Choose between append and copy
  logic append_go;
  logic copy_blocked;
  logic copy_go;
  logic copy_done;
  logic append_done;
  logic load;

  assign append_go = append_active & append_slot_request & (append_ahead == '0) & !(alloc_valid & alloc_append) & any_available;
  assign copy_blocked = append_active & copy_after & (copy.zone == append_zone);
  assign copy_go = !append_go & copy_active & !copy_blocked & read_space & any_available;
  assign copy_done = copy_go & (copy.count == 16'd1);
  assign append_done = append_go & (append_left == 16'd1);
  assign load = (!copy_active | copy_done) & (queue_count != '0);
  assign grant_release = load;

  // Register the allocation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_valid <= 1'b0;
      alloc_append <= 1'b0;
      read_valid <= 1'b0;
      append_slot_valid <= 1'b0;
    end else begin
      alloc_valid <= append_go | copy_go;
      alloc_append <= append_go;
      read_valid <= copy_go;
      append_slot_valid <= append_go;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= chosen;
    alloc_zone <= append_go ? append_zone : copy.zone;
    alloc_lba <= append_go ? append_lba : copy.lba;
    read_source <= copy.source;
  end

  assign append_slot = alloc_slot;
  assign read_slot = alloc_slot;

  // Step the copy grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_active <= 1'b0;
    end else if (load) begin
      copy_active <= 1'b1;
    end else if (copy_done) begin
      copy_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      copy <= queue[queue_read];
    end else if (copy_go) begin
      copy.lba[19:0] <= copy.lba[19:0] + 20'd1;
      copy.count <= copy.count - 16'd1;
      copy.source <= copy.source + 60'd1;
    end
  end

  // Step the queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + POINTER_BITS'(push);
      queue_read <= queue_read + POINTER_BITS'(load);
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(load);
    end
  end

  // Mark grants behind the append
  always_ff @(posedge clk) begin
    if (!reset_n || append_done) begin
      queue_after <= '0;
      copy_after <= 1'b0;
    end else begin
      if (push) begin
        queue_after[queue_write] <= append_active;
      end
      if (load) begin
        copy_after <= queue_after[queue_read];
      end
    end
  end

  // Step the append grant
  // Its blocks wait until every copy grant taken before it has all slots.
  logic [COUNT_BITS-1:0] unfinished;

  assign unfinished = queue_count + COUNT_BITS'(copy_active) - COUNT_BITS'(copy_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_active <= 1'b0;
      append_ahead <= '0;
    end else if (grant_valid && grant_append) begin
      append_active <= 1'b1;
      append_ahead <= unfinished;
    end else begin
      if (append_done) begin
        append_active <= 1'b0;
      end
      if (copy_done && append_ahead != '0) begin
        append_ahead <= append_ahead - COUNT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid && grant_append) begin
      append_zone <= grant_zone;
      append_lba <= grant_lba;
      append_left <= grant_count;
    end else if (append_go) begin
      append_lba[19:0] <= append_lba[19:0] + 20'd1;
      append_left <= append_left - 16'd1;
    end
  end

endmodule
