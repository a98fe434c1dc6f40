// Register file macro model

// State shared with the top's testbench, which counts the core resets and reports the bank pin
// failures. Outside that bench no reset is counted, so the pins are never judged.
package fakeregfile_bench_pkg;
  bit     core_in_reset = 1'b0;
  int     core_resets = 0;
  int     bank_srams = 0;
  longint bank_pin_checks = 0;
  string  bank_pin_failures [$];
endpackage

// Behavioral model of the platform's fakeregfile_128x64 with the pins of its LEF. Read data are
// registered on rclk and held while ren_in is low; a read and a write of one word at the same edge
// return the old word.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Bank pin check

  typedef struct packed {
    logic [6:0]  raddr;
    logic [6:0]  waddr;
    logic [63:0] wdata;
    logic [63:0] wmask;
  } pins_t;

  int    slot = -1;
  int    bank = -1;
  pins_t pins_now;
  pins_t pins_last;
  pins_t pins_earlier;
  bit    quiet_last = 1'b0;
  int    since_write = 0;
  int    resets_seen = -1;

  // Return the number after key in path, or -1
  function automatic int index_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return path.substr(i + key.len(), path.len() - 1).atoi();
      end
    end
    return -1;
  endfunction

  // Find the slot and bank in the instance name, which the netlists keep. The feeder SRAMs have
  // no bank and are not checked.
  initial begin
    string path;
    path = $sformatf("%m");
    if (index_after(path, "g_bank[") >= 0) begin
      slot = index_after(path, "g_slot[");
      bank = index_after(path, "g_bank[");
      fakeregfile_bench_pkg::bank_srams++;
    end
  end

  // Judge a cycle with both enables low one edge late, once the next read enable is known. The
  // pins are free in the cycle before a read, in the three cycles after a write, and from a core
  // reset until the clear after it writes.
  always @(posedge rclk) begin
    if (bank >= 0) begin
      pins_earlier = pins_last;
      pins_last = pins_now;
      pins_now = '{raddr: raddr_in, waddr: waddr_in, wdata: wdata_in, wmask: wmask_in};
      if (quiet_last && ren_in === 1'b0) begin
        fakeregfile_bench_pkg::bank_pin_checks++;
        if (pins_last.raddr !== pins_earlier.raddr) begin
          report_pin("raddr_in", 64'(pins_earlier.raddr), 64'(pins_last.raddr));
        end
        if (pins_last.waddr !== pins_earlier.waddr) begin
          report_pin("waddr_in", 64'(pins_earlier.waddr), 64'(pins_last.waddr));
        end
        if (pins_last.wdata !== pins_earlier.wdata) begin
          report_pin("wdata_in", pins_earlier.wdata, pins_last.wdata);
        end
        if (pins_last.wmask !== pins_earlier.wmask) begin
          report_pin("wmask_in", pins_earlier.wmask, pins_last.wmask);
        end
      end
      if (wen_in === 1'b1 && !fakeregfile_bench_pkg::core_in_reset) begin
        resets_seen = fakeregfile_bench_pkg::core_resets;
      end
      since_write = wen_in === 1'b0 ? since_write + 1 : 0;
      quiet_last = ren_in === 1'b0 && since_write > 3 && !fakeregfile_bench_pkg::core_in_reset
                   && resets_seen == fakeregfile_bench_pkg::core_resets;
    end
  end

  function automatic void report_pin(string pin, logic [63:0] old_value, logic [63:0] new_value);
    fakeregfile_bench_pkg::bank_pin_failures.push_back($sformatf(
        "tile %0d bank %0d SRAM: %s changed from %0h to %0h with ren_in and wen_in low", slot,
        bank, pin, old_value, new_value));
  endfunction

endmodule
