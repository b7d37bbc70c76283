module port_registers #(
  parameter int COMPARATORS = hawea_dbg_pkg::COMPARATORS
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        monitor_enable,
  output logic        stop_enable,
  output logic        trace_enable,
  output logic        count_clear,
  output logic        count_write,
  output logic [2:0]  record_select,
  output logic [COMPARATORS-1:0][2:0]  cmp_select,
  output logic [COMPARATORS-1:0][31:0] cmp_mask,
  output logic [COMPARATORS-1:0][31:0] cmp_value,

  input  logic [31:0] count,
  input  logic        stall,
  input  logic        stopped,
  input  logic        saturated
);

  // offsets
  logic [7:0] offset;
  logic control_hit;
  logic count_hit;
  logic status_hit;
  logic record_hit;
  logic [COMPARATORS-1:0] select_hit;
  logic [COMPARATORS-1:0] mask_hit;
  logic [COMPARATORS-1:0] value_hit;
  logic mapped;
  logic write_strobe;

  assign offset = reg_addr;
  assign control_hit = offset == 8'h00;
  assign count_hit = offset == 8'h04;
  assign status_hit = offset == 8'h08;
  assign record_hit = offset == 8'h0C;

  for (genvar k = 0; k < COMPARATORS; k++) begin : g_hit
    assign select_hit[k] = offset == 8'(16 * k + 16);
    assign mask_hit[k] = offset == 8'(16 * k + 20);
    assign value_hit[k] = offset == 8'(16 * k + 24);
  end

  assign mapped = control_hit | count_hit | status_hit | record_hit
                | (|select_hit) | (|mask_hit) | (|value_hit);
  assign write_strobe = reg_req & reg_write;

  // configuration clock
  logic config_enable;
  logic config_clock;

  assign config_enable = write_strobe | reset;

  clock_gate u_config_gate (
    .clk       (clock),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  // configuration registers
  always_ff @(posedge config_clock)
    if (reset) begin
      monitor_enable <= 1'b0;
      stop_enable <= 1'b0;
      trace_enable <= 1'b0;
      record_select <= '0;
    end else begin
      if (write_strobe & control_hit) begin
        monitor_enable <= reg_wdata[0];
        stop_enable <= reg_wdata[1];
        trace_enable <= reg_wdata[2];
      end
      if (write_strobe & record_hit)
        record_select <= reg_wdata[2:0];
    end

  always_ff @(posedge config_clock)
    for (int k = 0; k < COMPARATORS; k++)
      if (reset) begin
        cmp_select[k] <= '0;
        cmp_mask[k] <= '0;
        cmp_value[k] <= '0;
      end else begin
        if (write_strobe & select_hit[k])
          cmp_select[k] <= reg_wdata[2:0];
        if (write_strobe & mask_hit[k])
          cmp_mask[k] <= reg_wdata;
        if (write_strobe & value_hit[k])
          cmp_value[k] <= reg_wdata;
      end

  // count clear pulse on the free clock
  always_ff @(posedge clock)
    if (reset)
      count_clear <= 1'b0;
    else
      count_clear <= write_strobe & control_hit & reg_wdata[3];

  // count load, in the cycle of the write as the configuration registers take theirs
  assign count_write = write_strobe & count_hit;

  // read back
  always_comb begin
    reg_rdata = '0;
    if (control_hit)
      reg_rdata[2:0] = {trace_enable, stop_enable, monitor_enable};
    if (count_hit)
      reg_rdata = count;
    if (status_hit)
      reg_rdata[2:0] = {saturated, stopped, stall};
    if (record_hit)
      reg_rdata[2:0] = record_select;
    for (int k = 0; k < COMPARATORS; k++) begin
      if (select_hit[k])
        reg_rdata[2:0] = cmp_select[k];
      if (mask_hit[k])
        reg_rdata = cmp_mask[k];
      if (value_hit[k])
        reg_rdata = cmp_value[k];
    end
  end

  assign reg_ack = reg_req;
  assign reg_error = ~mapped;

endmodule
