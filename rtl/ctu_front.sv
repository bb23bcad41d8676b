// ===========================================================================
// ctu_front.sv -- request port front end
// ===========================================================================

module ctu_front #(
  parameter int ORDER_DEPTH = 8
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        port_enable,
  input  logic        scan_en,
  input  logic        core_ready,

  // Request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [10:0] req_index,
  input  logic [47:0] req_offset,
  input  logic [15:0] req_len,
  input  logic [2:0]  req_op,
  input  logic [7:0]  req_tag,

  // Tag queue and slot return
  output logic        ingress_valid,
  output logic [7:0]  ingress_tag,
  input  logic        slot_return,

  // Descriptor bank request
  output logic [7:0]  bank_request,
  output logic [7:0]  bank_row,
  input  logic        issued,

  // Issue register
  output logic        issue_valid,
  output logic [7:0]  issue_bank,
  output logic [47:0] issue_offset,
  output logic [15:0] issue_length,
  output logic        issue_length_zero,
  output logic [2:0]  issue_op
);

  localparam int COUNT_WIDTH = $clog2(ORDER_DEPTH + 1);
  localparam int QUEUE_WIDTH = 8 + 8 + 48 + 16 + 1 + 3;

  // -------------------------------------------------------------------------
  // Ingress register
  // -------------------------------------------------------------------------

  logic        accept;
  logic        ready_q;
  logic [10:0] ingress_index;
  logic [47:0] ingress_offset;
  logic [15:0] ingress_len;
  logic [2:0]  ingress_op;

  // The port closes as soon as rst_n is asserted, ahead of the synchronized
  // core reset. A request taken inside in those cycles is cleared by that
  // reset before it can reach the result port, and rst_n reaches no flop.
  assign req_ready = ready_q & port_enable;
  assign accept    = req_valid & ready_q;

  // Payload taken every cycle, qualified by the valid bit
  always_ff @(posedge clk) begin
    ingress_index  <= req_index;
    ingress_offset <= req_offset;
    ingress_len    <= req_len;
    ingress_op     <= req_op;
    ingress_tag    <= req_tag;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= accept;
    end
  end

  // -------------------------------------------------------------------------
  // Slot counter and ready
  // -------------------------------------------------------------------------

  // Both outcomes of the late req_valid are prepared ahead of it
  logic [COUNT_WIDTH-1:0] slots_used;
  logic [COUNT_WIDTH-1:0] slots_kept;
  logic                   room_after_accept;
  logic                   room_without_accept;

  assign slots_kept          = slots_used - COUNT_WIDTH'(slot_return);
  assign room_after_accept   = slots_kept < COUNT_WIDTH'(ORDER_DEPTH - 1);
  assign room_without_accept = slots_kept < COUNT_WIDTH'(ORDER_DEPTH);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slots_used <= '0;
      ready_q    <= 1'b0;
    end else begin
      slots_used <= slots_kept + COUNT_WIDTH'(accept);
      ready_q    <= core_ready & (accept ? room_after_accept : room_without_accept);
    end
  end

  // -------------------------------------------------------------------------
  // Request queue
  // -------------------------------------------------------------------------

  // Zero length is checked as one byte, so its flag joins the length in the
  // check unit's carry-save rows
  logic [7:0]             ingress_bank;
  logic                   ingress_length_zero;
  logic                   head_valid;
  logic [QUEUE_WIDTH-1:0] head_data;
  logic [7:0]             head_bank;
  logic [7:0]             head_row;
  logic [47:0]            head_offset;
  logic [15:0]            head_length;
  logic                   head_length_zero;
  logic [2:0]             head_op;

  assign ingress_bank        = 8'(1) << ingress_index[2:0];
  assign ingress_length_zero = ~|ingress_len;

  ctu_queue #(
    .WIDTH (QUEUE_WIDTH),
    .DEPTH (ORDER_DEPTH)
  ) u_request_queue (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push       (ingress_valid),
    .push_data  ({ingress_bank, ingress_index[10:3], ingress_offset,
                  ingress_len, ingress_length_zero, ingress_op}),
    .pop        (issued),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign {head_bank, head_row, head_offset, head_length, head_length_zero, head_op} = head_data;

  assign bank_request = {8{head_valid}} & head_bank;
  assign bank_row     = head_row;

  // -------------------------------------------------------------------------
  // Issue register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    issue_bank        <= head_bank;
    issue_offset      <= head_offset;
    issue_length      <= head_length;
    issue_length_zero <= head_length_zero;
    issue_op          <= head_op;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issued;
    end
  end

  // Assertions apply once the core reset has been seen, since state from a
  // random start is unrelated until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // Every request in flight holds a slot
  no_slot_overrun : assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    slots_used <= COUNT_WIDTH'(ORDER_DEPTH));

endmodule
