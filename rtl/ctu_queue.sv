// ===========================================================================
// ctu_queue.sv -- in-order queue with a registered head
// ===========================================================================

module ctu_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head register holds the oldest request and the entries hold the
  // rest, so the head leaves a register at the start of its cycle.
  localparam int ENTRIES = DEPTH - 1;

  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0]            write_pointer;
  logic [ENTRIES-1:0]            read_pointer;
  logic [ENTRIES-1:0][WIDTH-1:0] entry_data;
  logic [WIDTH-1:0]              oldest_data;
  logic [WIDTH-1:0]              head_next;
  logic                          behind_empty;
  logic                          push_to_head;
  logic                          push_to_entry;
  logic                          refill;
  logic                          head_load;
  logic                          head_clk;

  // Queue control
  assign behind_empty  = ~|entry_valid;
  assign push_to_head  = push & behind_empty & (~head_valid | pop);
  assign push_to_entry = push & ~push_to_head;
  assign refill        = pop & ~behind_empty;
  assign head_load     = push_to_head | refill;

  // -------------------------------------------------------------------------
  // Waiting entries
  // -------------------------------------------------------------------------

  always_comb begin
    oldest_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_data |= {WIDTH{read_pointer[entry]}} & entry_data[entry];
    end
  end

  // A push is written at the write pointer also when it goes straight to the
  // head, so that the entry gates do not wait for the late pop. The pointer
  // then stays, and the slot accounting keeps that entry free for a push.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    ctu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid   <= '0;
      write_pointer <= ENTRIES'(1);
      read_pointer  <= ENTRIES'(1);
    end else begin
      entry_valid <= (entry_valid & ~({ENTRIES{refill}} & read_pointer))
                   | ({ENTRIES{push_to_entry}} & write_pointer);
      if (push_to_entry) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (refill) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Head register
  // -------------------------------------------------------------------------

  assign head_next = behind_empty ? push_data : oldest_data;

  ctu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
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
    !(push && |(entry_valid & write_pointer)));

  no_empty_pop : assert property (@(posedge clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    !(pop && !head_valid));

endmodule
