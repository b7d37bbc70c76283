module event_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 6
) (
  input  logic             write_clk,
  input  logic             write_isolated,
  input  logic             write_clear,
  input  logic [WIDTH-1:0] write_match,
  input  logic             read_clk,
  input  logic             read_isolated,
  input  logic             read_clear,
  output logic [WIDTH-1:0] read_match
);

  // The pointers are Johnson counters of DEPTH bits. Their 2 x DEPTH states
  // differ in one bit from step to step, so they cross like Gray pointers, the
  // bit that the next step changes is the one-hot slot, and a pointer DEPTH
  // steps ahead of another is its inverse.
  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] write_next;
  logic [DEPTH-1:0] read_pointer_synced;
  logic             full;
  logic             write;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] read_next;
  logic [DEPTH-1:0] write_pointer_synced;
  logic             take;
  logic [WIDTH-1:0] read_entry;

  // write side
  // Every term of the write decision comes from a flop of the write clock, so
  // the pointer and the entry always take the same decision. A vector that
  // finds the FIFO full is dropped, which happens only while mclk is stopped.
  sync_2ff #(.WIDTH(DEPTH)) read_pointer_sync (
    .clk(write_clk),
    .d(read_pointer),
    .q(read_pointer_synced)
  );

  assign write_next = {write_pointer[DEPTH-2:0], ~write_pointer[DEPTH-1]};
  assign full = write_pointer == ~read_pointer_synced;
  assign write = !write_isolated & !full & (|write_match);

  always_ff @(posedge write_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (write & (write_pointer[slot] ^ write_next[slot])) begin
        entries[slot] <= write_match;
      end
    end
  end

  // both pointers follow the guard's clear, so neither side sees the other jump back
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_next;
    end
  end

  // read side
  sync_2ff #(.WIDTH(DEPTH)) pointer_sync (
    .clk(read_clk),
    .d(write_pointer),
    .q(write_pointer_synced)
  );

  assign read_next = {read_pointer[DEPTH-2:0], ~read_pointer[DEPTH-1]};
  assign take = !read_isolated & (write_pointer_synced != read_pointer);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
    end else if (take) begin
      read_pointer <= read_next;
    end
  end

  always_comb begin
    read_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_entry |= entries[slot] & {WIDTH{read_pointer[slot] ^ read_next[slot]}};
    end
  end

  always_ff @(posedge read_clk) begin
    read_match <= take ? read_entry : '0;
  end

endmodule
