// Drain read latency bench

module latency_bench;
  import zce_tb_pkg::*;

  zce_tb bench ();

  // Drain state from the generated probes
  logic [1:0]  issued;
  logic [7:0]  bank;
  logic [7:0]  slot;
  logic [15:0] index;

  latency_probes probes (
    .issued(issued),
    .bank(bank),
    .slot(slot),
    .index(index)
  );

  // Reads in flight and figures per bank
  typedef struct {
    int           cycle;
    int           bank;
    int           slot;
    int           index;
    bit           timed;
    logic [127:0] data;
  } read_t;

  read_t read_queue [2][$];
  read_t current [2];
  bit [1:0] port_held = '0;
  int cycle = 0;
  int reads [NUM_SLOTS];
  int timed [NUM_SLOTS];
  int wrong [NUM_SLOTS];
  int lowest [NUM_SLOTS];
  int highest [NUM_SLOTS];
  int unpaired = 0;
  int test_cycles = 0;

  initial begin
    for (int b = 0; b < NUM_SLOTS; b++) begin
      reads[b] = 0;
      timed[b] = 0;
      wrong[b] = 0;
      lowest[b] = 1 << 30;
      highest[b] = -1;
    end
  end

  // Sample each cycle at the edge that ends it
  // A drain sets tag_valid[1] in the cycle after it issued a read, so the bank,
  // slot and index of the read are kept from the cycle before. Reads count only
  // once the bench has released the resets, because a netlist flop without
  // reset powers up at 0 and its QN then reads as an issued read.
  always @(posedge bench.clk) begin
    read_t read;
    int latency;

    cycle++;
    if (bench.test_mode !== 1'b0 || bench.scan_en !== 1'b0 || bench.scan_in !== '0)
      test_cycles++;

    for (int port = 0; port < 2; port++) begin
      if (issued[port] === 1'b1 && bench.bench_started) begin
        current[port].data = beat_data(bench.slot_lba[current[port].slot], current[port].index);
        read_queue[port].push_back(current[port]);
      end
      current[port].cycle = cycle;
      current[port].bank = int'(bank[4*port +: 4]);
      current[port].slot = int'(slot[4*port +: 4]);
      current[port].index = int'(index[8*port +: 8]);

      // Time only the reads of blocks that drain alone, while the back end holds the rest
      current[port].timed = bench.backend_hold;

      // Pair each new data beat at the port with the oldest read of its drain
      if (bench.drain_tvalid[port] && !port_held[port] && !bench.drain_tlast[port]) begin
        if (read_queue[port].size() == 0) begin
          unpaired++;
        end else begin
          read = read_queue[port].pop_front();
          latency = cycle - read.cycle;
          reads[read.bank]++;
          if (bench.drain_tdata[port] !== read.data) begin
            wrong[read.bank]++;
            if (wrong[read.bank] <= 3)
              $display("latency_monitor drain %0d: slot %0d beat %0d from bank %0d issued in cycle %0d, cycle %0d carries 0x%032h instead of 0x%032h",
                       port, read.slot, read.index, read.bank, read.cycle, cycle, bench.drain_tdata[port], read.data);
          end else if (read.timed) begin
            timed[read.bank]++;
            if (latency < lowest[read.bank]) lowest[read.bank] = latency;
            if (latency > highest[read.bank]) highest[read.bank] = latency;
          end
        end
      end
      port_held[port] = bench.drain_tvalid[port] && !bench.drain_tready[port];
    end
  end

  // Report each bank
  final begin
    for (int b = 0; b < NUM_SLOTS; b++)
      $display("latency_monitor bank %0d reads %0d timed %0d wrong %0d low %0d high %0d",
               b, reads[b], timed[b], wrong[b], timed[b] > 0 ? lowest[b] : -1, highest[b]);
    $display("latency_monitor unpaired %0d unreturned %0d test_cycles %0d cycles %0d",
             unpaired, read_queue[0].size() + read_queue[1].size(), test_cycles, cycle);
  end

endmodule
