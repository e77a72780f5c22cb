// Reset synchronizer

module zce_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_n;

  // Clear the first stage and set the second
  // Both cells assert from the pad. The second stage is set so that its
  // inverted output reads 0 in reset without an extra inverter.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .D      (1'b1),
    .CLK    (clk),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .D      (first_n),
    .CLK    (clk),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (reset_out_n)
  );

endmodule
