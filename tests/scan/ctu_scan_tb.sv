// ===========================================================================
// ctu_scan_tb.sv -- scan shift test of the gate-level netlist
// ===========================================================================

`timescale 1ns/1ps

module ctu_scan_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam int  CHAINS         = 20;
  localparam int  MAX_LENGTH     = 1000;
  localparam int  EXTRA_BITS     = 16;
  localparam real CLK_PERIOD_NS  = 10.0;
  localparam real HCLK_PERIOD_NS = 12.0;
  localparam real WATCHDOG_NS    = HCLK_PERIOD_NS * (2 * MAX_LENGTH + EXTRA_BITS + 100);

  // =========================================================================
  // Clocks and test controls
  // =========================================================================
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  // hclk shifts at a period of its own, so a chain that is checked against
  // the wrong clock fails.
  always #(CLK_PERIOD_NS / 2)  clk  = ~clk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // Both resets stay asserted so that the functional inputs of the flops are
  // known, although a flop in shift takes only its scan input.
  logic rst_n       = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic scan_en     = 1'b1;
  logic test_mode   = 1'b1;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // =========================================================================
  // Design
  // =========================================================================
  kahayan_ctu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .ahb_hresetn (ahb_hresetn),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),

    .req0_valid  (1'b0),
    .req0_ready  (),
    .req0_index  ('0),
    .req0_offset ('0),
    .req0_len    ('0),
    .req0_op     ('0),
    .req0_tag    ('0),
    .req1_valid  (1'b0),
    .req1_ready  (),
    .req1_index  ('0),
    .req1_offset ('0),
    .req1_len    ('0),
    .req1_op     ('0),
    .req1_tag    ('0),
    .req2_valid  (1'b0),
    .req2_ready  (),
    .req2_index  ('0),
    .req2_offset ('0),
    .req2_len    ('0),
    .req2_op     ('0),
    .req2_tag    ('0),
    .req3_valid  (1'b0),
    .req3_ready  (),
    .req3_index  ('0),
    .req3_offset ('0),
    .req3_len    ('0),
    .req3_op     ('0),
    .req3_tag    ('0),

    .rsp0_valid  (),
    .rsp0_ready  (1'b1),
    .rsp0_paddr  (),
    .rsp0_tag    (),
    .rsp0_status (),
    .rsp1_valid  (),
    .rsp1_ready  (1'b1),
    .rsp1_paddr  (),
    .rsp1_tag    (),
    .rsp1_status (),
    .rsp2_valid  (),
    .rsp2_ready  (1'b1),
    .rsp2_paddr  (),
    .rsp2_tag    (),
    .rsp2_status (),
    .rsp3_valid  (),
    .rsp3_ready  (1'b1),
    .rsp3_paddr  (),
    .rsp3_tag    (),
    .rsp3_status (),

    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_htrans    ('0),
    .ahb_hsize     ('0),
    .ahb_haddr     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  // =========================================================================
  // Chain figures and patterns
  // =========================================================================
  int length   [CHAINS];
  bit parity   [CHAINS];
  bit on_hclk  [CHAINS];
  bit pattern  [CHAINS][$];
  int checked  [CHAINS];
  int errors   [CHAINS];
  int unknowns [CHAINS];

  logic [CHAINS-1:0] done = '0;
  bit   ready = 1'b0;
  bit   setup_error = 1'b0;

  function automatic bit read_figure(string name, int chain, output int value);
    if (!$value$plusargs($sformatf("%s_%0d=%%d", name, chain), value)) begin
      $display("chain %0d: no +%s_%0d given", chain, name, chain);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Xorshift with its own seed for each chain
  function automatic void make_pattern(int chain, int bits);
    logic [31:0] state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    pattern[chain].delete();
    for (int index = 0; index < bits; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain].push_back(state[7]);
    end
  endfunction

  initial begin
    int chains;
    int value;

    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $display("chain count: +scan_chains must be %0d", CHAINS);
      setup_error = 1'b1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (read_figure("scan_length", chain, value)) length[chain] = value;
      else setup_error = 1'b1;
      if (read_figure("scan_parity", chain, value)) parity[chain] = value[0];
      else setup_error = 1'b1;
      if (read_figure("scan_hclk", chain, value)) on_hclk[chain] = value[0];
      else setup_error = 1'b1;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("chain %0d: length %0d out of range", chain, length[chain]);
        setup_error = 1'b1;
      end
    end
    if (setup_error) begin
      $display("SCAN FAIL");
      $fatal(1, "scan test set-up incomplete");
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, 2 * length[chain] + EXTRA_BITS);
      scan_in[chain] = pattern[chain][0];
    end
    ready = 1'b1;
  end

  // =========================================================================
  // Shift and compare
  // =========================================================================
  // Each chain is sampled and driven at the falling edge of its own clock.
  // After rising edge n the last flop holds bit n - length, through the
  // chain's inversions. Bits before that are still the X of power-up.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      logic expected;

      wait (ready);
      for (int edges = 1; edges <= pattern[chain].size(); edges++) begin
        if (on_hclk[chain]) @(negedge hclk);
        else                @(negedge clk);

        if (edges >= length[chain]) begin
          expected = pattern[chain][edges - length[chain]] ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: first mismatch after %0d edges, scan_out %b, expected %b",
                       chain, edges, scan_out[chain], expected);
            end
            errors[chain]++;
            if ($isunknown(scan_out[chain])) unknowns[chain]++;
          end
        end

        if (edges < pattern[chain].size()) scan_in[chain] = pattern[chain][edges];
      end
      done[chain] = 1'b1;
    end
  end

  // =========================================================================
  // Summary
  // =========================================================================
  initial begin
    int failures;

    wait (ready);
    wait (&done);
    $display("chain  clock  length  parity  checked  errors  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;

      pass = errors[chain] == 0 && checked[chain] > length[chain];
      $display("%5d  %s   %6d  %6d  %7d  %6d  %7d  %s", chain, on_hclk[chain] ? "hclk" : "clk ",
               length[chain], parity[chain], checked[chain], errors[chain], unknowns[chain],
               pass ? "PASS" : "FAIL");
      if (!pass) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "%0d of %0d chains failed", failures, CHAINS);
  end

  initial begin
    #(WATCHDOG_NS);
    $display("SCAN FAIL");
    $fatal(1, "shift did not finish within %0.0f ns", WATCHDOG_NS);
  end

endmodule
