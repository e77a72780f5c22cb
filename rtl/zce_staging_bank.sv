// Staging bank

module zce_staging_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         access_write,
  input  logic [1:0]   access_read,
  input  logic [7:0]   access_address,
  input  logic [127:0] access_data,

  output logic [1:0]   read_owner,
  output logic [127:0] read_data
);

  // Bank input register
  logic         input_write;
  logic [1:0]   input_read;
  logic [7:0]   input_address;
  logic [127:0] input_data;
  logic         data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_write <= 1'b0;
      input_read <= 2'b00;
    end else begin
      input_write <= access_write;
      input_read <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    input_address <= access_address;
  end

  zce_clock_gate u_data_gate (
    .clk(clk),
    .enable(access_write),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    input_data <= access_data;
  end

  // Staging macro
  zce_sram_256x128 u_sram (
    .clk(clk),
    .chip_enable(input_write | (|input_read)),
    .write_enable(input_write),
    .address(input_address),
    .write_data(input_data),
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
