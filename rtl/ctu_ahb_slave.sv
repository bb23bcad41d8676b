// ===========================================================================
// ctu_ahb_slave.sv -- AHB-Lite maintenance registers and commit request
// ===========================================================================

module ctu_ahb_slave (
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         scan_en,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // NONSEQ and SEQ are handled alike, so htrans[0] is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         commit_req,
  output logic         commit_type,
  output logic [2:0]   commit_bank,
  output logic [7:0]   commit_row,
  output logic         commit_inject,
  output logic [255:0] stage_words,
  input  logic         commit_ack,
  input  logic         core_ready_async
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  // Word index, haddr[5:2]
  localparam logic [3:0] REG_ID      = 4'h0;
  localparam logic [3:0] REG_STATUS  = 4'h1;
  localparam logic [3:0] REG_CONTROL = 4'h2;
  localparam logic [3:0] REG_COMMIT  = 4'h3;

  localparam logic [31:0] ID_VALUE = 32'h4B43_0100;

  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  // -------------------------------------------------------------------------
  // Synchronizers
  // -------------------------------------------------------------------------

  logic ack_sync;
  logic ready_sync;

  ctu_sync2 u_ack_sync (
    .clk     (hclk),
    .reset_n (ahb_hresetn),
    .d       (commit_ack),
    .q       (ack_sync)
  );

  // Core ready belongs to the core, so an AHB reset leaves its synchronizer
  // running and STATUS keeps showing it.
  ctu_sync2 u_ready_sync (
    .clk     (hclk),
    .reset_n (1'b1),
    .d       (core_ready_async),
    .q       (ready_sync)
  );

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  logic        data_write_q;
  logic [3:0]  data_index_q;
  logic        error_first_q;
  logic        error_second_q;
  logic [31:0] read_data_q;
  logic [1:0]  control_q;
  logic        commit_req_q;
  logic [3:0]  settle_count_q;
  logic        commit_type_q;
  logic [2:0]  commit_bank_q;
  logic [7:0]  commit_row_q;
  logic        commit_inject_q;

  // -------------------------------------------------------------------------
  // Commit busy
  // -------------------------------------------------------------------------

  logic commit_data_phase;
  logic commit_busy;

  assign commit_data_phase = data_write_q & (data_index_q == REG_COMMIT);
  assign commit_busy       = commit_req_q | ack_sync | commit_data_phase | (settle_count_q != 4'd0);

  // -------------------------------------------------------------------------
  // Address phase
  // -------------------------------------------------------------------------

  logic       transfer;
  logic [3:0] index;
  logic       in_window;
  logic       is_id;
  logic       is_status;
  logic       is_control;
  logic       is_commit;
  logic       is_stage;
  logic       address_error;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index    = ahb_haddr[5:2];

  assign in_window  = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0);
  assign is_id      = in_window & (index == REG_ID);
  assign is_status  = in_window & (index == REG_STATUS);
  assign is_control = in_window & (index == REG_CONTROL);
  assign is_commit  = in_window & (index == REG_COMMIT);
  assign is_stage   = in_window & index[3];

  always_comb begin
    address_error = 1'b0;
    if (ahb_hsize != 3'd2) begin
      address_error = 1'b1;
    end
    if (!(is_id | is_status | is_control | is_commit | is_stage)) begin
      address_error = 1'b1;
    end
    if (ahb_hwrite & (is_id | is_status)) begin
      address_error = 1'b1;
    end
    if (ahb_hwrite & commit_busy & (is_control | is_commit | is_stage)) begin
      address_error = 1'b1;
    end
    if (ahb_hwrite & is_commit & !ready_sync) begin
      address_error = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Data phase
  // -------------------------------------------------------------------------

  logic       row_error;
  logic       control_write;
  logic       commit_write;
  logic [7:0] stage_write;

  // The page-row check needs the write data, so this ERROR starts in the
  // data phase, straight from ahb_hwdata to ahb_hreadyout and ahb_hresp.
  assign row_error = commit_data_phase & ahb_hwdata[16] & (ahb_hwdata[7:6] != 2'd0);

  assign control_write = data_write_q & (data_index_q == REG_CONTROL);
  assign commit_write  = ahb_hresetn & commit_data_phase & !row_error;

  for (genvar word = 0; word < 8; word++) begin : g_stage_write
    assign stage_write[word] = ahb_hresetn & data_write_q & (data_index_q == {1'b1, 3'(word)});
  end

  assign ahb_hreadyout = !(error_first_q | row_error);
  assign ahb_hresp     = error_first_q | error_second_q | row_error;

  // -------------------------------------------------------------------------
  // Transfer control
  // -------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      data_write_q   <= 1'b0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      data_write_q   <= transfer & ahb_hwrite & !address_error;
      error_first_q  <= transfer & address_error;
      error_second_q <= error_first_q | row_error;
    end
  end

  always_ff @(posedge hclk) begin
    data_index_q <= index;
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  // A read in the data phase of a write to the same register returns the
  // write data, because the register itself is only updated at the end of
  // that cycle.
  logic        forward;
  logic [31:0] register_value;
  logic [31:0] read_value;

  assign forward = data_write_q & (data_index_q == index);

  always_comb begin
    register_value = '0;
    if (is_id) begin
      register_value = ID_VALUE;
    end
    if (is_status) begin
      register_value[1:0] = {ready_sync, commit_busy};
    end
    if (is_control) begin
      register_value[1:0] = control_q;
    end
    if (is_commit) begin
      register_value[16]   = commit_type_q;
      register_value[10:8] = commit_bank_q;
      register_value[7:0]  = commit_row_q;
    end
    if (is_stage) begin
      register_value = stage_words[32*index[2:0] +: 32];
    end
  end

  always_comb begin
    read_value = register_value;
    if (forward & is_control) begin
      read_value[1:0] = ahb_hwdata[1:0];
    end
    if (forward & is_commit) begin
      read_value[16]   = ahb_hwdata[16];
      read_value[10:0] = ahb_hwdata[10:0];
    end
    if (forward & is_stage) begin
      read_value = ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hresetn & transfer & !ahb_hwrite & !address_error) begin
      read_data_q <= read_value;
    end else begin
      read_data_q <= '0;
    end
  end

  assign ahb_hrdata = read_data_q;

  // -------------------------------------------------------------------------
  // Control register, commit request and settle count
  // -------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      control_q      <= '0;
      commit_req_q   <= 1'b0;
      settle_count_q <= SETTLE_CYCLES;
    end else begin
      if (control_write) begin
        control_q <= ahb_hwdata[1:0];
      end
      if (commit_write) begin
        commit_req_q <= 1'b1;
      end else if (ack_sync) begin
        commit_req_q <= 1'b0;
      end
      if (settle_count_q != 4'd0) begin
        settle_count_q <= settle_count_q - 4'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Commit fields
  // -------------------------------------------------------------------------

  // No reset. They change only while the handshake is idle, so the core
  // reads them through a crossing without a synchronizer.
  always_ff @(posedge hclk) begin
    if (commit_write) begin
      commit_type_q   <= ahb_hwdata[16];
      commit_bank_q   <= ahb_hwdata[10:8];
      commit_row_q    <= ahb_hwdata[7:0];
      commit_inject_q <= ahb_hwdata[16] ? control_q[1] : control_q[0];
    end
  end

  // -------------------------------------------------------------------------
  // Staging words
  // -------------------------------------------------------------------------

  // One clock gate per word. The words have no reset, so the enable is the
  // write alone, which is already blocked while ahb_hresetn is low.
  for (genvar word = 0; word < 8; word++) begin : g_stage
    logic        stage_clk;
    logic [31:0] stage_q;

    ctu_clock_gate u_stage_gate (
      .clk         (hclk),
      .enable      (stage_write[word]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= ahb_hwdata;
    end

    assign stage_words[32*word +: 32] = stage_q;
  end

  // -------------------------------------------------------------------------
  // Outputs to the core
  // -------------------------------------------------------------------------

  assign commit_req    = commit_req_q;
  assign commit_type   = commit_type_q;
  assign commit_bank   = commit_bank_q;
  assign commit_row    = commit_row_q;
  assign commit_inject = commit_inject_q;

endmodule
