// Configuration handshake, core side

module cse_cfg_receive (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic [8:0] hold,
  output logic       ack,
  output logic [7:0] tile_enable,
  output logic       clear_counters
);

  logic req_sync;
  logic take;

  // Synchronize the request
  cse_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  // Acknowledge follows the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // Act only on the rising edge of the request
  assign take = req_sync & ~ack;

  // Copy the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= 8'hFF;
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= take & hold[0];
      if (take) begin
        tile_enable <= hold[8:1];
      end
    end
  end

endmodule
