// Copy descriptor parser

module zce_desc_parser (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         desc_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] desc_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         desc_tlast,
  output logic         desc_tready,

  input  logic         place_ready,
  output logic         place_take,

  output logic         extent_valid,
  output logic [127:0] extent_data,
  input  logic         extent_ready
);

  typedef struct packed {
    logic        header;
    logic        last;
    logic [15:0] count;
    logic [59:0] source;
  } beat_t;

  // Accept beats into a two-entry buffer
  // The header takes a completion place as it is accepted, so the record
  // of every command already has room.
  beat_t      beats [2];
  logic [1:0] beat_count;
  logic       write_index;
  logic       read_index;
  logic       in_packet;
  logic       accept;
  beat_t      incoming;

  assign desc_tready = reset_n & (beat_count != 2'd2) & (in_packet | place_ready);
  assign accept = desc_tvalid & desc_tready;
  assign place_take = accept & !in_packet;

  assign incoming.header = !in_packet;
  assign incoming.last = desc_tlast;
  assign incoming.count = desc_tdata[79:64];
  assign incoming.source = desc_tdata[59:0];

  always_ff @(posedge clk) begin
    if (accept) begin
      beats[write_index] <= incoming;
    end
  end

  // Split the head beat into an extent
  beat_t       head;
  logic        head_valid;
  logic        open_header;
  logic        advance;
  logic [15:0] tag;
  logic [7:0]  zone;
  logic        first;

  assign head = beats[read_index];
  assign head_valid = beat_count != '0;
  assign open_header = head.header & !head.last;
  assign extent_valid = head_valid & !open_header;
  assign advance = head_valid & (open_header | extent_ready);

  always_comb begin
    extent_data = '0;
    if (head.header) begin
      extent_data[91:76] = head.source[15:0];
      extent_data[99:92] = head.source[23:16];
      extent_data[100] = 1'b1;
    end else begin
      extent_data[59:0] = head.source;
      extent_data[75:60] = head.count;
      extent_data[91:76] = tag;
      extent_data[99:92] = zone;
      extent_data[100] = first;
    end
    extent_data[101] = head.last;
  end

  always_ff @(posedge clk) begin
    if (advance && open_header) begin
      tag <= head.source[15:0];
      zone <= head.source[23:16];
    end
  end

  // Step the buffer and packet state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      in_packet <= 1'b0;
      first <= 1'b0;
    end else begin
      beat_count <= beat_count + 2'(accept) - 2'(advance);
      write_index <= write_index ^ accept;
      read_index <= read_index ^ advance;
      if (accept) begin
        in_packet <= !desc_tlast;
      end
      if (advance) begin
        first <= open_header;
      end
    end
  end

endmodule
