// Staging egress crossbar

module zce_egress_xbar #(
  parameter int NUM_BANKS = 16
) (
  input  logic                     clk,

  input  logic [2*NUM_BANKS-1:0]   bank_owner,
  input  logic [128*NUM_BANKS-1:0] bank_data,

  output logic [255:0]             drain_data
);

  localparam int GROUPS = (NUM_BANKS + 3) / 4;

  // Merge each group of four banks
  // Every bank passes one group register and the chain OR, so the read
  // latency is the same for all banks.
  logic [127:0] group_data [2][GROUPS];

  for (genvar drain = 0; drain < 2; drain++) begin : gen_drain
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [127:0] merged;

      always_comb begin
        merged = 128'd0;
        for (int member = 0; member < 4; member++) begin
          if (4 * group + member < NUM_BANKS) begin
            merged = merged | ({128{bank_owner[2*(4*group+member) + drain]}} & bank_data[128*(4*group+member) +: 128]);
          end
        end
      end

      always_ff @(posedge clk) begin
        group_data[drain][group] <= merged;
      end
    end

    // Chain groups to the drain
    always_comb begin
      drain_data[128*drain +: 128] = 128'd0;
      for (int group = 0; group < GROUPS; group++) begin
        drain_data[128*drain +: 128] = drain_data[128*drain +: 128] | group_data[drain][group];
      end
    end
  end

endmodule
