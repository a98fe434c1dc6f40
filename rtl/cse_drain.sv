// Grid drain

module cse_drain (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  // frame control
  input  logic          drain_run,
  input  logic          drain_first,
  input  logic          clear_write,
  input  logic [6:0]    clear_addr,

  // sweep ports, tile t bank b at bit 8t+b, address of tile t at [7t+6:7t]
  output logic [63:0]   sweep_rd_en,
  output logic [55:0]   sweep_rd_addr,
  output logic [63:0]   sweep_wr_en,
  output logic [55:0]   sweep_wr_addr,
  input  logic [4095:0] bank_rd_data,

  // drain port
  output logic          drain_valid,
  input  logic          drain_ready,
  output logic [127:0]  drain_data,
  output logic          drain_last,

  output logic          drain_finished
);

  // A credit comes back 13 cycles after it is spent: 8 to the FIFO write, 1 to the earliest
  // move into the output register, 1 to see that move, 3 back along the columns.
  localparam int         DEPTH   = 13;
  localparam logic [3:0] LAST    = 4'(DEPTH - 1);
  localparam logic [3:0] CREDITS = 4'(DEPTH);

  logic          drain_clk;
  logic          gate_enable;

  logic          sweep_on;
  logic [11:0]   beat;
  logic [3:0]    credit;
  logic          credit_ok;
  logic          issue;
  logic [3:1]    credit_return;

  logic [3:0]    cmd_valid;
  logic [3:0]    cmd_last;
  logic [2:0]    cmd_tile [4];
  logic [6:0]    cmd_word [4];
  logic [1:0]    cmd_res  [4];

  logic [3:0]    read_select [8];
  logic [3:0]    data_select [8];
  logic [6:0]    read_addr   [8];
  logic [6:0]    write_addr  [8];
  logic [7:0]    clearing;

  logic [127:0]  slot_next [8];
  logic [127:0]  slot_data [8];
  logic [127:0]  chain     [4];
  logic [7:4]    tail_valid;
  logic [7:4]    tail_last;

  logic [128:0]  fifo [DEPTH];
  logic [3:0]    wr_ptr;
  logic [3:0]    rd_ptr;
  logic [3:0]    head;
  logic [128:0]  head_entry;
  logic [3:0]    stored;
  logic [3:0]    stored_now;
  logic          pop;
  logic          available;
  logic          available_seen;
  logic          out_valid;
  logic          out_valid_seen;
  logic          out_last_seen;
  logic          ready_seen;
  logic          load;

  // Gate everything but the sweep ports outside the drain
  assign gate_enable = drain_run | !rst_n;

  cse_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // Issue one read a cycle against credits
  assign credit_ok = (credit != 4'd0) | credit_return[1];
  assign issue     = sweep_on & credit_ok;

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      sweep_on <= 1'b0;
      beat     <= '0;
      credit   <= CREDITS;
    end else begin
      if (drain_first) begin
        sweep_on <= 1'b1;
        beat     <= '0;
      end else if (issue) begin
        beat <= beat + 12'd1;
        if (beat == 12'd4095) begin
          sweep_on <= 1'b0;
        end
      end
      credit <= credit - {3'd0, issue} + {3'd0, credit_return[1]};
    end
  end

  // Pass the command east, one stage a column
  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= {cmd_valid[2:0], issue};
    end
  end

  always_ff @(posedge drain_clk) begin
    cmd_last[0] <= beat == 12'd4095;
    cmd_tile[0] <= beat[11:9];
    cmd_word[0] <= beat[8:2];
    cmd_res[0]  <= beat[1:0];
    for (int c = 1; c < 4; c++) begin
      cmd_last[c] <= cmd_last[c-1];
      cmd_tile[c] <= cmd_tile[c-1];
      cmd_word[c] <= cmd_word[c-1];
      cmd_res[c]  <= cmd_res[c-1];
    end
  end

  // Drive the sweep ports, reading at the slot's column and zeroing the word a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        read_select[t] <= '0;
        data_select[t] <= '0;
      end
      clearing <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        read_select[t] <= (cmd_valid[t%4] & (cmd_tile[t%4] == 3'(t))) ? (4'd1 << cmd_res[t%4]) : 4'd0;
        data_select[t] <= read_select[t];
      end
      clearing <= {8{clear_write}};
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      read_addr[t]  <= cmd_word[t%4];
      write_addr[t] <= clear_write ? clear_addr : read_addr[t];
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      sweep_rd_addr[7*t +: 7] = read_addr[t];
      sweep_wr_addr[7*t +: 7] = write_addr[t];
      for (int b = 0; b < 8; b++) begin
        sweep_rd_en[8*t+b] = read_select[t][b%4];
        sweep_wr_en[8*t+b] = data_select[t][b%4] | clearing[t];
      end
    end
  end

  // Select the two banks read in each slot
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      slot_next[t] = '0;
      for (int r = 0; r < 4; r++) begin
        slot_next[t][63:0]   = slot_next[t][63:0] | (bank_rd_data[512*t + 64*r +: 64] & {64{data_select[t][r]}});
        slot_next[t][127:64] = slot_next[t][127:64] | (bank_rd_data[512*t + 64*(r+4) +: 64] & {64{data_select[t][r]}});
      end
    end
  end

  // Merge into the data chain. Only the slot addressed by the command that owns a chain stage
  // can be non-zero in that stage, so an OR joins them.
  always_ff @(posedge drain_clk) begin
    for (int t = 0; t < 8; t++) begin
      slot_data[t] <= slot_next[t];
    end
    chain[0] <= slot_data[0] | slot_data[4];
    for (int c = 1; c < 4; c++) begin
      chain[c] <= chain[c-1] | slot_data[c] | slot_data[c+4];
    end
  end

  // Delay valid and last to meet the data at the east end
  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[6:4], cmd_valid[3]};
    end
  end

  always_ff @(posedge drain_clk) begin
    tail_last <= {tail_last[6:4], cmd_last[3]};
  end

  // Write the output FIFO
  always_ff @(posedge drain_clk) begin
    if (tail_valid[7]) begin
      fifo[wr_ptr] <= {tail_last[7], chain[3]};
    end
  end

  // drain_ready only enables the output register. The move from the FIFO at an edge is
  // worked out in the next cycle from the registered copies, and the read pointer follows.
  assign pop        = (ready_seen | !out_valid_seen) & available_seen;
  assign head       = !pop ? rd_ptr : (rd_ptr == LAST) ? 4'd0 : rd_ptr + 4'd1;
  assign stored_now = stored - {3'd0, pop};
  assign available  = stored_now != 4'd0;
  assign load       = drain_ready | !out_valid;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == 4'(i)) begin
        head_entry = fifo[i];
      end
    end
  end

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      wr_ptr         <= '0;
      rd_ptr         <= '0;
      stored         <= '0;
      available_seen <= 1'b0;
      out_valid_seen <= 1'b0;
      out_last_seen  <= 1'b0;
      ready_seen     <= 1'b0;
      credit_return  <= '0;
      drain_finished <= 1'b0;
    end else begin
      if (tail_valid[7]) begin
        wr_ptr <= (wr_ptr == LAST) ? 4'd0 : wr_ptr + 4'd1;
      end
      rd_ptr         <= head;
      stored         <= stored_now + {3'd0, tail_valid[7]};
      available_seen <= available;
      out_valid_seen <= out_valid;
      out_last_seen  <= drain_last;
      ready_seen     <= drain_ready;
      credit_return  <= {pop, credit_return[3:2]};
      drain_finished <= ready_seen & out_valid_seen & out_last_seen;
    end
  end

  // Load the output register
  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= available;
    end
  end

  always_ff @(posedge drain_clk) begin
    if (load) begin
      drain_data <= head_entry[127:0];
      drain_last <= head_entry[128] & available;
    end
  end

  // Drop valid with the port reset
  assign drain_valid = out_valid & port_rst_n;

endmodule
