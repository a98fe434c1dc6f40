// Point to lane rotator

module cse_rotator #(
  parameter int POINTS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // points from the front end
  input  logic                 in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]           in_cycle,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0]          in_base,
  input  logic [POINTS*32-1:0] in_contrib,

  // one point a lane
  output logic [7:0]           out_valid,
  output logic [55:0]          out_addr,
  output logic [7:0]           out_half,
  output logic [255:0]         out_contrib
);

  localparam int POINT_BITS = (POINTS == 8) ? 3 : 2;

  logic [3:0] base_x;
  logic [3:0] base_y;
  logic [3:0] base_z;
  logic [3:0] offset_y;
  logic [3:0] offset_z;

  assign base_x = in_base[3:0];
  assign base_y = in_base[7:4];
  assign base_z = in_base[11:8];

  // Split the cycle into the z offset and the first y offset
  if (POINTS == 8) begin : g_cycle8
    assign offset_z = {2'b00, in_cycle[2:1]};
    assign offset_y = {2'b00, in_cycle[0], 1'b0};
  end else begin : g_cycle4
    assign offset_z = {2'b00, in_cycle[3:2]};
    assign offset_y = {2'b00, in_cycle[1:0]};
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    localparam logic [1:0] RESIDUE_X = 2'(lane % 4);
    localparam logic       RESIDUE_Y = 1'(lane / 4);

    logic [1:0]            dx;
    logic [3:0]            dy;
    logic [1:0]            word_x;
    logic [2:0]            word_y;
    logic [1:0]            word_z;
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0]            grid_x;
    logic [3:0]            grid_y;
    logic [3:0]            grid_z;
    // verilator lint_on UNUSEDSIGNAL
    logic                  hit;
    logic [POINT_BITS-1:0] point;

    // Rotate by x mod 4
    assign dx     = RESIDUE_X - base_x[1:0];
    assign grid_x = base_x + {2'b00, dx};

    // Swap by y mod 2
    if (POINTS == 8) begin : g_swap8
      assign dy    = {3'b000, RESIDUE_Y ^ base_y[0]};
      assign hit   = in_valid;
      assign point = {dy[0], dx};
    end else begin : g_swap4
      assign dy    = 4'b0000;
      assign hit   = in_valid && grid_y[0] == RESIDUE_Y;
      assign point = dx;
    end

    // Form the word address and half. The low bits of x and y are the lane's own residues.
    assign grid_y = base_y + offset_y + dy;
    assign grid_z = base_z + offset_z;
    assign word_x = grid_x[3:2];
    assign word_y = grid_y[3:1];
    assign word_z = grid_z[2:1];

    // Register the lane's point
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[lane] <= 1'b0;
      end else begin
        out_valid[lane] <= hit;
      end
    end

    always_ff @(posedge clk) begin
      out_addr[7*lane +: 7]      <= {word_z, word_y, word_x};
      out_half[lane]             <= grid_z[0];
      out_contrib[32*lane +: 32] <= in_contrib[32*point +: 32];
    end
  end

endmodule
