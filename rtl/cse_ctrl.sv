// Control block

module cse_ctrl (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n_sync,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core side
  output logic [7:0]  core_tile_enable,
  output logic        core_clear_counters,
  input  logic [2:0]  core_status,
  input  logic [31:0] core_particles,
  input  logic [31:0] core_dropped,
  input  logic [31:0] core_frames
);

  logic        core_alive;
  logic        fabric_alive;
  logic        slave_ready;
  logic [7:0]  tile_enable;
  logic        config_write;
  logic        clear_write;
  logic        config_busy;
  logic        config_pending;
  logic        config_req;
  logic        config_ack;
  logic [8:0]  config_hold;
  logic        status_req;
  logic        status_ack;
  logic [98:0] status_hold;
  logic        status_valid;
  logic [2:0]  status_flags;
  logic [31:0] status_particles;
  logic [31:0] status_dropped;
  logic [31:0] status_frames;

  // See the other domain's reset
  cse_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n_sync),
    .async_in (core_rst_n_sync),
    .sync_out (core_alive)
  );

  cse_sync #(
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n_sync),
    .async_in (fabric_rst_n_sync),
    .sync_out (fabric_alive)
  );

  // Fabric side
  cse_ahb_slave u_ahb_slave (
    .clk               (fabric_clk),
    .rst_n             (fabric_rst_n_sync),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[11:2]),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata[7:0]),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (slave_ready),
    .ahb_hresp         (ahb_hresp),
    .core_alive        (core_alive),
    .config_busy       (config_busy),
    .config_pending    (config_pending),
    .status_valid      (status_valid),
    .status_flags      (status_flags),
    .status_particles  (status_particles),
    .status_dropped    (status_dropped),
    .status_frames     (status_frames),
    .tile_enable       (tile_enable),
    .config_write      (config_write),
    .clear_write       (clear_write)
  );

  // Hold the bus while the fabric side is in reset
  // The synchronizer output asserts asynchronously, so no transfer completes
  // in the cycle in which the port reset falls.
  assign ahb_hreadyout = slave_ready & fabric_rst_n_sync;

  cse_cfg_send u_cfg_send (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_n_sync),
    .core_alive   (core_alive),
    .tile_enable  (tile_enable),
    .config_write (config_write),
    .clear_write  (clear_write),
    .ack          (config_ack),
    .req          (config_req),
    .hold         (config_hold),
    .busy         (config_busy),
    .pending      (config_pending)
  );

  cse_status_receive u_status_receive (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n_sync),
    .core_alive (core_alive),
    .req        (status_req),
    .hold       (status_hold),
    .ack        (status_ack),
    .valid      (status_valid),
    .status     (status_flags),
    .particles  (status_particles),
    .dropped    (status_dropped),
    .frames     (status_frames)
  );

  // Core side
  cse_cfg_receive u_cfg_receive (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .req            (config_req),
    .hold           (config_hold),
    .ack            (config_ack),
    .tile_enable    (core_tile_enable),
    .clear_counters (core_clear_counters)
  );

  cse_status_send u_status_send (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .fabric_alive (fabric_alive),
    .ack          (status_ack),
    .status       (core_status),
    .particles    (core_particles),
    .dropped      (core_dropped),
    .frames       (core_frames),
    .req          (status_req),
    .hold         (status_hold)
  );

endmodule
