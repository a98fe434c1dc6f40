// Status handshake, fabric side

module cse_status_receive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_alive,
  input  logic        req,
  input  logic [98:0] hold,
  output logic        ack,
  output logic        valid,
  output logic [2:0]  status,
  output logic [31:0] particles,
  output logic [31:0] dropped,
  output logic [31:0] frames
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

  assign take = req_sync & ~ack;

  // Copy the snapshot into the shadow
  always_ff @(posedge clk) begin
    if (take) begin
      {status, particles, dropped, frames} <= hold;
    end
  end

  // Mark the shadow valid
  // It is invalid from a fabric reset, and while the core is seen in reset,
  // until the first snapshot that follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (!core_alive) begin
      valid <= 1'b0;
    end else if (take) begin
      valid <= 1'b1;
    end
  end

endmodule
