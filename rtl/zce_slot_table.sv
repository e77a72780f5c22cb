// Staging slot table

module zce_slot_table #(
  parameter int NUM_BANKS = 16
) (
  input  logic                    clk,
  input  logic                    reset_n,

  input  logic                    alloc_valid,
  input  logic [3:0]              alloc_slot,
  input  logic [7:0]              alloc_zone,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [59:0]             alloc_lba,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    alloc_append,
  output logic [NUM_BANKS-1:0]    slot_free,
  output logic [NUM_BANKS-1:0]    slot_waiting,
  output logic [NUM_BANKS-1:0]    slot_copy_waiting,

  input  logic [4:0]              write_accepted,
  input  logic [3:0]              write_stray,
  input  logic [19:0]             write_slot,
  input  logic [4:0]              write_protection,
  input  logic [3:0]              write_error,
  input  logic [159:0]            write_fields,

  input  logic                    app_close_valid,
  input  logic [3:0]              app_close_slot,

  output logic [NUM_BANKS-1:0]    eligible,
  output logic [NUM_BANKS-1:0]    oldest,
  output logic [NUM_BANKS-1:0]    tlast_ready,
  output logic [NUM_BANKS-1:0]    start_ready,
  input  logic                    take,
  input  logic [1:0]              release_valid,
  input  logic [7:0]              release_slot,
  input  logic [1:0]              start_valid,
  input  logic [7:0]              start_slot,

  output logic [8*NUM_BANKS-1:0]  slot_zone,
  output logic [32*NUM_BANKS-1:0] slot_lba,
  output logic [16*NUM_BANKS-1:0] slot_guard,
  output logic [16*NUM_BANKS-1:0] slot_tag,
  output logic [NUM_BANKS-1:0]    slot_error,
  output logic [2*NUM_BANKS-1:0]  slot_state,
  output logic [16*NUM_BANKS-1:0] slot_age,

  output logic                    stray_beat,
  output logic                    read_error
);

  localparam int WRITERS = 5;
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // Register accepted beats
  logic [WRITERS-1:0] event_accepted;
  logic [3:0]         event_stray;
  logic [WRITERS-1:0] event_protection;
  logic [3:0]         event_error;
  logic [3:0]         event_slot [WRITERS];
  logic [31:0]        event_fields [WRITERS];
  logic               event_close;
  logic [3:0]         event_close_slot;
  logic [1:0]         event_start;
  logic [7:0]         event_start_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_accepted <= '0;
      event_stray <= 4'd0;
      event_close <= 1'b0;
      event_start <= 2'd0;
    end else begin
      event_accepted <= write_accepted;
      event_stray <= write_stray;
      event_close <= app_close_valid;
      event_start <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_protection <= write_protection;
    event_error <= write_error;
    event_close_slot <= app_close_slot;
    event_start_slot <= start_slot;
    for (int writer = 0; writer < WRITERS; writer++) begin
      event_slot[writer] <= write_slot[4*writer +: 4];
      event_fields[writer] <= write_fields[32*writer +: 32];
    end
  end

  // Slot age prescaler
  logic [7:0] age_prescale;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_prescale <= 8'd0;
    end else begin
      age_prescale <= age_prescale + 8'd1;
    end
  end

  // Per-slot state
  logic [1:0]           state [NUM_BANKS];
  logic [NUM_BANKS-1:0] occupied;
  logic [NUM_BANKS-1:0] pending;
  logic [NUM_BANKS-1:0] complete;
  logic [NUM_BANKS-1:0] slot_started;
  logic [7:0]           zone [NUM_BANKS];

  for (genvar s = 0; s < NUM_BANKS; s++) begin : gen_slot
    logic [8:0]         count_biased;
    logic [WRITERS-1:0] hit;
    logic [2:0]         increment;
    logic [9:0]         count_sum;
    logic               close_hit;
    logic               release_hit;
    logic               start_hit;
    logic               alloc_hit;
    logic               error;
    logic               copy;
    logic               started;
    logic [31:0]        lba;
    logic [31:0]        fields;
    logic [15:0]        age;

    assign alloc_hit = alloc_valid & (alloc_slot == 4'(s));
    assign close_hit = event_close & (event_close_slot == 4'(s));
    assign release_hit = (release_valid[0] & (release_slot[3:0] == 4'(s)))
                       | (release_valid[1] & (release_slot[7:4] == 4'(s)));
    assign start_hit = (event_start[0] & (event_start_slot[3:0] == 4'(s)))
                     | (event_start[1] & (event_start_slot[7:4] == 4'(s)));

    always_comb begin
      increment = 3'd0;
      for (int writer = 0; writer < WRITERS; writer++) begin
        hit[writer] = event_accepted[writer] & (event_slot[writer] == 4'(s));
        increment = increment + 3'(hit[writer]);
      end
    end

    // The count starts at 255 and the 257th beat is the carry out of bit 8.
    assign count_sum = {1'b0, count_biased} + {7'd0, increment};

    // Step state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state[s] <= FREE;
      end else begin
        case (state[s])
          FREE: begin
            if (alloc_hit) begin
              state[s] <= WAITING;
            end
          end
          WAITING: begin
            if (count_sum[9] | close_hit) begin
              state[s] <= COMPLETE;
            end
          end
          COMPLETE: begin
            if (take & oldest[s]) begin
              state[s] <= DRAINING;
            end
          end
          default: begin
            if (release_hit) begin
              state[s] <= FREE;
            end
          end
        endcase
      end
    end

    // Count beats and flag errors
    always_ff @(posedge clk) begin
      if (alloc_hit) begin
        count_biased <= 9'd255;
        error <= 1'b0;
        copy <= !alloc_append;
        zone[s] <= alloc_zone;
        lba <= alloc_lba[31:0];
      end else if (state[s] == WAITING) begin
        count_biased <= count_sum[8:0];
        error <= error | close_hit | (|(hit[3:0] & event_error));
      end
    end

    // Store protection fields
    always_ff @(posedge clk) begin
      if (alloc_hit) begin
        fields <= 32'd0;
      end else if (state[s] == WAITING && |(hit & event_protection)) begin
        fields <= 32'd0;
        for (int writer = 0; writer < WRITERS; writer++) begin
          if (hit[writer] && event_protection[writer]) begin
            fields <= event_fields[writer];
          end
        end
      end
    end

    // Mark the first beat shown
    always_ff @(posedge clk) begin
      if (alloc_hit) begin
        started <= 1'b0;
      end else if (start_hit) begin
        started <= 1'b1;
      end
    end

    // Count slot age
    always_ff @(posedge clk) begin
      if (!reset_n || state[s] == FREE) begin
        age <= 16'd0;
      end else if (age_prescale == 8'hFF && age != 16'hFFFF) begin
        age <= age + 16'd1;
      end
    end

    assign occupied[s] = state[s] != FREE;
    assign pending[s] = (state[s] == WAITING) | (state[s] == COMPLETE);
    assign complete[s] = state[s] == COMPLETE;

    // Count a start in the cycle its event arrives, so the younger block of
    // a zone may start two cycles after the older one, as for tlast.
    assign slot_started[s] = started | start_hit;

    assign slot_free[s] = state[s] == FREE;
    assign slot_waiting[s] = state[s] == WAITING;
    assign slot_copy_waiting[s] = (state[s] == WAITING) & copy;
    assign slot_state[2*s +: 2] = state[s];
    assign slot_zone[8*s +: 8] = zone[s];
    assign slot_lba[32*s +: 32] = lba;
    assign slot_guard[16*s +: 16] = fields[15:0];
    assign slot_tag[16*s +: 16] = fields[31:16];
    assign slot_error[s] = error;
    assign slot_age[16*s +: 16] = age;
  end

  // Track allocation order
  // older[j][i] is set when slot j was given out before slot i, and
  // zone_older[j][i] when it also holds the same zone.
  logic [NUM_BANKS-1:0] older      [NUM_BANKS];
  logic [NUM_BANKS-1:0] zone_older [NUM_BANKS];

  for (genvar j = 0; j < NUM_BANKS; j++) begin : gen_row
    for (genvar i = 0; i < NUM_BANKS; i++) begin : gen_column
      if (i == j) begin : gen_diagonal
        assign older[j][i] = 1'b0;
        assign zone_older[j][i] = 1'b0;
      end else begin : gen_pair
        always_ff @(posedge clk) begin
          if (alloc_valid && alloc_slot == 4'(i)) begin
            older[j][i] <= occupied[j];
            zone_older[j][i] <= occupied[j] & (zone[j] == alloc_zone);
          end else if (alloc_valid && alloc_slot == 4'(j)) begin
            older[j][i] <= 1'b0;
            zone_older[j][i] <= 1'b0;
          end
        end
      end
    end
  end

  // Find eligible blocks
  logic [NUM_BANKS-1:0] eligible_next;
  logic [NUM_BANKS-1:0] tlast_ready_next;
  logic [NUM_BANKS-1:0] start_ready_next;

  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      logic blocked;
      logic behind;
      logic unstarted;
      blocked = 1'b0;
      behind = 1'b0;
      unstarted = 1'b0;
      for (int j = 0; j < NUM_BANKS; j++) begin
        blocked = blocked | (zone_older[j][i] & pending[j]);
        behind = behind | (zone_older[j][i] & occupied[j]);
        unstarted = unstarted | (zone_older[j][i] & occupied[j] & !slot_started[j]);
      end
      eligible_next[i] = complete[i] & !blocked & !(take & oldest[i]);
      tlast_ready_next[i] = !behind;
      start_ready_next[i] = !unstarted;
    end
  end

  // Pick the oldest eligible block
  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < NUM_BANKS; j++) begin
        beaten = beaten | (older[j][i] & eligible[j]);
      end
      oldest[i] = eligible[i] & !beaten;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eligible <= '0;
      tlast_ready <= '0;
      start_ready <= '0;
    end else begin
      eligible <= eligible_next;
      tlast_ready <= tlast_ready_next;
      start_ready <= start_ready_next;
    end
  end

  // Report stray beats one a cycle
  logic [5:0] stray_pending;
  logic [2:0] stray_new;
  logic [6:0] stray_sum;

  always_comb begin
    stray_new = 3'd0;
    for (int link = 0; link < 4; link++) begin
      stray_new = stray_new + 3'(event_stray[link]);
    end
  end

  assign stray_sum = {1'b0, stray_pending} + {4'd0, stray_new} - {6'd0, stray_beat};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stray_pending <= 6'd0;
    end else if (stray_sum[6]) begin
      stray_pending <= 6'h3F;
    end else begin
      stray_pending <= stray_sum[5:0];
    end
  end

  assign stray_beat = stray_pending != 6'd0;
  assign read_error = |((event_accepted[3:0] | event_stray) & event_error);

endmodule
