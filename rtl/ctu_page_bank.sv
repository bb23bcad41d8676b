// ===========================================================================
// ctu_page_bank.sv -- page-cache bank with four-way compare
// ===========================================================================

module ctu_page_bank (
  input  logic         clk,
  input  logic         bank_enable,
  input  logic         bank_write,
  input  logic [28:0]  bank_payload,
  input  logic [255:0] write_data,
  output logic         result_parity_error,
  output logic         result_multiple_hit,
  output logic         result_hit,
  output logic [35:0]  result_ppn
);

  // -------------------------------------------------------------------------
  // Bank and tag register
  // -------------------------------------------------------------------------

  logic [255:0] row;
  logic [22:0]  lookup_tag;

  ctu_sram_page u_sram_page (
    .clk          (clk),
    .chip_enable  (bank_enable),
    .write_enable (bank_write),
    .address      (bank_payload[5:0]),
    .write_data   (write_data),
    .read_data    (row)
  );

  always_ff @(posedge clk) begin
    lookup_tag <= bank_payload[28:6];
  end

  // -------------------------------------------------------------------------
  // Four-way compare
  // -------------------------------------------------------------------------

  logic [3:0]  way_valid;
  logic [3:0]  way_match;
  logic [3:0]  way_odd;
  logic [35:0] hit_ppn;

  always_comb begin
    hit_ppn = '0;
    for (int way = 0; way < 4; way++) begin
      way_valid[way] = row[64*way];
      way_match[way] = row[64*way] & (row[64*way+1 +: 23] == lookup_tag);
      way_odd[way]   = ^row[64*way +: 64];
      hit_ppn       |= {36{way_match[way]}} & row[64*way+24 +: 36];
    end
  end

  // -------------------------------------------------------------------------
  // Result register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    result_parity_error <= |(way_valid & way_odd);
    result_multiple_hit <= (way_match[0] & (way_match[1] | way_match[2] | way_match[3]))
                         | (way_match[1] & (way_match[2] | way_match[3]))
                         | (way_match[2] & way_match[3]);
    result_hit          <= |way_match;
    result_ppn          <= hit_ppn;
  end

endmodule
