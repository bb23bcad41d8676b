// ===========================================================================
// ctu_maint.sv -- commit handshake, initialization and write data
// ===========================================================================

module ctu_maint (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         rst_n,
  input  logic         commit_req,
  input  logic         commit_type,
  input  logic [2:0]   commit_bank,
  input  logic [7:0]   commit_row,
  input  logic         commit_inject,
  // The parity bits of the staging words are replaced, so they are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] stage_words,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         commit_ack,
  output logic         core_ready_async,
  output logic         core_ready,
  output logic [7:0]   maint_desc_we,
  output logic [7:0]   maint_desc_row,
  output logic [7:0]   maint_page_we,
  output logic [5:0]   maint_page_row,
  output logic [127:0] desc_wdata,
  output logic [255:0] page_wdata
);

  // -------------------------------------------------------------------------
  // Request synchronizer
  // -------------------------------------------------------------------------

  logic request_sync;

  ctu_sync2 u_req_sync (
    .clk     (clk),
    .reset_n (core_rst_n),
    .d       (commit_req),
    .q       (request_sync)
  );

  // -------------------------------------------------------------------------
  // Initialization and commit sequencer
  // -------------------------------------------------------------------------

  logic       init_zero_q;
  logic [8:0] init_count_q;
  logic       commit_write_q;
  logic       commit_ack_q;
  logic [7:0] desc_we_q;
  logic [7:0] page_we_q;
  logic [7:0] row_q;

  logic       init_rows_issued;
  logic       init_finished;
  logic       commit_start;
  logic [7:0] bank_select;

  // Bit 8 of the count marks the idle cycle after row 255, and the count
  // of 257 the edge at which the initialization level falls. In reset the
  // level rises only once the registered write enables are clear, so that no
  // bank samples its data at the edge where the level changes.
  assign init_rows_issued = init_count_q[8];
  assign init_finished    = init_count_q[8] & init_count_q[0];

  assign commit_start = request_sync & !commit_ack_q & !commit_write_q;
  assign bank_select  = 8'b1 << commit_bank;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_zero_q    <= init_zero_q | !(|{desc_we_q, page_we_q});
      init_count_q   <= '0;
      commit_write_q <= 1'b0;
      commit_ack_q   <= 1'b0;
      desc_we_q      <= '0;
      page_we_q      <= '0;
    end else if (init_zero_q) begin
      init_count_q <= init_count_q + 9'd1;
      desc_we_q    <= {8{!init_rows_issued}};
      page_we_q    <= {8{!init_rows_issued}};
      if (init_finished) begin
        init_zero_q <= 1'b0;
      end
    end else if (commit_start) begin
      commit_write_q <= 1'b1;
      desc_we_q      <= commit_type ? 8'h00 : bank_select;
      page_we_q      <= commit_type ? bank_select : 8'h00;
    end else if (commit_write_q) begin
      commit_write_q <= 1'b0;
      commit_ack_q   <= 1'b1;
      desc_we_q      <= '0;
      page_we_q      <= '0;
    end else if (!request_sync) begin
      commit_ack_q <= 1'b0;
    end
  end

  // Write row, page banks take its low six bits
  always_ff @(posedge clk) begin
    if (init_zero_q) begin
      row_q <= init_count_q[7:0];
    end else if (commit_start) begin
      row_q <= commit_row;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  assign maint_desc_we  = desc_we_q;
  assign maint_page_we  = page_we_q;
  assign maint_desc_row = row_q;
  assign maint_page_row = row_q[5:0];

  assign commit_ack       = commit_ack_q;
  assign core_ready       = !init_zero_q;
  assign core_ready_async = !init_zero_q & rst_n;

  // -------------------------------------------------------------------------
  // Write data with parity
  // -------------------------------------------------------------------------

  // The staging words and the inject bit come from hclk flops that are held
  // while a commit is pending, so these paths are timed as a crossing.
  logic desc_parity;

  assign desc_parity = ^stage_words[126:0] ^ commit_inject;
  assign desc_wdata  = {desc_parity, stage_words[126:0]} & {128{!init_zero_q}};

  for (genvar way = 0; way < 4; way++) begin : g_page_way
    logic way_parity;

    assign way_parity = ^stage_words[64*way +: 63] ^ commit_inject;
    assign page_wdata[64*way +: 64] = {way_parity, stage_words[64*way +: 63]} & {64{!init_zero_q}};
  end

  // -------------------------------------------------------------------------
  // Initialization level check
  // -------------------------------------------------------------------------

  // Assertions apply once the core reset has been seen, since state from a
  // random start is unrelated until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // The hold check from init_zero_q to the write data pins is cut, so no bank
  // may be written in the cycle before the level changes.
  init_level_steady : assert property (@(posedge clk) disable iff (!reset_seen)
    $changed(init_zero_q) |-> !$past(|{maint_desc_we, maint_page_we}));

endmodule
