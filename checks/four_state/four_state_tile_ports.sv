// Unknown-value monitors of a tile's control outputs

`timescale 1ns / 1ps

// Every control output of the tile is a register with reset 0, and the tile's state is reset from
// the second rising edge that samples its core_rst_n low, so the outputs are checked from there.
module four_state_tile_ports #(
  parameter string PREFIX = ""
) (
  input  logic       clk,
  input  logic       tile_rst_n,
  input  logic       particle_ready,
  input  logic       idle,
  input  logic [7:0] bank_rd_en,
  input  logic [7:0] bank_wr_en,
  input  logic       finish,
  output logic [3:0] failed
);

  int low_edges = 0;
  logic reset_level;
  logic open;

  // Hold the reset level while the clock is high, because in a netlist the reset pipeline's
  // registers change in the same time step as the edge that samples it
  always @(clk or tile_rst_n) begin
    if (clk === 1'b0) begin
      reset_level = tile_rst_n;
    end
  end

  always @(posedge clk) begin
    if (reset_level === 1'b0 && low_edges < 2) begin
      low_edges++;
    end
  end

  assign open = low_edges >= 2;

  four_state_monitor #(.NAME({PREFIX, "particle_ready"})) ready_monitor (
    .clk (clk), .open (open), .value (particle_ready), .finish (finish), .failed (failed[0])
  );

  four_state_monitor #(.NAME({PREFIX, "idle"})) idle_monitor (
    .clk (clk), .open (open), .value (idle), .finish (finish), .failed (failed[1])
  );

  four_state_monitor #(.NAME({PREFIX, "bank_rd_en"}), .WIDTH(8)) read_monitor (
    .clk (clk), .open (open), .value (bank_rd_en), .finish (finish), .failed (failed[2])
  );

  four_state_monitor #(.NAME({PREFIX, "bank_wr_en"}), .WIDTH(8)) write_monitor (
    .clk (clk), .open (open), .value (bank_wr_en), .finish (finish), .failed (failed[3])
  );

endmodule
