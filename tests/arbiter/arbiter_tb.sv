// ===========================================================================
// arbiter_tb.sv -- every grant of the bank arbiter against a round-robin model
// ===========================================================================
// Sign-off's mutant run on the 2.0 RTL leaves mutant 22 alive: one term of
// the arbiter's search ('last_grant[last] && request[(last + step) % PORTS]')
// stuck at 0 in one bank's arbiter, which only reorders grants, and the
// bench checks results, not the order of grants. This bench sets each last
// grant in turn, applies every request vector, and compares the grant with
// the model (the first requesting port after the last one granted, none
// under maintenance), and then the last grant that the edge keeps. Any one
// term stuck at 0 changes a grant here. It exits with $error on a mismatch.

`timescale 1ns / 1ps

module arbiter_tb;

  localparam int PORTS = 4;

  logic             clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             maintenance = 1'b0;
  logic [PORTS-1:0] request = '0;
  logic [PORTS-1:0] grant;
  int               checks = 0;
  int               errors = 0;

  ctu_bank_arbiter #(.PORTS(PORTS)) dut (.*);

  function automatic logic [PORTS-1:0] model(int last, logic [PORTS-1:0] requests);
    for (int step = 1; step <= PORTS; step++) begin
      if (requests[(last + step) % PORTS]) return PORTS'(1) << ((last + step) % PORTS);
    end
    return '0;
  endfunction

  task automatic edge_of_clock();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  task automatic expect_grant(logic [PORTS-1:0] expected, string what);
    #1;
    checks++;
    if (grant !== expected) begin
      errors++;
      $error("%s: request %b, grant %b, expected %b", what, request, grant, expected);
    end
  endtask

  initial begin
    // The reset leaves the last grant at the top port
    edge_of_clock();
    core_rst_n = 1'b1;
    for (int r = 0; r < (1 << PORTS); r++) begin
      request = PORTS'(r);
      expect_grant(model(PORTS - 1, request), "after reset");
    end

    for (int last = 0; last < PORTS; last++) begin
      for (int r = 0; r < (1 << PORTS); r++) begin
        // A lone request makes its port the last one granted
        request = PORTS'(1) << last;
        expect_grant(request, $sformatf("lone request of port %0d", last));
        edge_of_clock();
        request = PORTS'(r);
        expect_grant(model(last, request), $sformatf("last grant %0d", last));
        maintenance = 1'b1;
        expect_grant('0, "maintenance");
        maintenance = 1'b0;
        // No grant keeps the last grant; a grant becomes it
        edge_of_clock();
        request = '1;
        expect_grant(model(r == 0 ? last : $clog2(model(last, PORTS'(r))), request),
                     $sformatf("after the edge, last grant %0d, request %b", last, PORTS'(r)));
      end
    end

    $display("arbiter: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $error("ARBITER TEST FAIL");
    else $display("ARBITER TEST PASS");
    $finish;
  end

endmodule
