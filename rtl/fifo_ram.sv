module fifo_ram (
  input  logic        write_clock,
  input  logic        read_clock,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // shift must never write or read the macro
  logic gated_write_enable;
  logic gated_read_enable;

  assign gated_write_enable = write_enable & ~scan_en;
  assign gated_read_enable = read_enable & ~scan_en;

  fakeregfile_64x64 memory (
    .wclk      (write_clock),
    .wen_in    (gated_write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (gated_read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
