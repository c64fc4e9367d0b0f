`timescale 1ns/1ps

// Four-state bench: no control output of pdm_top is unknown after the resets.
module four_state_tb;

  localparam int RESET_CLK_CYCLES = 24;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int RESET_EDGES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 6000;      // long enough for the loop to lock on random samples
  localparam int STATUS_READS = 8;
  localparam int READ_SPACING = 256;
  localparam int REPORT_LIMIT = 8;
  localparam logic [11:0] ADDR_STATUS = 12'h020;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] in_data;
  logic         in_valid;
  logic [511:0] out_data;
  logic         out_valid;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = 'x;
  logic         hready = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [47:0]  scan_in = 'x;
  logic [47:0]  scan_out;

  pdm_top dut (.*);

  // CLOCKS
  // 941 ps and 2.5 ns. The two are asynchronous, and hclk starts 0.3 ns late.
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // RESETS
  // Each reset is held for its minimum length in both clocks. hresetn rises just after an
  // hclk edge, as the AHB-Lite system releases it.
  int clk_edges = 0;
  int hclk_edges = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  initial begin
    wait (clk_edges >= RESET_CLK_CYCLES && hclk_edges >= RESET_HCLK_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (clk_edges >= RESET_CLK_CYCLES && hclk_edges >= RESET_HCLK_CYCLES);
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
  end

  // SAMPLE INPUTS
  // Unknown while rst_n is low, random afterwards, with in_valid high seven cycles in eight.
  always @(negedge clk) begin
    if (!rst_n) begin
      in_data <= 'x;
      in_valid <= 1'bx;
    end else begin
      for (int sample = 0; sample < 16; sample++) begin
        in_data[32*sample +: 32] <= $urandom;
      end
      in_valid <= $urandom_range(7) != 0;
    end
  end

  // CHECK WINDOW
  logic    checking = 1'b0;
  int      window_clk = 0;
  int      window_hclk = 0;
  int      failures = 0;
  int      valid_cycles = 0;
  realtime first_valid = 0;
  int      reads_checked = 0;

  initial begin
    wait (rst_n && hresetn);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
  end

  function automatic void report(string name, string value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL %s at %0t ps: %s", name, $realtime, value);
    end
  endfunction

  // Outputs are sampled at the falling edge, away from the edges that change them. From the
  // fourth edge of the compute reset out_valid must be low: two edges cross the synchronizer,
  // one loads the tile's reset register and one clears the valid pipeline.
  always @(negedge clk) begin
    if (!rst_n && clk_edges >= RESET_EDGES && out_valid !== 1'b0) begin
      report("out_valid during reset", $sformatf("%b", out_valid));
    end
    if (checking) begin
      window_clk++;
      if ($isunknown(out_valid)) report("out_valid unknown", $sformatf("%b", out_valid));
      if ($isunknown(scan_out)) report("scan_out unknown", $sformatf("%h", scan_out));
      if (out_valid === 1'b1) begin
        if (valid_cycles == 0) first_valid = $realtime;
        valid_cycles++;
        if ($isunknown(out_data)) report("out_data unknown while out_valid", $sformatf("%h", out_data));
      end
    end
  end

  logic read_phase = 1'b0;

  always @(negedge hclk) begin
    if (checking) begin
      window_hclk++;
      if ($isunknown(hreadyout)) report("hreadyout unknown", $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) report("hresp unknown", $sformatf("%b", hresp));
      if ($isunknown(hrdata)) report(read_phase ? "hrdata of STATUS unknown" : "hrdata unknown", $sformatf("%h", hrdata));
      if (read_phase) begin
        reads_checked++;
        $display("STATUS read %0d at %0t ps: %h", reads_checked, $realtime, hrdata);
      end
    end
  end

  // STATUS READS
  // The first read soon after the resets, then one every READ_SPACING hclk cycles, each a single
  // NONSEQ transfer followed by IDLE.
  initial begin
    wait (checking);
    for (int read = 0; read < STATUS_READS; read++) begin
      repeat (read == 0 ? 2 : READ_SPACING) @(posedge hclk);
      #0.1;
      hsel = 1'b1;
      haddr = ADDR_STATUS;
      htrans = 2'b10;
      @(posedge hclk);
      #0.1;
      hsel = 1'b0;
      haddr = '0;
      htrans = 2'b00;
      read_phase = 1'b1;
      @(posedge hclk);
      #0.1;
      read_phase = 1'b0;
    end
  end

  // END OF RUN
  initial begin
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("four-state: %0d clk and %0d hclk cycles checked, %0d STATUS reads, %0d valid words from %0t ps, %0d failed",
             window_clk, window_hclk, reads_checked, valid_cycles, first_valid, failures);
    if (reads_checked != STATUS_READS) begin
      $error("four-state: %0d of %0d STATUS reads reached their data phase", reads_checked, STATUS_READS);
    end
    if (failures != 0) begin
      $error("four-state: %0d failed samples", failures);
    end
    $finish;
  end

endmodule
