// ===========================================================================
// ctu_bank_arbiter.sv -- round-robin bank arbiter, maintenance first
// ===========================================================================

module ctu_bank_arbiter #(
  parameter int PORTS = 4
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             maintenance,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant
);

  logic [PORTS-1:0] last_grant;

  // Search from the port after the last one granted
  always_comb begin
    grant = '0;
    for (int last = 0; last < PORTS; last++) begin
      logic taken;
      taken = 1'b0;
      for (int step = 1; step <= PORTS; step++) begin
        if (last_grant[last] && request[(last + step) % PORTS] && !taken) begin
          grant[(last + step) % PORTS] = 1'b1;
          taken = 1'b1;
        end
      end
    end
    if (maintenance) begin
      grant = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      last_grant <= PORTS'(1) << (PORTS - 1);
    end else if (|grant) begin
      last_grant <= grant;
    end
  end

endmodule
