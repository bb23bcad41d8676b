// ===========================================================================
// kahayan_ctu.sv -- capability translation unit, top level
// ===========================================================================

module kahayan_ctu #(
  parameter int ORDER_DEPTH = 16
) (
  // Clocks, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan data joins the chains when they are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  // Request port 0
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [10:0] req0_index,
  input  logic [47:0] req0_offset,
  input  logic [15:0] req0_len,
  input  logic [2:0]  req0_op,
  input  logic [7:0]  req0_tag,

  // Request port 1
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [10:0] req1_index,
  input  logic [47:0] req1_offset,
  input  logic [15:0] req1_len,
  input  logic [2:0]  req1_op,
  input  logic [7:0]  req1_tag,

  // Request port 2
  input  logic        req2_valid,
  output logic        req2_ready,
  input  logic [10:0] req2_index,
  input  logic [47:0] req2_offset,
  input  logic [15:0] req2_len,
  input  logic [2:0]  req2_op,
  input  logic [7:0]  req2_tag,

  // Request port 3
  input  logic        req3_valid,
  output logic        req3_ready,
  input  logic [10:0] req3_index,
  input  logic [47:0] req3_offset,
  input  logic [15:0] req3_len,
  input  logic [2:0]  req3_op,
  input  logic [7:0]  req3_tag,

  // Result port 0
  output logic        rsp0_valid,
  input  logic        rsp0_ready,
  output logic [51:0] rsp0_paddr,
  output logic [7:0]  rsp0_tag,
  output logic [3:0]  rsp0_status,

  // Result port 1
  output logic        rsp1_valid,
  input  logic        rsp1_ready,
  output logic [51:0] rsp1_paddr,
  output logic [7:0]  rsp1_tag,
  output logic [3:0]  rsp1_status,

  // Result port 2
  output logic        rsp2_valid,
  input  logic        rsp2_ready,
  output logic [51:0] rsp2_paddr,
  output logic [7:0]  rsp2_tag,
  output logic [3:0]  rsp2_status,

  // Result port 3
  output logic        rsp3_valid,
  input  logic        rsp3_ready,
  output logic [51:0] rsp3_paddr,
  output logic [7:0]  rsp3_tag,
  output logic [3:0]  rsp3_status,

  // Maintenance port
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  localparam int PORTS = 4;
  localparam int BANKS = 8;

  // Low until the chains are stitched
  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Port pins
  // -------------------------------------------------------------------------

  logic [PORTS-1:0]        req_valid;
  logic [PORTS-1:0]        req_ready;
  logic [PORTS-1:0][10:0]  req_index;
  logic [PORTS-1:0][47:0]  req_offset;
  logic [PORTS-1:0][15:0]  req_len;
  logic [PORTS-1:0][2:0]   req_op;
  logic [PORTS-1:0][7:0]   req_tag;
  logic [PORTS-1:0]        rsp_valid;
  logic [PORTS-1:0]        rsp_ready;
  logic [PORTS-1:0][51:0]  rsp_paddr;
  logic [PORTS-1:0][7:0]   rsp_tag;
  logic [PORTS-1:0][3:0]   rsp_status;

  assign req_valid  = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_index  = {req3_index, req2_index, req1_index, req0_index};
  assign req_offset = {req3_offset, req2_offset, req1_offset, req0_offset};
  assign req_len    = {req3_len, req2_len, req1_len, req0_len};
  assign req_op     = {req3_op, req2_op, req1_op, req0_op};
  assign req_tag    = {req3_tag, req2_tag, req1_tag, req0_tag};
  assign rsp_ready  = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};

  assign {req3_ready, req2_ready, req1_ready, req0_ready}     = req_ready;
  assign {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid}     = rsp_valid;
  assign {rsp3_paddr, rsp2_paddr, rsp1_paddr, rsp0_paddr}     = rsp_paddr;
  assign {rsp3_tag, rsp2_tag, rsp1_tag, rsp0_tag}             = rsp_tag;
  assign {rsp3_status, rsp2_status, rsp1_status, rsp0_status} = rsp_status;

  // -------------------------------------------------------------------------
  // Reset and maintenance
  // -------------------------------------------------------------------------

  logic         core_rst_n;
  logic         core_ready;
  logic         core_ready_async;
  logic         port_enable;
  logic         commit_req;
  logic         commit_type;
  logic [2:0]   commit_bank;
  logic [7:0]   commit_row;
  logic         commit_inject;
  logic [255:0] stage_words;
  logic         commit_ack;
  logic [7:0]   maint_desc_we;
  logic [7:0]   maint_desc_row;
  logic [7:0]   maint_page_we;
  logic [5:0]   maint_page_row;
  logic [127:0] desc_wdata;
  logic [255:0] page_wdata;

  ctu_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .port_enable (port_enable)
  );

  ctu_ahb_slave u_ahb_slave (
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
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .commit_req       (commit_req),
    .commit_type      (commit_type),
    .commit_bank      (commit_bank),
    .commit_row       (commit_row),
    .commit_inject    (commit_inject),
    .stage_words      (stage_words),
    .commit_ack       (commit_ack),
    .core_ready_async (core_ready_async)
  );

  ctu_maint u_maint (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .rst_n            (rst_n),
    .commit_req       (commit_req),
    .commit_type      (commit_type),
    .commit_bank      (commit_bank),
    .commit_row       (commit_row),
    .commit_inject    (commit_inject),
    .stage_words      (stage_words),
    .commit_ack       (commit_ack),
    .core_ready_async (core_ready_async),
    .core_ready       (core_ready),
    .maint_desc_we    (maint_desc_we),
    .maint_desc_row   (maint_desc_row),
    .maint_page_we    (maint_page_we),
    .maint_page_row   (maint_page_row),
    .desc_wdata       (desc_wdata),
    .page_wdata       (page_wdata)
  );

  // -------------------------------------------------------------------------
  // Front ends
  // -------------------------------------------------------------------------

  logic [PORTS-1:0]            ingress_valid;
  logic [PORTS-1:0][7:0]       ingress_tag;
  logic [PORTS-1:0]            slot_return;
  logic [PORTS-1:0][BANKS-1:0] desc_request;
  logic [PORTS-1:0][7:0]       desc_row;
  logic [PORTS-1:0]            desc_issued;
  logic [PORTS-1:0]            issue_valid;
  logic [PORTS-1:0][BANKS-1:0] issue_bank;
  logic [PORTS-1:0][47:0]      issue_offset;
  logic [PORTS-1:0][15:0]      issue_length;
  logic [PORTS-1:0]            issue_length_zero;
  logic [PORTS-1:0][2:0]       issue_op;

  for (genvar port = 0; port < PORTS; port++) begin : g_front
    ctu_front #(
      .ORDER_DEPTH (ORDER_DEPTH)
    ) u_front (
      .clk                    (clk),
      .core_rst_n             (core_rst_n),
      .port_enable            (port_enable),
      .scan_en                (scan_en),
      .core_ready             (core_ready),
      .req_valid              (req_valid[port]),
      .req_ready              (req_ready[port]),
      .req_index              (req_index[port]),
      .req_offset             (req_offset[port]),
      .req_len                (req_len[port]),
      .req_op                 (req_op[port]),
      .req_tag                (req_tag[port]),
      .ingress_valid          (ingress_valid[port]),
      .ingress_tag            (ingress_tag[port]),
      .slot_return            (slot_return[port]),
      .bank_request           (desc_request[port]),
      .bank_row               (desc_row[port]),
      .issued                 (desc_issued[port]),
      .issue_valid            (issue_valid[port]),
      .issue_bank             (issue_bank[port]),
      .issue_offset           (issue_offset[port]),
      .issue_length           (issue_length[port]),
      .issue_length_zero      (issue_length_zero[port]),
      .issue_op               (issue_op[port])
    );
  end

  // -------------------------------------------------------------------------
  // Descriptor crossbar and banks
  // -------------------------------------------------------------------------

  logic [BANKS-1:0]          desc_enable;
  logic [BANKS-1:0]          desc_write;
  logic [BANKS-1:0][7:0]     desc_address;
  logic [BANKS-1:0][127:0]   desc_read_data;
  logic [PORTS-1:0][127:0]   descriptor_row;

  ctu_bank_crossbar #(
    .PORTS (PORTS),
    .BANKS (BANKS),
    .WIDTH (8)
  ) u_desc_crossbar (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .port_request  (desc_request),
    .port_payload  (desc_row),
    .port_issued   (desc_issued),
    .maint_we      (maint_desc_we),
    .maint_payload (maint_desc_row),
    .bank_enable   (desc_enable),
    .bank_write    (desc_write),
    .bank_payload  (desc_address)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_desc_bank
    ctu_sram_desc u_desc_bank (
      .clk          (clk),
      .chip_enable  (desc_enable[bank]),
      .write_enable (desc_write[bank]),
      .address      (desc_address[bank]),
      .write_data   (desc_wdata),
      .read_data    (desc_read_data[bank])
    );
  end

  ctu_return_crossbar #(
    .PORTS (PORTS),
    .BANKS (BANKS),
    .WIDTH (128)
  ) u_desc_return (
    .port_select (issue_bank),
    .bank_data   (desc_read_data),
    .port_data   (descriptor_row)
  );

  // -------------------------------------------------------------------------
  // Check units and stage-2 queues
  // -------------------------------------------------------------------------

  logic [PORTS-1:0]            check_valid;
  logic [PORTS-1:0][47:0]      check_relocated;
  logic [PORTS-1:0][BANKS-1:0] check_page_bank;
  logic [PORTS-1:0]            check_decided;
  logic [PORTS-1:0][3:0]       check_status;
  logic [PORTS-1:0][BANKS-1:0] page_request;
  logic [PORTS-1:0][28:0]      page_payload;
  logic [PORTS-1:0]            page_issued;
  logic [PORTS-1:0]            lookup_valid;
  logic [PORTS-1:0][BANKS-1:0] lookup_bank;
  logic [PORTS-1:0]            lookup_decided;
  logic [PORTS-1:0][3:0]       lookup_status;
  logic [PORTS-1:0][47:0]      lookup_relocated;

  for (genvar port = 0; port < PORTS; port++) begin : g_check
    ctu_check u_check (
      .clk                    (clk),
      .core_rst_n             (core_rst_n),
      .issue_valid            (issue_valid[port]),
      .issue_offset           (issue_offset[port]),
      .issue_length           (issue_length[port]),
      .issue_length_zero      (issue_length_zero[port]),
      .issue_op               (issue_op[port]),
      .descriptor_row         (descriptor_row[port]),
      .result_valid           (check_valid[port]),
      .result_relocated       (check_relocated[port]),
      .result_page_bank       (check_page_bank[port]),
      .result_decided         (check_decided[port]),
      .result_status          (check_status[port])
    );

    ctu_stage2 #(
      .ORDER_DEPTH (ORDER_DEPTH)
    ) u_stage2 (
      .clk              (clk),
      .core_rst_n       (core_rst_n),
      .scan_en          (scan_en),
      .check_valid      (check_valid[port]),
      .check_relocated  (check_relocated[port]),
      .check_page_bank  (check_page_bank[port]),
      .check_decided    (check_decided[port]),
      .check_status     (check_status[port]),
      .page_request     (page_request[port]),
      .page_payload     (page_payload[port]),
      .issued           (page_issued[port]),
      .lookup_valid     (lookup_valid[port]),
      .lookup_bank      (lookup_bank[port]),
      .lookup_decided   (lookup_decided[port]),
      .lookup_status    (lookup_status[port]),
      .lookup_relocated (lookup_relocated[port])
    );
  end

  // -------------------------------------------------------------------------
  // Page crossbar and banks
  // -------------------------------------------------------------------------

  logic [BANKS-1:0]          page_enable;
  logic [BANKS-1:0]          page_write;
  logic [BANKS-1:0][28:0]    page_bank_payload;
  logic [BANKS-1:0][38:0]    page_result;
  logic [PORTS-1:0][38:0]    port_page_result;

  ctu_bank_crossbar #(
    .PORTS (PORTS),
    .BANKS (BANKS),
    .WIDTH (29)
  ) u_page_crossbar (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .port_request  (page_request),
    .port_payload  (page_payload),
    .port_issued   (page_issued),
    .maint_we      (maint_page_we),
    .maint_payload ({23'd0, maint_page_row}),
    .bank_enable   (page_enable),
    .bank_write    (page_write),
    .bank_payload  (page_bank_payload)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_page_bank
    ctu_page_bank u_page_bank (
      .clk                 (clk),
      .bank_enable         (page_enable[bank]),
      .bank_write          (page_write[bank]),
      .bank_payload        (page_bank_payload[bank]),
      .write_data          (page_wdata),
      .result_parity_error (page_result[bank][38]),
      .result_multiple_hit (page_result[bank][37]),
      .result_hit          (page_result[bank][36]),
      .result_ppn          (page_result[bank][35:0])
    );
  end

  ctu_return_crossbar #(
    .PORTS (PORTS),
    .BANKS (BANKS),
    .WIDTH (39)
  ) u_page_return (
    .port_select (lookup_bank),
    .bank_data   (page_result),
    .port_data   (port_page_result)
  );

  // -------------------------------------------------------------------------
  // Back ends
  // -------------------------------------------------------------------------

  for (genvar port = 0; port < PORTS; port++) begin : g_back
    ctu_back #(
      .ORDER_DEPTH (ORDER_DEPTH)
    ) u_back (
      .clk               (clk),
      .core_rst_n        (core_rst_n),
      .port_enable       (port_enable),
      .scan_en           (scan_en),
      .ingress_valid     (ingress_valid[port]),
      .ingress_tag       (ingress_tag[port]),
      .lookup_valid      (lookup_valid[port]),
      .lookup_decided    (lookup_decided[port]),
      .lookup_status     (lookup_status[port]),
      .lookup_relocated  (lookup_relocated[port]),
      .page_parity_error (port_page_result[port][38]),
      .page_multiple_hit (port_page_result[port][37]),
      .page_hit          (port_page_result[port][36]),
      .page_ppn          (port_page_result[port][35:0]),
      .rsp_valid         (rsp_valid[port]),
      .rsp_ready         (rsp_ready[port]),
      .rsp_paddr         (rsp_paddr[port]),
      .rsp_tag           (rsp_tag[port]),
      .rsp_status        (rsp_status[port]),
      .slot_return       (slot_return[port])
    );
  end

endmodule
