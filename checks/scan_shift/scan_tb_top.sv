// Scan shift testbench of the top

`timescale 1ns / 1ps

module scan_tb_top;

  logic        clk;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // Both clocks shift together
  cse_top dut (
    .core_clk       (clk),
    .fabric_clk     (clk),
    .core_rst_n     (1'b1),
    .fabric_rst_n   (1'b1),
    .particle_valid (1'b0),
    .particle_ready (),
    .particle_data  (72'd0),
    .drain_valid    (),
    .drain_ready    (1'b0),
    .drain_data     (),
    .drain_last     (),
    .start          (1'b0),
    .done           (),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(.PORTS(36)) check (.clk (clk), .scan_in (scan_in), .scan_out (scan_out));

endmodule
