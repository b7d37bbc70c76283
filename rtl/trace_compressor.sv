module trace_compressor #(
  parameter int COMPRESSOR = 0,
  parameter int COMPARATORS = hawea_dbg_pkg::COMPARATORS
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic [3:0]                  record_valid,
  input  logic [3:0][COMPARATORS-1:0] record_match,
  input  logic [3:0][31:0]            record_field,
  input  logic [3:0]                  stopped,
  input  logic                        stop,
  input  logic                        trace_stop,

  output logic                        record_out_valid,
  output logic [63:0]                 record_out,
  input  logic                        record_out_ready,

  input  logic                        reg_req,
  input  logic                        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  output logic                        reg_error
);

  // a queued match waits a few tens of cycles at most, so the low byte of the time identifies it
  localparam int STAMP_WIDTH = 8;
  localparam int DELTA_WIDTH = 22;
  localparam int STOPPED_DELAY = 2;

  localparam logic [1:0] GROUP = COMPRESSOR[1:0];

  logic [31:0] now;

  logic [3:0][3:0][COMPARATORS-1:0] queue_match;
  logic [3:0][3:0][31:0]            queue_field;
  logic [3:0][3:0][STAMP_WIDTH-1:0] queue_stamp;
  logic [3:0][1:0]                  queue_head;
  logic [3:0][1:0]                  queue_tail;
  logic [3:0][2:0]                  queue_count;
  logic [3:0]                       queue_full;
  logic [3:0]                       queue_busy;
  logic [3:0]                       push;
  logic [3:0]                       pop;

  logic [1:0]                       turn;
  logic [1:0]                       selected_port;
  logic                             selected_valid;
  logic [STAMP_WIDTH-1:0]           selected_stamp;
  logic [STAMP_WIDTH-1:0]           selected_age;

  logic                             pending_valid;
  logic [1:0]                       pending_port;
  logic [COMPARATORS-1:0]           pending_match;
  logic [31:0]                      pending_field;
  logic [STAMP_WIDTH-1:0]           pending_age;
  logic [STAMP_WIDTH-1:0]           age_base;
  logic [31:0]                      pending_gap;
  logic                             load_pending;

  logic [STOPPED_DELAY-1:0][3:0]    stopped_history;
  logic                             stopped_steady;
  logic                             stop_request;
  logic                             markers_enabled;
  logic                             stop_sent;
  logic                             drained_sent;
  logic                             stop_due;
  logic                             drained_due;
  logic                             marker_due;
  logic                             timestamp_sent;

  logic [31:0]                      since_last;
  logic [31:0]                      since_last_base;
  logic [31:0]                      candidate_time;
  logic [31:0]                      gap;
  logic                             gap_too_long;
  logic                             emit;
  logic                             emit_timestamp;
  logic                             emit_stop;
  logic                             emit_drained;
  logic                             emit_match;
  logic [1:0]                       emit_type;
  logic [1:0]                       emit_port;
  logic [3:0]                       emit_match_vector;
  logic [DELTA_WIDTH-1:0]           emit_delta;
  logic [31:0]                      emit_low;

  logic [31:0]                      lost;
  logic                             reopening;
  logic [2:0]                       lost_increment;
  logic [2:0]                       lost_step;
  logic                             lost_clear_step;
  logic                             lost_clear;
  logic                             select_lost;
  logic                             select_status;

  // free-running time
  always_ff @(posedge clock) begin
    if (reset)
      now <= '0;
    else
      now <= now + 32'd1;
  end

  // port queues
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      queue_full[port] = queue_count[port] == 3'd4;
      queue_busy[port] = queue_count[port] != 3'd0;
      push[port] = record_valid[port] & ~queue_full[port];
    end
  end

  // Each queue entry has a clock gate. Its enable leaves out the full flag, which
  // rests on the queue count, so the entry keeps its load condition as well.
  for (genvar port = 0; port < 4; port++) begin : g_queue
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic entry_enable;
      logic entry_clock;

      assign entry_enable = record_valid[port] & (queue_tail[port] == entry);

      clock_gate u_entry_gate (
        .clk       (clock),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (push[port] & (queue_tail[port] == entry)) begin
          queue_match[port][entry] <= record_match[port];
          queue_field[port][entry] <= record_field[port];
          queue_stamp[port][entry] <= now[STAMP_WIDTH-1:0];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int port = 0; port < 4; port++) begin
      if (reset) begin
        queue_head[port] <= '0;
        queue_tail[port] <= '0;
        queue_count[port] <= '0;
      end
      else begin
        if (push[port])
          queue_tail[port] <= queue_tail[port] + 2'd1;
        if (pop[port])
          queue_head[port] <= queue_head[port] + 2'd1;
        queue_count[port] <= queue_count[port] + {2'd0, push[port]} - {2'd0, pop[port]};
      end
    end
  end

  // round robin, starting after the port served last
  always_comb begin
    selected_valid = 1'b0;
    selected_port = turn;
    for (int offset = 3; offset >= 0; offset--) begin
      if (queue_busy[turn + offset[1:0]]) begin
        selected_valid = 1'b1;
        selected_port = turn + offset[1:0];
      end
    end
  end

  assign load_pending = selected_valid & (~pending_valid | emit_match);

  always_comb begin
    for (int port = 0; port < 4; port++)
      pop[port] = load_pending & (selected_port == port[1:0]);
  end

  always_ff @(posedge clock) begin
    if (reset)
      turn <= '0;
    else if (load_pending)
      turn <= selected_port + 2'd1;
  end

  // encode stage
  assign selected_stamp = queue_stamp[selected_port][queue_head[selected_port]];
  assign selected_age = now[STAMP_WIDTH-1:0] - selected_stamp;

  always_ff @(posedge clock) begin
    if (reset)
      pending_valid <= 1'b0;
    else if (load_pending)
      pending_valid <= 1'b1;
    else if (emit_match)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (load_pending) begin
      pending_port <= selected_port;
      pending_match <= queue_match[selected_port][queue_head[selected_port]];
      pending_field <= queue_field[selected_port][queue_head[selected_port]];
    end
  end

  // time differences are kept instead of times, so that the output choice needs no subtraction
  assign age_base = load_pending ? selected_age : pending_age;
  assign since_last_base = marker_due ? 32'd0 : pending_valid ? {{(32 - STAMP_WIDTH){1'b0}}, pending_age} : since_last;

  always_ff @(posedge clock) begin
    if (reset)
      since_last <= '0;
    else
      since_last <= since_last_base + 32'd1;
  end

  always_ff @(posedge clock) begin
    pending_age <= age_base + 1'b1;
    pending_gap <= since_last_base - {{(32 - STAMP_WIDTH){1'b0}}, age_base};
  end

  // markers
  assign stop_request = stop | trace_stop;

  // the last record of a port can still be on its way from the monitor when stopped rises
  always_ff @(posedge clock) begin
    if (reset)
      stopped_history <= '0;
    else
      stopped_history <= {stopped_history[STOPPED_DELAY-2:0], stopped};
  end

  // a stop that was on across a reset of this domain gets no markers, only a stop that rises again
  always_ff @(posedge clock) begin
    if (reset | ~stop_request)
      markers_enabled <= ~stop_request;
  end

  assign stop_due = stop_request & markers_enabled & ~stop_sent & ~timestamp_sent;
  // Every stage of the history must hold the report, not only the oldest. After a short drop of the
  // stop the oldest stage still holds the old stop while the records of the drop are on their way.
  assign stopped_steady = &{stopped, stopped_history};
  assign drained_due = stop & stop_sent & ~drained_sent & stopped_steady & ~(|queue_busy) & ~pending_valid & ~(|record_valid);
  assign marker_due = stop_due | drained_due;

  always_ff @(posedge clock) begin
    if (reset | ~stop_request) begin
      stop_sent <= 1'b0;
      drained_sent <= 1'b0;
    end
    else begin
      if (emit_stop)
        stop_sent <= 1'b1;
      if (emit_drained)
        drained_sent <= 1'b1;
    end
  end

  // the delta is signed, because round robin and the markers can emit a record stamped before the previous one
  assign gap = marker_due ? since_last : pending_gap;
  assign gap_too_long = ~(&gap[31:DELTA_WIDTH-1]) & (|gap[31:DELTA_WIDTH-1]);
  assign candidate_time = marker_due ? now : now - {{(32 - STAMP_WIDTH){1'b0}}, pending_age};

  assign emit = marker_due | pending_valid;
  assign emit_timestamp = emit & gap_too_long;
  assign emit_stop = stop_due & ~gap_too_long;
  assign emit_drained = ~stop_due & drained_due & ~gap_too_long;
  assign emit_match = ~marker_due & pending_valid & ~gap_too_long;

  always_comb begin
    emit_type = hawea_dbg_pkg::RECORD_MATCH;
    if (emit_timestamp)
      emit_type = hawea_dbg_pkg::RECORD_TIMESTAMP;
    else if (emit_stop)
      emit_type = hawea_dbg_pkg::RECORD_STOP;
    else if (emit_drained)
      emit_type = hawea_dbg_pkg::RECORD_DRAINED;
  end

  assign emit_port = marker_due ? 2'd0 : pending_port;
  assign emit_match_vector = emit_match ? 4'(pending_match) : 4'd0;
  assign emit_delta = emit_timestamp ? '0 : gap[DELTA_WIDTH-1:0];

  always_comb begin
    emit_low = '0;
    if (emit_timestamp)
      emit_low = candidate_time;
    else if (emit_match)
      emit_low = pending_field;
  end

  // the record behind a timestamp record goes next, even ahead of a marker
  always_ff @(posedge clock) begin
    if (reset)
      timestamp_sent <= 1'b0;
    else if (emit_timestamp & ~marker_due)
      timestamp_sent <= 1'b1;
    else if (emit_match)
      timestamp_sent <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (reset)
      record_out_valid <= 1'b0;
    else
      record_out_valid <= emit;
  end

  always_ff @(posedge clock) begin
    if (emit)
      record_out <= {emit_type, GROUP, emit_port, emit_match_vector, emit_delta, emit_low};
  end

  // a record refused while the FIFO writer reopens after a reset of this domain is not counted
  always_ff @(posedge clock) begin
    if (reset)
      reopening <= 1'b1;
    else if (record_out_ready)
      reopening <= 1'b0;
  end

  // lost records
  always_comb begin
    lost_increment = {2'd0, record_out_valid & ~record_out_ready & ~reopening};
    for (int port = 0; port < 4; port++)
      lost_increment = lost_increment + {2'd0, record_valid[port] & queue_full[port]};
  end

  // registers
  assign select_lost = reg_addr[7:0] == 8'h00;
  assign select_status = reg_addr[7:0] == 8'h04;
  assign lost_clear = reg_req & reg_write & select_lost;

  // drops and the clear are counted a cycle late, which keeps the FIFO's ready off the adder
  always_ff @(posedge clock) begin
    if (reset) begin
      lost_step <= '0;
      lost_clear_step <= 1'b0;
    end
    else begin
      lost_step <= lost_increment;
      lost_clear_step <= lost_clear;
    end
  end

  logic lost_enable;
  logic lost_clock;

  assign lost_enable = reset | lost_clear_step | (|lost_step);

  clock_gate u_lost_gate (
    .clk       (clock),
    .enable    (lost_enable),
    .scan_en   (scan_en),
    .gated_clk (lost_clock)
  );

  always_ff @(posedge lost_clock) begin
    if (reset)
      lost <= '0;
    else if (lost_clear_step)
      lost <= {29'd0, lost_step};
    else
      lost <= lost + {29'd0, lost_step};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end
    else begin
      reg_ack <= reg_req;
      reg_error <= reg_req & ~select_lost & ~select_status;
    end
  end

  logic read_clock;

  clock_gate u_read_gate (
    .clk       (clock),
    .enable    (reg_req),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reg_req) begin
      reg_rdata <= '0;
      if (~reg_write & select_lost)
        reg_rdata <= lost;
      if (~reg_write & select_status)
        reg_rdata <= {30'd0, drained_sent, stop_sent};
    end
  end

endmodule
