module register_decoder #(
  parameter int BLOCKS = 1,
  parameter logic [BLOCKS-1:0][15:0] BLOCK_BASE = '0,
  parameter logic [BLOCKS-1:0][15:0] BLOCK_MASK = '0
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        reg_req,
  input  logic [15:0] reg_addr,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic [BLOCKS-1:0]        block_req,
  input  logic [BLOCKS-1:0]        block_ack,
  input  logic [BLOCKS-1:0][31:0]  block_rdata,
  input  logic [BLOCKS-1:0]        block_error
);

  // route
  logic [BLOCKS-1:0] hit;
  logic miss;

  for (genvar i = 0; i < BLOCKS; i++) begin : g_hit
    assign hit[i] = (reg_addr & BLOCK_MASK[i]) == BLOCK_BASE[i];
  end

  always_ff @(posedge clock)
    if (reset) begin
      block_req <= '0;
      miss <= 1'b0;
    end else begin
      block_req <= reg_req ? hit : '0;
      miss <= reg_req & ~(|hit);
    end

  // merge responses
  always_comb begin
    reg_rdata = '0;
    for (int i = 0; i < BLOCKS; i++)
      reg_rdata = reg_rdata | (block_rdata[i] & {32{block_ack[i]}});
  end

  assign reg_ack = miss | (|block_ack);
  assign reg_error = miss | (|(block_ack & block_error));

endmodule
