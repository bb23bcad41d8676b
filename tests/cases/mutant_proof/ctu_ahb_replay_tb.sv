// ===========================================================================
// ctu_ahb_replay_tb.sv -- AHB slave and its mutant under one input trace
// ===========================================================================

`timescale 1ns/1ps

module ctu_ahb_replay_tb;

  localparam int  MAX_CYCLES  = 4096;
  localparam real HALF_PERIOD = 1.25;

  // One word a cycle, from the most significant bit: ahb_hresetn, scan_en,
  // ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0],
  // ahb_hwdata[31:0], ahb_hready, commit_ack, core_ready_async
  logic [55:0] vectors [MAX_CYCLES];

  logic         hclk = 1'b0;
  logic         ahb_hresetn;
  logic         scan_en;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         commit_ack;
  logic         core_ready_async;

  // -------------------------------------------------------------------------
  // Both designs
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         commit_req;
    logic         commit_type;
    logic [2:0]   commit_bank;
    logic [7:0]   commit_row;
    logic         commit_inject;
    logic [255:0] stage_words;
  } outputs_t;

  outputs_t golden;
  outputs_t mutant;

  ctu_ahb_slave u_golden (
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (golden.hreadyout),
    .ahb_hresp        (golden.hresp),
    .ahb_hrdata       (golden.hrdata),
    .commit_req       (golden.commit_req),
    .commit_type      (golden.commit_type),
    .commit_bank      (golden.commit_bank),
    .commit_row       (golden.commit_row),
    .commit_inject    (golden.commit_inject),
    .stage_words      (golden.stage_words),
    .commit_ack       (commit_ack),
    .core_ready_async (core_ready_async)
  );

  ctu_ahb_slave_mutant u_mutant (
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (mutant.hreadyout),
    .ahb_hresp        (mutant.hresp),
    .ahb_hrdata       (mutant.hrdata),
    .commit_req       (mutant.commit_req),
    .commit_type      (mutant.commit_type),
    .commit_bank      (mutant.commit_bank),
    .commit_row       (mutant.commit_row),
    .commit_inject    (mutant.commit_inject),
    .stage_words      (mutant.stage_words),
    .commit_ack       (commit_ack),
    .core_ready_async (core_ready_async)
  );

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  int differences = 0;

  task automatic compare(input int cycle, input string phase);
    if (golden !== mutant) begin
      differences++;
      if (golden.hreadyout !== mutant.hreadyout)
        $display("REPLAY DIFFER cycle %0d %s: ahb_hreadyout golden %b mutant %b", cycle, phase,
                 golden.hreadyout, mutant.hreadyout);
      if (golden.hresp !== mutant.hresp)
        $display("REPLAY DIFFER cycle %0d %s: ahb_hresp golden %b mutant %b", cycle, phase,
                 golden.hresp, mutant.hresp);
      if (golden.hrdata !== mutant.hrdata)
        $display("REPLAY DIFFER cycle %0d %s: ahb_hrdata golden %h mutant %h", cycle, phase,
                 golden.hrdata, mutant.hrdata);
      if (golden.commit_req !== mutant.commit_req ||
          golden.commit_type !== mutant.commit_type ||
          golden.commit_bank !== mutant.commit_bank ||
          golden.commit_row !== mutant.commit_row ||
          golden.commit_inject !== mutant.commit_inject)
        $display("REPLAY DIFFER cycle %0d %s: commit outputs", cycle, phase);
      if (golden.stage_words !== mutant.stage_words)
        $display("REPLAY DIFFER cycle %0d %s: stage_words", cycle, phase);
    end
  endtask

  // -------------------------------------------------------------------------
  // Trace
  // -------------------------------------------------------------------------

  // Inputs change while hclk is low. Outputs are compared before each rising
  // edge, for the paths from ahb_hwdata, and after it.
  initial begin
    string vector_file;
    int    cycles;

    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("REPLAY FAIL: +vectors and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("REPLAY FAIL: %0d cycles, 1 to %0d allowed", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      {ahb_hresetn, scan_en, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
       ahb_hready, commit_ack, core_ready_async} = vectors[cycle];
      #(HALF_PERIOD);
      compare(cycle, "before the edge");
      hclk = 1'b1;
      #(HALF_PERIOD);
      compare(cycle, "after the edge");
      hclk = 1'b0;
    end

    if (differences == 0) $display("REPLAY SAME after %0d cycles", cycles);
    else                  $display("REPLAY DIFFER in %0d comparisons", differences);
    $finish;
  end

endmodule
