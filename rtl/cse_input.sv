// Particle input

module cse_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // particle port
  input  logic        particle_valid,
  output logic        particle_ready,
  input  logic [67:0] particle_data,

  // frame and feeder state
  input  logic        frame_open,
  input  logic [7:0]  tile_enable,
  input  logic        feeder_full,

  // events
  output logic        ready,
  output logic        accepted,
  output logic        dropped,
  output logic        frame_last,

  // head of the particle bus, with the writes of column 0 decoded
  output logic        bus_valid,
  output logic [2:0]  bus_tag,
  output logic [63:0] bus_data,
  output logic [1:0]  bus_write
);

  logic        port_valid;
  logic        port_ready;
  logic [67:0] port_data;
  logic        take;
  logic [67:0] take_data;
  logic        last_now;
  logic        in_range;
  logic        keep;
  logic        sent;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= particle_valid;
      port_ready <= ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= particle_data;
  end

  // Check range and tile enable
  assign take      = port_valid & port_ready;
  assign take_data = port_data;
  assign in_range  = (take_data[15:12] <= 4'd12) & (take_data[31:28] <= 4'd12) & (take_data[47:44] <= 4'd4);
  assign keep      = in_range & tile_enable[take_data[66:64]];

  assign sent       = take & keep;
  assign frame_last = take & take_data[67];

  // Load the bus head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid     <= 1'b0;
      bus_write     <= '0;
      accepted      <= 1'b0;
      dropped       <= 1'b0;
    end else begin
      bus_valid     <= sent;
      bus_write[0]  <= sent & (take_data[66:64] == 3'd0);
      bus_write[1]  <= sent & (take_data[66:64] == 3'd4);
      accepted      <= take;
      dropped       <= take & !keep;
    end
  end

  always_ff @(posedge clk) begin
    bus_tag  <= take_data[66:64];
    bus_data <= take_data[63:0];
  end

  // Register ready
  // The transfer with last is seen at the port itself, ahead of the port register, so that
  // ready is low from the very next cycle and no particle enters after last.
  assign last_now = particle_valid & particle_ready & particle_data[67];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= frame_open & !last_now & !frame_last & !feeder_full;
    end
  end

  // Drop ready with the port reset
  // A synchronizer of its own at the west edge gates the port, because the one that resets
  // the logic cannot sit next to both the particle and the drain ports.
  assign particle_ready = ready & port_rst_n;

endmodule
