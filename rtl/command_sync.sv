module command_sync #(
  parameter int PORT_BITS = 3,
  localparam int PORTS = 1 << PORT_BITS
) (
  input  logic                 mclk,
  input  logic                 stop_cmd,
  input  logic                 trace_stop_cmd,
  input  logic                 step_request,
  input  logic [PORT_BITS-1:0] step_port,
  output logic                 step_done,
  output logic                 step_skipped,
  output logic [PORTS-1:0]     stopped,
  input  logic                 clk,
  input  logic                 isolated,
  output logic                 stop,
  output logic                 trace_stop,
  output logic [PORTS-1:0]     port_step_request,
  input  logic [PORTS-1:0]     port_step_done,
  input  logic [PORTS-1:0]     port_step_skipped,
  input  logic [PORTS-1:0]     port_stopped
);

  logic                 request_sync;
  logic                 request_active;
  logic [PORT_BITS-1:0] port_held;
  logic                 done_level;
  logic                 skipped_level;

  // commands into the port clock
  sync_2ff #(.WIDTH(3)) command_in (
    .clk(clk),
    .d({stop_cmd, trace_stop_cmd, step_request}),
    .q({stop, trace_stop, request_sync})
  );

  // the port number is stable while the request is high
  always_ff @(posedge clk) begin
    if (request_sync) begin
      port_held <= step_port;
    end
  end

  // the levels cross, so they follow the guard's isolation, which is registered
  // and includes this domain's reset
  always_ff @(posedge clk) begin
    if (isolated) begin
      request_active <= 1'b0;
      done_level <= 1'b0;
      skipped_level <= 1'b0;
    end else begin
      request_active <= request_sync;
      done_level <= request_active & (|port_step_done);
      skipped_level <= request_active & (|port_step_skipped);
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : port
    assign port_step_request[i] = request_active & (port_held == PORT_BITS'(i));
  end

  // reports back to mclk
  sync_2ff #(.WIDTH(PORTS + 2)) report_out (
    .clk(mclk),
    .d({done_level, skipped_level, port_stopped}),
    .q({step_done, step_skipped, stopped})
  );

endmodule
