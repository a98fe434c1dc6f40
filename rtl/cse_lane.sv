// Accumulate lane

module cse_lane (
  input  logic        clk,
  input  logic        rst_n,

  // point from the rotator
  input  logic        in_valid,
  input  logic [6:0]  in_addr,
  input  logic        in_half,
  input  logic [31:0] in_contrib,

  // bank port
  output logic        rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        wr_en,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        wr_half,

  // status
  output logic        pending,
  output logic        active
);

  logic        e0_half;
  logic [31:0] e0_contrib;

  logic        e1_valid;
  logic [6:0]  e1_addr;
  logic        e1_half;
  logic [31:0] e1_contrib;

  logic        e2_valid;
  logic [6:0]  e2_addr;
  logic        e2_half;
  logic [31:0] e2_contrib;
  logic [63:0] e2_data;

  logic        d1_valid;
  logic [6:0]  d1_addr;
  logic        d1_half;
  logic [31:0] d1_sum;

  logic        d2_valid;
  logic [31:0] d2_sum;

  logic        hit_sum;
  logic        hit_d1;
  logic        hit_d2;

  logic        sel_sum;
  logic        sel_d1;
  logic        sel_d2;
  logic        sel_low;
  logic        sel_high;

  logic [31:0] addend;
  logic [31:0] sum;

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en    <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      wr_en    <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      rd_en    <= in_valid;
      e1_valid <= rd_en;
      e2_valid <= e1_valid;
      wr_en    <= e2_valid;
      d1_valid <= wr_en;
      d2_valid <= d1_valid;
    end
  end

  // Register the read address at the port (E0)
  always_ff @(posedge clk) begin
    rd_addr    <= in_addr;
    e0_half    <= in_half;
    e0_contrib <= in_contrib;
  end

  // Carry the access while the bank samples it (E1)
  always_ff @(posedge clk) begin
    e1_addr    <= rd_addr;
    e1_half    <= e0_half;
    e1_contrib <= e0_contrib;
  end

  // Compare the E1 key with the history as it will stand one cycle later. The E2 access becomes
  // the sum register, the sum register the first delayed copy and that copy the second, so the
  // registered flags line up with the data at E3 and the loop sees only a one-hot select.
  assign hit_sum = e2_valid && e2_addr == e1_addr && e2_half == e1_half;
  assign hit_d1  = wr_en && wr_addr == e1_addr && wr_half == e1_half;
  assign hit_d2  = d1_valid && d1_addr == e1_addr && d1_half == e1_half;

  // Register read data and select, youngest match first (E2)
  always_ff @(posedge clk) begin
    e2_addr    <= e1_addr;
    e2_half    <= e1_half;
    e2_contrib <= e1_contrib;
    e2_data    <= rd_data;
    sel_sum    <= hit_sum;
    sel_d1     <= !hit_sum && hit_d1;
    sel_d2     <= !hit_sum && !hit_d1 && hit_d2;
    sel_low    <= !hit_sum && !hit_d1 && !hit_d2 && !e1_half;
    sel_high   <= !hit_sum && !hit_d1 && !hit_d2 && e1_half;
  end

  // Select and add (E3), the one-cycle loop through the sum register
  assign addend = ({32{sel_sum}} & wr_data)
                | ({32{sel_d1}} & d1_sum)
                | ({32{sel_d2}} & d2_sum)
                | ({32{sel_low}} & e2_data[31:0])
                | ({32{sel_high}} & e2_data[63:32]);

  assign sum = addend + e2_contrib;

  // Load the sum register, which drives the write port
  always_ff @(posedge clk) begin
    wr_data <= sum;
    wr_addr <= e2_addr;
    wr_half <= e2_half;
  end

  // Age the history every cycle, with or without an access, so that no entry can match a read
  // more than three cycles younger
  always_ff @(posedge clk) begin
    d1_sum  <= wr_data;
    d1_addr <= wr_addr;
    d1_half <= wr_half;
    d2_sum  <= d1_sum;
  end

  // Flag pending writes and a live history
  assign pending = rd_en | e1_valid | e2_valid | wr_en;
  assign active  = pending | d1_valid | d2_valid;

endmodule
