// Particle feeder

module cse_feeder #(
  parameter int THRESHOLD = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // particle bus at this column, write already decoded for this tile
  input  logic        bus_write,
  input  logic [63:0] bus_data,

  // particle port of the tile
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [63:0] tile_data,

  output logic        delivered,
  output logic        almost_full
);

  localparam logic [7:0] ENTRIES = 8'd128;

  logic       feeder_clk;
  logic       gate_enable;
  logic       read;
  logic       stored;
  logic [6:0] wr_ptr;
  logic [6:0] rd_ptr;
  logic [7:0] free_count;
  logic [7:0] free_next;
  logic       full_if_write;
  logic       full_if_hold;
  logic       full_if_read;

  // Decode the handshakes
  assign stored    = free_count != ENTRIES;
  assign delivered = tile_valid & tile_ready;
  assign read      = stored & (!tile_valid | tile_ready);
  assign free_next = free_count - {7'd0, bus_write} + {7'd0, read};

  // Compare the present count three ways so the flag does not wait for the sum
  assign full_if_write = free_count <= 8'(THRESHOLD + 1);
  assign full_if_hold  = free_count <= 8'(THRESHOLD);
  assign full_if_read  = free_count <= 8'(THRESHOLD - 1);

  // Run the clock while a particle is queued, arriving or offered
  assign gate_enable = bus_write | stored | tile_valid | !rst_n;

  cse_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (feeder_clk)
  );

  // Track the queue
  always_ff @(posedge feeder_clk) begin
    if (!rst_n) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      free_count  <= ENTRIES;
      tile_valid  <= 1'b0;
      almost_full <= 1'b0;
    end else begin
      if (bus_write) begin
        wr_ptr <= wr_ptr + 7'd1;
      end
      if (read) begin
        rd_ptr <= rd_ptr + 7'd1;
      end
      free_count  <= free_next;
      tile_valid  <= read | (tile_valid & !tile_ready);
      if (bus_write & !read) begin
        almost_full <= full_if_write;
      end else if (read & !bus_write) begin
        almost_full <= full_if_read;
      end else begin
        almost_full <= full_if_hold;
      end
    end
  end

  // Store the queue, whose read data hold the offered particle until the next read
  cse_sram_128x64 u_sram (
    .clk     (feeder_clk),
    .rd_en   (read),
    .rd_addr (rd_ptr),
    .rd_data (tile_data),
    .wr_en   (bus_write),
    .wr_addr (wr_ptr),
    .wr_data (bus_data),
    .wr_mask ({64{1'b1}})
  );

endmodule
