// Tile port probe

module tile_port_probe;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int POINTS = 8;
  parameter int PARTICLES = 400;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         particle_valid = 1'b0;
  logic         particle_ready;
  logic [63:0]  particle_data = '0;
  logic         idle;
  logic [3:0]   scan_out;
  logic [1:0]   spare_out;
  logic [7:0]   bank_rd_en;
  logic [55:0]  bank_rd_addr;
  logic [511:0] bank_rd_data;
  logic [7:0]   bank_wr_en;
  logic [55:0]  bank_wr_addr;
  logic [255:0] bank_wr_data;
  logic [7:0]   bank_wr_half;
  int           edges = 0;
  int           trace;

  cse_tile #(
    .POINTS (POINTS)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .idle           (idle),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .spare_in       (2'd0),
    .spare_out      (spare_out),
    .bank_rd_en     (bank_rd_en),
    .bank_rd_addr   (bank_rd_addr),
    .bank_rd_data   (bank_rd_data),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .bank_wr_half   (bank_wr_half)
  );

  always #0.34 core_clk = ~core_clk;

  // Count edges and return random read data
  always @(posedge core_clk) begin
    edges <= edges + 1;
    bank_rd_data <= {16{$urandom}};
  end

  // Write one line a cycle: edges so far, reset, enables, transfer, then the four pins of each bank
  always @(negedge core_clk) begin
    $fwrite(trace, "%0d %0d %0d %0d %0d", edges, core_rst_n, bank_rd_en, bank_wr_en, particle_valid & particle_ready);
    for (int b = 0; b < 8; b++) begin
      $fwrite(trace, " %0h", {bank_rd_addr[7*b +: 7], bank_wr_addr[7*b +: 7], bank_wr_data[32*b +: 32], bank_wr_half[b]});
    end
    $fwrite(trace, "\n");
  end

  // Send particles in the home region, a third of them after a random gap
  initial begin
    trace = $fopen($sformatf("tile_port_probe_%0d.txt", POINTS), "w");
    void'($urandom(POINTS));
    repeat (5) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    for (int i = 0; i < PARTICLES; i++) begin
      int gap;
      gap = ($urandom % 3 == 0) ? $urandom % 40 : 0;
      repeat (gap) @(posedge core_clk);
      #0.1 particle_valid = 1'b1;
      particle_data = {16'($urandom), 4'($urandom % 5), 12'($urandom), 4'($urandom % 13), 12'($urandom),
                       4'($urandom % 13), 12'($urandom)};
      do @(posedge core_clk); while (!particle_ready);
      #0.1 particle_valid = 1'b0;
    end
    repeat (100) @(posedge core_clk);
    $fclose(trace);
    $display("probe: %0d particles at POINTS = %0d traced", PARTICLES, POINTS);
    $finish;
  end

endmodule
