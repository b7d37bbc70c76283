module record_fifo (
  input  logic        write_clock,
  input  logic        write_isolated,
  input  logic        write_clear,
  input  logic        write_valid,
  input  logic [63:0] write_record,
  output logic        write_ready,

  input  logic        read_clock,
  input  logic        read_reset,
  input  logic        read_isolated,
  input  logic        read_clear,
  output logic        read_valid,
  output logic [63:0] read_record,
  output logic [6:0]  read_dropped,

  input  logic        scan_en
);

  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_synced;
  logic       full;
  logic       push;

  logic [6:0] read_pointer;
  logic [6:0] read_gray;
  logic [6:0] write_gray_synced;
  logic [6:0] write_pointer_synced;
  logic       empty;
  logic       read_hold;
  logic       pop;
  logic       clear_seen;
  logic       own_reset;
  logic       own_isolation;

  // write side
  assign full = write_gray == {~read_gray_synced[6:5], read_gray_synced[4:0]};
  assign write_ready = ~full & ~write_isolated & ~write_clear;
  assign push = write_valid & write_ready;
  assign write_pointer_next = write_pointer + 7'd1;

  // the pointers follow the guard's clear, not the local reset, so that the far side never sees them jump
  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end
    else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(7)) read_pointer_sync (
    .clk (write_clock),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // read side
  sync_2ff #(.WIDTH(7)) write_pointer_sync (
    .clk (read_clock),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++)
      write_pointer_synced[bit_index] = ^(write_gray_synced >> bit_index);
  end

  assign empty = read_gray == write_gray_synced;
  assign pop = ~empty & ~read_hold & ~read_isolated & ~read_clear;

  // after a clear, wait until the far pointer is seen back at zero
  always_ff @(posedge read_clock) begin
    if (read_reset | read_clear)
      read_hold <= 1'b1;
    else if (empty)
      read_hold <= 1'b0;
  end

  always_ff @(posedge read_clock)
    clear_seen <= read_clear;

  // a clear that follows a reset of this side, however short, is not counted as a loss of the far side
  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      own_reset <= 1'b1;
      own_isolation <= 1'b0;
    end
    else begin
      if (read_isolated)
        own_isolation <= 1'b1;
      if (own_isolation & ~read_isolated & ~read_clear)
        own_reset <= 1'b0;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end
    else if (pop) begin
      read_pointer <= read_pointer + 7'd1;
      read_gray <= (read_pointer + 7'd1) ^ ((read_pointer + 7'd1) >> 1);
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_reset)
      read_valid <= 1'b0;
    else
      read_valid <= pop;
  end

  // the writer is reset with its side of the guard, so its pointer is final when the clear arrives
  always_ff @(posedge read_clock) begin
    if (read_reset)
      read_dropped <= '0;
    else if (read_clear & ~clear_seen & ~own_reset)
      read_dropped <= write_pointer_synced - read_pointer;
    else
      read_dropped <= '0;
  end

  fifo_ram memory (
    .write_clock   (write_clock),
    .read_clock    (read_clock),
    .scan_en       (scan_en),
    .write_enable  (push),
    .write_address (write_pointer[5:0]),
    .write_data    (write_record),
    .read_enable   (pop),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_record)
  );

endmodule
