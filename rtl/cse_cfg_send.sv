// Configuration handshake, fabric side

module cse_cfg_send (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_alive,
  input  logic [7:0] tile_enable,
  input  logic       config_write,
  input  logic       clear_write,
  input  logic       ack,
  output logic       req,
  output logic [8:0] hold,
  output logic       busy,
  output logic       pending
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   core_alive_last;
  logic   core_rise;
  logic   abort;
  logic   scheduled;
  logic   clear_pending;

  // Synchronize the acknowledge
  cse_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // Detect the core leaving reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive_last <= 1'b0;
    end else begin
      core_alive_last <= core_alive;
    end
  end

  assign core_rise = core_alive & ~core_alive_last;
  assign abort = (state == REQUEST) & ~core_alive;

  // Schedule a transfer
  // The reset value of 1 sends the master copy again after a fabric reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scheduled <= 1'b1;
    end else if (config_write | clear_write | core_rise | abort) begin
      scheduled <= 1'b1;
    end else if ((state == LOAD) & core_alive) begin
      scheduled <= 1'b0;
    end
  end

  // Keep a requested counter clear
  // A core reset clears the counters itself, so the fabric drops the request
  // when it sees the core in reset and a resent transfer never clears twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (!core_alive) begin
      clear_pending <= 1'b0;
    end else if (clear_write) begin
      clear_pending <= 1'b1;
    end else if (state == LOAD) begin
      clear_pending <= 1'b0;
    end
  end

  // Load the hold register one cycle ahead of the request
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      hold <= {tile_enable, clear_pending};
    end
  end

  // Run the four-phase request
  // A transfer starts only while the core is seen out of reset, so the
  // acknowledge synchronizer has valid samples and the request stays low
  // for as long as the core is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (scheduled & core_alive & ~ack_sync) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (core_alive) begin
            state <= REQUEST;
            req <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        REQUEST: begin
          if (!core_alive | ack_sync) begin
            state <= RELEASE;
            req <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign pending = scheduled | busy;

endmodule
