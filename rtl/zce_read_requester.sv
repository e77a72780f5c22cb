// Read requester

module zce_read_requester (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        request_valid,
  input  logic [3:0]  request_slot,
  input  logic [59:0] request_source,
  output logic        request_space,

  output logic        rdreq_valid,
  output logic [63:0] rdreq_data,
  output logic        rdreq_active,
  input  logic        rdreq_ready,

  output logic        links_open
);

  // Open the links after reset
  // The links stay closed for 16 cycles after release and open in the 17th,
  // so that the back end has dropped everything from before the reset.
  logic [4:0] restart_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart_count <= '0;
    end else if (!restart_count[4]) begin
      restart_count <= restart_count + 5'd1;
    end
  end

  assign links_open = restart_count[4];
  assign rdreq_active = reset_n & links_open;

  // Queue requests in grant order
  // One request can be on its way from the sequencer when the space flag
  // is read, so the flag drops with one entry still free.
  logic [63:0] queue [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        sent;

  assign request_space = count < 3'd3;
  assign rdreq_valid = rdreq_active & (count != '0);
  assign rdreq_data = queue[read_pointer];
  assign sent = rdreq_valid & rdreq_ready;

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue[write_pointer] <= {request_slot, request_source};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(request_valid);
      read_pointer <= read_pointer + 2'(sent);
      count <= count + 3'(request_valid) - 3'(sent);
    end
  end

endmodule
