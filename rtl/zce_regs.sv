// AXI4-Lite register port

module zce_regs (
  input  logic        lite_clk,
  input  logic        lite_reset_n,
  input  logic        core_reset_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,

  input  logic        irq_pending
);

  localparam logic [31:0] ID_VALUE = 32'h5A43_4501;

  localparam logic [2:0] IDLE         = 3'd0;
  localparam logic [2:0] TAKE_WRITE   = 3'd1;
  localparam logic [2:0] TAKE_READ    = 3'd2;
  localparam logic [2:0] WAIT_CORE    = 3'd3;
  localparam logic [2:0] SEND_WRITE   = 3'd4;
  localparam logic [2:0] SEND_READ    = 3'd5;

  // Synchronize the core reset
  // The lite reset leaves these stages alone. Clearing them would report
  // the running core as held in reset, and answer SLVERR, for two cycles
  // after the lite reset ends.
  logic [1:0] core_seen;
  logic       core_running;

  always_ff @(posedge lite_clk) begin
    core_seen <= {core_seen[0], core_reset_n};
  end

  assign core_running = core_seen[1];

  // Step the channel state
  // A new access starts only once the core has dropped its acknowledge,
  // which also holds the port closed after a lite reset until an access
  // from before it has finished.
  logic [2:0]  state;
  logic        ready_write;
  logic        ready_read;
  logic        error;
  logic        id_read;
  logic        response_write;
  logic        response_read;

  assign id_read = s_axil_araddr[11:2] == '0;

  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      state <= IDLE;
      ready_write <= 1'b0;
      ready_read <= 1'b0;
      access_request <= 1'b0;
      response_write <= 1'b0;
      response_read <= 1'b0;
    end else begin
      ready_write <= 1'b0;
      ready_read <= 1'b0;
      case (state)
        IDLE: begin
          if (!access_acknowledge) begin
            if (s_axil_awvalid && s_axil_wvalid) begin
              state <= TAKE_WRITE;
              ready_write <= 1'b1;
            end else if (s_axil_arvalid) begin
              state <= TAKE_READ;
              ready_read <= 1'b1;
            end
          end
        end
        TAKE_WRITE: begin
          if (core_running) begin
            state <= WAIT_CORE;
            access_request <= 1'b1;
          end else begin
            state <= SEND_WRITE;
            response_write <= 1'b1;
          end
        end
        TAKE_READ: begin
          if (core_running && !id_read) begin
            state <= WAIT_CORE;
            access_request <= 1'b1;
          end else begin
            state <= SEND_READ;
            response_read <= 1'b1;
          end
        end
        WAIT_CORE: begin
          if (access_acknowledge || !core_running) begin
            access_request <= 1'b0;
            if (access_write) begin
              state <= SEND_WRITE;
              response_write <= 1'b1;
            end else begin
              state <= SEND_READ;
              response_read <= 1'b1;
            end
          end
        end
        SEND_WRITE: begin
          if (s_axil_bready) begin
            state <= IDLE;
            response_write <= 1'b0;
          end
        end
        SEND_READ: begin
          if (s_axil_rready) begin
            state <= IDLE;
            response_read <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the access
  always_ff @(posedge lite_clk) begin
    if (state == TAKE_WRITE) begin
      access_write <= 1'b1;
      access_address <= s_axil_awaddr;
      access_write_data <= s_axil_wdata;
    end else if (state == TAKE_READ) begin
      access_write <= 1'b0;
      access_address <= s_axil_araddr;
    end
  end

  // Form the response
  // A core reset seen while waiting ends the access with SLVERR, because
  // the reset has cleared the acknowledge that it waits for.
  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      error <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      case (state)
        TAKE_WRITE: begin
          error <= !core_running;
        end
        TAKE_READ: begin
          error <= !core_running & !id_read;
          s_axil_rdata <= id_read ? ID_VALUE : 32'd0;
        end
        WAIT_CORE: begin
          error <= !access_acknowledge;
          s_axil_rdata <= access_acknowledge ? access_read_data : 32'd0;
        end
        default: ;
      endcase
    end
  end

  assign s_axil_bresp = {error, 1'b0};
  assign s_axil_rresp = {error, 1'b0};

  // Register the interrupt
  logic irq_level;

  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= irq_pending;
    end
  end

  assign irq = lite_reset_n & irq_level;

  // Gate handshakes with the reset
  assign s_axil_awready = lite_reset_n & ready_write;
  assign s_axil_wready = lite_reset_n & ready_write;
  assign s_axil_arready = lite_reset_n & ready_read;
  assign s_axil_bvalid = lite_reset_n & response_write;
  assign s_axil_rvalid = lite_reset_n & response_read;

endmodule
