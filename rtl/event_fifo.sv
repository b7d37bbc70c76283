module event_fifo #(
  parameter int WIDTH = 16
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_isolated,
  input  logic             write_clear,
  input  logic [WIDTH-1:0] write_match,
  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_isolated,
  output logic [WIDTH-1:0] read_match
);

  logic [WIDTH-1:0] entries [4];
  logic [2:0]       write_gray;
  logic [2:0]       write_index;
  logic [2:0]       write_next;
  logic             write;
  logic [2:0]       write_gray_sync;
  logic [2:0]       read_index;
  logic [2:0]       read_gray;
  logic             available;
  logic             take;

  // write side
  assign write_index = {write_gray[2], write_gray[2] ^ write_gray[1], write_gray[2] ^ write_gray[1] ^ write_gray[0]};
  assign write_next = write_index + 3'd1;
  assign write = !write_reset & !write_isolated & (|write_match);

  always_ff @(posedge write_clk) begin
    if (write) begin
      entries[write_index[1:0]] <= write_match;
    end
  end

  // The pointer is cleared only once the reader is isolated, because a pointer
  // that jumps back while the reader still looks would replay old entries.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_gray <= 3'd0;
    end else if (write) begin
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // read side
  sync_2ff #(.WIDTH(3)) pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  // The reader takes one entry per cycle and mclk is faster than both write
  // clocks, so an entry is read before the writer comes round to it again and
  // the writer needs no full flag.
  assign read_gray = read_index ^ (read_index >> 1);
  assign available = write_gray_sync != read_gray;
  assign take = !read_reset & !read_isolated & available;

  always_ff @(posedge read_clk) begin
    if (read_reset || read_isolated) begin
      read_index <= 3'd0;
    end else begin
      read_index <= read_index + {2'd0, available};
    end
  end

  always_ff @(posedge read_clk) begin
    read_match <= take ? entries[read_index[1:0]] : '0;
  end

endmodule
