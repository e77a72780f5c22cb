# Bank 5 read data one cycle late at the egress crossbar
# The owner bits stay on time, so the group register takes bank 5's data a
# cycle after the read and only bank 5's beats come out wrong.
/^  localparam int GROUPS = /a\
\
  logic [128*NUM_BANKS-1:0] late_bank_data;\
  logic [127:0]             late_bank5;\
\
  always_ff @(posedge clk) begin\
    late_bank5 <= bank_data[128*5 +: 128];\
  end\
\
  always_comb begin\
    late_bank_data = bank_data;\
    late_bank_data[128*5 +: 128] = late_bank5;\
  end
s/& bank_data\[128\*(4\*group+member) +: 128\]/\& late_bank_data[128*(4*group+member) +: 128]/
