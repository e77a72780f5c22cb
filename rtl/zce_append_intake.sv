// Append intake

module zce_append_intake (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         app_tvalid,
  input  logic [127:0] app_tdata,
  input  logic         app_tlast,
  output logic         app_tready,

  input  logic         place_ready,
  output logic         place_take,

  output logic         request_valid,
  output logic [15:0]  request_tag,
  output logic [7:0]   request_zone,
  output logic [15:0]  request_count,
  input  logic         request_taken,
  input  logic         result_valid,
  input  logic         result_granted,

  output logic         slot_request,
  input  logic         slot_valid,
  input  logic [3:0]   slot_number,

  output logic         app_write_valid,
  output logic [3:0]   app_write_slot,
  output logic [8:0]   app_write_index,
  output logic [127:0] app_write_data,
  input  logic         app_write_ready,

  output logic         app_close_valid,
  output logic [3:0]   app_close_slot,

  output logic         format_error
);

  localparam logic [1:0] HEADER  = 2'd0;
  localparam logic [1:0] RESULT  = 2'd1;
  localparam logic [1:0] DATA    = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  logic [1:0]  state;
  logic        discard_rest;
  logic [8:0]  beat_index;
  logic [15:0] blocks_left;
  logic        writer_idle;
  logic        beat_count_full;

  // Gate the port by packet state
  logic port_open;
  logic accept;

  always_comb begin
    case (state)
      HEADER:  port_open = place_ready & writer_idle;
      RESULT:  port_open = 1'b0;
      DATA:    port_open = !beat_count_full;
      default: port_open = 1'b1;
    endcase
  end

  assign app_tready = reset_n & port_open;
  assign accept = app_tvalid & app_tready;
  assign place_take = accept & (state == HEADER);

  // Classify data beats
  logic block_end;
  logic packet_end;
  logic cut_short;
  logic overrun;
  logic store;

  assign block_end = beat_index == 9'd256;
  assign packet_end = block_end & (blocks_left == 16'd1);
  assign store = accept & (state == DATA);
  assign cut_short = store & app_tlast & !packet_end;
  assign overrun = store & packet_end & !app_tlast;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      format_error <= 1'b0;
    end else begin
      format_error <= cut_short | overrun;
    end
  end

  // Step the packet state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= HEADER;
      request_valid <= 1'b0;
    end else begin
      case (state)
        HEADER: begin
          if (accept) begin
            state <= RESULT;
            request_valid <= 1'b1;
          end
        end
        RESULT: begin
          if (request_taken) begin
            request_valid <= 1'b0;
          end
          if (result_valid) begin
            if (result_granted) begin
              state <= DATA;
            end else if (discard_rest) begin
              state <= DISCARD;
            end else begin
              state <= HEADER;
            end
          end
        end
        DATA: begin
          if (overrun) begin
            state <= DISCARD;
          end else if (store && (app_tlast || packet_end)) begin
            state <= HEADER;
          end
        end
        default: begin
          if (accept && app_tlast) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // Hold the header fields
  // A header that carries tlast has no blocks, so its count is sent as 0
  // and the serializer answers with status 4.
  always_ff @(posedge clk) begin
    if (place_take) begin
      request_tag <= app_tdata[15:0];
      request_zone <= app_tdata[23:16];
      request_count <= app_tlast ? 16'd0 : app_tdata[39:24];
      discard_rest <= !app_tlast;
    end
  end

  // Count beats and blocks on the port
  always_ff @(posedge clk) begin
    if (result_valid && state == RESULT) begin
      beat_index <= '0;
      blocks_left <= request_count;
    end else if (store) begin
      if (block_end) begin
        beat_index <= '0;
        blocks_left <= blocks_left - 16'd1;
      end else begin
        beat_index <= beat_index + 9'd1;
      end
    end
  end

  // Buffer two beats
  logic [127:0] beat_data [2];
  logic [8:0]   beat_position [2];
  logic         beat_cut [2];
  logic [1:0]   beat_count;
  logic         write_entry;
  logic         read_entry;
  logic         beat_clock [2];

  assign beat_count_full = beat_count == 2'd2;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_beat
    zce_clock_gate u_gate (
      .clk       (clk),
      .enable    (store & (write_entry == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (beat_clock[entry])
    );

    logic [127:0] data;
    logic [8:0]   position;
    logic         cut;

    always_ff @(posedge beat_clock[entry]) begin
      data <= app_tdata;
      position <= beat_index;
      cut <= app_tlast & !packet_end;
    end

    assign beat_data[entry] = data;
    assign beat_position[entry] = position;
    assign beat_cut[entry] = cut;
  end

  // Write the head beat into its slot
  // The protection beat is always taken, so a cut on it closes the slot in
  // the same cycle. A cut on a data beat closes it in the next cycle, after
  // the beat has been counted.
  logic       head_valid;
  logic [8:0] head_position;
  logic       head_cut;
  logic       slot_held;
  logic [3:0] slot;
  logic       taken;
  logic       closing;
  logic [15:0] blocks_unslotted;
  logic       close_later;
  logic [3:0] close_later_slot;

  assign head_valid = beat_count != '0;
  assign head_position = beat_position[read_entry];
  assign head_cut = beat_cut[read_entry];

  assign app_write_valid = reset_n & head_valid & slot_held;
  assign app_write_slot = slot;
  assign app_write_index = head_position;
  assign app_write_data = beat_data[read_entry];
  assign taken = app_write_valid & app_write_ready;

  assign slot_request = reset_n & (blocks_unslotted != '0) & !slot_held & !close_later
                      & (closing | (head_valid & (head_position == 9'd0)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= '0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      slot_held <= 1'b0;
      closing <= 1'b0;
      blocks_unslotted <= '0;
      close_later <= 1'b0;
    end else begin
      beat_count <= beat_count + 2'(store) - 2'(taken);
      write_entry <= write_entry ^ store;
      read_entry <= read_entry ^ taken;
      close_later <= (taken & head_cut & (head_position != 9'd256)) | (slot_valid & closing);
      if (result_valid && result_granted && state == RESULT) begin
        blocks_unslotted <= request_count;
      end else if (slot_valid) begin
        blocks_unslotted <= blocks_unslotted - 16'd1;
      end
      if (slot_valid && !closing) begin
        slot_held <= 1'b1;
      end else if (taken && (head_cut || head_position == 9'd256)) begin
        slot_held <= 1'b0;
      end
      if (taken && head_cut) begin
        closing <= 1'b1;
      end else if (closing && blocks_unslotted == '0 && !close_later) begin
        closing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      slot <= slot_number;
    end
  end

  always_ff @(posedge clk) begin
    close_later_slot <= slot_valid ? slot_number : slot;
  end

  assign app_close_valid = reset_n & (close_later | (app_write_valid & head_cut & (head_position == 9'd256)));
  assign app_close_slot = close_later ? close_later_slot : slot;

  assign writer_idle = !head_valid & !slot_held & !closing & (blocks_unslotted == '0) & !close_later;

endmodule
