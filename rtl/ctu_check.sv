// ===========================================================================
// ctu_check.sv -- descriptor check and relocation
// ===========================================================================

module ctu_check (
  input  logic         clk,
  input  logic         core_rst_n,

  // Issue register and descriptor row
  input  logic         issue_valid,
  input  logic [47:0]  issue_offset,
  input  logic [15:0]  issue_length,
  input  logic         issue_length_zero,
  input  logic [2:0]   issue_op,
  input  logic [127:0] descriptor_row,

  // To the stage-2 queue
  output logic         result_valid,
  output logic [47:0]  result_relocated,
  output logic [7:0]   result_page_bank,
  output logic         result_decided,
  output logic [3:0]   result_status
);

  // -------------------------------------------------------------------------
  // Check register
  // -------------------------------------------------------------------------

  logic         check_valid;
  logic [127:0] check_row;
  logic [47:0]  check_offset;
  logic [15:0]  check_length;
  logic         check_length_zero;
  logic [2:0]   check_op;

  always_ff @(posedge clk) begin
    check_row         <= descriptor_row;
    check_offset      <= issue_offset;
    check_length      <= issue_length;
    check_length_zero <= issue_length_zero;
    check_op          <= issue_op;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= issue_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  logic [47:0] base;
  logic [47:0] limit;
  logic [7:0]  permission;
  logic [47:0] length;
  logic [48:0] relocated_sum;
  logic        low_carry;
  logic [47:0] bound_sum_bits;
  logic [47:0] bound_carry_bits;
  logic [1:0]  bound_high;
  logic [17:0] page_sum_first;
  logic [17:0] page_carry_first;
  logic [17:0] page_length;
  logic [17:0] page_sum_bits;
  logic [16:0] page_carry_bits;
  logic [1:0]  page_high;
  logic        parity_fault;
  logic        invalid_fault;
  logic        permission_fault;
  logic        limit_fault;
  logic        bounds_fault;
  logic        crossing_fault;

  assign base       = check_row[47:0];
  assign limit      = check_row[95:48];
  assign permission = check_row[103:96];
  assign length     = {32'd0, check_length};

  assign parity_fault     = ^check_row;
  assign invalid_fault    = ~check_row[120];
  assign permission_fault = ~permission[check_op];

  // Base add
  assign relocated_sum = {1'b0, base} + {1'b0, check_offset};
  assign low_carry     = 1'(({1'b0, base[15:0]} + {1'b0, check_offset[15:0]}) >> 16);

  // Bounds, with the effective length E = length + zero flag. The test
  // offset + E > limit is the carry out of offset + length + ~limit + flag,
  // one carry-save row ahead of a single carry chain beside the base add.
  assign bound_sum_bits   = check_offset ^ length ^ ~limit;
  assign bound_carry_bits = (check_offset & length)
                          | (check_offset & ~limit)
                          | (length & ~limit);
  assign bound_high       = 2'(({2'b00, bound_sum_bits}
                               + {1'b0, bound_carry_bits, check_length_zero}) >> 48);
  assign limit_fault      = |bound_high;
  assign bounds_fault     = limit_fault | relocated_sum[48];

  // Page crossing, T = base + offset + E - 1 over the low 16 bits. It
  // crosses at T >= 0x10000, or at T >= 0x20000 where the base add carried
  // out of R[15:0]. The -1 enters as an all-ones row.
  assign page_sum_first   = {2'b11, ~(base[15:0] ^ check_offset[15:0])};
  assign page_carry_first = {1'b0, base[15:0] | check_offset[15:0], 1'b0};
  assign page_length      = {2'b00, check_length};
  assign page_sum_bits    = page_sum_first ^ page_carry_first ^ page_length;
  assign page_carry_bits  = 17'((page_sum_first & page_carry_first)
                              | (page_sum_first & page_length)
                              | (page_carry_first & page_length));
  assign page_high        = 2'((page_sum_bits
                               + {page_carry_bits, check_length_zero}) >> 16);
  assign crossing_fault   = low_carry ? page_high[1] : |page_high;

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  always_comb begin
    if (parity_fault) begin
      result_status = 4'h8;
    end else if (invalid_fault) begin
      result_status = 4'h9;
    end else if (permission_fault) begin
      result_status = 4'hA;
    end else if (bounds_fault) begin
      result_status = 4'hB;
    end else begin
      result_status = 4'h2;
    end
  end

  assign result_decided   = parity_fault | invalid_fault | permission_fault
                          | bounds_fault | crossing_fault;
  assign result_valid     = check_valid;
  assign result_relocated = relocated_sum[47:0];
  assign result_page_bank = {8{~result_decided}} & (8'(1) << relocated_sum[18:16]);

endmodule
