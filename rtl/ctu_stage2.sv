// ===========================================================================
// ctu_stage2.sv -- stage-2 queue and page lookup pipeline
// ===========================================================================

module ctu_stage2 #(
  parameter int ORDER_DEPTH = 8
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // From the check unit
  input  logic        check_valid,
  input  logic [47:0] check_relocated,
  input  logic [7:0]  check_page_bank,
  input  logic        check_decided,
  input  logic [3:0]  check_status,

  // Page bank request
  output logic [7:0]  page_request,
  output logic [28:0] page_payload,
  input  logic        issued,

  // Lookup register, aligned with the page bank result
  output logic        lookup_valid,
  output logic [7:0]  lookup_bank,
  output logic        lookup_decided,
  output logic [3:0]  lookup_status,
  output logic [47:0] lookup_relocated
);

  localparam int QUEUE_WIDTH = 48 + 8 + 1 + 3;

  // -------------------------------------------------------------------------
  // Stage-2 queue
  // -------------------------------------------------------------------------

  logic                   head_valid;
  logic [QUEUE_WIDTH-1:0] head_data;
  logic [47:0]            head_relocated;
  logic [7:0]             head_page_bank;
  logic                   head_decided;
  logic [2:0]             head_code;
  logic                   pop;

  // A request whose status is already decided leaves without a grant
  assign pop = head_valid & (head_decided | issued);

  ctu_queue #(
    .WIDTH (QUEUE_WIDTH),
    .DEPTH (ORDER_DEPTH)
  ) u_stage2_queue (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push       (check_valid),
    .push_data  ({check_relocated, check_page_bank, check_decided, check_status[3],
                  check_status[1:0]}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign {head_relocated, head_page_bank, head_decided, head_code} = head_data;

  // Tag R[47:25] and row R[24:19]
  assign page_request = {8{head_valid}} & head_page_bank;
  assign page_payload = {head_relocated[47:25], head_relocated[24:19]};

  // -------------------------------------------------------------------------
  // Issue and lookup registers
  // -------------------------------------------------------------------------

  logic        read_valid;
  logic [7:0]  read_bank;
  logic        read_decided;
  logic [2:0]  read_code;
  logic [47:0] read_relocated;
  logic [2:0]  lookup_code;

  always_ff @(posedge clk) begin
    read_bank        <= head_page_bank;
    read_decided     <= head_decided;
    read_code        <= head_code;
    read_relocated   <= head_relocated;
    lookup_bank      <= read_bank;
    lookup_decided   <= read_decided;
    lookup_code      <= read_code;
    lookup_relocated <= read_relocated;
  end

  // Bit 2 is zero in every status decided at stage C, so it is not stored
  assign lookup_status = {lookup_code[2], 1'b0, lookup_code[1:0]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid   <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      read_valid   <= pop;
      lookup_valid <= read_valid;
    end
  end

  // Assertions apply once the core reset has been seen, since state from a
  // random start is unrelated until then.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) reset_seen <= 1'b1;
  end

  no_status_bit2 : assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    !(check_valid && check_status[2]));

endmodule
