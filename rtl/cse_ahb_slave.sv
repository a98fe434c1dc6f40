// AHB-Lite register slave

module cse_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [7:0]  ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        core_alive,
  input  logic        config_busy,
  input  logic        config_pending,
  input  logic        status_valid,
  input  logic [2:0]  status_flags,
  input  logic [31:0] status_particles,
  input  logic [31:0] status_dropped,
  input  logic [31:0] status_frames,
  output logic [7:0]  tile_enable,
  output logic        config_write,
  output logic        clear_write
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND,
    DONE
  } state_t;

  // ID: a fixed code, the base revision and the metal revision
  localparam logic [23:0] ID_CODE = 24'h43_5345;
  localparam logic [3:0]  BASE_REVISION = 4'h1;
  localparam logic [3:0]  METAL_REVISION = 4'h1;

  state_t      state;
  state_t      state_next;
  state_t      resume_state;
  logic        capture_select;
  logic        capture_active;
  logic        capture_write;
  logic [2:0]  capture_size;
  logic [11:2] capture_address;
  logic [7:0]  write_data;
  logic        address_valid;
  logic        pending;
  logic        mapped;
  logic        size_error;
  logic        config_access;
  logic        command_access;
  logic        command_error;
  logic        write_held;
  logic        shadow_live;
  logic [2:0]  flags_seen;
  logic [31:0] particles_seen;
  logic [31:0] dropped_seen;
  logic [31:0] frames_seen;
  logic [3:0]  metal_revision;
  logic [31:0] read_value;

  // Capture the address phase
  // These registers have no reset, so an address phase that completes while
  // the fabric side is in reset is still served once the reset ends.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      capture_select <= ahb_hsel;
      capture_active <= ahb_htrans_active;
      capture_write <= ahb_hwrite;
      capture_size <= ahb_hsize;
      capture_address <= ahb_haddr;
    end
  end

  // Decode the captured transfer
  assign address_valid = ahb_hsel & ahb_htrans_active;
  assign pending = capture_select & capture_active;
  assign mapped = capture_address[11:5] == 7'd0;
  assign size_error = capture_size != 3'd2;
  assign config_access = capture_write & mapped & (capture_address[4:2] == 3'd1);
  assign command_access = capture_write & mapped & (capture_address[4:2] == 3'd2);
  assign command_error = command_access & ~core_alive;
  assign write_held = (config_access | command_access) & config_busy;

  // Choose the data phase state
  always_comb begin
    state_next = state;
    case (state)
      WAIT: begin
        if (!pending) begin
          state_next = (ahb_hready & address_valid) ? WAIT : IDLE;
        end else if (size_error | command_error) begin
          state_next = ERROR_FIRST;
        end else if (write_held) begin
          state_next = WAIT;
        end else begin
          state_next = DONE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        if (ahb_hready) begin
          state_next = address_valid ? WAIT : IDLE;
        end
      end
    endcase
  end

  // Pick the state at reset from the data phase that is still open
  always_comb begin
    if (ahb_hready) begin
      resume_state = address_valid ? WAIT : IDLE;
    end else begin
      resume_state = pending ? WAIT : IDLE;
    end
  end

  // Register the state and the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= resume_state;
      ahb_hreadyout <= resume_state == IDLE;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == IDLE) | (state_next == DONE) | (state_next == ERROR_SECOND);
      ahb_hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
    end
  end

  // Mask the status shadow while the core is in reset
  // The live view of the core reset masks it too, because the valid bit clears one cycle after
  // that view falls and STATUS bit 0 would otherwise show the reset beside a stale snapshot.
  assign shadow_live = status_valid & core_alive;
  assign flags_seen = shadow_live ? status_flags : 3'd0;
  assign particles_seen = shadow_live ? status_particles : 32'd0;
  assign dropped_seen = shadow_live ? status_dropped : 32'd0;
  assign frames_seen = shadow_live ? status_frames : 32'd0;

  // Read the metal revision from its tie cells
  for (genvar i = 0; i < 4; i++) begin : g_metal_revision
    cse_metal_bit #(
      .VALUE (METAL_REVISION[i])
    ) u_bit (
      .value (metal_revision[i])
    );
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case (capture_address[4:2])
        3'd0: read_value = {ID_CODE, BASE_REVISION, metal_revision};
        3'd1: read_value = {24'd0, tile_enable};
        3'd3: read_value = {27'd0, flags_seen, config_pending, ~core_alive};
        3'd4: read_value = particles_seen;
        3'd5: read_value = dropped_seen;
        3'd6: read_value = frames_seen;
        default: read_value = 32'd0;
      endcase
    end
  end

  // Load read data and write data in the wait state
  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      ahb_hrdata <= read_value;
      write_data <= ahb_hwdata;
    end
  end

  // Commit writes on the completing cycle
  assign config_write = (state == DONE) & config_access;
  assign clear_write = (state == DONE) & command_access & write_data[0];

  // Hold the master copy of the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= 8'hFF;
    end else if (config_write) begin
      tile_enable <= write_data;
    end
  end

endmodule
