// ===========================================================================
// ctu_return_crossbar.sv -- one-hot bank-to-port return crossbar
// ===========================================================================

module ctu_return_crossbar #(
  parameter int PORTS = 4,
  parameter int BANKS = 8,
  parameter int WIDTH = 128
) (
  input  logic [PORTS-1:0][BANKS-1:0] port_select,
  input  logic [BANKS-1:0][WIDTH-1:0] bank_data,
  output logic [PORTS-1:0][WIDTH-1:0] port_data
);

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_data[port] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        port_data[port] |= {WIDTH{port_select[port][bank]}} & bank_data[bank];
      end
    end
  end

endmodule
