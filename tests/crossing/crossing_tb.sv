// ===========================================================================
// crossing_tb.sv -- commit crossing from power-up with one clock idle
// ===========================================================================

`timescale 1ns/1ps

module crossing_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam real         CLK_PERIOD_NS      = 0.83;
  localparam real         HCLK_PERIOD_NS     = 2.5;
  localparam real         DRIVE_DELAY_NS     = 0.1;
  localparam real         WATCHDOG_NS        = 20000.0;
  localparam int          CORE_RESET_EDGES   = 4;
  localparam int          FABRIC_RESET_EDGES = 3;
  localparam int          READY_LIMIT        = 400;
  localparam int          CORE_IDLE_CYCLES   = 100;
  localparam int          BUSY_POLL_LIMIT    = 64;
  localparam int          SETTLED_CYCLES     = 20;
  localparam int          STATUS_READS       = 24;
  localparam int          MAX_ERRORS         = 40;
  localparam int          BANKS              = 8;
  localparam int          DESC_ROWS          = 256;
  localparam int          PAGE_ROWS          = 64;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_CONTROL       = 12'h008;

  // Read n of an unbroken run has its address phase sampled at the n-th
  // edge with ahb_hresetn high and returns the busy level of that edge, so
  // reads 1 to 8 show busy set and read 9 on clear.
  localparam int          BUSY_READS         = 8;

  // =========================================================================
  // Clocks
  // =========================================================================
  logic clk;
  logic hclk;
  logic rst_n;
  logic ahb_hresetn;
  bit   clk_running;
  bit   hclk_running;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      if (clk_running) clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      if (hclk_running) hclk = ~hclk;
    end
  end

  // =========================================================================
  // Design under test
  // =========================================================================
  logic [3:0]  req_valid;
  wire  [3:0]  req_ready;
  logic [10:0] req_index  [4];
  logic [47:0] req_offset [4];
  logic [15:0] req_len    [4];
  logic [2:0]  req_op     [4];
  logic [7:0]  req_tag    [4];
  wire  [3:0]  rsp_valid;
  logic [3:0]  rsp_ready;
  wire  [51:0] rsp_paddr  [4];
  wire  [7:0]  rsp_tag    [4];
  wire  [3:0]  rsp_status [4];

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  kahayan_ctu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .req0_valid    (req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_index    (req_index[0]),
    .req0_offset   (req_offset[0]),
    .req0_len      (req_len[0]),
    .req0_op       (req_op[0]),
    .req0_tag      (req_tag[0]),
    .req1_valid    (req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_index    (req_index[1]),
    .req1_offset   (req_offset[1]),
    .req1_len      (req_len[1]),
    .req1_op       (req_op[1]),
    .req1_tag      (req_tag[1]),
    .req2_valid    (req_valid[2]),
    .req2_ready    (req_ready[2]),
    .req2_index    (req_index[2]),
    .req2_offset   (req_offset[2]),
    .req2_len      (req_len[2]),
    .req2_op       (req_op[2]),
    .req2_tag      (req_tag[2]),
    .req3_valid    (req_valid[3]),
    .req3_ready    (req_ready[3]),
    .req3_index    (req_index[3]),
    .req3_offset   (req_offset[3]),
    .req3_len      (req_len[3]),
    .req3_op       (req_op[3]),
    .req3_tag      (req_tag[3]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_ready    (rsp_ready[0]),
    .rsp0_paddr    (rsp_paddr[0]),
    .rsp0_tag      (rsp_tag[0]),
    .rsp0_status   (rsp_status[0]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_ready    (rsp_ready[1]),
    .rsp1_paddr    (rsp_paddr[1]),
    .rsp1_tag      (rsp_tag[1]),
    .rsp1_status   (rsp_status[1]),
    .rsp2_valid    (rsp_valid[2]),
    .rsp2_ready    (rsp_ready[2]),
    .rsp2_paddr    (rsp_paddr[2]),
    .rsp2_tag      (rsp_tag[2]),
    .rsp2_status   (rsp_status[2]),
    .rsp3_valid    (rsp_valid[3]),
    .rsp3_ready    (rsp_ready[3]),
    .rsp3_paddr    (rsp_paddr[3]),
    .rsp3_tag      (rsp_tag[3]),
    .rsp3_status   (rsp_status[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Bench state
  // =========================================================================
  string test_name;
  string probe_label;
  event  probe_start;
  int    errors;
  int    rows_probed;
  int    reads_checked;
  bit    verdict_given;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR @%0.3f ns: %s", $realtime, message);
    if (errors == MAX_ERRORS) $display("ERROR: further errors are counted, not printed");
  endfunction

  function automatic void verdict();
    if (verdict_given) return;
    verdict_given = 1;
    $display("CROSSING TEST %s %s (%0d rows probed, %0d reads checked, %0d errors)",
             errors == 0 ? "PASS" : "FAIL", test_name, rows_probed, reads_checked, errors);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog, no end after %0.0f ns", WATCHDOG_NS));
    verdict();
    $finish;
  end

  // =========================================================================
  // Row probes
  // =========================================================================
  // One probe per bank, fired by probe_start
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_desc_probe
    always @(probe_start) begin
      for (int row = 0; row < DESC_ROWS; row++) begin
        rows_probed++;
        if (dut.g_desc_bank[bank].u_desc_bank.u_sram.memory[row] !== '0) begin
          fail($sformatf("%s: descriptor bank %0d row %0d holds %h", probe_label, bank, row,
                         dut.g_desc_bank[bank].u_desc_bank.u_sram.memory[row]));
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_page_probe
    always @(probe_start) begin
      for (int row = 0; row < PAGE_ROWS; row++) begin
        rows_probed++;
        if (dut.g_page_bank[bank].u_page_bank.u_sram_page.u_sram.memory[row] !== '0) begin
          fail($sformatf("%s: page bank %0d row %0d holds %h", probe_label, bank, row,
                         dut.g_page_bank[bank].u_page_bank.u_sram_page.u_sram.memory[row]));
        end
      end
    end
  end

  // The probes run in the same time step, and the short wait lets them
  // finish before the count is read.
  task automatic probe_rows(string label);
    int earlier;
    earlier     = rows_probed;
    probe_label = label;
    -> probe_start;
    #(DRIVE_DELAY_NS);
    if (rows_probed - earlier != BANKS * (DESC_ROWS + PAGE_ROWS)) begin
      fail($sformatf("%s: %0d rows probed, expected %0d", label, rows_probed - earlier,
                     BANKS * (DESC_ROWS + PAGE_ROWS)));
    end
  endtask

  // =========================================================================
  // AHB master
  // =========================================================================
  task automatic drive_status_read();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_haddr  = ADDR_STATUS;
  endtask

  task automatic drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // Data phase of the transfer sampled at the last edge. ahb_hrdata and
  // the response hold until the next edge, which ends the data phase.
  task automatic expect_okay(string what);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("%s: hreadyout %b hresp %b, expected OKAY", what, ahb_hreadyout, ahb_hresp));
    end
  endtask

  // Back-to-back STATUS reads from the address phase already driven. With
  // busy_exact clear the run ends at the first read with busy clear, whose
  // number is returned (0 if none).
  task automatic status_run(int count, bit busy_exact, bit ready_expected, output int first_clear);
    logic [31:0] status;
    bit          busy_expected;

    first_clear = 0;
    for (int read = 1; read <= count; read++) begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
      status = ahb_hrdata;
      reads_checked++;
      expect_okay($sformatf("STATUS read %0d", read));
      if (status[31:2] !== '0) fail($sformatf("STATUS read %0d: %h, unused bits set", read, status));
      if (status[1] !== ready_expected) begin
        fail($sformatf("STATUS read %0d: core ready %b, expected %b", read, status[1], ready_expected));
      end
      if (busy_exact) begin
        busy_expected = read <= BUSY_READS;
        if (status[0] !== busy_expected) begin
          fail($sformatf("STATUS read %0d: commit busy %b, expected %b", read, status[0], busy_expected));
        end
      end
      if (status[0] === 1'b0 && first_clear == 0) first_clear = read;
      if (read == count || (!busy_exact && first_clear != 0)) begin
        drive_idle();
        break;
      end
    end
  endtask

  // =========================================================================
  // Tests
  // =========================================================================
  task automatic release_core_reset();
    repeat (CORE_RESET_EDGES) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
  endtask

  task automatic run_hclk_idle();
    int edges;
    int first_clear;

    // Core reset and initialization
    clk_running = 1;
    release_core_reset();

    edges = 0;
    while (req_ready !== 4'hF && edges < READY_LIMIT) begin
      @(posedge clk);
      edges++;
    end
    if (req_ready !== 4'hF) fail($sformatf("req_ready %b after %0d clk edges", req_ready, edges));
    repeat (CORE_IDLE_CYCLES) @(posedge clk);
    #(DRIVE_DELAY_NS);
    probe_rows("after the initialization");

    // AHB reset, then STATUS until busy clears
    hclk_running = 1;
    repeat (FABRIC_RESET_EDGES) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b1;
    drive_status_read();
    status_run(BUSY_POLL_LIMIT, 0, 1, first_clear);
    if (first_clear == 0) fail($sformatf("commit busy still set after %0d reads", BUSY_POLL_LIMIT));

    repeat (SETTLED_CYCLES) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    probe_rows("after the AHB reset");
  endtask

  task automatic run_clk_idle();
    int first_clear;

    // AHB reset with clk stopped
    hclk_running = 1;
    repeat (FABRIC_RESET_EDGES) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b1;
    drive_status_read();
    status_run(STATUS_READS, 1, 0, first_clear);

    // CONTROL write once busy reads clear
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_haddr  = ADDR_CONTROL;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    drive_idle();
    ahb_hwdata = 32'h0;
    expect_okay("CONTROL write");
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    expect_okay("cycle after the CONTROL write");
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    errors        = 0;
    rows_probed   = 0;
    reads_checked = 0;
    verdict_given = 0;
    clk_running   = 0;
    hclk_running  = 0;
    rst_n         = 1'b0;
    ahb_hresetn   = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    req_valid     = '0;
    rsp_ready     = '1;
    ahb_hwdata    = '0;
    ahb_haddr     = '0;
    ahb_hsize     = 3'd2;
    drive_idle();
    for (int p = 0; p < 4; p++) begin
      req_index[p]  = '0;
      req_offset[p] = '0;
      req_len[p]    = '0;
      req_op[p]     = '0;
      req_tag[p]    = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    case (test_name)
      "hclk_idle": run_hclk_idle();
      "clk_idle":  run_clk_idle();
      default:     fail($sformatf("unknown test '%s', expected +test=hclk_idle or +test=clk_idle", test_name));
    endcase

    verdict();
    $finish;
  end

endmodule
