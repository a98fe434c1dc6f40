// Charge-spreading engine top

module cse_top (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // particle stream, bits 71:68 reserved
  input  logic         particle_valid,
  output logic         particle_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  particle_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // drain stream
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         drain_last,

  // frame control
  input  logic         start,
  output logic         done,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // scan, chains 32 to 35 are stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // A feeder at or below this many free entries stops the input. Up to 9 more particles can
  // reach it after that, because a particle for the east-most column takes 5 cycles to set the
  // feeder flag and the flag 4 more through the return stages and the ready register.
  localparam int FEEDER_THRESHOLD = 9;

  logic          core_rst_n_sync;
  logic          fabric_rst_n_sync;
  logic          particle_rst_n_sync;
  logic          drain_rst_n_sync;
  logic          tile_reset_stage;
  logic [7:0]    tile_rst_n;

  logic          input_ready;
  logic          accepted;
  logic          dropped;
  logic          frame_last;
  logic          feeder_full;

  logic          head_valid;
  logic [2:0]    head_tag;
  logic [63:0]   head_data;
  logic [1:0]    head_write;
  logic          stage_valid [1:2];
  logic [2:0]    stage_tag   [1:2];
  logic [63:0]   stage_data  [1:3];
  logic [1:0]    stage_write [1:3];
  logic          bus_valid   [3];
  logic [2:0]    bus_tag     [3];
  logic [63:0]   bus_data    [4];
  logic [1:0]    bus_write   [4];

  logic          frame_open;
  logic [7:0]    tile_enable;
  logic [7:0]    config_tile_enable;
  logic          clear_counters;
  logic          clear_write;
  logic [6:0]    clear_addr;
  logic          drain_run;
  logic          drain_first;
  logic          drain_finished;
  logic          frame_active;
  logic          clear_busy;
  logic [31:0]   particles;
  logic [31:0]   dropped_count;
  logic [31:0]   frames;

  logic [7:0]    feeder_valid;
  logic [7:0]    feeder_ready;
  logic [63:0]   feeder_data [8];
  logic [7:0]    delivered;
  logic [7:0]    almost_full;
  logic [7:0]    tile_idle;

  logic [7:0]    tile_rd_en   [8];
  logic [55:0]   tile_rd_addr [8];
  logic [511:0]  tile_rd_data [8];
  logic [7:0]    tile_wr_en   [8];
  logic [55:0]   tile_wr_addr [8];
  logic [255:0]  tile_wr_data [8];
  logic [7:0]    tile_wr_half [8];

  logic [63:0]   sweep_rd_en;
  logic [55:0]   sweep_rd_addr;
  logic [63:0]   sweep_wr_en;
  logic [55:0]   sweep_wr_addr;
  logic [4095:0] bank_rd_data;

  logic [3:1]    full_return;
  logic [7:0]    delivered_seen;
  logic [7:0]    delivered_late;
  logic [7:0]    idle_late;
  logic [1:0]    delivered_return3;
  logic [2:0]    delivered_return2;
  logic [2:0]    delivered_return1;
  logic [3:0]    delivered_return0;
  logic [3:0]    idle_return;

  // Synchronize the port resets
  cse_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  cse_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .rst_n_async (fabric_rst_n),
    .rst_n_sync  (fabric_rst_n_sync)
  );

  // Gate the west and east handshake ports
  // Each edge has a synchronizer of its own, because one flop cannot reach ports on opposite
  // edges within their budgets. Both ports stay low for the whole clear after a reset, so the
  // release of these copies needs no alignment with the main one.
  cse_reset_sync u_particle_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (particle_rst_n_sync)
  );

  cse_reset_sync u_drain_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (drain_rst_n_sync)
  );

  // Pipeline the core reset to the tiles, last stage one flop a tile
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      tile_reset_stage <= 1'b0;
      tile_rst_n       <= '0;
    end else begin
      tile_reset_stage <= 1'b1;
      tile_rst_n       <= {8{tile_reset_stage}};
    end
  end

  // Input and range check at the west edge
  cse_input u_input (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .port_rst_n     (particle_rst_n_sync),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data[67:0]),
    .frame_open     (frame_open),
    .tile_enable    (tile_enable),
    .feeder_full    (feeder_full),
    .ready          (input_ready),
    .accepted       (accepted),
    .dropped        (dropped),
    .frame_last     (frame_last),
    .bus_valid      (head_valid),
    .bus_tag        (head_tag),
    .bus_data       (head_data),
    .bus_write      (head_write)
  );

  // Carry the particle bus east, one stage a column. Each stage decodes the writes of the
  // two feeders at its column, the north one in bit 0.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      for (int c = 1; c < 3; c++) begin
        stage_valid[c] <= 1'b0;
      end
      for (int c = 1; c < 4; c++) begin
        stage_write[c] <= '0;
      end
    end else begin
      for (int c = 1; c < 3; c++) begin
        stage_valid[c] <= bus_valid[c-1];
      end
      for (int c = 1; c < 4; c++) begin
        stage_write[c][0] <= bus_valid[c-1] & (bus_tag[c-1] == 3'(c));
        stage_write[c][1] <= bus_valid[c-1] & (bus_tag[c-1] == 3'(c + 4));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 1; c < 3; c++) begin
      stage_tag[c] <= bus_tag[c-1];
    end
    for (int c = 1; c < 4; c++) begin
      stage_data[c] <= bus_data[c-1];
    end
  end

  // Name the bus at each column
  assign bus_valid[0] = head_valid;
  assign bus_tag[0]   = head_tag;
  assign bus_data[0]  = head_data;
  assign bus_write[0] = head_write;

  for (genvar c = 1; c < 4; c++) begin : g_column
    if (c < 3) begin : g_forward
      assign bus_valid[c] = stage_valid[c];
      assign bus_tag[c]   = stage_tag[c];
    end
    assign bus_data[c]  = stage_data[c];
    assign bus_write[c] = stage_write[c];
  end

  // Return flags west along the columns. A delivery passes one register more than idle
  // before the column stages, so each delivery count arrives with that tile's idle from the
  // cycle after the handshake, in which the tile holds idle low.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      delivered_seen    <= '0;
      delivered_late    <= '0;
      idle_late         <= '0;
      full_return       <= '0;
      delivered_return3 <= '0;
      delivered_return2 <= '0;
      delivered_return1 <= '0;
      delivered_return0 <= '0;
      idle_return       <= '0;
    end else begin
      delivered_seen    <= delivered;
      delivered_late    <= delivered_seen;
      idle_late         <= tile_idle;
      full_return[3]    <= almost_full[3] | almost_full[7];
      full_return[2]    <= full_return[3] | almost_full[2] | almost_full[6];
      full_return[1]    <= full_return[2] | almost_full[1] | almost_full[5];
      delivered_return3 <= {1'b0, delivered_late[3]} + {1'b0, delivered_late[7]};
      delivered_return2 <= {1'b0, delivered_return3} + {2'd0, delivered_late[2]} + {2'd0, delivered_late[6]};
      delivered_return1 <= delivered_return2 + {2'd0, delivered_late[1]} + {2'd0, delivered_late[5]};
      delivered_return0 <= {1'b0, delivered_return1} + {3'd0, delivered_late[0]} + {3'd0, delivered_late[4]};
      idle_return[3]    <= idle_late[3] & idle_late[7];
      idle_return[2]    <= idle_return[3] & idle_late[2] & idle_late[6];
      idle_return[1]    <= idle_return[2] & idle_late[1] & idle_late[5];
      idle_return[0]    <= idle_return[1] & idle_late[0] & idle_late[4];
    end
  end

  assign feeder_full = full_return[1] | almost_full[0] | almost_full[4];

  // Build the tile slots, each a feeder and eight banks, tile t in column t mod 4
  for (genvar t = 0; t < 8; t++) begin : g_slot
    cse_feeder #(
      .THRESHOLD (FEEDER_THRESHOLD)
    ) u_feeder (
      .clk         (core_clk),
      .rst_n       (core_rst_n_sync),
      .scan_en     (scan_en),
      .bus_write   (bus_write[t%4][t/4]),
      .bus_data    (bus_data[t%4]),
      .tile_valid  (feeder_valid[t]),
      .tile_ready  (feeder_ready[t]),
      .tile_data   (feeder_data[t]),
      .delivered   (delivered[t]),
      .almost_full (almost_full[t])
    );

    for (genvar b = 0; b < 8; b++) begin : g_bank
      cse_bank u_bank (
        .clk           (core_clk),
        .lane_rd_en    (tile_rd_en[t][b]),
        .lane_rd_addr  (tile_rd_addr[t][7*b +: 7]),
        .lane_wr_en    (tile_wr_en[t][b]),
        .lane_wr_addr  (tile_wr_addr[t][7*b +: 7]),
        .lane_wr_data  (tile_wr_data[t][32*b +: 32]),
        .lane_wr_half  (tile_wr_half[t][b]),
        .sweep_rd_en   (sweep_rd_en[8*t+b]),
        .sweep_rd_addr (sweep_rd_addr[7*t +: 7]),
        .sweep_wr_en   (sweep_wr_en[8*t+b]),
        .sweep_wr_addr (sweep_wr_addr[7*t +: 7]),
        .rd_data       (tile_rd_data[t][64*b +: 64])
      );
    end

    assign bank_rd_data[512*t +: 512] = tile_rd_data[t];
  end

  // Tiles
  cse_tile u_tile0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[0]),
    .particle_valid (feeder_valid[0]),
    .particle_ready (feeder_ready[0]),
    .particle_data  (feeder_data[0]),
    .idle           (tile_idle[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .spare_in       (2'b00),
    .spare_out      (),
    .bank_rd_en     (tile_rd_en[0]),
    .bank_rd_addr   (tile_rd_addr[0]),
    .bank_rd_data   (tile_rd_data[0]),
    .bank_wr_en     (tile_wr_en[0]),
    .bank_wr_addr   (tile_wr_addr[0]),
    .bank_wr_data   (tile_wr_data[0]),
    .bank_wr_half   (tile_wr_half[0])
  );

  cse_tile u_tile1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[1]),
    .particle_valid (feeder_valid[1]),
    .particle_ready (feeder_ready[1]),
    .particle_data  (feeder_data[1]),
    .idle           (tile_idle[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .spare_in       (2'b00),
    .spare_out      (),
    .bank_rd_en     (tile_rd_en[1]),
    .bank_rd_addr   (tile_rd_addr[1]),
    .bank_rd_data   (tile_rd_data[1]),
    .bank_wr_en     (tile_wr_en[1]),
    .bank_wr_addr   (tile_wr_addr[1]),
    .bank_wr_data   (tile_wr_data[1]),
    .bank_wr_half   (tile_wr_half[1])
  );

  cse_tile u_tile2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[2]),
    .particle_valid (feeder_valid[2]),
    .particle_ready (feeder_ready[2]),
    .particle_data  (feeder_data[2]),
    .idle           (tile_idle[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .spare_in       (2'b00),
    .spare_out      (),
    .bank_rd_en     (tile_rd_en[2]),
    .bank_rd_addr   (tile_rd_addr[2]),
    .bank_rd_data   (tile_rd_data[2]),
    .bank_wr_en     (tile_wr_en[2]),
    .bank_wr_addr   (tile_wr_addr[2]),
    .bank_wr_data   (tile_wr_data[2]),
    .bank_wr_half   (tile_wr_half[2])
  );

  cse_tile u_tile3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[3]),
    .particle_valid (feeder_valid[3]),
    .particle_ready (feeder_ready[3]),
    .particle_data  (feeder_data[3]),
    .idle           (tile_idle[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .spare_in       (2'b00),
    .spare_out      (),
    .bank_rd_en     (tile_rd_en[3]),
    .bank_rd_addr   (tile_rd_addr[3]),
    .bank_rd_data   (tile_rd_data[3]),
    .bank_wr_en     (tile_wr_en[3]),
    .bank_wr_addr   (tile_wr_addr[3]),
    .bank_wr_data   (tile_wr_data[3]),
    .bank_wr_half   (tile_wr_half[3])
  );

  cse_tile u_tile4 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[4]),
    .particle_valid (feeder_valid[4]),
    .particle_ready (feeder_ready[4]),
    .particle_data  (feeder_data[4]),
    .idle           (tile_idle[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .spare_in       (2'b00),
    .spare_out      (),
    .bank_rd_en     (tile_rd_en[4]),
    .bank_rd_addr   (tile_rd_addr[4]),
    .bank_rd_data   (tile_rd_data[4]),
    .bank_wr_en     (tile_wr_en[4]),
    .bank_wr_addr   (tile_wr_addr[4]),
    .bank_wr_data   (tile_wr_data[4]),
    .bank_wr_half   (tile_wr_half[4])
  );

  cse_tile u_tile5 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[5]),
    .particle_valid (feeder_valid[5]),
    .particle_ready (feeder_ready[5]),
    .particle_data  (feeder_data[5]),
    .idle           (tile_idle[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .spare_in       (2'b00),
    .spare_out      (),
    .bank_rd_en     (tile_rd_en[5]),
    .bank_rd_addr   (tile_rd_addr[5]),
    .bank_rd_data   (tile_rd_data[5]),
    .bank_wr_en     (tile_wr_en[5]),
    .bank_wr_addr   (tile_wr_addr[5]),
    .bank_wr_data   (tile_wr_data[5]),
    .bank_wr_half   (tile_wr_half[5])
  );

  cse_tile u_tile6 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[6]),
    .particle_valid (feeder_valid[6]),
    .particle_ready (feeder_ready[6]),
    .particle_data  (feeder_data[6]),
    .idle           (tile_idle[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .spare_in       (2'b00),
    .spare_out      (),
    .bank_rd_en     (tile_rd_en[6]),
    .bank_rd_addr   (tile_rd_addr[6]),
    .bank_rd_data   (tile_rd_data[6]),
    .bank_wr_en     (tile_wr_en[6]),
    .bank_wr_addr   (tile_wr_addr[6]),
    .bank_wr_data   (tile_wr_data[6]),
    .bank_wr_half   (tile_wr_half[6])
  );

  cse_tile u_tile7 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[7]),
    .particle_valid (feeder_valid[7]),
    .particle_ready (feeder_ready[7]),
    .particle_data  (feeder_data[7]),
    .idle           (tile_idle[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .spare_in       (2'b00),
    .spare_out      (),
    .bank_rd_en     (tile_rd_en[7]),
    .bank_rd_addr   (tile_rd_addr[7]),
    .bank_rd_data   (tile_rd_data[7]),
    .bank_wr_en     (tile_wr_en[7]),
    .bank_wr_addr   (tile_wr_addr[7]),
    .bank_wr_data   (tile_wr_data[7]),
    .bank_wr_half   (tile_wr_half[7])
  );

  assign scan_out[35:32] = 4'b0000;

  // Frame control
  cse_frame u_frame (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .start              (start),
    .config_tile_enable (config_tile_enable),
    .clear_counters     (clear_counters),
    .accepted           (accepted),
    .dropped            (dropped),
    .frame_last         (frame_last),
    .bus_head_valid     (head_valid),
    .delivered          (delivered_return0),
    .tiles_idle         (idle_return[0]),
    .drain_finished     (drain_finished),
    .frame_open         (frame_open),
    .tile_enable        (tile_enable),
    .clear_write        (clear_write),
    .clear_addr         (clear_addr),
    .drain_run          (drain_run),
    .drain_first        (drain_first),
    .done               (done),
    .frame_active       (frame_active),
    .clear_busy         (clear_busy),
    .particles          (particles),
    .dropped_count      (dropped_count),
    .frames             (frames)
  );

  // Clear and drain sweep
  cse_drain u_drain (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .port_rst_n     (drain_rst_n_sync),
    .scan_en        (scan_en),
    .drain_run      (drain_run),
    .drain_first    (drain_first),
    .clear_write    (clear_write),
    .clear_addr     (clear_addr),
    .sweep_rd_en    (sweep_rd_en),
    .sweep_rd_addr  (sweep_rd_addr),
    .sweep_wr_en    (sweep_wr_en),
    .sweep_wr_addr  (sweep_wr_addr),
    .bank_rd_data   (bank_rd_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .drain_last     (drain_last),
    .drain_finished (drain_finished)
  );

  // Control block
  cse_ctrl u_ctrl (
    .core_clk            (core_clk),
    .core_rst_n_sync     (core_rst_n_sync),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n_sync   (fabric_rst_n_sync),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hmastlock       (ahb_hmastlock),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .core_tile_enable    (config_tile_enable),
    .core_clear_counters (clear_counters),
    .core_status         ({input_ready, frame_active, clear_busy}),
    .core_particles      (particles),
    .core_dropped        (dropped_count),
    .core_frames         (frames)
  );

endmodule
