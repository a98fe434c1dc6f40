// Status request of release 1.5

// Metal revision 2 withdrew the request by moving the OA211 gate's feedback pin (A2, from the request
// register) onto the fabric_alive net of A1, with no cell added. The request's next state is then
// (fabric_alive | fabric_alive) & rst_n & ~ack_sync, so a stuck-at-0 on either OR pin is untestable.
// The gates are those of u_ctrl.u_status_send in release 1.5's routed top, without its repair
// buffers and with plain flops in place of the scan flops.

module cse_status_send (clk, rst_n, fabric_alive, ack, req);
  input clk;
  input rst_n;
  input fabric_alive;
  input ack;
  output req;
  wire reset;
  wire ack_stage1_next;
  wire ack_stage1_n;
  wire ack_sync_next;
  wire ack_sync_n;
  wire req_next;
  wire req_n;

  INVx1_ASAP7_75t_R reset_inverter (
    .Y(reset),
    .A(rst_n)
  );
  AND2x2_ASAP7_75t_R ack_stage1_gate (
    .Y(ack_stage1_next),
    .A(ack),
    .B(rst_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_ack_sync.stage1$_SDFF_PP0_  (
    .QN(ack_stage1_n),
    .CLK(clk),
    .D(ack_stage1_next)
  );
  NOR2x1_ASAP7_75t_R ack_sync_gate (
    .Y(ack_sync_next),
    .A(ack_stage1_n),
    .B(reset)
  );
  DFFHQNx1_ASAP7_75t_R \u_ack_sync.stage2$_SDFF_PP0_  (
    .QN(ack_sync_n),
    .CLK(clk),
    .D(ack_sync_next)
  );
  OA211x2_ASAP7_75t_L req_gate (
    .A1(fabric_alive),
    .A2(fabric_alive),
    .B(rst_n),
    .C(ack_sync_n),
    .Y(req_next)
  );
  DFFHQNx1_ASAP7_75t_R req$_SDFFE_PP0P_ (
    .QN(req_n),
    .CLK(clk),
    .D(req_next)
  );
  INVx1_ASAP7_75t_R req_inverter (
    .Y(req),
    .A(req_n)
  );
endmodule
