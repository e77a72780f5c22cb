// Core configuration and status

module zce_config #(
  parameter int NUM_BANKS = 16
) (
  input  logic                    clk,
  input  logic                    reset_n,

  input  logic                    access_request,
  input  logic                    access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             access_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             access_write_data,
  output logic                    access_acknowledge,
  output logic [31:0]             access_read_data,

  output logic                    irq_pending,

  input  logic                    stray_beat,
  input  logic                    guard_error,
  input  logic                    read_error,
  input  logic                    format_error,

  input  logic [2*NUM_BANKS-1:0]  slot_state,
  input  logic [8*NUM_BANKS-1:0]  slot_zone,
  input  logic [16*NUM_BANKS-1:0] slot_age,

  input  logic [6:0]              completion_waiting,
  input  logic [15:0]             completion_tag,
  input  logic [2:0]              completion_status,
  input  logic [59:0]             completion_lba,
  input  logic [7:0]              completion_sequence,
  output logic                    completion_pop,
  output logic [7:0]              completion_pop_sequence,

  output logic                    table_request_valid,
  output logic                    table_request_write,
  output logic [7:0]              table_request_zone,
  output logic [39:0]             table_write_start,
  output logic [20:0]             table_write_capacity,
  output logic [20:0]             table_write_pointer,
  output logic [1:0]              table_write_state,
  input  logic                    table_request_taken,
  input  logic                    table_done,
  input  logic [39:0]             table_read_start,
  input  logic [20:0]             table_read_capacity,
  input  logic [20:0]             table_read_pointer,
  input  logic [1:0]              table_read_state,
  input  logic                    table_read_valid
);

  localparam logic [9:0] WORD_STATUS          = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS      = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE      = 10'h003;
  localparam logic [9:0] WORD_STRAY_BEATS     = 10'h004;
  localparam logic [9:0] WORD_FORMAT_ERRORS   = 10'h005;
  localparam logic [9:0] WORD_GUARD_ERRORS    = 10'h006;
  localparam logic [9:0] WORD_ZONE_INDEX      = 10'h008;
  localparam logic [9:0] WORD_ZONE_START_LO   = 10'h009;
  localparam logic [9:0] WORD_ZONE_START_HI   = 10'h00A;
  localparam logic [9:0] WORD_ZONE_CAPACITY   = 10'h00B;
  localparam logic [9:0] WORD_ZONE_WP         = 10'h00C;
  localparam logic [9:0] WORD_ZONE_STATE      = 10'h00D;
  localparam logic [9:0] WORD_ZONE_COMMAND    = 10'h00E;
  localparam logic [9:0] WORD_CPL_COUNT       = 10'h010;
  localparam logic [9:0] WORD_CPL_HEAD        = 10'h011;
  localparam logic [9:0] WORD_CPL_LBA_LO      = 10'h012;
  localparam logic [9:0] WORD_CPL_LBA_HI      = 10'h013;
  localparam logic [9:0] WORD_CPL_POP         = 10'h014;
  localparam logic [9:0] WORD_SLOT_STATUS     = 10'h020;

  // Take one access per request level
  // The request from lite_clk is registered here first, so the access
  // happens two core cycles after the lite_clk edge that raised it. zce_regs
  // loads the address, direction and write data at that same edge and holds
  // them until the acknowledge, so the constraints give those registers two
  // core cycles into this domain. Only the request bit is timed in one.
  logic       request_seen;
  logic       access;
  logic       write;
  logic [9:0] word;

  assign access = request_seen & !access_acknowledge;
  assign write = access & access_write;
  assign word = access_address[11:2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      request_seen <= access_request;
      access_acknowledge <= request_seen;
    end
  end

  // Check the access hold
  // The multicycle on the access registers holds only if they did not
  // change at the core edge before the one that takes the access.
  logic [44:0] access_held;

  always_ff @(posedge clk) begin
    access_held <= {access_write, access_address, access_write_data};
    if (reset_n && access) begin
      assert (access_held == {access_write, access_address, access_write_data});
    end
  end

  // Count events
  logic [31:0] stray_beats;
  logic [31:0] format_errors;
  logic [31:0] guard_errors;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stray_beats <= '0;
      format_errors <= '0;
      guard_errors <= '0;
    end else begin
      if (write && word == WORD_STRAY_BEATS) begin
        stray_beats <= '0;
      end else if (stray_beat && stray_beats != '1) begin
        stray_beats <= stray_beats + 32'd1;
      end
      if (write && word == WORD_FORMAT_ERRORS) begin
        format_errors <= '0;
      end else if (format_error && format_errors != '1) begin
        format_errors <= format_errors + 32'd1;
      end
      if (write && word == WORD_GUARD_ERRORS) begin
        guard_errors <= '0;
      end else if (guard_error && guard_errors != '1) begin
        guard_errors <= guard_errors + 32'd1;
      end
    end
  end

  // Flag interrupts
  logic [4:1] irq_flags;
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:1] irq_events;

  assign irq_events = {read_error, guard_error, format_error, stray_beat};
  assign irq_status = {irq_flags, completion_waiting != '0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_flags <= '0;
      irq_enable <= '0;
    end else begin
      if (write && word == WORD_IRQ_STATUS) begin
        irq_flags <= (irq_flags & ~access_write_data[4:1]) | irq_events;
      end else begin
        irq_flags <= irq_flags | irq_events;
      end
      if (write && word == WORD_IRQ_ENABLE) begin
        irq_enable <= access_write_data[4:0];
      end
    end
  end

  assign irq_pending = |(irq_status & irq_enable);

  // Hold the zone registers
  logic [7:0]  zone_index;
  logic [31:0] zone_start_low;
  logic [7:0]  zone_start_high;
  logic [20:0] zone_capacity;
  logic [20:0] zone_pointer;
  logic [1:0]  zone_state;
  logic        zone_valid;
  logic        zone_busy;

  // Load read results unless firmware writes the same register
  logic load_entry;

  assign load_entry = table_done & !table_request_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      zone_index <= '0;
      zone_start_low <= '0;
      zone_start_high <= '0;
      zone_capacity <= '0;
      zone_pointer <= '0;
      zone_state <= '0;
      zone_valid <= 1'b0;
    end else begin
      if (write && word == WORD_ZONE_INDEX) begin
        zone_index <= access_write_data[7:0];
      end
      if (write && word == WORD_ZONE_START_LO) begin
        zone_start_low <= access_write_data;
      end else if (load_entry) begin
        zone_start_low <= table_read_start[31:0];
      end
      if (write && word == WORD_ZONE_START_HI) begin
        zone_start_high <= access_write_data[7:0];
      end else if (load_entry) begin
        zone_start_high <= table_read_start[39:32];
      end
      if (write && word == WORD_ZONE_CAPACITY) begin
        zone_capacity <= access_write_data[20:0];
      end else if (load_entry) begin
        zone_capacity <= table_read_capacity;
      end
      if (write && word == WORD_ZONE_WP) begin
        zone_pointer <= access_write_data[20:0];
      end else if (load_entry) begin
        zone_pointer <= table_read_pointer;
      end
      if (write && word == WORD_ZONE_STATE) begin
        zone_state <= access_write_data[1:0];
      end else if (load_entry) begin
        zone_state <= table_read_state;
      end
      if (table_done) begin
        zone_valid <= table_read_valid;
      end
    end
  end

  // Run zone commands
  // The fields go to the serializer straight from these registers. Its
  // request issues within a few cycles, before the next register access
  // can cross from the lite clock, so they need no copy.
  logic zone_command;

  assign zone_command = write & (word == WORD_ZONE_COMMAND) & !zone_busy
                      & ((access_write_data == 32'd1) | (access_write_data == 32'd2));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      zone_busy <= 1'b0;
      table_request_valid <= 1'b0;
      table_request_write <= 1'b0;
    end else begin
      if (zone_command) begin
        zone_busy <= 1'b1;
        table_request_valid <= 1'b1;
        table_request_write <= access_write_data[0];
      end else begin
        if (table_request_taken) begin
          table_request_valid <= 1'b0;
        end
        if (table_done) begin
          zone_busy <= 1'b0;
        end
      end
    end
  end

  assign table_request_zone = zone_index;
  assign table_write_start = {zone_start_high, zone_start_low};
  assign table_write_capacity = zone_capacity;
  assign table_write_pointer = zone_pointer;
  assign table_write_state = zone_state;

  // Pop completion records
  assign completion_pop = write & (word == WORD_CPL_POP);
  assign completion_pop_sequence = access_write_data[7:0];

  // Count free slots
  logic [4:0] free_slots;

  always_comb begin
    free_slots = '0;
    for (int slot = 0; slot < NUM_BANKS; slot++) begin
      free_slots = free_slots + 5'(slot_state[2*slot +: 2] == 2'd0);
    end
  end

  // Select read data
  logic        record_shown;
  logic [31:0] read_value;

  assign record_shown = completion_waiting != '0;

  always_comb begin
    read_value = '0;
    case (word)
      WORD_STATUS:        read_value = {15'd0, zone_busy, 1'b0, completion_waiting, 3'd0, free_slots};
      WORD_IRQ_STATUS:    read_value = {27'd0, irq_status};
      WORD_IRQ_ENABLE:    read_value = {27'd0, irq_enable};
      WORD_STRAY_BEATS:   read_value = stray_beats;
      WORD_FORMAT_ERRORS: read_value = format_errors;
      WORD_GUARD_ERRORS:  read_value = guard_errors;
      WORD_ZONE_INDEX:    read_value = {24'd0, zone_index};
      WORD_ZONE_START_LO: read_value = zone_start_low;
      WORD_ZONE_START_HI: read_value = {24'd0, zone_start_high};
      WORD_ZONE_CAPACITY: read_value = {11'd0, zone_capacity};
      WORD_ZONE_WP:       read_value = {11'd0, zone_pointer};
      WORD_ZONE_STATE:    read_value = {23'd0, zone_valid, 6'd0, zone_state};
      WORD_CPL_COUNT:     read_value = {25'd0, completion_waiting};
      WORD_CPL_HEAD: begin
        if (record_shown) begin
          read_value = {completion_sequence, 5'd0, completion_status, completion_tag};
        end
      end
      WORD_CPL_LBA_LO: begin
        if (record_shown) begin
          read_value = completion_lba[31:0];
        end
      end
      WORD_CPL_LBA_HI: begin
        if (record_shown) begin
          read_value = {4'd0, completion_lba[59:32]};
        end
      end
      default: begin
        for (int slot = 0; slot < NUM_BANKS; slot++) begin
          if (word == WORD_SLOT_STATUS + 10'(slot)) begin
            read_value = {slot_age[16*slot +: 16], slot_zone[8*slot +: 8], 6'd0, slot_state[2*slot +: 2]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_read_data <= '0;
    end else if (access) begin
      access_read_data <= read_value;
    end
  end

endmodule
