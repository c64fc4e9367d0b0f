`timescale 1ns/1ps

// Shift bench: a pattern passes every scan chain of the stitched top, tiles included, in exactly its length.
module scan_shift_top_tb;

  import pdm_pkg::*;

  localparam int CHAINS = TOP_SCAN_CHAINS;
  localparam int MARKER_AT = 8;            // first bit of the marker in the shifted stream
  localparam int TAIL = 64;                // bits compared once the longest chain is full
  localparam int REPORT_LIMIT = 4;

  logic                clk = 1'b0;
  logic                hclk;
  logic                rst_n = 1'bx;
  logic                hresetn = 1'bx;
  logic [511:0]        in_data = 'x;
  logic                in_valid = 1'bx;
  logic [511:0]        out_data;
  logic                out_valid;
  logic                hsel = 1'bx;
  logic [11:0]         haddr = 'x;
  logic [1:0]          htrans = 'x;
  logic                hwrite = 1'bx;
  logic [2:0]          hsize = 'x;
  logic [31:0]         hwdata = 'x;
  logic                hready = 1'bx;
  logic [31:0]         hrdata;
  logic                hreadyout;
  logic                hresp;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  pdm_top dut (.*);

  // SHIFT CLOCK
  // 200 MHz on both clock ports. The resets and the functional inputs stay unknown, since a shift
  // must not depend on them.
  always #2.5 clk = ~clk;
  assign hclk = clk;

  // PATTERN
  // 0011 repeated, with a different phase in each chain, and a marker of three ones, a run that
  // the repeated part never has.
  function automatic logic pattern_bit(int chain, int index);
    if (index >= MARKER_AT && index < MARKER_AT + 3) begin
      return 1'b1;
    end
    return ((index + chain) % 4) >= 2;
  endfunction

  function automatic int first_run(int chain);
    for (int index = 1; index < MARKER_AT + 3; index++) begin
      if (pattern_bit(chain, index) && pattern_bit(chain, index + 1) && pattern_bit(chain, index + 2)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // SHIFT
  // Bit k of the stream is set before edge k. Sampled after edge n, scan_out holds bit n - L + 1.
  int         length [CHAINS];
  int         invert [CHAINS];
  int         mismatches [CHAINS];
  int         marker_seen [CHAINS];
  logic [2:0] history [CHAINS];            // the last three samples, newest in bit 0
  int         cycles = 0;
  int         failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan-shift: no length or polarity given for chain %0d", chain);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
      mismatches[chain] = 0;
      marker_seen[chain] = -1;
      history[chain] = 'x;
      scan_in[chain] = pattern_bit(chain, 1);
    end
    cycles += TAIL;

    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        int   bit_index;
        observed = scan_out[chain] ^ invert[chain][0];
        bit_index = edge_index - length[chain] + 1;
        if (marker_seen[chain] < 0 && observed === 1'b1 && history[chain][0] === 1'b1 &&
            history[chain][1] === 1'b1 && history[chain][2] !== 1'b1) begin
          marker_seen[chain] = edge_index - 2;
        end
        history[chain] = {history[chain][1:0], observed};
        if (bit_index >= 1 && observed !== pattern_bit(chain, bit_index)) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $display("FAIL chain %0d: bit %0d reads %b after edge %0d, expected %b", chain, bit_index,
                     observed, edge_index, pattern_bit(chain, bit_index));
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_index + 1);
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int latency;
      latency = (marker_seen[chain] < 0) ? -1 : marker_seen[chain] - first_run(chain) + 1;
      $display("chain %0d: %0d flops expected, marker after %0d cycles, %s, %0d mismatches", chain, length[chain],
               latency, invert[chain] ? "inverting" : "not inverting", mismatches[chain]);
      if (latency != length[chain] || mismatches[chain] != 0) failures++;
    end
    $display("scan-shift: %0d chains, %0d cycles at 200 MHz, %0d failed", CHAINS, cycles, failures);
    if (failures != 0) begin
      $error("scan-shift: %0d chains failed", failures);
    end
    $finish;
  end

endmodule
