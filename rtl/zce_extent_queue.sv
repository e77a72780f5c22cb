// Extent queue

module zce_extent_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [127:0] push_data,
  output logic         push_ready,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop
);

  logic [7:0]   count;
  logic [7:0]   stored;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic         in_flight;
  logic [1:0]   buffer_count;
  logic [127:0] buffer_head;
  logic [127:0] buffer_tail;

  // Read the macro ahead of the consumer
  // A read takes the macro for the cycle, so a push waits for it.
  logic read_now;
  logic push;
  logic direct;
  logic stow;

  assign read_now = (stored != '0) & ({1'b0, buffer_count} + {2'b0, in_flight} < 3'd2);
  assign push_ready = reset_n & (count != 8'd128) & !read_now;
  assign push = push_valid & push_ready;
  assign direct = (stored == '0) & !in_flight & ((buffer_count != 2'd2) | pop);
  assign stow = push & !direct;

  // Store both halves side by side
  logic [127:0] read_data;

  zce_sram_128x64 u_half_lo (
    .clk          (clk),
    .chip_enable  (read_now | stow),
    .write_enable (stow),
    .address      (read_now ? read_pointer : write_pointer),
    .write_data   (push_data[63:0]),
    .read_data    (read_data[63:0])
  );

  zce_sram_128x64 u_half_hi (
    .clk          (clk),
    .chip_enable  (read_now | stow),
    .write_enable (stow),
    .address      (read_now ? read_pointer : write_pointer),
    .write_data   (push_data[127:64]),
    .read_data    (read_data[127:64])
  );

  // Step pointers and counts
  logic popped;
  logic arrive;

  assign popped = pop & (buffer_count != '0);
  assign arrive = in_flight | (push & direct);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      in_flight <= 1'b0;
      buffer_count <= '0;
    end else begin
      count <= count + 8'(push) - 8'(popped);
      stored <= stored + 8'(stow) - 8'(read_now);
      write_pointer <= write_pointer + 7'(stow);
      read_pointer <= read_pointer + 7'(read_now);
      in_flight <= read_now;
      buffer_count <= buffer_count + 2'(arrive) - 2'(popped);
    end
  end

  // Fill the output buffer
  // An arriving extent lands behind the entries that stay, and the tail
  // moves up to the head on a pop.
  logic [127:0] arrival;
  logic [1:0]   remaining;
  logic         load_head;
  logic         load_tail;
  logic         head_clock;
  logic         tail_clock;

  assign arrival = in_flight ? read_data : push_data;
  assign remaining = buffer_count - 2'(popped);
  assign load_head = (arrive & (remaining == 2'd0)) | (popped & (buffer_count == 2'd2));
  assign load_tail = arrive & (remaining == 2'd1);

  zce_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  zce_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (load_tail),
    .scan_en   (scan_en),
    .gated_clk (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    buffer_head <= (buffer_count == 2'd2) & popped ? buffer_tail : arrival;
  end

  always_ff @(posedge tail_clock) begin
    buffer_tail <= arrival;
  end

  assign head_valid = buffer_count != '0;
  assign head_data = buffer_head;

endmodule
