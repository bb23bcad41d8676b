// ===========================================================================
// ctu_xcheck_tb.sv -- unknown outputs after reset from X
// ===========================================================================

`timescale 1ns/1ps

module ctu_xcheck_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam real         CLK_PERIOD_NS  = 0.943;
  localparam real         HCLK_PERIOD_NS = 2.5;
  localparam real         DRIVE_DELAY_NS = 0.1;
  localparam real         WATCHDOG_NS    = 20000.0;
  localparam int          INIT_LIMIT     = 400;
  localparam int          CORE_ACTED     = 3;
  localparam int          FABRIC_ACTED   = 2;
  localparam int          SHIFT_CYCLES   = 1000;
  localparam int          SCAN_CHECKS    = 16;
  localparam int          MAX_ERRORS     = 40;
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_CONTROL   = 12'h008;
  localparam logic [11:0] ADDR_COMMIT    = 12'h00C;
  localparam logic [11:0] ADDR_STAGE     = 12'h020;
  localparam logic [3:0]  STATUS_OK      = 4'h0;
  localparam logic [3:0]  STATUS_INVALID = 4'h9;

  // Descriptor 13 and the page entry that its one request hits
  localparam int          PROGRAMMED     = 13;
  localparam logic [47:0] BASE           = 48'h40_0000;
  localparam logic [47:0] LIMIT          = 48'h10_0000;
  localparam logic [47:0] OFFSET         = 48'h3_2040;
  localparam logic [47:0] RELOCATED      = BASE + OFFSET;
  localparam logic [35:0] PPN            = 36'h9_8765_4321;

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  logic clk;
  logic hclk;
  logic rst_n;
  logic ahb_hresetn;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.31);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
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
  int          errors;
  int          unknown_edges [string];
  real         unknown_first [string];
  real         unknown_last [string];
  int          core_reset_edges;
  int          fabric_reset_edges;
  bit          core_checked;
  bit          fabric_checked;
  bit          functional;
  bit          read_data_phase;
  int          shift_clk_edges;
  int          shift_hclk_edges;
  bit          scan_checked;
  int          results [4];
  logic [3:0]  last_status [4];
  logic [51:0] last_paddr [4];
  logic [7:0]  last_tag [4];
  logic        ahb_sample_resp;
  logic [31:0] ahb_sample_rdata;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR @%0.3f ns: %s", $realtime, message);
    if (errors == MAX_ERRORS) $display("ERROR: further errors are counted, not printed");
  endfunction

  function automatic void expect_known(string name, bit unknown, string level);
    if (!unknown) return;
    if (!unknown_edges.exists(name)) begin
      unknown_edges[name] = 0;
      unknown_first[name] = $realtime;
    end
    unknown_edges[name]++;
    unknown_last[name] = $realtime;
    fail($sformatf("%s is %s", name, level));
  endfunction

  // =========================================================================
  // Monitors
  // =========================================================================
  // A domain is checked from the first edge after its reset has reached
  // every flop. Control outputs must then be known at every edge, and the
  // result payload whenever rsp_valid is high. In shift mode the outputs
  // carry chain data, so these checks end when test_mode rises.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) core_reset_edges++;
    if (core_reset_edges >= CORE_ACTED) core_checked = 1;

    if (core_checked && functional) begin
      for (int p = 0; p < 4; p++) begin
        expect_known($sformatf("req%0d_ready", p), $isunknown(req_ready[p]), $sformatf("%b", req_ready[p]));
        expect_known($sformatf("rsp%0d_valid", p), $isunknown(rsp_valid[p]), $sformatf("%b", rsp_valid[p]));
        if (rsp_valid[p] === 1'b1) begin
          expect_known($sformatf("rsp%0d_paddr", p), $isunknown(rsp_paddr[p]), $sformatf("%h", rsp_paddr[p]));
          expect_known($sformatf("rsp%0d_tag", p), $isunknown(rsp_tag[p]), $sformatf("%h", rsp_tag[p]));
          expect_known($sformatf("rsp%0d_status", p), $isunknown(rsp_status[p]), $sformatf("%h", rsp_status[p]));
        end
        if (rst_n !== 1'b1 && (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0)) begin
          fail($sformatf("port %0d: req_ready %b rsp_valid %b in core reset", p, req_ready[p], rsp_valid[p]));
        end
      end
    end

    // results
    for (int p = 0; p < 4; p++) begin
      if (functional && rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1) begin
        results[p]++;
        last_status[p] = rsp_status[p];
        last_paddr[p]  = rsp_paddr[p];
        last_tag[p]    = rsp_tag[p];
      end
    end

    if (!functional) shift_clk_edges++;
    if (scan_checked) expect_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
  end

  // Read data counts at the edge that ends a read with OKAY. An ERROR
  // response carries no data.
  always @(posedge hclk) begin
    if (ahb_hresetn !== 1'b1) fabric_reset_edges++;
    if (fabric_reset_edges >= FABRIC_ACTED) fabric_checked = 1;

    if (fabric_checked && functional) begin
      expect_known("ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
      expect_known("ahb_hresp", $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp));
      if (read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        expect_known("ahb_hrdata", $isunknown(ahb_hrdata), $sformatf("%h", ahb_hrdata));
      end
    end
    if (ahb_hreadyout === 1'b1) begin
      read_data_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0;
    end

    if (!functional) shift_hclk_edges++;
    if (scan_checked) expect_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));

    ahb_sample_resp  <= ahb_hresp;
    ahb_sample_rdata <= ahb_hrdata;
  end

  // =========================================================================
  // AHB master
  // =========================================================================
  // One transfer at a time. The response is sampled at the edge that ends
  // the data phase.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit error);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    ahb_haddr  = address;

    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'h0;

    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    error     = ahb_sample_resp !== 1'b0;
    read_data = ahb_sample_rdata;
    if (error) @(posedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb_transfer(1, address, data, unused, error);
    if (error) fail($sformatf("AHB write of %h to %h got ERROR", data, address));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 32'h0, data, error);
    if (error) fail($sformatf("AHB read of %h got ERROR", address));
  endtask

  // Staging words, commit, then STATUS until commit busy clears
  task automatic commit(logic [255:0] words, int count, logic [31:0] command);
    logic [31:0] status;
    int          reads;
    for (int w = 0; w < count; w++) ahb_write(ADDR_STAGE + 12'(4 * w), words[32*w +: 32]);
    ahb_write(ADDR_COMMIT, command);
    reads = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      reads++;
    end while (status[0] !== 1'b0 && reads < 50);
    if (status !== 32'h2) fail($sformatf("STATUS %h after %0d reads", status, reads));
  endtask

  // =========================================================================
  // Request ports
  // =========================================================================
  task automatic send(int p, int index, logic [47:0] offset, logic [7:0] tag);
    int cycles;
    @(negedge clk);
    req_valid[p]  = 1'b1;
    req_index[p]  = 11'(index);
    req_offset[p] = offset;
    req_len[p]    = 16'd8;
    req_op[p]     = 3'(p);
    req_tag[p]    = tag;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (req_ready[p] !== 1'b1 && cycles < 100);
    if (req_ready[p] !== 1'b1) fail($sformatf("port %0d: request not taken", p));
    #(DRIVE_DELAY_NS);
    req_valid[p] = 1'b0;
  endtask

  task automatic wait_results(int count);
    int cycles;
    cycles = 0;
    while ((results[0] + results[1] + results[2] + results[3]) < count && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    if ((results[0] + results[1] + results[2] + results[3]) != count) begin
      fail($sformatf("%0d results, expected %0d", results[0] + results[1] + results[2] + results[3], count));
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================
  initial begin
    logic [255:0] words;
    logic [31:0]  data;
    int           cycles;
    int           shift_cycles;

    // inputs known, design left at X
    errors             = 0;
    core_reset_edges   = 0;
    fabric_reset_edges = 0;
    core_checked       = 0;
    fabric_checked     = 0;
    functional         = 1;
    read_data_phase    = 0;
    shift_clk_edges    = 0;
    shift_hclk_edges   = 0;
    scan_checked       = 0;
    rst_n              = 1'b1;
    ahb_hresetn        = 1'b0;
    ahb_hsel           = 1'b0;
    ahb_haddr          = '0;
    ahb_htrans         = 2'b00;
    ahb_hwrite         = 1'b0;
    ahb_hsize          = 3'd2;
    ahb_hwdata         = '0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    req_valid          = '0;
    rsp_ready          = '1;
    for (int p = 0; p < 4; p++) begin
      req_index[p]   = '0;
      req_offset[p]  = '0;
      req_len[p]     = '0;
      req_op[p]      = '0;
      req_tag[p]     = '0;
      results[p]     = 0;
    end

    // The synchronizer model clears on a falling edge of rst_n, so rst_n
    // falls just after time 0 rather than starting low.
    #(DRIVE_DELAY_NS);
    rst_n = 1'b0;

    // both resets with both clocks running
    repeat (12) @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    if (!core_checked || !fabric_checked) fail("a reset was released before it had acted");

    // core initialization
    cycles = 0;
    while (req_ready !== 4'hF && cycles < INIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (req_ready !== 4'hF) fail($sformatf("req_ready %b after %0d cycles", req_ready, cycles));
    $display("ports ready %0d cycles after the core reset", cycles);

    // unprogrammed rows read as invalid
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 3; i++) send(p, 64 * p + 9 * i, 48'(256 * i), 8'(16 * p + i));
    end
    wait_results(12);
    for (int p = 0; p < 4; p++) begin
      if (last_status[p] !== STATUS_INVALID) fail($sformatf("port %0d: status %h, not invalid", p, last_status[p]));
    end

    // one descriptor and one page entry
    words         = '0;
    words[47:0]   = BASE;
    words[95:48]  = LIMIT;
    words[103:96] = 8'hFF;
    words[120]    = 1'b1;
    commit(words, 4, {15'd0, 1'b0, 5'd0, 3'(PROGRAMMED % 8), 8'(PROGRAMMED / 8)});
    words         = '0;
    words[0]      = 1'b1;
    words[23:1]   = RELOCATED[47:25];
    words[59:24]  = PPN;
    commit(words, 8, {15'd0, 1'b1, 5'd0, RELOCATED[18:16], 2'd0, RELOCATED[24:19]});

    // a hit on every port
    for (int p = 0; p < 4; p++) send(p, PROGRAMMED, OFFSET, 8'(200 + p));
    wait_results(16);
    for (int p = 0; p < 4; p++) begin
      if (last_status[p] !== STATUS_OK || last_paddr[p] !== {PPN, RELOCATED[15:0]}
          || last_tag[p] !== 8'(200 + p)) begin
        fail($sformatf("port %0d: status %h paddr %h tag %h after the commits", p, last_status[p], last_paddr[p],
                       last_tag[p]));
      end
    end

    // every register reads known data
    ahb_read(ADDR_ID, data);
    if (data !== 32'h4B43_0100) fail($sformatf("ID reads %h", data));
    ahb_read(ADDR_STATUS, data);
    ahb_read(ADDR_CONTROL, data);
    ahb_read(ADDR_COMMIT, data);
    for (int w = 0; w < 8; w++) begin
      ahb_read(ADDR_STAGE + 12'(4 * w), data);
      if (data !== words[32*w +: 32]) fail($sformatf("staging word %0d reads %h, written %h", w, data, words[32*w +: 32]));
    end
    repeat (20) @(negedge clk);

    // Shift phase: every chain holds at most 1,000 flops, so after that
    // many edges of its own clock it carries scan_in data alone.
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = SHIFT_CYCLES;
    functional = 0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    fork
      while (!scan_checked) begin
        @(negedge clk);
        scan_in = {scan_in[18:0], ~scan_in[19] ^ scan_in[6]};
      end
      begin
        wait (shift_clk_edges >= shift_cycles && shift_hclk_edges >= shift_cycles);
        @(negedge hclk);
        scan_checked = 1;
        $display("scan_out checked from %0d clk and %0d hclk shift edges on", shift_clk_edges, shift_hclk_edges);
      end
    join
    repeat (SCAN_CHECKS) @(negedge hclk);
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  task automatic finish_run();
    foreach (unknown_edges[name]) begin
      $display("unknown: %-14s at %6d edges, %0.3f to %0.3f ns", name, unknown_edges[name], unknown_first[name],
               unknown_last[name]);
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
