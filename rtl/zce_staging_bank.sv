// Staging bank

module zce_staging_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         access_write,
  input  logic         access_store,
  input  logic [1:0]   access_read,
  input  logic [7:0]   access_read_address,
  input  logic [7:0]   access_write_address,
  input  logic [127:0] access_data,

  output logic [1:0]   read_owner,
  output logic [127:0] read_data
);

  // Bank input registers
  // A write lands in the hold register and reaches the macro in the first
  // cycle that no drain reads the bank. The scheduler decides that cycle and
  // sends it as access_store, so the bank keeps no state of its own.
  logic         input_store;
  logic [1:0]   input_read;
  logic [7:0]   input_read_address;
  logic [7:0]   hold_address;
  logic [127:0] hold_data;
  logic         hold_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_store <= 1'b0;
      input_read <= 2'b00;
    end else begin
      input_store <= access_store;
      input_read <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    input_read_address <= access_read_address;
  end

  zce_clock_gate u_hold_gate (
    .clk(clk),
    .enable(access_write),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= access_write_address;
    hold_data <= access_data;
  end

  // Staging macro
  logic [7:0] macro_address;

  assign macro_address = (|input_read) ? input_read_address : hold_address;

  zce_sram_256x128 u_sram (
    .clk(clk),
    .chip_enable(input_store | (|input_read)),
    .write_enable(input_store),
    .address(macro_address),
    .write_data(hold_data),
    .read_data(read_data)
  );

  // Track read owner
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_owner <= 2'b00;
    end else begin
      read_owner <= input_read;
    end
  end

endmodule
