module trigger_sequencer #(
  parameter int COMPARATORS = 2
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 arm,
  input  logic                                 disarm,
  input  logic [3:0][16*COMPARATORS-1:0]       mask,
  input  logic [3:0][15:0]                     target,
  input  logic [3:0][1:0]                      action,
  input  logic [16*COMPARATORS-1:0]            match,
  output logic [1:0]                           state,
  output logic                                 armed,
  output logic                                 fired,
  output logic [15:0]                          count,
  output logic                                 stop_request,
  output logic                                 trace_stop_request
);

  localparam logic [1:0] ACTION_STOP = 2'd1;
  localparam logic [1:0] ACTION_TRACE_STOP = 2'd2;

  logic [16*COMPARATORS-1:0] current_mask;
  logic [15:0] hit;
  logic [4:0]  occurrences;
  logic [15:0] remaining;
  logic        enough;
  logic        fire;
  logic        advance;
  logic [1:0]  next_state;
  logic [15:0] first_target;
  logic [15:0] next_target;

  // The mask of the state is registered a cycle ahead, which takes the state
  // decode off the path from the events to the decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      current_mask <= '0;
    end else if (arm) begin
      current_mask <= mask[0];
    end else if (advance) begin
      current_mask <= mask[next_state];
    end else begin
      current_mask <= mask[state];
    end
  end

  // ports that match the current state's mask
  for (genvar p = 0; p < 16; p++) begin : port
    assign hit[p] = |(match[p*COMPARATORS +: COMPARATORS] & current_mask[p*COMPARATORS +: COMPARATORS]);
  end

  always_comb begin
    occurrences = 5'd0;
    for (int p = 0; p < 16; p++) begin
      occurrences = occurrences + {4'd0, hit[p]};
    end
  end

  // The count still needed is kept instead of compared with the target, so
  // the decision waits only on a 5-bit comparison. A target of 0 counts as 1.
  assign enough = (remaining[15:5] == 11'd0) && (occurrences >= remaining[4:0]);
  // an ARM in the firing cycle wins and the action is not taken
  assign fire = armed & !fired & enough & !arm;
  assign stop_request = fire && action[state] == ACTION_STOP;
  assign trace_stop_request = fire && action[state] == ACTION_TRACE_STOP;
  assign advance = fire & !stop_request & !trace_stop_request;

  assign next_state = state + 2'd1;
  assign first_target = (target[0] == 16'd0) ? 16'd1 : target[0];
  assign next_target = (target[next_state] == 16'd0) ? 16'd1 : target[next_state];

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= 2'd0;
      armed <= 1'b0;
      fired <= 1'b0;
    end else if (arm) begin
      state <= 2'd0;
      armed <= 1'b1;
      fired <= 1'b0;
    end else begin
      if (disarm) begin
        armed <= 1'b0;
      end
      if (fire) begin
        if (advance) begin
          state <= next_state;
        end else begin
          fired <= 1'b1;
        end
      end
    end
  end

  // The counts change only while armed and not yet fired. The gate takes that from
  // the flops, since the fire decision is late.
  logic count_enable;
  logic count_clock;

  assign count_enable = reset | arm | (armed & !fired);

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      count <= 16'd0;
      remaining <= 16'd1;
    end else if (arm) begin
      count <= 16'd0;
      remaining <= first_target;
    end else if (fire) begin
      count <= 16'd0;
      if (advance) begin
        remaining <= next_target;
      end
    end else if (armed && !fired) begin
      count <= count + {11'd0, occurrences};
      remaining <= remaining - {11'd0, occurrences};
    end
  end

endmodule
