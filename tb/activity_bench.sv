// Workload activity bench

module activity_bench;

  zce_tb bench ();

  // Dump the design under test
  // The dump holds the whole bench in this simulator whatever the scope, and
  // the IR analysis reads only the scope of the design.
  initial begin
    string path;
    if ($value$plusargs("vcd=%s", path) == 0)
      path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

  // Count the cycles with a test control raised
  int test_cycles = 0;
  int cycles = 0;

  always @(posedge bench.clk) begin
    cycles++;
    if (bench.test_mode !== 1'b0 || bench.scan_en !== 1'b0)
      test_cycles++;
  end

  final
    $display("activity_monitor cycles %0d test_cycles %0d end_ns %0.3f", cycles, test_cycles, $realtime);

endmodule
