// ===========================================================================
// ctu_reset_sync.sv -- core reset synchronizer
// ===========================================================================

module ctu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic port_enable
);

  logic sync_stage1_q;
  logic sync_stage2_q;
  logic core_reset_n_q;

  // Asynchronous assertion, synchronous release. These two flops are the
  // only ones with an asynchronous clear and must stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  // Timed copy for the core
  always_ff @(posedge clk) begin
    core_reset_n_q <= sync_stage2_q;
  end

  assign core_rst_n = test_mode ? rst_n : core_reset_n_q;

  // The ports close on the rst_n level itself, a path the constraints bound,
  // and stay closed with the second stage, so a pulse on rst_n between two
  // edges closes them until the core reset has acted. They open two edges
  // after release, when the core is held in reset by then.
  assign port_enable = sync_stage2_q & rst_n;

endmodule
