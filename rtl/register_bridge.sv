module register_bridge (
  input  logic        near_clock,
  input  logic        near_reset,
  input  logic        near_isolated,

  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,

  input  logic        far_clock,
  input  logic        far_reset,
  input  logic        far_isolated,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        far_request;
  logic        far_taken;
  logic        far_active;
  logic        far_acknowledge;
  logic        issue;
  logic [31:0] far_read_data;
  logic        far_error;

  // near side
  // write, address and write_data come from holding flops of the slave, which
  // stay unchanged from request until acknowledge.
  logic near_request;
  logic pending;
  logic refused;
  logic near_acknowledge;
  logic start;
  logic fail;

  assign start = (request | pending) & ~near_isolated & ~near_request & ~near_acknowledge;
  assign fail = (request | pending | near_request) & near_isolated;

  always_ff @(posedge near_clock)
    if (near_reset) begin
      pending <= 1'b0;
      near_request <= 1'b0;
      refused <= 1'b0;
    end else begin
      pending <= (request | pending) & ~start & ~fail;
      near_request <= (start | (near_request & ~near_acknowledge)) & ~fail;
      refused <= fail;
    end

  sync_2ff u_acknowledge_sync (
    .clk (near_clock),
    .d   (far_acknowledge),
    .q   (near_acknowledge)
  );

  assign acknowledge = (near_request & near_acknowledge & ~near_isolated) | refused;
  assign error = refused | far_error;
  assign read_data = far_read_data;

  // far side
  sync_2ff u_request_sync (
    .clk (far_clock),
    .d   (near_request),
    .q   (far_request)
  );

  assign issue = far_request & ~far_taken & ~far_active & ~far_isolated;

  always_ff @(posedge far_clock)
    if (far_reset) begin
      far_taken <= 1'b0;
      far_active <= 1'b0;
      far_acknowledge <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      far_taken <= issue | (far_taken & far_request);
      far_active <= issue | (far_active & ~reg_ack);
      far_acknowledge <= ((far_active & reg_ack) | (far_acknowledge & far_request)) & ~far_isolated;
      reg_req <= issue;
    end

  // holding registers
  always_ff @(posedge far_clock)
    if (issue) begin
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= write_data;
    end

  always_ff @(posedge far_clock)
    if (far_active & reg_ack) begin
      far_read_data <= reg_rdata;
      far_error <= reg_error;
    end

endmodule
