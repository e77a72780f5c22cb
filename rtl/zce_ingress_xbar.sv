// Staging ingress crossbar

module zce_ingress_xbar #(
  parameter int NUM_BANKS = 16
) (
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic [4:0]               write_grant,
  input  logic [39:0]              write_address,
  input  logic [639:0]             write_data,

  input  logic [1:0]               read_grant,
  input  logic [15:0]              read_address,

  input  logic [8*NUM_BANKS-1:0]   bank_select,

  output logic [NUM_BANKS-1:0]     bank_write,
  output logic [NUM_BANKS-1:0]     bank_store,
  output logic [2*NUM_BANKS-1:0]   bank_read,
  output logic [8*NUM_BANKS-1:0]   bank_read_address,
  output logic [8*NUM_BANKS-1:0]   bank_write_address,
  output logic [128*NUM_BANKS-1:0] bank_data
);

  localparam int WRITERS = 5;

  // Hold granted writer beats
  logic [7:0]   writer_address [WRITERS];
  logic [127:0] writer_data    [WRITERS];

  for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_writer
    logic writer_clk;

    zce_clock_gate u_gate (
      .clk(clk),
      .enable(write_grant[writer]),
      .scan_en(scan_en),
      .gated_clk(writer_clk)
    );

    logic [7:0]   address;
    logic [127:0] data;

    always_ff @(posedge writer_clk) begin
      address <= write_address[8*writer +: 8];
      data <= write_data[128*writer +: 128];
    end

    assign writer_address[writer] = address;
    assign writer_data[writer] = data;
  end

  // Hold granted read addresses
  logic [7:0] reader_address [2];

  for (genvar drain = 0; drain < 2; drain++) begin : gen_reader
    always_ff @(posedge clk) begin
      if (read_grant[drain]) begin
        reader_address[drain] <= read_address[8*drain +: 8];
      end
    end
  end

  // Select each bank's access
  // A read and a landing write can meet at one bank, so each has its own
  // address.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    logic [7:0]   select;
    logic [7:0]   selected_read_address;
    logic [7:0]   selected_write_address;
    logic [127:0] data;

    assign select = bank_select[8*b +: 8];

    always_comb begin
      selected_read_address = ({8{select[0]}} & reader_address[0]) | ({8{select[1]}} & reader_address[1]);
      selected_write_address = 8'd0;
      data = 128'd0;
      for (int writer = 0; writer < WRITERS; writer++) begin
        selected_write_address = selected_write_address | ({8{select[2+writer]}} & writer_address[writer]);
        data = data | ({128{select[2+writer]}} & writer_data[writer]);
      end
    end

    assign bank_write[b] = |select[6:2];
    assign bank_store[b] = select[7];
    assign bank_read[2*b +: 2] = select[1:0];
    assign bank_read_address[8*b +: 8] = selected_read_address;
    assign bank_write_address[8*b +: 8] = selected_write_address;
    assign bank_data[128*b +: 128] = data;
  end

endmodule
