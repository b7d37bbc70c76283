module record_field_check (
  input logic        clk,
  input logic [31:0] field,
  input logic        record_valid,
  input logic [31:0] record_field
);

  // the ungated RTL loads the field every cycle
  logic [31:0] shadow;

  always_ff @(posedge clk) begin
    shadow <= field;
  end

  // the compressor reads the field only with record_valid
  field_matches: assert property (@(posedge clk) record_valid |-> record_field == shadow)
    else $error("record_field %h in %m, the ungated RTL holds %h", record_field, shadow);

endmodule

bind port_monitor record_field_check u_record_field_check (
  .clk          (clk),
  .field        (field),
  .record_valid (record_valid),
  .record_field (record_field)
);
