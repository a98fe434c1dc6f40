// Status handshake, core side

module cse_status_send (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_alive,
  input  logic        ack,
  input  logic [2:0]  status,
  input  logic [31:0] particles,
  input  logic [31:0] dropped,
  input  logic [31:0] frames,
  output logic        req,
  output logic [98:0] hold
);

  logic ack_sync;
  logic start;

  // Synchronize the acknowledge
  cse_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // Start a snapshot when idle
  // Waiting for the fabric to leave reset keeps the first snapshot it copies fresh.
  assign start = ~req & ~ack_sync & fabric_alive;

  // Hold the request until it is acknowledged
  // The request also falls while the fabric side is in reset, because that side never acknowledges a request
  // that it saw before its reset, and the next snapshot starts once it leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else begin
      req <= fabric_alive & ~ack_sync;
    end
  end

  // Take the snapshot
  always_ff @(posedge clk) begin
    if (start) begin
      hold <= {status, particles, dropped, frames};
    end
  end

endmodule
