diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
       "+test=wrap_freeze",
       "+test=post_count",
       "+test=order",
-      "+test=ahb_errors",
+      "+test=ahb_errors,count",
       "+test=stop_step"
     ],
     "timescale": "1ns/1ps"
diff -ruN a/model/hawea_model.py b/model/hawea_model.py
--- a/model/hawea_model.py
+++ b/model/hawea_model.py
@@ -113,6 +113,8 @@
     trace_enable: bool = False
     record_select: int = 0
     comparators: list = field(default_factory=lambda: [Comparator() for _ in range(MAX_COMPARATORS)])
+    count: int = 0
+    saturated: bool = False
 
 
 @dataclass
@@ -165,9 +167,13 @@
             config.monitor_enable = bool(data & 1)
             config.stop_enable = bool(data & 2)
             config.trace_enable = bool(data & 4)
+            if data & 8:
+                config.count, config.saturated = 0, False
+        elif offset == 0x04:
+            config.count, config.saturated = data, False
         elif offset == 0x0C:
             config.record_select = data & 7
-        elif offset in (0x04, 0x08):
+        elif offset == 0x08:
             pass
         elif 0x10 <= offset < 0x10 + 0x10 * self.comparators and offset & 0xF in (0, 4, 8):
             comparator = config.comparators[(offset >> 4) - 1]
@@ -261,20 +267,62 @@
         return self.cycle + QUEUE_DELAY
 
 
-def monitor_port(configuration, port, handshakes, stall_from=None):
-    """Matches of one port, with the handshake count taken before each handshake."""
+# handshake count
+
+class HandshakeCount:
+    """COUNT and count saturated of one port, one port cycle at a time.
+
+    In one cycle a count clear goes before a COUNT write, which is then lost, and
+    either goes before the handshake, which is then not counted. The handshake is
+    compared and recorded with the count from before the cycle.
+    """
+
+    def __init__(self, count=0, saturated=False):
+        self.count = count & WORD
+        self.saturated = saturated
+
+    def cycle(self, handshake=False, write=None, clear=False):
+        seen = self.count
+        if clear:
+            self.reset()
+        elif write is not None:
+            self.count = write & WORD
+            self.saturated = False
+        elif handshake:
+            if self.count == WORD:
+                self.saturated = True
+            else:
+                self.count += 1
+        return seen
+
+    def reset(self):
+        self.count = 0
+        self.saturated = False
+
+
+def monitor_port(configuration, port, handshakes, stall_from=None, counter=None, writes=None, clears=()):
+    """Matches of one port, with the count taken before each handshake.
+
+    COUNT writes ({cycle: value}) and count clears (cycles) are given in the port
+    cycle in which they take effect. The count ends in the counter, if one is given.
+    """
     config = configuration.ports[port]
-    count = 0
+    if counter is None:
+        counter = HandshakeCount(config.count, config.saturated)
+    writes = writes or {}
+    clears = set(clears)
+    by_cycle = {h.cycle: h for h in handshakes if stall_from is None or h.cycle < stall_from}
     matches = []
-    for handshake in sorted(handshakes, key=lambda h: h.cycle):
-        if stall_from is not None and handshake.cycle >= stall_from:
+    for cycle in sorted(set(by_cycle) | set(writes) | clears):
+        handshake = by_cycle.get(cycle)
+        seen = counter.cycle(handshake is not None, writes.get(cycle), cycle in clears)
+        if handshake is None:
             continue
-        vector = compare(config, configuration.comparators, handshake.header, count)
+        vector = compare(config, configuration.comparators, handshake.header, seen)
         if vector:
-            value = select_field(handshake.header, config.record_select, count)
-            matches.append(Match(port, handshake.cycle, vector, value, config.trace_enable))
-        count = count + 1 & WORD
-    return matches, count
+            value = select_field(handshake.header, config.record_select, seen)
+            matches.append(Match(port, cycle, vector, value, config.trace_enable))
+    return matches, counter.count
 
 
 # trigger sequencer
diff -ruN a/rtl/hawea_dbg.sv b/rtl/hawea_dbg.sv
--- a/rtl/hawea_dbg.sv
+++ b/rtl/hawea_dbg.sv
@@ -534,6 +534,8 @@
     logic                        stop_enable;
     logic                        trace_enable;
     logic                        count_clear;
+    logic                        count_write;
+    logic                        saturated;
     logic [2:0]                  record_select;
     logic [C-1:0][2:0]           cmp_select;
     logic [C-1:0][31:0]          cmp_mask;
@@ -558,13 +560,15 @@
       .stop_enable    (stop_enable),
       .trace_enable   (trace_enable),
       .count_clear    (count_clear),
+      .count_write    (count_write),
       .record_select  (record_select),
       .cmp_select     (cmp_select),
       .cmp_mask       (cmp_mask),
       .cmp_value      (cmp_value),
       .count          (count),
       .stall          (port_stall[p]),
-      .stopped        (port_stopped[p])
+      .stopped        (port_stopped[p]),
+      .saturated      (saturated)
     );
 
     port_monitor #(
@@ -579,12 +583,15 @@
       .monitor_enable (monitor_enable),
       .trace_enable   (trace_enable),
       .count_clear    (count_clear),
+      .count_write    (count_write),
+      .count_data     (reg_wdata),
       .record_select  (record_select),
       .cmp_select     (cmp_select),
       .cmp_mask       (cmp_mask),
       .cmp_value      (cmp_value),
       .handshake      (handshake),
       .count          (count),
+      .saturated      (saturated),
       .event_match    (port_event_match[p]),
       .record_valid   (port_record_valid[p]),
       .record_match   (port_record_match[p]),
diff -ruN a/rtl/port_monitor.sv b/rtl/port_monitor.sv
--- a/rtl/port_monitor.sv
+++ b/rtl/port_monitor.sv
@@ -10,12 +10,15 @@
   input  logic                        monitor_enable,
   input  logic                        trace_enable,
   input  logic                        count_clear,
+  input  logic                        count_write,
+  input  logic [31:0]                 count_data,
   input  logic [2:0]                  record_select,
   input  logic [COMPARATORS-1:0][2:0]  cmp_select,
   input  logic [COMPARATORS-1:0][31:0] cmp_mask,
   input  logic [COMPARATORS-1:0][31:0] cmp_value,
   output logic                        handshake,
   output logic [31:0]                 count,
+  output logic                        saturated,
   output logic [COMPARATORS-1:0]      event_match,
   output logic                        record_valid,
   output logic [COMPARATORS-1:0]      record_match,
@@ -44,15 +47,30 @@
 
   assign handshake = valid_tap & ready_tap & !blocked_tap;
 
-  // handshake count
+  // handshake count, which stops at all ones; a handshake that finds it there sets saturated
+  // A reset or a count clear comes first, then a write, then the handshake.
+  logic count_full;
+
+  assign count_full = &count;
+
   always_ff @(posedge clk) begin
     if (reset || count_clear) begin
       count <= 32'd0;
-    end else if (handshake) begin
+    end else if (count_write) begin
+      count <= count_data;
+    end else if (handshake && !count_full) begin
       count <= count + 32'd1;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset || count_clear || count_write) begin
+      saturated <= 1'b0;
+    end else if (handshake && count_full) begin
+      saturated <= 1'b1;
+    end
+  end
+
   // compare stage
   for (genvar k = 0; k < COMPARATORS; k++) begin : comparator
     field_comparator unit (
diff -ruN a/rtl/port_registers.sv b/rtl/port_registers.sv
--- a/rtl/port_registers.sv
+++ b/rtl/port_registers.sv
@@ -17,6 +17,7 @@
   output logic        stop_enable,
   output logic        trace_enable,
   output logic        count_clear,
+  output logic        count_write,
   output logic [2:0]  record_select,
   output logic [COMPARATORS-1:0][2:0]  cmp_select,
   output logic [COMPARATORS-1:0][31:0] cmp_mask,
@@ -24,7 +25,8 @@
 
   input  logic [31:0] count,
   input  logic        stall,
-  input  logic        stopped
+  input  logic        stopped,
+  input  logic        saturated
 );
 
   // offsets
@@ -107,6 +109,9 @@
     else
       count_clear <= write_strobe & control_hit & reg_wdata[3];
 
+  // count load, in the cycle of the write as the configuration registers take theirs
+  assign count_write = write_strobe & count_hit;
+
   // read back
   always_comb begin
     reg_rdata = '0;
@@ -115,7 +120,7 @@
     if (count_hit)
       reg_rdata = count;
     if (status_hit)
-      reg_rdata[1:0] = {stopped, stall};
+      reg_rdata[2:0] = {saturated, stopped, stall};
     if (record_hit)
       reg_rdata[2:0] = record_select;
     for (int k = 0; k < COMPARATORS; k++) begin
diff -ruN a/tb/hawea_dbg_tb.sv b/tb/hawea_dbg_tb.sv
--- a/tb/hawea_dbg_tb.sv
+++ b/tb/hawea_dbg_tb.sv
@@ -2454,6 +2454,7 @@
       reset_m_twice(step_port);
     if (d == DOMAIN_C)
       reset_c_and_m(step_port);
+    count_through_reset(d);
   endtask
 
   // wrap and early freeze
@@ -2829,10 +2830,10 @@
         round_trip(comparator_register(p, k, COMPARATOR_VALUE), pattern, 32'hFFFF_FFFF,
                    $sformatf("comparator %0d VALUE of port %0d", k, p));
       end
-      reg_write(port_register(p, PORT_COUNT), 32'h1234);
-      reg_expect(port_register(p, PORT_COUNT), 32'h0, $sformatf("COUNT of idle port %0d after a write", p));
+      round_trip(port_register(p, PORT_COUNT), 32'h1234, 32'hFFFF_FFFF, $sformatf("COUNT of idle port %0d", p));
       reg_expect(port_register(p, PORT_STATUS), 32'h0, $sformatf("STATUS of port %0d", p));
       round_trip(port_register(p, PORT_CONTROL), CONTROL_CLEAR, 32'h7, $sformatf("count clear of port %0d", p));
+      reg_expect(port_register(p, PORT_COUNT), 32'h0, $sformatf("COUNT of port %0d after a count clear", p));
     end
     for (int c = 0; c < 4; c++) begin
       reg_write(compressor_register(c, 0), 32'hFFFF_FFFF);
@@ -2905,6 +2906,7 @@
           for (int r = 0; r < 3; r++)
             batch_write(comparator_register(p, k, 4 * r), register_pattern(p, k, r) ^ flip);
         batch_write(port_register(p, PORT_RECORD_SELECT), register_pattern(p, 4, 0) ^ flip);
+        batch_write(port_register(p, PORT_COUNT), register_pattern(p, 5, 0) ^ flip);
         batch_write(port_register(p, PORT_CONTROL), (pass == 0 ? 32'h5 : 32'h2) ^ (p % 2 == 0 ? 32'h0 : 32'h7));
       end
       batch_flush();
@@ -2915,6 +2917,7 @@
                          $sformatf("comparator %0d register %0d of port %0d", k, r, p));
         batch_expect(port_register(p, PORT_RECORD_SELECT), (register_pattern(p, 4, 0) ^ flip) & 32'h7,
                      $sformatf("RECORD_SELECT of port %0d", p));
+        batch_expect(port_register(p, PORT_COUNT), register_pattern(p, 5, 0) ^ flip, $sformatf("COUNT of port %0d", p));
         batch_expect(port_register(p, PORT_CONTROL), (pass == 0 ? 32'h5 : 32'h2) ^ (p % 2 == 0 ? 32'h0 : 32'h7),
                      $sformatf("CONTROL of port %0d", p));
       end
@@ -3403,113 +3406,498 @@
     reg_expect(compressor_register(1, 0), 32'h0, "LOST of compressor 1 after a clear");
   endtask
 
-  // one process per run
-  bit run_go = 1'b0;
-  bit run_done = 1'b0;
+  // saturating count
+  localparam logic [31:0] COUNT_FULL = 32'hFFFF_FFFF;
+  localparam logic [31:0] STATUS_SATURATED = 32'h4;
+  localparam int COUNT_RECORDS = 1024;
+
+  // the field that each handshake of a port is compared and recorded with, in order
+  logic [31:0] count_field [PORTS][COUNT_RECORDS];
+  int count_fields [PORTS];
+
+  function automatic void expect_count_field(int p, logic [31:0] field);
+    if (count_fields[p] < COUNT_RECORDS)
+      count_field[p][count_fields[p]] = field;
+    count_fields[p]++;
+  endfunction
+
+  // comparator 0 matches every handshake, 1 a saturated count and 2 the count before saturation
+  function automatic logic [3:0] count_vector(logic [31:0] field);
+    logic [3:0] vector;
+    vector = 4'b0001;
+    vector[1] = field == COUNT_FULL;
+    if (COMPARATORS > 2)
+      vector[2] = field == COUNT_FULL - 1;
+    return vector;
+  endfunction
+
+  task automatic setup_count_port(int p);
+    for (int k = 0; k < COMPARATORS; k++) begin
+      batch_write(comparator_register(p, k, COMPARATOR_SELECT), k == 0 ? 32'h0 : 32'h5);
+      batch_write(comparator_register(p, k, COMPARATOR_MASK), k == 0 ? 32'h0 : 32'hFFFF_FFFF);
+      batch_write(comparator_register(p, k, COMPARATOR_VALUE), k == 1 ? COUNT_FULL : (k == 2 ? COUNT_FULL - 1 : 32'h0));
+    end
+    batch_write(port_register(p, PORT_RECORD_SELECT), 32'h5);
+    batch_write(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE);
+    batch_flush();
+  endtask
+
+  // one handshake with the port otherwise idle
+  task automatic count_handshake(int p, logic [31:0] field);
+    bit ok;
+    send_marks(p, 1, $realtime + 1.0);
+    wait_marks(p, marks_done[p] + 1, 40.0, ok);
+    repeat (2) domain_tick(domain_of(p));
+    expect_count_field(p, field);
+  endtask
+
+  task automatic expect_count(int p, logic [31:0] count, bit saturated, string what);
+    reg_expect(port_register(p, PORT_COUNT), count, $sformatf("%s: COUNT of port %0d", what, p));
+    reg_expect(port_register(p, PORT_STATUS), saturated ? STATUS_SATURATED : 32'h0, $sformatf("%s: STATUS of port %0d", what, p));
+  endtask
+
+  // through saturation, one handshake at a time
+  task automatic count_saturation(int p);
+    int unsigned previous;
+    logic [31:0] start;
+    start = COUNT_FULL - 3;
+    round_trip(port_register(p, PORT_COUNT), start, 32'hFFFF_FFFF, $sformatf("COUNT of port %0d", p));
+    reg_expect(port_register(p, PORT_STATUS), 32'h0, $sformatf("STATUS of port %0d after a COUNT write", p));
+    for (int i = 1; i <= 5; i++) begin
+      count_handshake(p, i == 5 ? COUNT_FULL : start + i - 1);
+      expect_count(p, i >= 3 ? COUNT_FULL : start + i, i >= 4, $sformatf("handshake %0d from 0x%08h", i, start));
+    end
+
+    // held under a burst
+    previous = handshakes[p];
+    port_mode[p] = MODE_FREE;
+    repeat (12) domain_tick(domain_of(p));
+    port_mode[p] = MODE_IDLE;
+    repeat (4) domain_tick(domain_of(p));
+    for (int unsigned s = previous; s < handshakes[p]; s++)
+      expect_count_field(p, COUNT_FULL);
+    expect_count(p, COUNT_FULL, 1'b1, "burst at saturation");
+  endtask
+
+  // count clear, COUNT write and the next handshakes
+  task automatic count_flag_clears(int p);
+    reg_write(port_register(p, PORT_STATUS), 32'hFFFF_FFFF);
+    reg_write(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE);
+    expect_count(p, COUNT_FULL, 1'b1, "STATUS and CONTROL written without a count clear");
+
+    reg_write(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE | CONTROL_CLEAR);
+    expect_count(p, 32'h0, 1'b0, "count clear at saturation");
+    reg_expect(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE, $sformatf("CONTROL of port %0d after a count clear", p));
+    count_handshake(p, 32'h0);
+    expect_count(p, 32'h1, 1'b0, "handshake after a count clear");
+
+    reg_write(port_register(p, PORT_COUNT), COUNT_FULL);
+    expect_count(p, COUNT_FULL, 1'b0, "COUNT written with all ones");
+    count_handshake(p, COUNT_FULL);
+    expect_count(p, COUNT_FULL, 1'b1, "handshake at a written saturation");
+
+    // the same value written again clears the flag
+    reg_write(port_register(p, PORT_COUNT), COUNT_FULL);
+    expect_count(p, COUNT_FULL, 1'b0, "all ones written again at saturation");
+    count_handshake(p, COUNT_FULL);
+    expect_count(p, COUNT_FULL, 1'b1, "handshake after all ones written again");
+
+    reg_write(port_register(p, PORT_COUNT), 32'h1234_5678 ^ 32'(p));
+    expect_count(p, 32'h1234_5678 ^ 32'(p), 1'b0, "COUNT written at saturation");
+    count_handshake(p, 32'h1234_5678 ^ 32'(p));
+    expect_count(p, (32'h1234_5678 ^ 32'(p)) + 1, 1'b0, "handshake after a COUNT write");
+  endtask
 
-  function automatic bit run_known();
-    string names [14];
+  // count saturated on every port, cleared in turn by a count clear and by a COUNT write
+  task automatic count_every_port();
+    int done [PORTS];
+    bit ok;
+    for (int round = 0; round < 2; round++) begin
+      for (int p = 0; p < PORTS; p++)
+        batch_write(port_register(p, PORT_COUNT), COUNT_FULL - 1);
+      batch_flush();
+      for (int step = 0; step < 2; step++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          done[p] = marks_done[p];
+          send_marks(p, 1, $realtime + 1.0);
+        end
+        for (int p = 0; p < PORTS; p++)
+          wait_marks(p, done[p] + 1, 40.0, ok);
+        #5;
+        for (int p = 0; p < PORTS; p++) begin
+          batch_expect(port_register(p, PORT_COUNT), COUNT_FULL, $sformatf("every port, handshake %0d: COUNT of port %0d", step, p));
+          batch_expect(port_register(p, PORT_STATUS), step == 1 ? STATUS_SATURATED : 32'h0,
+                       $sformatf("every port, handshake %0d: STATUS of port %0d", step, p));
+        end
+        batch_flush();
+      end
+      for (int p = 0; p < PORTS; p++)
+        if ((p + round) % 2 == 0)
+          batch_write(port_register(p, PORT_CONTROL), CONTROL_CLEAR);
+        else
+          batch_write(port_register(p, PORT_COUNT), 32'(p) << 8);
+      for (int p = 0; p < PORTS; p++) begin
+        batch_expect(port_register(p, PORT_COUNT), (p + round) % 2 == 0 ? 32'h0 : 32'(p) << 8,
+                     $sformatf("every port, request %0d: COUNT of port %0d", round, p));
+        batch_expect(port_register(p, PORT_STATUS), 32'h0, $sformatf("every port, request %0d: STATUS of port %0d", round, p));
+      end
+      batch_flush();
+    end
+  endtask
+
+  // A handshake in every cycle across a COUNT write or a count clear, so that one handshake falls in the cycle in
+  // which the request acts, whatever the crossing time. The burst ends a swept number of port cycles after the
+  // write's address phase. Each handshake up to that cycle must see the count from before the request, and each
+  // one after it a count from the request. Bursts on even tails start saturated, where a handshake never counts,
+  // and bursts on odd tails start far from saturation, where one that wrongly counts beside the request shows.
+  int count_inside [PORTS][2];
+  int count_behind [PORTS][2];
+
+  task automatic count_burst(int p, bit clear, int tail);
+    int unsigned first;
+    int unsigned total;
+    longint unsigned counted;
+    logic [31:0] start;
+    logic [31:0] written;
+    logic [31:0] count;
+    logic [31:0] status;
+    string what;
+    start = tail % 2 == 0 ? COUNT_FULL : {4'h1, 4'(p), 8'(tail), 16'h0};
+    written = clear ? 32'h0 : {4'h4, 4'(p), 8'(tail), 16'h0};
+    what = $sformatf("port %0d, %s, burst from 0x%08h ending %0d cycles after the write", p,
+                     clear ? "count clear" : "COUNT write", start, tail);
+    reg_write(port_register(p, PORT_COUNT), start);
+    first = handshakes[p];
+    @(fclk_tick);
+    port_mode[p] = MODE_FREE;
+    repeat (3) @(fclk_tick);
+    fork
+      begin
+        if (clear)
+          xfer_set(0, port_register(p, PORT_CONTROL), 1'b1, CONTROL_MONITOR | CONTROL_TRACE | CONTROL_CLEAR, EXPECT_OKAY, what);
+        else
+          xfer_set(0, port_register(p, PORT_COUNT), 1'b1, written, EXPECT_OKAY, what);
+        ahb_execute(1, 1'b1);
+      end
+      begin
+        @(fclk_tick);
+        repeat (tail) domain_tick(domain_of(p));
+        port_mode[p] = MODE_IDLE;
+      end
+    join
+    repeat (4) domain_tick(domain_of(p));
+    total = handshakes[p] - first;
+    reg_read(port_register(p, PORT_COUNT), count, what);
+    reg_read(port_register(p, PORT_STATUS), status, what);
+
+    counted = longint'(count - written);
+    if (status !== 32'h0)
+      fail($sformatf("%s: STATUS 0x%08h, expected 0 with count saturated cleared by the request", what, status));
+    if (counted >= total) begin
+      fail($sformatf("%s: COUNT 0x%08h after %0d handshakes, the request should act inside the burst", what, count, total));
+      counted = 0;
+    end
+    for (int unsigned i = 0; i < total; i++)
+      if (i < total - counted)
+        expect_count_field(p, start == COUNT_FULL ? COUNT_FULL : start + i);
+      else
+        expect_count_field(p, written + 32'(i - (total - counted)));
+    if (counted > 0)
+      count_inside[p][clear]++;
+    else
+      count_behind[p][clear]++;
+  endtask
+
+  // trace against the expected fields
+  task automatic check_count_records(logic [15:0] ports);
+    int seen [PORTS];
+    int shown;
+    shown = 0;
+    for (int p = 0; p < PORTS; p++)
+      seen[p] = 0;
+    if (write_address_value[16])
+      fail("count records: the trace wrapped");
+    for (int i = 0; i < trace_count; i++) begin
+      logic [63:0] r;
+      int p;
+      r = trace_record[i];
+      if (r[63:62] != RECORD_MATCH)
+        continue;
+      p = 4 * r[61:60] + r[59:58];
+      if (!ports[p] || seen[p] >= count_fields[p] || seen[p] >= COUNT_RECORDS) begin
+        fail($sformatf("count records: record %0d (0x%016h) of port %0d beyond the %0d expected", i, r, p, count_fields[p]));
+        continue;
+      end
+      if ((r[31:0] !== count_field[p][seen[p]] || r[57:54] !== count_vector(count_field[p][seen[p]])) && shown < 8) begin
+        fail($sformatf("count records: port %0d handshake %0d recorded 0x%08h with match vector %b, expected 0x%08h and %b",
+                       p, seen[p], r[31:0], r[57:54], count_field[p][seen[p]], count_vector(count_field[p][seen[p]])));
+        shown++;
+      end
+      seen[p]++;
+    end
+    for (int p = 0; p < PORTS; p++)
+      if (ports[p] && seen[p] != count_fields[p])
+        fail($sformatf("count records: %0d records of port %0d, %0d handshakes", seen[p], p, count_fields[p]));
+  endtask
+
+  task automatic test_count();
+    int ports [3];
+    logic [15:0] port_set;
+    logic [31:0] v;
+    ports = '{6, 9, 12};
+    port_set = '0;
+    foreach (ports[i])
+      port_set[ports[i]] = 1'b1;
+    for (int p = 0; p < PORTS; p++)
+      count_fields[p] = 0;
+    for (int p = 0; p < PORTS; p++)
+      for (int clear = 0; clear < 2; clear++) begin
+        count_inside[p][clear] = 0;
+        count_behind[p][clear] = 0;
+      end
+
+    reset_all();
+    count_every_port();
+    setup_trace(2048);
+    foreach (ports[i])
+      setup_count_port(ports[i]);
+    foreach (ports[i]) begin
+      count_saturation(ports[i]);
+      count_flag_clears(ports[i]);
+    end
+
+    // requests in the cycle of a handshake
+    foreach (ports[i])
+      for (int tail = 0; tail < 14; tail++) begin
+        count_burst(ports[i], 1'b0, tail);
+        count_burst(ports[i], 1'b1, tail);
+      end
+    foreach (ports[i])
+      for (int clear = 0; clear < 2; clear++) begin
+        note($sformatf("port %0d, %s: %0d bursts with handshakes after the request, %0d without", ports[i],
+                       clear ? "count clear" : "COUNT write", count_inside[ports[i]][clear], count_behind[ports[i]][clear]));
+        if (count_inside[ports[i]][clear] == 0 || count_behind[ports[i]][clear] == 0)
+          fail($sformatf("port %0d, %s: the sweep did not cross the request", ports[i], clear ? "count clear" : "COUNT write"));
+      end
+
+    reg_write(EVENT_CTRL, EVENT_STOP);
+    wait_frozen(400.0, "freeze after the count checks", v);
+    read_trace(0);
+    note($sformatf("%0d records read back", trace_count));
+    check_count_records(port_set);
+    for (int c = 0; c < 4; c++)
+      reg_expect(compressor_register(c, 0), 32'h0, $sformatf("LOST of compressor %0d", c));
+    reg_write(EVENT_CTRL, EVENT_RESUME);
+  endtask
+
+  // count and count saturated through a reset of one domain, with traffic on every port
+  // Every port is saturated first. One port of the reset domain is idle across the reset, so that its count
+  // afterwards is exactly 0, and the others keep their traffic through it.
+  task automatic count_through_reset(int d);
+    int quiet;
+    logic [15:0] reset_ports;
+    logic [31:0] rdata;
+    logic [31:0] v;
+    int status;
+    int unsigned from [PORTS];
+    string label;
+    quiet = d == DOMAIN_C ? 4 : (d == DOMAIN_F ? 8 : 12);
+    reset_ports = domain_ports(d);
+    label = {"count through the reset of ", domain_name(d)};
+
+    reg_write(EVENT_CTRL, EVENT_RESUME | EVENT_DISARM);
+    wait_stalls('1, 1'b0, 40.0, label);
+    start_pattern(2, '1, $realtime + 1.0, 1.0e9);
+    for (int p = 0; p < PORTS; p++)
+      batch_write(port_register(p, PORT_COUNT), COUNT_FULL - 1);
+    batch_flush();
+    #60;
+    for (int p = 0; p < PORTS; p++) begin
+      batch_expect(port_register(p, PORT_COUNT), COUNT_FULL, $sformatf("%s, before it: COUNT of port %0d", label, p));
+      batch_expect(port_register(p, PORT_STATUS), STATUS_SATURATED, $sformatf("%s, before it: STATUS of port %0d", label, p));
+    end
+    batch_flush();
+
+    // reset alone, in mid-traffic
+    pattern_ports[quiet] = 1'b0;
+    #10;
+    for (int p = 0; p < PORTS; p++)
+      from[p] = handshakes[p];
+    drop_reset(d);
+    #(12.0 + random_ns(4.0));
+    raise_reset(d);
+
+    // first access after the reset: performed in fclk, refused in the bridged domains
+    if (d == DOMAIN_F) begin
+      xfer_set(0, port_register(quiet, PORT_STATUS), 1'b0, 32'h0, EXPECT_OKAY, {label, ": STATUS sampled at the first edge with frst_n high"});
+      xfer_set(1, port_register(quiet, PORT_COUNT), 1'b0, 32'h0, EXPECT_OKAY, {label, ": COUNT sampled at the release edge"});
+      xfer_set(2, port_register(quiet, PORT_COUNT), 1'b1, 32'h0000_0BAD, EXPECT_OKAY, {label, ": COUNT write after the release edge"});
+      xfer_set(3, port_register(quiet, PORT_COUNT), 1'b0, 32'h0, EXPECT_OKAY, {label, ": COUNT after the write"});
+      for (int i = 0; i < 4; i++)
+        xfer_compare[i] = !xfer_write[i];
+      xfer_expected[0] = 32'h0;
+      xfer_expected[1] = 32'h0;
+      xfer_expected[3] = 32'h0000_0BAD;
+      ahb_execute(4, 1'b1);
+    end else begin
+      wait_release_edge(d);
+      @(fclk_tick);
+      ahb_access(port_register(quiet, PORT_COUNT), 1'b1, 3'd2, 32'h0000_0BAD, rdata, status, 1'b1);
+      if (status != 1)
+        fail($sformatf("%s: COUNT write in the first fclk cycle after the reset: status %0d, expected ERROR", label, status));
+    end
+    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 100.0, {label, ": crossings open"}, v);
+
+    // afterwards, with the ports of the reset domain stopped to read them exactly
+    for (int p = 0; p < PORTS; p++)
+      if (reset_ports[p])
+        pattern_ports[p] = 1'b0;
+    #10;
+    for (int p = 0; p < PORTS; p++) begin
+      logic [31:0] expected;
+      expected = COUNT_FULL;
+      if (p == quiet) begin
+        expected = d == DOMAIN_F ? 32'h0000_0BAD : 32'h0;
+      end else if (reset_ports[p]) begin
+        expected = 0;
+        for (int unsigned s = from[p]; s < handshakes[p] && s < LOG_DEPTH; s++)
+          if (log_time[p][s] > release_edge_time[d] + 0.001)
+            expected++;
+      end
+      batch_expect(port_register(p, PORT_COUNT), expected, $sformatf("%s, after it: COUNT of port %0d", label, p));
+      batch_expect(port_register(p, PORT_STATUS), reset_ports[p] ? 32'h0 : STATUS_SATURATED,
+                   $sformatf("%s, after it: STATUS of port %0d", label, p));
+    end
+    batch_flush();
+    all_idle();
+  endtask
+
+  // one process per test; a run names one test or several, separated by commas, taken in turn
+  string test_step = "";
+  event step_start;
+  bit step_done = 1'b0;
+
+  function automatic bit test_known(string name);
+    string names [15];
     names = '{"workload", "latency", "sequence", "replay", "reset_m", "reset_c", "reset_f", "wrap_freeze",
-              "post_count", "order", "ahb_errors", "stop_step", "timestamp", "lost_count"};
+              "post_count", "order", "ahb_errors", "stop_step", "timestamp", "lost_count", "count"};
     foreach (names[i])
-      if (test_name == names[i])
+      if (name == names[i])
         return 1'b1;
     return 1'b0;
   endfunction
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "workload") begin
+  function automatic void split_tests(string list, ref string tests [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  initial forever begin
+    @(step_start);
+    if (test_step == "workload") begin
       test_workload();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "latency") begin
+  initial forever begin
+    @(step_start);
+    if (test_step == "latency") begin
       test_latency();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "sequence") begin
+  initial forever begin
+    @(step_start);
+    if (test_step == "sequence") begin
       test_sequence();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "replay") begin
+  initial forever begin
+    @(step_start);
+    if (test_step == "replay") begin
       test_replay();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "wrap_freeze") begin
+  initial forever begin
+    @(step_start);
+    if (test_step == "wrap_freeze") begin
       test_wrap_freeze();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "post_count") begin
+  initial forever begin
+    @(step_start);
+    if (test_step == "post_count") begin
       test_post_count();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "order") begin
+  initial forever begin
+    @(step_start);
+    if (test_step == "order") begin
       test_order();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "ahb_errors") begin
+  initial forever begin
+    @(step_start);
+    if (test_step == "ahb_errors") begin
       test_ahb_errors();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "stop_step") begin
+  initial forever begin
+    @(step_start);
+    if (test_step == "count") begin
+      test_count();
+      step_done = 1'b1;
+    end
+  end
+
+  initial forever begin
+    @(step_start);
+    if (test_step == "stop_step") begin
       test_stop_step();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "timestamp") begin
+  initial forever begin
+    @(step_start);
+    if (test_step == "timestamp") begin
       test_timestamp();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "lost_count") begin
+  initial forever begin
+    @(step_start);
+    if (test_step == "lost_count") begin
       test_lost_count();
-      run_done = 1'b1;
+      step_done = 1'b1;
     end
   end
 
-  initial begin
-    wait (run_go == 1'b1);
-    if (test_name == "reset_m" || test_name == "reset_c" || test_name == "reset_f") begin
-      test_reset(test_name == "reset_m" ? DOMAIN_M : (test_name == "reset_c" ? DOMAIN_C : DOMAIN_F));
-      run_done = 1'b1;
+  initial forever begin
+    @(step_start);
+    if (test_step == "reset_m" || test_step == "reset_c" || test_step == "reset_f") begin
+      test_reset(test_step == "reset_m" ? DOMAIN_M : (test_step == "reset_c" ? DOMAIN_C : DOMAIN_F));
+      step_done = 1'b1;
     end
   end
 
@@ -3526,6 +3914,7 @@
   end
 
   initial begin
+    string tests [$];
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
@@ -3534,17 +3923,25 @@
       random_state = 1;
     $display("run %s seed %0d", test_name, seed);
 
+    split_tests(test_name, tests);
+
     #0.2;
     reset_all();
     bench_ready = 1'b1;
     if (COMPARATORS < 2)
       fail("the bench marks trigger handshakes with comparator 1 and needs COMPARATORS >= 2");
-    else if (!run_known())
-      fail($sformatf("unknown run %s", test_name));
-    else begin
-      run_go = 1'b1;
-      wait (run_done == 1'b1);
-    end
+    else
+      foreach (tests[i]) begin
+        if (!test_known(tests[i])) begin
+          fail($sformatf("unknown test %s", tests[i]));
+          break;
+        end
+        test_step = tests[i];
+        step_done = 1'b0;
+        -> step_start;
+        wait (step_done == 1'b1);
+        #20;
+      end
 
     #20;
     if (error_count == 0) begin
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -62,6 +62,93 @@
             configuration.write(0x5000, 0)
 
 
+class Count(unittest.TestCase):
+    SATURATED = 0xFFFFFFFF
+
+    def configured(self, port, count):
+        configuration = hm.Configuration(3)
+        base = hm.PORT_BASE + 0x100 * port
+        configuration.write(base + 0x14, 0)
+        configuration.write(base + 0x20, 5)
+        configuration.write(base + 0x24, hm.WORD)
+        configuration.write(base + 0x28, self.SATURATED)
+        configuration.write(base + 0x30, 5)
+        configuration.write(base + 0x34, hm.WORD)
+        configuration.write(base + 0x38, self.SATURATED - 1)
+        configuration.write(base + 0x0C, 5)
+        configuration.write(base + 0x00, 5)
+        configuration.write(base + 0x04, count)
+        return configuration
+
+    def test_stops_at_all_ones(self):
+        counter = hm.HandshakeCount(self.SATURATED - 2)
+        states = []
+        for _ in range(4):
+            counter.cycle(handshake=True)
+            states.append((counter.count, counter.saturated))
+        self.assertEqual(states, [(self.SATURATED - 1, False), (self.SATURATED, False),
+                                  (self.SATURATED, True), (self.SATURATED, True)])
+
+    def test_records_through_saturation(self):
+        configuration = self.configured(9, self.SATURATED - 3)
+        counter = hm.HandshakeCount(configuration.ports[9].count)
+        found, count = hm.monitor_port(configuration, 9, [hm.Handshake(9, c, 0) for c in (4, 7, 8, 12, 20)], counter=counter)
+        self.assertEqual([(m.value, m.vector) for m in found],
+                         [(self.SATURATED - 3, 1), (self.SATURATED - 2, 1), (self.SATURATED - 1, 5),
+                          (self.SATURATED, 3), (self.SATURATED, 3)])
+        self.assertEqual((count, counter.saturated), (self.SATURATED, True))
+
+    def test_configuration_write_and_clear(self):
+        configuration = self.configured(13, 0x12345678)
+        self.assertEqual(configuration.ports[13].count, 0x12345678)
+        configuration.write(hm.PORT_BASE + 0xD00, 5 | 8)
+        self.assertEqual(configuration.ports[13].count, 0)
+        self.assertTrue(configuration.ports[13].trace_enable)
+
+    def test_flag_cleared(self):
+        for request in ({"clear": True}, {"write": 0x55}, {"write": self.SATURATED}):
+            counter = hm.HandshakeCount(self.SATURATED, True)
+            counter.cycle(**request)
+            self.assertFalse(counter.saturated, request)
+        counter = hm.HandshakeCount(self.SATURATED, True)
+        counter.reset()
+        self.assertEqual((counter.count, counter.saturated), (0, False))
+
+    def test_requests_in_one_cycle(self):
+        # (requests, count before) -> (compared, count, saturated after)
+        table = [
+            ({"handshake": True, "write": 0x40}, self.SATURATED, (self.SATURATED, 0x40, False)),
+            ({"handshake": True, "write": 0x40}, 7, (7, 0x40, False)),
+            ({"handshake": True, "clear": True}, self.SATURATED, (self.SATURATED, 0, False)),
+            ({"handshake": True, "clear": True}, 7, (7, 0, False)),
+            ({"write": 0x40, "clear": True}, self.SATURATED, (self.SATURATED, 0, False)),
+            ({"handshake": True, "write": 0x40, "clear": True}, self.SATURATED, (self.SATURATED, 0, False)),
+            ({"handshake": True}, self.SATURATED, (self.SATURATED, self.SATURATED, True)),
+        ]
+        for requests, before, expected in table:
+            counter = hm.HandshakeCount(before, before == self.SATURATED)
+            seen = counter.cycle(**requests)
+            self.assertEqual((seen, counter.count, counter.saturated), expected, requests)
+
+    def test_write_inside_a_burst(self):
+        # a handshake in every cycle across the write, as the testbench drives it
+        configuration = self.configured(2, self.SATURATED)
+        counter = hm.HandshakeCount(self.SATURATED)
+        burst = [hm.Handshake(2, c, 0) for c in range(10)]
+        found, count = hm.monitor_port(configuration, 2, burst, counter=counter, writes={6: 0x8000})
+        self.assertEqual([m.value for m in found], [self.SATURATED] * 7 + [0x8000, 0x8001, 0x8002])
+        self.assertEqual((count, counter.saturated), (0x8003, False))
+
+    def test_clear_inside_a_burst(self):
+        configuration = self.configured(12, self.SATURATED)
+        counter = hm.HandshakeCount(self.SATURATED)
+        burst = [hm.Handshake(12, c, 0) for c in range(8)]
+        found, count = hm.monitor_port(configuration, 12, burst, counter=counter, clears=[3])
+        self.assertEqual([m.value for m in found], [self.SATURATED] * 4 + [0, 1, 2, 3])
+        self.assertEqual([m.vector for m in found], [3] * 4 + [1] * 4)
+        self.assertEqual((count, counter.saturated), (4, False))
+
+
 class Records(unittest.TestCase):
     def test_layout(self):
         record = hm.encode_record(hm.DRAINED_MARKER, 2, 1, 0b101, 0x2AAAAA, 0xDEADBEEF)
