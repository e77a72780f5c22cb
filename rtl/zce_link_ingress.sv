// Read-return link ingress

module zce_link_ingress #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         link_open,

  input  logic         rtn_valid,
  input  logic [3:0]   rtn_slot,
  input  logic [8:0]   rtn_index,
  input  logic         rtn_error,
  input  logic [127:0] rtn_data,
  output logic         rtn_credit,

  output logic         head_valid,
  output logic [3:0]   head_slot,
  output logic [8:0]   head_index,
  output logic [3:0]   head_bank,

  output logic         next_valid,
  output logic [3:0]   next_slot,
  output logic         next_high_index,
  output logic [3:0]   next_bank,

  input  logic         beat_taken,
  input  logic         beat_next,
  output logic [3:0]   beat_slot,
  output logic [8:0]   beat_index,
  output logic         beat_error,
  output logic [127:0] beat_data
);

  localparam int DEPTH = 7;
  localparam int WIDTH = 4 + 9 + 4 + 1 + 128;

  function automatic logic [3:0] bank_of(input logic [3:0] slot, input logic [7:0] index);
    logic [8:0] sum;
    sum = {5'd0, slot} + {1'b0, index};
    if (NUM_BANKS == 16) begin
      bank_of = sum[3:0];
    end else begin
      bank_of = 4'(sum % 9'(NUM_BANKS));
    end
  endfunction

  // Port register
  // A beat that arrives while the link is closed is dropped here, so it
  // reaches no counter.
  logic         port_valid;
  logic [3:0]   port_slot;
  logic [8:0]   port_index;
  logic         port_error;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rtn_valid & link_open;
    end
  end

  always_ff @(posedge clk) begin
    port_slot <= rtn_slot;
    port_index <= rtn_index;
    port_error <= rtn_error;
    port_data <= rtn_data;
  end

  logic [WIDTH-1:0] port_entry;
  assign port_entry = {port_slot, port_index, bank_of(port_slot, port_index[7:0]), port_error, port_data};

  // Credit FIFO storage
  logic [WIDTH-1:0] storage [DEPTH];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       stored_count;

  logic [WIDTH-1:0] head_entry;
  logic [WIDTH-1:0] next_entry;
  logic             pop;
  logic             head_pop;
  logic             next_pop;
  logic             head_load;
  logic             head_take;
  logic             step;

  // Every beat is written to storage, also one that goes straight to the
  // head. The read pointer then steps past it. This keeps the late grant off
  // the storage enables and the head select. The beat behind the head is the
  // entry at the read pointer, and taking it steps the pointer without
  // touching the head.
  assign pop = head_valid & beat_taken;
  assign next_pop = pop & beat_next;
  assign head_pop = pop & !beat_next;
  assign head_load = !head_valid | head_pop;
  assign head_take = head_load & ((stored_count != 3'd0) | port_valid);
  assign step = head_take | next_pop;

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    next_pointer = (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored_count <= 3'd0;
    end else begin
      if (port_valid) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (step) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored_count <= stored_count + 3'(port_valid) - 3'(step);
    end
  end

  // Write storage entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;
    zce_clock_gate u_gate (
      .clk(clk),
      .enable(port_valid && write_pointer == 3'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );
    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= port_entry;
    end

    assign storage[entry] = word;
  end

  // Load head register
  logic head_clk;
  zce_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= (stored_count != 3'd0) ? next_entry : port_entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= (stored_count != 3'd0) | port_valid;
    end
  end

  // Offer the head and the beat behind it
  logic         head_error;
  logic [127:0] head_data;
  logic [8:0]   next_index;
  logic         next_error;
  logic [127:0] next_data;

  assign next_entry = storage[read_pointer];
  assign {head_slot, head_index, head_bank, head_error, head_data} = head_entry;
  assign {next_slot, next_index, next_bank, next_error, next_data} = next_entry;
  assign next_valid = head_valid & (stored_count != 3'd0);
  assign next_high_index = next_index[8];

  // Pass the taken beat on
  assign beat_slot = beat_next ? next_slot : head_slot;
  assign beat_index = beat_next ? next_index : head_index;
  assign beat_error = beat_next ? next_error : head_error;
  assign beat_data = beat_next ? next_data : head_data;

  // Return credits
  // Hold the count at eight while the link is closed. The link then gets its
  // eight credits one a cycle from the cycle after the one in which it opens.
  logic [3:0] credit_owed;
  logic       credit_pending;
  logic [3:0] credit_owed_next;

  assign credit_owed_next = credit_owed - 4'(credit_pending) + 4'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n || !link_open) begin
      credit_owed <= 4'd8;
      credit_pending <= 1'b0;
    end else begin
      credit_owed <= credit_owed_next;
      credit_pending <= credit_owed_next != 4'd0;
    end
  end

  assign rtn_credit = reset_n & credit_pending;

endmodule
