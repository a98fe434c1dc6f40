// Four-state reset testbench of the tile

`timescale 1ns / 1ps

module four_state_tb_tile;

  localparam realtime RESET_ASSERT = 0.1;
  localparam realtime RESET_LENGTH = 6.25;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         particle_valid = 1'b0;
  logic         particle_ready;
  logic [63:0]  particle_data = '0;
  logic         idle;
  logic [3:0]   scan_out;
  logic [7:0]   bank_rd_en;
  logic [55:0]  bank_rd_addr;
  logic [7:0]   bank_wr_en;
  logic [55:0]  bank_wr_addr;
  logic [255:0] bank_wr_data;
  logic [7:0]   bank_wr_half;
  logic         finish;
  logic [3:0]   failed;

  // Clock at its functional period, with edges clear of the reset edges
  initial begin
    #0.16;
    forever #0.34 core_clk = ~core_clk;
  end

  // Reset for the specification's minimum length
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #RESET_ASSERT;
    core_rst_n = 1'b0;
    $display("reset: core_rst_n asserted at %t", $realtime);
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    $display("reset: core_rst_n released at %t", $realtime);
  end

  // The SRAMs hold unknown words until they are written, so their read data stay unknown here
  cse_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .idle           (idle),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .bank_rd_en     (bank_rd_en),
    .bank_rd_addr   (bank_rd_addr),
    .bank_rd_data   ({512{1'bx}}),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .bank_wr_half   (bank_wr_half)
  );

  four_state_tile_ports ports (
    .clk            (core_clk),
    .tile_rst_n     (core_rst_n),
    .particle_ready (particle_ready),
    .idle           (idle),
    .bank_rd_en     (bank_rd_en),
    .bank_wr_en     (bank_wr_en),
    .finish         (finish),
    .failed         (failed)
  );

  // Send one particle once the tile is ready, so that the lanes run
  initial begin
    wait (core_rst_n === 1'b1);
    wait (particle_ready === 1'b1);
    @(negedge core_clk);
    $display("stimulus: particle_ready high at %t", $realtime);
    particle_valid = 1'b1;
    particle_data = {16'sd100, 16'h2800, 16'h5400, 16'h3c00};
    @(negedge core_clk);
    particle_valid = 1'b0;
    particle_data = '0;
    wait (bank_wr_en !== 8'd0);
    $display("stimulus: first bank write at %t", $realtime);
    wait (idle === 1'b1);
    $display("stimulus: idle again at %t", $realtime);
  end

  four_state_verdict #(.OUTPUTS(4), .CYCLES(100)) verdict (
    .clk (core_clk), .ready (core_rst_n === 1'b1), .failed (failed), .finish (finish)
  );

endmodule
