module field_comparator (
  input  logic [63:0] header,
  input  logic [31:0] count,
  input  logic [2:0]  select,
  input  logic [31:0] mask,
  input  logic [31:0] value,
  output logic        equal
);

  logic [31:0] field;

  always_comb begin
    case (select)
      3'd1: field = header[39:8];
      3'd2: field = header[47:16];
      3'd3: field = header[55:24];
      3'd4: field = header[63:32];
      3'd5: field = count;
      default: field = header[31:0];
    endcase
  end

  assign equal = ((field ^ value) & mask) == 32'd0;

endmodule
