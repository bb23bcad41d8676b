// ===========================================================================
// ctu_bank_crossbar.sv -- bank arbiters and port-to-bank crossbar
// ===========================================================================

module ctu_bank_crossbar #(
  parameter int PORTS = 4,
  parameter int BANKS = 8,
  parameter int WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic [PORTS-1:0][BANKS-1:0] port_request,
  input  logic [PORTS-1:0][WIDTH-1:0] port_payload,
  output logic [PORTS-1:0]            port_issued,
  input  logic [BANKS-1:0]            maint_we,
  input  logic [WIDTH-1:0]            maint_payload,
  output logic [BANKS-1:0]            bank_enable,
  output logic [BANKS-1:0]            bank_write,
  output logic [BANKS-1:0][WIDTH-1:0] bank_payload
);

  logic [BANKS-1:0][PORTS-1:0] grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [PORTS-1:0] request;

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign request[port] = port_request[port][bank];
    end

    ctu_bank_arbiter #(
      .PORTS (PORTS)
    ) u_arbiter (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .maintenance (maint_we[bank]),
      .request     (request),
      .grant       (grant[bank])
    );

    // A requested bank is always read, so the enable skips the arbiter
    assign bank_enable[bank] = maint_we[bank] | (|request);
    assign bank_write[bank]  = maint_we[bank];

    always_comb begin
      bank_payload[bank] = {WIDTH{maint_we[bank]}} & maint_payload;
      for (int port = 0; port < PORTS; port++) begin
        bank_payload[bank] |= {WIDTH{grant[bank][port]}} & port_payload[port];
      end
    end
  end

  // Grant back to each port
  always_comb begin
    port_issued = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      port_issued |= grant[bank];
    end
  end

endmodule
