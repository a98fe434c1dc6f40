// Accumulator bank

module cse_bank (
  input  logic        clk,

  // lane port from the tile
  input  logic        lane_rd_en,
  input  logic [6:0]  lane_rd_addr,
  input  logic        lane_wr_en,
  input  logic [6:0]  lane_wr_addr,
  input  logic [31:0] lane_wr_data,
  input  logic        lane_wr_half,

  // sweep port from the top
  input  logic        sweep_rd_en,
  input  logic [6:0]  sweep_rd_addr,
  input  logic        sweep_wr_en,
  input  logic [6:0]  sweep_wr_addr,

  // read data to the tile and the drain
  output logic [63:0] rd_data
);

  logic        rd_en;
  logic [6:0]  rd_addr;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [31:0] half_data;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;

  // Hand the port to the sweep when it asks, because the tile is idle during clear and drain
  assign rd_en   = lane_rd_en | sweep_rd_en;
  assign rd_addr = sweep_rd_en ? sweep_rd_addr : lane_rd_addr;
  assign wr_en   = lane_wr_en | sweep_wr_en;
  assign wr_addr = sweep_wr_en ? sweep_wr_addr : lane_wr_addr;

  // Place the lane sum in its half, or zero the whole word for the sweep
  assign half_data = sweep_wr_en ? 32'd0 : lane_wr_data;
  assign wr_data   = {half_data, half_data};
  assign wr_mask   = {{32{lane_wr_half | sweep_wr_en}}, {32{!lane_wr_half | sweep_wr_en}}};

  cse_sram_128x64 u_sram (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

endmodule
