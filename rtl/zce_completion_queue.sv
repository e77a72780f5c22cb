// Completion queue

module zce_completion_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  output logic        desc_place_ready,
  input  logic        desc_place_take,
  output logic        append_place_ready,
  input  logic        append_place_take,

  input  logic        record_valid,
  input  logic [15:0] record_tag,
  input  logic [2:0]  record_status,
  input  logic [59:0] record_lba,

  input  logic        pop_valid,
  input  logic [7:0]  pop_sequence,

  output logic [6:0]  waiting,
  output logic [15:0] head_tag,
  output logic [2:0]  head_status,
  output logic [59:0] head_lba,
  output logic [7:0]  head_sequence
);

  // Share the last free place
  // When one place is left, the two stream ports take turns at it.
  logic [6:0] used;
  logic       turn_append;
  logic       popped;

  assign desc_place_ready = (used < 7'd63) | ((used == 7'd63) & !turn_append);
  assign append_place_ready = (used < 7'd63) | ((used == 7'd63) & turn_append);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= '0;
      turn_append <= 1'b0;
    end else begin
      used <= used + 7'(desc_place_take) + 7'(append_place_take) - 7'(popped);
      turn_append <= !turn_append;
    end
  end

  // Store records
  logic [78:0] records [64];
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  count;
  logic [7:0]  sequence_number;

  for (genvar entry = 0; entry < 64; entry++) begin : gen_record
    logic        record_clock;
    logic [78:0] record;

    zce_clock_gate u_gate (
      .clk       (clk),
      .enable    (record_valid & (write_pointer == 6'(entry))),
      .scan_en   (scan_en),
      .gated_clk (record_clock)
    );

    always_ff @(posedge record_clock) begin
      record <= {record_tag, record_status, record_lba};
    end

    assign records[entry] = record;
  end

  // Remove the head on a matching sequence number
  assign popped = pop_valid & (count != '0) & (pop_sequence == sequence_number);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      sequence_number <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(record_valid);
      read_pointer <= read_pointer + 6'(popped);
      count <= count + 7'(record_valid) - 7'(popped);
      sequence_number <= sequence_number + 8'(popped);
    end
  end

  // Register the head for firmware
  // The head and the count are shown one cycle late together, so a read
  // never pairs a new count with an old head.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= '0;
      head_sequence <= '0;
    end else begin
      waiting <= count;
      head_sequence <= sequence_number;
    end
  end

  always_ff @(posedge clk) begin
    {head_tag, head_status, head_lba} <= records[read_pointer];
  end

endmodule
