// ===========================================================================
// ctu_back.sv -- result port back end and ordering buffer
// ===========================================================================

module ctu_back #(
  parameter int ORDER_DEPTH = 8
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        port_enable,
  input  logic        scan_en,

  // Tag queue write from the ingress register
  input  logic        ingress_valid,
  input  logic [7:0]  ingress_tag,

  // Port's own lookup register
  input  logic        lookup_valid,
  input  logic        lookup_decided,
  input  logic [3:0]  lookup_status,
  input  logic [47:0] lookup_relocated,

  // Page bank result through the return crossbar
  input  logic        page_parity_error,
  input  logic        page_multiple_hit,
  input  logic        page_hit,
  input  logic [35:0] page_ppn,

  // Result port
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [51:0] rsp_paddr,
  output logic [7:0]  rsp_tag,
  output logic [3:0]  rsp_status,

  output logic        slot_return
);

  localparam int RESULT_WIDTH = 4 + 52;

  // -------------------------------------------------------------------------
  // Result merge
  // -------------------------------------------------------------------------

  logic [3:0]  merged_status;
  logic [51:0] merged_paddr;
  logic        use_relocated;
  logic        use_ppn;

  always_comb begin
    if (lookup_decided) begin
      merged_status = lookup_status;
    end else if (page_parity_error) begin
      merged_status = 4'hC;
    end else if (page_multiple_hit) begin
      merged_status = 4'hD;
    end else if (page_hit) begin
      merged_status = 4'h0;
    end else begin
      merged_status = 4'h1;
    end
  end

  // Page crossing and page miss return R, a hit returns the PPN
  assign use_relocated = lookup_decided ? (lookup_status == 4'h2)
                                        : ~(page_parity_error | page_multiple_hit | page_hit);
  assign use_ppn       = ~lookup_decided & ~page_parity_error & ~page_multiple_hit & page_hit;
  assign merged_paddr  = ({52{use_relocated}} & {4'h0, lookup_relocated})
                       | ({52{use_ppn}} & {page_ppn, lookup_relocated[15:0]});

  // -------------------------------------------------------------------------
  // Ordering buffer and tag queue
  // -------------------------------------------------------------------------

  // Results arrive in request order, so result and tag of a request share
  // one entry index and one read pointer.
  logic [ORDER_DEPTH-1:0]                   result_valid;
  logic [ORDER_DEPTH-1:0]                   result_pointer;
  logic [ORDER_DEPTH-1:0]                   tag_pointer;
  logic [ORDER_DEPTH-1:0]                   read_pointer;
  logic [ORDER_DEPTH-1:0][RESULT_WIDTH-1:0] result_entry;
  logic [ORDER_DEPTH-1:0][7:0]              tag_entry;
  logic [RESULT_WIDTH-1:0]                  head_result;
  logic [7:0]                               head_tag;
  logic                                     head_valid;
  logic                                     output_load;
  logic                                     valid_q;

  for (genvar entry = 0; entry < ORDER_DEPTH; entry++) begin : g_entry
    logic                    result_clk;
    logic                    tag_clk;
    logic [RESULT_WIDTH-1:0] result;
    logic [7:0]              tag;

    ctu_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (lookup_valid & result_pointer[entry]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    ctu_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (ingress_valid & tag_pointer[entry]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= {merged_status, merged_paddr};
    end

    always_ff @(posedge tag_clk) begin
      tag <= ingress_tag;
    end

    assign result_entry[entry] = result;
    assign tag_entry[entry]    = tag;
  end

  always_comb begin
    head_result = '0;
    head_tag    = '0;
    for (int entry = 0; entry < ORDER_DEPTH; entry++) begin
      head_result |= {RESULT_WIDTH{read_pointer[entry]}} & result_entry[entry];
      head_tag    |= {8{read_pointer[entry]}} & tag_entry[entry];
    end
  end

  // The port closes as soon as rst_n is asserted, ahead of the synchronized
  // core reset, so no result is offered from logic in reset.
  assign rsp_valid   = valid_q & port_enable;
  assign head_valid  = |(result_valid & read_pointer);
  assign output_load = head_valid & (~valid_q | rsp_ready);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_valid   <= '0;
      result_pointer <= ORDER_DEPTH'(1);
      tag_pointer    <= ORDER_DEPTH'(1);
      read_pointer   <= ORDER_DEPTH'(1);
    end else begin
      result_valid <= (result_valid & ~({ORDER_DEPTH{output_load}} & read_pointer))
                    | ({ORDER_DEPTH{lookup_valid}} & result_pointer);
      if (lookup_valid) begin
        result_pointer <= {result_pointer[ORDER_DEPTH-2:0], result_pointer[ORDER_DEPTH-1]};
      end
      if (ingress_valid) begin
        tag_pointer <= {tag_pointer[ORDER_DEPTH-2:0], tag_pointer[ORDER_DEPTH-1]};
      end
      if (output_load) begin
        read_pointer <= {read_pointer[ORDER_DEPTH-2:0], read_pointer[ORDER_DEPTH-1]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output register and slot return
  // -------------------------------------------------------------------------

  // The payload also loads from an empty buffer, which keeps the late
  // rsp_ready one gate from its 64 enables. The valid bit qualifies it.
  always_ff @(posedge clk) begin
    if (~valid_q | rsp_ready) begin
      {rsp_status, rsp_paddr} <= head_result;
      rsp_tag                 <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q     <= 1'b0;
      slot_return <= 1'b0;
    end else begin
      valid_q     <= head_valid | (valid_q & ~rsp_ready);
      slot_return <= valid_q & rsp_ready;
    end
  end

  // Assertions apply once the core reset has been seen, since state from a
  // random start is unrelated until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // Depth covers every slot of the port
  no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    !(lookup_valid && |(result_valid & result_pointer)));

endmodule
