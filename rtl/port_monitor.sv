module port_monitor #(
  parameter int COMPARATORS = 2
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        pin_valid,
  input  logic                        pin_ready,
  input  logic [63:0]                 pin_header,
  input  logic                        stall,
  input  logic                        monitor_enable,
  input  logic                        trace_enable,
  input  logic                        count_clear,
  input  logic                        count_write,
  input  logic [31:0]                 count_data,
  input  logic [2:0]                  record_select,
  input  logic [COMPARATORS-1:0][2:0]  cmp_select,
  input  logic [COMPARATORS-1:0][31:0] cmp_mask,
  input  logic [COMPARATORS-1:0][31:0] cmp_value,
  output logic                        handshake,
  output logic [31:0]                 count,
  output logic                        saturated,
  output logic [COMPARATORS-1:0]      event_match,
  output logic                        record_valid,
  output logic [COMPARATORS-1:0]      record_match,
  output logic [31:0]                 record_field
);

  logic                   valid_tap;
  logic                   ready_tap;
  logic [63:0]            header_tap;
  logic                   blocked_tap;
  logic [COMPARATORS-1:0] equal;
  logic [COMPARATORS-1:0] match;
  logic [31:0]            field;

  // tap stage, straight from the pins
  always_ff @(posedge clk) begin
    valid_tap <= pin_valid;
    ready_tap <= pin_ready;
    header_tap <= pin_header;
  end

  // a cycle spent stalled or in reset is never a handshake
  always_ff @(posedge clk) begin
    blocked_tap <= reset | stall;
  end

  assign handshake = valid_tap & ready_tap & !blocked_tap;

  // handshake count, which stops at all ones; a handshake that finds it there sets saturated
  // A reset or a count clear comes first, then a write, then the handshake.
  logic count_full;
  logic count_enable;
  logic count_clock;

  assign count_full = &count;
  assign count_enable = reset | count_clear | count_write | handshake;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset || count_clear) begin
      count <= 32'd0;
    end else if (count_write) begin
      count <= count_data;
    end else if (handshake && !count_full) begin
      count <= count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || count_clear || count_write) begin
      saturated <= 1'b0;
    end else if (handshake && count_full) begin
      saturated <= 1'b1;
    end
  end

  // compare stage
  for (genvar k = 0; k < COMPARATORS; k++) begin : comparator
    field_comparator unit (
      .header(header_tap),
      .count(count),
      .select(cmp_select[k]),
      .mask(cmp_mask[k]),
      .value(cmp_value[k]),
      .equal(equal[k])
    );
  end

  assign match = equal & {COMPARATORS{monitor_enable & handshake}};

  always_comb begin
    case (record_select)
      3'd1: field = header_tap[39:8];
      3'd2: field = header_tap[47:16];
      3'd3: field = header_tap[55:24];
      3'd4: field = header_tap[63:32];
      3'd5: field = count;
      default: field = header_tap[31:0];
    endcase
  end

  // event stage
  // The event vector is written whole into the event FIFO, so its bits take the
  // reset only through blocked_tap, and all of them see one decision.
  always_ff @(posedge clk) begin
    event_match <= match;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= trace_enable & (|match);
    end
  end

  // The field is read only with record_valid, which follows a handshake, so it loads only then.
  logic field_enable;
  logic field_clock;

`ifdef RECORD_FIELD_EVERY_CYCLE
  assign field_enable = 1'b1;
`else
  assign field_enable = handshake;
`endif

  clock_gate u_field_gate (
    .clk       (clk),
    .enable    (field_enable),
    .scan_en   (scan_en),
    .gated_clk (field_clock)
  );

  always_ff @(posedge field_clock) begin
    record_field <= field;
  end

  assign record_match = event_match;

endmodule
