module crossing_guard (
  input  logic a_clk,
  input  logic a_reset,
  output logic a_isolated,
  output logic a_clear,
  input  logic b_clk,
  input  logic b_reset,
  output logic b_isolated,
  output logic b_clear
);

  logic a_reset_seen;
  logic a_pending;
  logic a_request;
  logic a_acknowledge;
  logic a_far_request;
  logic a_far_acknowledge;
  logic b_reset_seen;
  logic b_pending;
  logic b_request;
  logic b_acknowledge;
  logic b_far_request;
  logic b_far_acknowledge;

  // side a
  sync_2ff #(.WIDTH(2)) a_sync (
    .clk(a_clk),
    .d({b_request, b_acknowledge}),
    .q({a_far_request, a_far_acknowledge})
  );

  // A reset that comes while the last acknowledge is still high is kept
  // pending until it falls. The acknowledge takes no reset, so that a reset of
  // this side cannot drop an acknowledge that the far side still expects.
  // The request crosses, so it takes the asynchronously asserted reset through
  // a flop of this side. Isolation takes the reset directly, one edge earlier.
  always_ff @(posedge a_clk) begin
    a_reset_seen <= a_reset;
    a_pending <= (a_pending | a_reset_seen) & !a_request & a_far_acknowledge;
    if (a_request) begin
      a_request <= a_reset_seen | !a_far_acknowledge;
    end else begin
      a_request <= (a_reset_seen | a_pending) & !a_far_acknowledge;
    end
    a_acknowledge <= a_far_request;
    a_isolated <= a_reset | a_pending | a_request | a_acknowledge | a_far_acknowledge;
    a_clear <= (a_request & a_far_acknowledge) | a_acknowledge;
  end

  // side b
  sync_2ff #(.WIDTH(2)) b_sync (
    .clk(b_clk),
    .d({a_request, a_acknowledge}),
    .q({b_far_request, b_far_acknowledge})
  );

  always_ff @(posedge b_clk) begin
    b_reset_seen <= b_reset;
    b_pending <= (b_pending | b_reset_seen) & !b_request & b_far_acknowledge;
    if (b_request) begin
      b_request <= b_reset_seen | !b_far_acknowledge;
    end else begin
      b_request <= (b_reset_seen | b_pending) & !b_far_acknowledge;
    end
    b_acknowledge <= b_far_request;
    b_isolated <= b_reset | b_pending | b_request | b_acknowledge | b_far_acknowledge;
    b_clear <= (b_request & b_far_acknowledge) | b_acknowledge;
  end

endmodule
