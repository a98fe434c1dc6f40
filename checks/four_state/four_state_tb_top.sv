// Four-state reset testbench of the top

`timescale 1ns / 1ps

module four_state_tb_top;

  localparam realtime RESET_ASSERT = 0.1;
  localparam realtime RESET_LENGTH = 6.25;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         particle_valid = 1'b0;
  logic         particle_ready;
  logic [71:0]  particle_data = '0;
  logic         drain_valid;
  logic         drain_ready = 1'b1;
  logic [127:0] drain_data;
  logic         drain_last;
  logic         start = 1'b0;
  logic         done;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [35:0]  scan_out;
  logic         data_phase = 1'b0;
  logic         finish;

  // Clocks at their functional periods, with edges clear of the reset edges
  // The core clock is the tile bench's. The fabric clock and its reset exist at the top alone.
  initial begin
    #0.16;
    forever #0.34 core_clk = ~core_clk;
  end

  initial begin
    #0.175;
    forever #0.625 fabric_clk = ~fabric_clk;
  end

  // Power-up reset of both sides for the specification's minimum length
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #RESET_ASSERT;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("reset: both resets asserted at %t", $realtime);
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("reset: both resets released at %t", $realtime);
  end

  // The interconnect drives ahb_hready high outside this slave's data phases, reset included
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  cse_top dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .drain_last     (drain_last),
    .start          (start),
    .done           (done),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // Reset events of each side
  logic core_asserted = 1'b0;
  logic fabric_asserted = 1'b0;
  logic core_first_edge = 1'b0;
  logic fabric_first_edge = 1'b0;
  int core_release_edges = 0;
  int fabric_release_edges = 0;
  logic core_left;
  logic fabric_left;

  always @(negedge core_rst_n) core_asserted = 1'b1;
  always @(negedge fabric_rst_n) fabric_asserted = 1'b1;

  always @(posedge core_clk) begin
    if (core_asserted) begin
      core_first_edge = 1'b1;
    end
    if (core_rst_n === 1'b1 && core_release_edges < 2) begin
      core_release_edges++;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_asserted) begin
      fabric_first_edge = 1'b1;
    end
    if (fabric_rst_n === 1'b1 && fabric_release_edges < 2) begin
      fabric_release_edges++;
    end
  end

  // A side leaves reset at the second rising edge of its clock after its reset port rises
  assign core_left = core_release_edges >= 2;
  assign fabric_left = fabric_release_edges >= 2;

  // Control outputs, each from the point at which the interface says it is defined
  logic [5:0] top_failed;
  logic [3:0] tile_failed [8];

  four_state_monitor #(.NAME("particle_ready")) particle_ready_monitor (
    .clk (core_clk), .open (core_asserted), .value (particle_ready), .finish (finish),
    .failed (top_failed[0])
  );

  four_state_monitor #(.NAME("drain_valid")) drain_valid_monitor (
    .clk (core_clk), .open (core_asserted), .value (drain_valid), .finish (finish),
    .failed (top_failed[1])
  );

  four_state_monitor #(.NAME("done")) done_monitor (
    .clk (core_clk), .open (core_first_edge), .value (done), .finish (finish),
    .failed (top_failed[2])
  );

  // drain_last has no reset and is defined once the core side is out of reset
  four_state_monitor #(.NAME("drain_last")) drain_last_monitor (
    .clk (core_clk), .open (core_left), .value (drain_last), .finish (finish),
    .failed (top_failed[3])
  );

  four_state_monitor #(.NAME("ahb_hreadyout")) hreadyout_monitor (
    .clk (fabric_clk), .open (fabric_asserted), .value (ahb_hreadyout), .finish (finish),
    .failed (top_failed[4])
  );

  four_state_monitor #(.NAME("ahb_hresp")) hresp_monitor (
    .clk (fabric_clk), .open (fabric_first_edge), .value (ahb_hresp), .finish (finish),
    .failed (top_failed[5])
  );

  // Tile ports inside the top
  // One instance a tile, because a hierarchical name such as dut.u_tile0 takes no generate index.
  four_state_tile_ports #(.PREFIX("u_tile0.")) tile0_ports (
    .clk (core_clk), .tile_rst_n (dut.u_tile0.core_rst_n), .particle_ready (dut.u_tile0.particle_ready),
    .idle (dut.u_tile0.idle), .bank_rd_en (dut.u_tile0.bank_rd_en), .bank_wr_en (dut.u_tile0.bank_wr_en),
    .finish (finish), .failed (tile_failed[0])
  );

  four_state_tile_ports #(.PREFIX("u_tile1.")) tile1_ports (
    .clk (core_clk), .tile_rst_n (dut.u_tile1.core_rst_n), .particle_ready (dut.u_tile1.particle_ready),
    .idle (dut.u_tile1.idle), .bank_rd_en (dut.u_tile1.bank_rd_en), .bank_wr_en (dut.u_tile1.bank_wr_en),
    .finish (finish), .failed (tile_failed[1])
  );

  four_state_tile_ports #(.PREFIX("u_tile2.")) tile2_ports (
    .clk (core_clk), .tile_rst_n (dut.u_tile2.core_rst_n), .particle_ready (dut.u_tile2.particle_ready),
    .idle (dut.u_tile2.idle), .bank_rd_en (dut.u_tile2.bank_rd_en), .bank_wr_en (dut.u_tile2.bank_wr_en),
    .finish (finish), .failed (tile_failed[2])
  );

  four_state_tile_ports #(.PREFIX("u_tile3.")) tile3_ports (
    .clk (core_clk), .tile_rst_n (dut.u_tile3.core_rst_n), .particle_ready (dut.u_tile3.particle_ready),
    .idle (dut.u_tile3.idle), .bank_rd_en (dut.u_tile3.bank_rd_en), .bank_wr_en (dut.u_tile3.bank_wr_en),
    .finish (finish), .failed (tile_failed[3])
  );

  four_state_tile_ports #(.PREFIX("u_tile4.")) tile4_ports (
    .clk (core_clk), .tile_rst_n (dut.u_tile4.core_rst_n), .particle_ready (dut.u_tile4.particle_ready),
    .idle (dut.u_tile4.idle), .bank_rd_en (dut.u_tile4.bank_rd_en), .bank_wr_en (dut.u_tile4.bank_wr_en),
    .finish (finish), .failed (tile_failed[4])
  );

  four_state_tile_ports #(.PREFIX("u_tile5.")) tile5_ports (
    .clk (core_clk), .tile_rst_n (dut.u_tile5.core_rst_n), .particle_ready (dut.u_tile5.particle_ready),
    .idle (dut.u_tile5.idle), .bank_rd_en (dut.u_tile5.bank_rd_en), .bank_wr_en (dut.u_tile5.bank_wr_en),
    .finish (finish), .failed (tile_failed[5])
  );

  four_state_tile_ports #(.PREFIX("u_tile6.")) tile6_ports (
    .clk (core_clk), .tile_rst_n (dut.u_tile6.core_rst_n), .particle_ready (dut.u_tile6.particle_ready),
    .idle (dut.u_tile6.idle), .bank_rd_en (dut.u_tile6.bank_rd_en), .bank_wr_en (dut.u_tile6.bank_wr_en),
    .finish (finish), .failed (tile_failed[6])
  );

  four_state_tile_ports #(.PREFIX("u_tile7.")) tile7_ports (
    .clk (core_clk), .tile_rst_n (dut.u_tile7.core_rst_n), .particle_ready (dut.u_tile7.particle_ready),
    .idle (dut.u_tile7.idle), .bank_rd_en (dut.u_tile7.bank_rd_en), .bank_wr_en (dut.u_tile7.bank_wr_en),
    .finish (finish), .failed (tile_failed[7])
  );

  // Start a frame during the clear, so that particle_ready rises after it
  initial begin
    wait (core_left);
    $display("reset: core side out of reset at %t", $realtime);
    repeat (10) @(negedge core_clk);
    start = 1'b1;
    $display("stimulus: start high for one cycle from %t", $realtime);
    @(negedge core_clk);
    start = 1'b0;
    wait (particle_ready === 1'b1);
    $display("stimulus: particle_ready rose at %t", $realtime);
  end

  // Read the ID register once the fabric side is out of reset
  initial begin
    wait (fabric_left);
    $display("reset: fabric side out of reset at %t", $realtime);
    repeat (8) @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    @(negedge fabric_clk);
    data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
    end
    $display("stimulus: ID read %h, response %b, at %t", ahb_hrdata, ahb_hresp, $realtime);
    @(negedge fabric_clk);
    data_phase = 1'b0;
  end

  four_state_verdict #(.OUTPUTS(38), .CYCLES(300)) verdict (
    .clk (core_clk), .ready (core_left && fabric_left),
    .failed ({tile_failed[7], tile_failed[6], tile_failed[5], tile_failed[4], tile_failed[3], tile_failed[2],
              tile_failed[1], tile_failed[0], top_failed}),
    .finish (finish)
  );

endmodule
