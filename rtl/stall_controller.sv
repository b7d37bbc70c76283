module stall_controller (
  input  logic clk,
  input  logic reset,
  input  logic reset_registered,
  input  logic stop,
  input  logic stop_enable,
  input  logic step_request,
  input  logic pin_valid,
  input  logic pin_ready,
  input  logic handshake,
  output logic stall,
  output logic stopped,
  output logic step_done,
  output logic step_skipped
);

  logic releasing;
  logic release_first;
  logic stop_active;
  logic step_new;
  logic release_start;
  logic release_skip;
  logic window;
  logic hold;

  assign stop_active = stop & stop_enable;
  assign step_new = step_request & !releasing & !step_done & !step_skipped;
  assign release_start = step_new & stop_enable;
  assign release_skip = step_new & !stop_enable;

  // During a release the stall flop takes valid and ready straight from the
  // pins, so that it rises at the edge that ends the released handshake.
  assign window = !reset & stop_active & releasing & !stall;
  assign hold = !reset & stop_active & (releasing ? stall : !release_start);

  always_ff @(posedge clk) begin
    stall <= (window & pin_valid & pin_ready) | hold;
  end

  // A port that runs when the release opens (stop already dropped) can show a
  // handshake sampled before the request in the first cycle, which is ignored.
  always_ff @(posedge clk) begin
    if (reset) begin
      releasing <= 1'b0;
      release_first <= 1'b0;
      step_done <= 1'b0;
      step_skipped <= 1'b0;
    end else begin
      releasing <= step_request & (release_start | (releasing & (release_first | !handshake)));
      release_first <= release_start;
      step_done <= step_request & (step_done | (releasing & !release_first & handshake));
      step_skipped <= step_request & (step_skipped | release_skip);
    end
  end

  // the report crosses into mclk, so it takes the reset through a flop
  always_ff @(posedge clk) begin
    stopped <= !reset_registered & stop & (stall | !stop_enable);
  end

endmodule
