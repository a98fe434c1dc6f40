// Frame control

module cse_frame (
  input  logic        clk,
  input  logic        rst_n,

  // frame port and configuration
  input  logic        start,
  input  logic [7:0]  config_tile_enable,
  input  logic        clear_counters,

  // input events
  input  logic        accepted,
  input  logic        dropped,
  input  logic        frame_last,
  input  logic        bus_head_valid,

  // returns from the tile columns
  input  logic [3:0]  delivered,
  input  logic        tiles_idle,

  input  logic        drain_finished,

  // control
  output logic        frame_open,
  output logic [7:0]  tile_enable,
  output logic        clear_write,
  output logic [6:0]  clear_addr,
  output logic        drain_run,
  output logic        drain_first,
  output logic        done,

  // status and counters
  output logic        frame_active,
  output logic        clear_busy,
  output logic [31:0] particles,
  output logic [31:0] dropped_count,
  output logic [31:0] frames
);

  typedef enum logic [2:0] {
    CLEAR = 3'd0,
    IDLE  = 3'd1,
    ACCUM = 3'd2,
    FLUSH = 3'd3,
    DRAIN = 3'd4
  } state_t;

  state_t      state;
  logic        start_seen;
  logic        start_pending;
  logic        clear_end;
  logic        frame_start;
  logic [10:0] outstanding;
  logic        idle_seen;
  logic        flush_end;

  // Register start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
    end
  end

  // Decode the transitions
  assign clear_end   = (state == CLEAR) & (clear_addr == 7'd127);
  assign frame_start = ((state == IDLE) & start_seen) | (clear_end & (start_pending | start_seen));
  assign flush_end   = (state == FLUSH) & !bus_head_valid & (outstanding == 11'd0) & idle_seen;

  // Step the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else begin
      case (state)
        CLEAR: begin
          if (frame_start) begin
            state <= ACCUM;
          end else if (clear_end) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (frame_start) begin
            state <= ACCUM;
          end
        end
        ACCUM: begin
          if (frame_last) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_finished) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  // Count the clear and remember a start during it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_addr    <= '0;
      start_pending <= 1'b0;
    end else if (state == CLEAR) begin
      clear_addr    <= clear_addr + 7'd1;
      start_pending <= start_pending | start_seen;
    end
  end

  // Apply the configuration at start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= 8'hFF;
    end else if (frame_start) begin
      tile_enable <= config_tile_enable;
    end
  end

  // Count particles from the bus head to the tile ports. A particle counts from the cycle
  // after it enters the bus head, so the flush also waits for the head to be empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      idle_seen   <= 1'b0;
    end else begin
      outstanding <= outstanding + {10'd0, bus_head_valid} - {7'd0, delivered};
      idle_seen   <= tiles_idle;
    end
  end

  // Pulse drain start and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_first <= 1'b0;
      done        <= 1'b0;
    end else begin
      drain_first <= flush_end;
      done        <= drain_finished;
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      particles     <= '0;
      dropped_count <= '0;
      frames        <= '0;
    end else if (clear_counters) begin
      particles     <= '0;
      dropped_count <= '0;
      frames        <= '0;
    end else begin
      particles     <= particles + {31'd0, accepted};
      dropped_count <= dropped_count + {31'd0, dropped};
      frames        <= frames + {31'd0, drain_finished};
    end
  end

  assign frame_open   = state == ACCUM;
  assign clear_write  = state == CLEAR;
  assign drain_run    = state == DRAIN;
  assign frame_active = (state == ACCUM) | (state == FLUSH) | (state == DRAIN);
  assign clear_busy   = state == CLEAR;

endmodule
