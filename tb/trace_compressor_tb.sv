`timescale 1ns/1ps

module trace_compressor_tb;

  localparam int COMPRESSOR = 3;
  localparam int COMPARATORS = hawea_dbg_pkg::COMPARATORS;
  localparam int QUEUE_DEPTH = 4;
  localparam int DELTA_WIDTH = 22;

  // phases in cycles
  localparam int RESET_CYCLES = 8;
  localparam int BURST_CYCLES = 24;
  localparam int MIXED_CYCLES = 400;
  localparam int QUIET_CYCLES = 32;
  localparam int REGISTER_WAIT = 16;
  localparam int WATCHDOG_CYCLES = 5000;

  localparam int OFFER_LIMIT = 1024;

  logic                        clock = 1'b0;
  logic                        reset = 1'b1;
  logic [3:0]                  record_valid = '0;
  logic [3:0][COMPARATORS-1:0] record_match = '0;
  logic [3:0][31:0]            record_field = '0;
  logic                        record_out_valid;
  logic [63:0]                 record_out;
  logic                        record_out_ready = 1'b1;
  logic [3:0]                  stopped = '0;
  logic                        stop = 1'b0;
  logic                        reg_req = 1'b0;
  logic                        reg_write = 1'b0;
  logic [15:0]                 reg_addr = '0;
  logic [31:0]                 reg_wdata = '0;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic                        reg_error;

  trace_compressor #(
    .COMPRESSOR  (COMPRESSOR),
    .COMPARATORS (COMPARATORS)
  ) dut (
    .clock            (clock),
    .reset            (reset),
    .scan_en          (1'b0),
    .record_valid     (record_valid),
    .record_match     (record_match),
    .record_field     (record_field),
    .stopped          (stopped),
    .stop             (stop),
    .trace_stop       (1'b0),
    .record_out_valid (record_out_valid),
    .record_out       (record_out),
    .record_out_ready (record_out_ready),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error)
  );

  always #0.5 clock = ~clock;

  // the compressor's cycle counter as the interface document gives it
  longint cycle = 0;

  int error_count = 0;
  string phase = "reset";
  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at cycle %0d [%s] %s", cycle, phase, message);
  endfunction

  // offers and what became of them
  logic [31:0]            offer_field [4][OFFER_LIMIT];
  logic [COMPARATORS-1:0] offer_match [4][OFFER_LIMIT];
  longint                 offer_time [4][OFFER_LIMIT];
  longint                 offer_out_time [4][OFFER_LIMIT];
  int                     offer_count [4];
  int                     next_offer [4];
  int                     first_offer [4];

  longint last_record_time = 0;
  int records_seen = 0;
  int stop_markers = 0;
  int drained_markers = 0;
  logic [1:0] last_record_type = hawea_dbg_pkg::RECORD_MATCH;
  int records_refused = 0;
  int quiet = 0;

  // a record leaves its queue before it is presented, so an offer can only have
  // been dropped while four offers taken before it were still to come out
  function automatic int waiting_at(int port, longint time_offered);
    int waiting = 0;
    for (int index = 0; index < offer_count[port]; index++)
      if (offer_out_time[port][index] >= 0 && offer_time[port][index] < time_offered
          && offer_out_time[port][index] > time_offered)
        waiting++;
    return waiting;
  endfunction

  // record check
  always @(posedge clock) begin
    if (reset) begin
      cycle <= 0;
    end
    else begin
      cycle <= cycle + 1;

      for (int port = 0; port < 4; port++) begin
        if (record_valid[port]) begin
          if (offer_count[port] == OFFER_LIMIT) begin
            fail($sformatf("more than %0d offers on port %0d", OFFER_LIMIT, port));
          end
          else begin
            offer_field[port][offer_count[port]] = record_field[port];
            offer_match[port][offer_count[port]] = record_match[port];
            offer_time[port][offer_count[port]] = cycle;
            offer_out_time[port][offer_count[port]] = -1;
            offer_count[port]++;
          end
        end
      end

      if (record_out_valid === 1'b1) begin
        logic [1:0] record_type;
        logic [1:0] group;
        logic [1:0] port;
        logic [3:0] vector;
        logic [DELTA_WIDTH-1:0] delta;
        logic [31:0] field;
        longint record_time;
        int found;

        {record_type, group, port, vector, delta, field} = record_out;
        record_time = last_record_time + longint'($signed(delta));
        last_record_time = record_time;
        records_seen++;
        last_record_type = record_type;
        if (record_out_ready !== 1'b1)
          records_refused++;
        quiet = 0;

        if (record_type == hawea_dbg_pkg::RECORD_TIMESTAMP)
          fail($sformatf("record 0x%016h has type %0d, not a match or marker", record_out, record_type));
        if (group != COMPRESSOR[1:0])
          fail($sformatf("record 0x%016h carries compressor %0d", record_out, group));
        if ((vector >> COMPARATORS) != 0)
          fail($sformatf("record 0x%016h sets match bits past comparator %0d", record_out, COMPARATORS - 1));

        if (record_type == hawea_dbg_pkg::RECORD_STOP || record_type == hawea_dbg_pkg::RECORD_DRAINED) begin
          if (port != 2'd0 || vector != 4'd0 || field != 32'd0)
            fail($sformatf("marker 0x%016h has a port, match vector or field", record_out));
          if (record_type == hawea_dbg_pkg::RECORD_STOP)
            stop_markers++;
          else
            drained_markers++;
          if (drained_markers > stop_markers)
            fail($sformatf("drained marker %0d after %0d stop markers", drained_markers, stop_markers));
        end
        else begin
          found = -1;
          for (int index = next_offer[port]; index < offer_count[port] && found < 0; index++)
            if (offer_field[port][index] == field)
              found = index;

          if (found < 0) begin
            fail($sformatf("port %0d record with field 0x%08h is out of queue order or was never offered (next offer %0d of %0d)",
                           port, field, next_offer[port], offer_count[port]));
          end
          else begin
            if (vector[COMPARATORS-1:0] != offer_match[port][found])
              fail($sformatf("port %0d offer %0d: match vector 0x%0h, offered 0x%0h",
                             port, found, vector, offer_match[port][found]));
            if (record_time != offer_time[port][found])
              fail($sformatf("port %0d offer %0d: time %0d from the deltas, offered at %0d",
                             port, found, record_time, offer_time[port][found]));
            offer_out_time[port][found] = cycle;
            next_offer[port] = found + 1;
          end
        end
      end
      else begin
        if (record_out_valid !== 1'b0)
          fail("record_out_valid is unknown");
        quiet++;
      end
    end
  end

  // stimulus
  task automatic offer_cycle(logic [3:0] ports);
    @(negedge clock);
    for (int port = 0; port < 4; port++) begin
      logic [COMPARATORS-1:0] vector;
      logic [31:0] tag;
      vector = COMPARATORS'(next_random());
      if (vector == '0)
        vector = 1;
      tag = next_random();
      record_field[port] = {tag[31:14], port[1:0], 12'(offer_count[port])};
      record_match[port] = ports[port] ? vector : '0;
    end
    record_valid = ports;
  endtask

  task automatic wait_quiet();
    @(negedge clock);
    record_valid = '0;
    record_match = '0;
    record_out_ready = 1'b1;
    while (quiet < QUIET_CYCLES)
      @(negedge clock);
  endtask

  task automatic register_access(logic write, logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge clock);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = 32'hFFFF_FFFF;
    @(negedge clock);
    reg_req = 1'b0;
    reg_write = 1'b0;
    while (reg_ack !== 1'b1 && waited < REGISTER_WAIT) begin
      @(negedge clock);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for register 0x%04h", address));
    if (reg_error !== 1'b0)
      fail($sformatf("error for register 0x%04h", address));
    data = reg_rdata;
  endtask

  // expected LOST: offers never presented, and presented records that were refused
  task automatic check_lost(int refused_before);
    logic [31:0] lost;
    int dropped = 0;
    int expected;

    for (int port = 0; port < 4; port++) begin
      for (int index = first_offer[port]; index < offer_count[port]; index++) begin
        if (offer_out_time[port][index] < 0) begin
          int waiting;
          dropped++;
          waiting = waiting_at(port, offer_time[port][index]);
          if (waiting < QUEUE_DEPTH)
            fail($sformatf("port %0d offer %0d (field 0x%08h, cycle %0d) is missing, with %0d taken offers ahead of it",
                           port, index, offer_field[port][index], offer_time[port][index], waiting));
        end
      end
    end

    expected = dropped + records_refused - refused_before;
    register_access(1'b0, 16'h0000, lost);
    $display("[%s] offers dropped %0d, records refused %0d, LOST %0d", phase, dropped,
             records_refused - refused_before, lost);
    if (lost !== 32'(expected))
      fail($sformatf("LOST reads %0d, expected %0d", lost, expected));
    if (dropped == 0)
      fail("no offer was dropped, so no queue was full");
  endtask

  initial begin
    logic [31:0] data;
    int refused_before;

    for (int port = 0; port < 4; port++) begin
      offer_count[port] = 0;
      next_offer[port] = 0;
      first_offer[port] = 0;
    end

    repeat (RESET_CYCLES) @(negedge clock);
    reset = 1'b0;

    // all four ports match in every cycle, so every queue fills and drops
    phase = "burst";
    repeat (BURST_CYCLES) offer_cycle(4'b1111);
    wait_quiet();
    check_lost(0);

    register_access(1'b1, 16'h0000, data);
    register_access(1'b0, 16'h0000, data);
    if (data !== 32'd0)
      fail($sformatf("LOST reads %0d after its clear", data));

    // random matches, with the output refused in some windows
    phase = "mixed";
    for (int port = 0; port < 4; port++)
      first_offer[port] = offer_count[port];
    refused_before = records_refused;
    for (int step = 0; step < MIXED_CYCLES; step++) begin
      logic [3:0] ports;
      if (step % 100 < 50)
        ports = 4'(next_random()) & 4'(next_random());
      else
        ports = 4'(next_random()) | 4'(next_random());
      offer_cycle(ports);
      record_out_ready = (step % 80) < 64;
    end
    wait_quiet();
    check_lost(refused_before);

    // A stop, then a drop of the stop for one cycle with a handshake on every port during the
    // drop. The ports report stopped as a stall controller does, from the second cycle of a stop.
    phase = "stop";
    for (int port = 0; port < 4; port++)
      first_offer[port] = offer_count[port];
    @(negedge clock);
    stop = 1'b1;
    repeat (2) @(negedge clock);
    stopped = 4'hF;
    wait_quiet();
    if (stop_markers != 1 || drained_markers != 1)
      fail($sformatf("%0d stop and %0d drained markers after the stop, expected one each", stop_markers, drained_markers));

    phase = "drop";
    @(negedge clock);
    stop = 1'b0;
    @(negedge clock);
    stop = 1'b1;
    stopped = 4'h0;
    @(negedge clock);
    offer_cycle(4'b1111);
    stopped = 4'hF;
    wait_quiet();
    if (stop_markers != 2 || drained_markers != 2)
      fail($sformatf("%0d stop and %0d drained markers after the drop, expected two each", stop_markers, drained_markers));
    if (last_record_type != hawea_dbg_pkg::RECORD_DRAINED)
      fail("records of the handshakes during the drop follow the drained marker");
    $display("[%s] stop markers %0d, drained markers %0d, last record type %0d", phase, stop_markers,
             drained_markers, last_record_type);
    for (int port = 0; port < 4; port++)
      for (int index = first_offer[port]; index < offer_count[port]; index++)
        if (offer_out_time[port][index] < 0)
          fail($sformatf("port %0d offer %0d of the drop has no record", port, index));
    stop = 1'b0;
    stopped = 4'h0;

    $display("records %0d, refused %0d", records_seen, records_refused);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("trace compressor bench");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clock);
    $display("BENCH FAIL: watchdog after %0d cycles [%s]", WATCHDOG_CYCLES, phase);
    $error("watchdog");
    $finish;
  end

endmodule
