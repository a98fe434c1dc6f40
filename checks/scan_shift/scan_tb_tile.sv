// Scan shift testbench of the tile

`timescale 1ns / 1ps

module scan_tb_tile;

  logic        clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  cse_tile dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .particle_valid (1'b0),
    .particle_ready (),
    .particle_data  (64'd0),
    .idle           (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bank_rd_en     (),
    .bank_rd_addr   (),
    .bank_rd_data   (512'd0),
    .bank_wr_en     (),
    .bank_wr_addr   (),
    .bank_wr_data   (),
    .bank_wr_half   ()
  );

  scan_shift_check #(.PORTS(4)) check (.clk (clk), .scan_in (scan_in), .scan_out (scan_out));

endmodule
