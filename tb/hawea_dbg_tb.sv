`timescale 1ns/1ps

module hawea_dbg_tb;

  localparam int COMPARATORS = hawea_dbg_pkg::COMPARATORS;
  localparam int SCAN_CHAINS = hawea_dbg_pkg::SCAN_CHAINS;
  localparam int PORTS = 16;

  // CONFIG[31:16], taken from the specification rather than the package so that a wrong package value shows
  localparam int RELEASE_MAJOR = 'h02;
  localparam int RELEASE_MINOR = 'h04;

  localparam int DOMAIN_C = 0;
  localparam int DOMAIN_F = 1;
  localparam int DOMAIN_M = 2;

  localparam int MODE_IDLE = 0;
  localparam int MODE_PATTERN = 1;
  localparam int MODE_REPLAY = 2;
  localparam int MODE_SCHEDULE = 3;
  localparam int MODE_FREE = 4;
  localparam int MODE_FLOOD = 5;
  localparam int MODE_SPACED = 6;

  localparam int LOG_DEPTH = 4096;
  localparam int TRACE_DEPTH = 2048;
  localparam int RESET_WINDOWS = 8;
  localparam int AHB_WAIT_LIMIT = 400;

  // watchdogs in cycles of the slowest clock
  // The long runs' watchdog counts cclk cycles instead, because the 2^24 cclk cycles of lost_count set its length.
  localparam real WATCHDOG_CYCLES = 320000.0;
  localparam real LONG_WATCHDOG_CYCLES = 20.0e6;

  // header tags
  localparam logic [15:0] TRAFFIC_TAG = 16'hC0DE;
  localparam logic [15:0] MARK_TAG = 16'h5EC0;
  localparam int MARK_COMPARATOR = 1;

  // register map
  localparam logic [15:0] GLOBAL_ID = 16'h0000;
  localparam logic [15:0] GLOBAL_CONFIG = 16'h0004;
  localparam logic [15:0] DOMAIN_STATUS = 16'h0008;
  localparam int PORT_CONTROL = 'h00;
  localparam int PORT_COUNT = 'h04;
  localparam int PORT_STATUS = 'h08;
  localparam int PORT_RECORD_SELECT = 'h0C;
  localparam int COMPARATOR_SELECT = 'h0;
  localparam int COMPARATOR_MASK = 'h4;
  localparam int COMPARATOR_VALUE = 'h8;
  localparam logic [15:0] EVENT_CTRL = 16'h3000;
  localparam logic [15:0] EVENT_STATUS = 16'h3004;
  localparam logic [15:0] STEP_LIST0 = 16'h3050;
  localparam logic [15:0] STEP_LIST1 = 16'h3054;
  localparam logic [15:0] STEP_LENGTH = 16'h3058;
  localparam logic [15:0] STEP_CMD = 16'h305C;
  localparam logic [15:0] STEP_STATUS = 16'h3060;
  localparam logic [15:0] STOPPED = 16'h3064;
  localparam logic [15:0] TRACE_CTRL = 16'h4000;
  localparam logic [15:0] POST_COUNT = 16'h4004;
  localparam logic [15:0] TRACE_STATUS = 16'h4008;
  localparam logic [15:0] WRITE_ADDR = 16'h400C;
  localparam logic [15:0] POST_RECORDS = 16'h4010;
  localparam logic [15:0] WRITTEN = 16'h4020;
  localparam logic [15:0] RESET_LOST = 16'h4030;
  localparam logic [15:0] TRACE_READ_ADDR = 16'h4040;
  localparam logic [15:0] TRACE_READ_LO = 16'h4044;
  localparam logic [15:0] TRACE_READ_HI = 16'h4048;

  // register bits
  localparam logic [31:0] CONTROL_MONITOR = 32'h1;
  localparam logic [31:0] CONTROL_STOP = 32'h2;
  localparam logic [31:0] CONTROL_TRACE = 32'h4;
  localparam logic [31:0] CONTROL_CLEAR = 32'h8;
  localparam logic [31:0] EVENT_ARM = 32'h1;
  localparam logic [31:0] EVENT_DISARM = 32'h2;
  localparam logic [31:0] EVENT_STOP = 32'h4;
  localparam logic [31:0] EVENT_RESUME = 32'h8;
  localparam int ACTION_ADVANCE = 0;
  localparam int ACTION_STOP = 1;
  localparam int ACTION_TRACE_STOP = 2;
  localparam logic [31:0] TRACE_ENABLE = 32'h1;
  localparam logic [31:0] TRACE_RESTART = 32'h2;
  localparam logic [31:0] TRACE_FREEZE_AT_WRAP = 32'h4;

  // record types
  localparam logic [1:0] RECORD_MATCH = 2'd0;
  localparam logic [1:0] RECORD_TIMESTAMP = 2'd1;
  localparam logic [1:0] RECORD_STOP = 2'd2;
  localparam logic [1:0] RECORD_DRAINED = 2'd3;

  // clocks, resets and the design
  logic mclk = 1'b0;
  logic cclk = 1'b0;
  logic fclk = 1'b0;
  logic mrst_n = 1'b1;
  logic crst_n = 1'b1;
  logic frst_n = 1'b1;

  logic [15:0] raw_valid = '0;
  logic [15:0] raw_ready = '0;
  logic [63:0] raw_header [PORTS];
  wire [15:0] stall;
  wire [15:0] pin_valid = raw_valid & ~stall;
  wire [15:0] pin_ready = raw_ready & ~stall;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire ahb_hready = ahb_hreadyout;
  wire [SCAN_CHAINS-1:0] scan_out;

  hawea_dbg dut (
    .mclk(mclk),
    .cclk(cclk),
    .fclk(fclk),
    .mrst_n(mrst_n),
    .crst_n(crst_n),
    .frst_n(frst_n),
    .mem0_valid(pin_valid[12]),
    .mem0_ready(pin_ready[12]),
    .mem0_header(raw_header[12]),
    .mem0_stall(stall[12]),
    .mem1_valid(pin_valid[13]),
    .mem1_ready(pin_ready[13]),
    .mem1_header(raw_header[13]),
    .mem1_stall(stall[13]),
    .mem2_valid(pin_valid[14]),
    .mem2_ready(pin_ready[14]),
    .mem2_header(raw_header[14]),
    .mem2_stall(stall[14]),
    .mem3_valid(pin_valid[15]),
    .mem3_ready(pin_ready[15]),
    .mem3_header(raw_header[15]),
    .mem3_stall(stall[15]),
    .cluster0_valid(pin_valid[0]),
    .cluster0_ready(pin_ready[0]),
    .cluster0_header(raw_header[0]),
    .cluster0_stall(stall[0]),
    .cluster1_valid(pin_valid[1]),
    .cluster1_ready(pin_ready[1]),
    .cluster1_header(raw_header[1]),
    .cluster1_stall(stall[1]),
    .cluster2_valid(pin_valid[2]),
    .cluster2_ready(pin_ready[2]),
    .cluster2_header(raw_header[2]),
    .cluster2_stall(stall[2]),
    .cluster3_valid(pin_valid[3]),
    .cluster3_ready(pin_ready[3]),
    .cluster3_header(raw_header[3]),
    .cluster3_stall(stall[3]),
    .cluster4_valid(pin_valid[4]),
    .cluster4_ready(pin_ready[4]),
    .cluster4_header(raw_header[4]),
    .cluster4_stall(stall[4]),
    .cluster5_valid(pin_valid[5]),
    .cluster5_ready(pin_ready[5]),
    .cluster5_header(raw_header[5]),
    .cluster5_stall(stall[5]),
    .cluster6_valid(pin_valid[6]),
    .cluster6_ready(pin_ready[6]),
    .cluster6_header(raw_header[6]),
    .cluster6_stall(stall[6]),
    .cluster7_valid(pin_valid[7]),
    .cluster7_ready(pin_ready[7]),
    .cluster7_header(raw_header[7]),
    .cluster7_stall(stall[7]),
    .fabric0_valid(pin_valid[8]),
    .fabric0_ready(pin_ready[8]),
    .fabric0_header(raw_header[8]),
    .fabric0_stall(stall[8]),
    .fabric1_valid(pin_valid[9]),
    .fabric1_ready(pin_ready[9]),
    .fabric1_header(raw_header[9]),
    .fabric1_stall(stall[9]),
    .fabric2_valid(pin_valid[10]),
    .fabric2_ready(pin_ready[10]),
    .fabric2_header(raw_header[10]),
    .fabric2_stall(stall[10]),
    .fabric3_valid(pin_valid[11]),
    .fabric3_ready(pin_ready[11]),
    .fabric3_header(raw_header[11]),
    .fabric3_stall(stall[11]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int error_count = 0;
  bit bench_ready = 1'b0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_ns(real limit);
    return (next_random() % 1000) * limit / 1000.0;
  endfunction

  function automatic real clock_phase(int which, real period);
    int unsigned run_seed;
    int unsigned mixed;
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    mixed = (run_seed + 32'd1) * 32'd2654435761 + which * 32'd40503;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'd2246822519;
    mixed = mixed ^ (mixed >> 13);
    return (mixed % 1000) * period / 1000.0;
  endfunction

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %s [%s] %s", now_text(), test_name, message);
  endfunction

  function automatic void note(string message);
    $display("note at %s [%s] %s", now_text(), test_name, message);
  endfunction

  function automatic void expect_value(string what, longint unsigned seen, longint unsigned expected);
    if (seen !== expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  // clock periods in ns
  real mclk_period = 0.0;
  real cclk_period = 1.0;
  real fclk_period = 1.25;
  real slowest_period;

  // clocks
  // mclk can be held low from the end of a cycle, as the integration allows. It restarts with a rising edge at
  // the time of its release, and phase_m moves there so that next_edge stays true.
  bit mclk_held = 1'b0;
  bit mclk_stopped = 1'b0;
  real phase_m;
  real phase_c;
  real phase_f;

  // A delay is rounded to 1 ps, so halves of an odd number of ps would run a clock slow and off the edges that
  // next_edge computes (0.4165 ns halves make a 0.834 ns mclk). Each period is therefore taken in whole ps and split
  // into a high and a low time that add up to it.
  function automatic real whole_ps(real period);
    return $floor(period * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic real high_time(real period);
    return $floor(period * 500.0 + 0.25) / 1000.0;
  endfunction

  // Read the periods before any clock starts. A run without +period_ns stops, because a default here would be a
  // second copy of the mclk period in design.json.
  initial begin
    if (!$value$plusargs("period_ns=%f", mclk_period)) begin
      $display("BENCH FAIL: no +period_ns=, the mclk period in ns, which the simulation rules and the sign-off pass");
      $error("no mclk period");
      $finish;
    end
    void'($value$plusargs("cclk_period_ns=%f", cclk_period));
    void'($value$plusargs("fclk_period_ns=%f", fclk_period));
    mclk_period = whole_ps(mclk_period);
    cclk_period = whole_ps(cclk_period);
    fclk_period = whole_ps(fclk_period);
    if (!(mclk_period >= 0.002 && cclk_period >= 0.002 && fclk_period >= 0.002)) begin
      $display("BENCH FAIL: clock periods mclk %0.3f, cclk %0.3f, fclk %0.3f ns, each must be 2 ps or more",
               mclk_period, cclk_period, fclk_period);
      $error("clock period");
      $finish;
    end
    slowest_period = mclk_period;
    if (cclk_period > slowest_period)
      slowest_period = cclk_period;
    if (fclk_period > slowest_period)
      slowest_period = fclk_period;
    $display("clock periods: mclk %0.3f ns, cclk %0.3f ns, fclk %0.3f ns", mclk_period, cclk_period, fclk_period);

    phase_m = clock_phase(0, mclk_period);
    phase_c = clock_phase(1, cclk_period);
    phase_f = clock_phase(2, fclk_period);
    fork
      begin
        real high;
        high = high_time(mclk_period);
        #(phase_m);
        forever begin
          if (mclk_held) begin
            mclk_stopped = 1'b1;
            wait (!mclk_held);
            mclk_stopped = 1'b0;
          end
          mclk = 1'b1;
          #(high);
          mclk = 1'b0;
          #(mclk_period - high);
        end
      end
      begin
        real high;
        high = high_time(cclk_period);
        #(phase_c);
        forever begin
          cclk = 1'b1;
          #(high);
          cclk = 1'b0;
          #(cclk_period - high);
        end
      end
      begin
        real high;
        high = high_time(fclk_period);
        #(phase_f);
        forever begin
          fclk = 1'b1;
          #(high);
          fclk = 1'b0;
          #(fclk_period - high);
        end
      end
    join_none
  end

  function automatic int domain_of(int p);
    if (p < 8)
      return DOMAIN_C;
    if (p < 12)
      return DOMAIN_F;
    return DOMAIN_M;
  endfunction

  function automatic real domain_period(int d);
    if (d == DOMAIN_C)
      return cclk_period;
    if (d == DOMAIN_F)
      return fclk_period;
    return mclk_period;
  endfunction

  function automatic real port_period(int p);
    return domain_period(domain_of(p));
  endfunction

  function automatic real domain_phase(int d);
    if (d == DOMAIN_C)
      return phase_c;
    if (d == DOMAIN_F)
      return phase_f;
    return phase_m;
  endfunction

  function automatic string domain_name(int d);
    if (d == DOMAIN_C)
      return "cclk";
    if (d == DOMAIN_F)
      return "fclk";
    return "mclk";
  endfunction

  // next rising edge
  function automatic real next_edge(int d, real t);
    real period;
    real count;
    period = domain_period(d);
    count = $ceil((t - domain_phase(d)) / period - 1.0e-6);
    if (count < 0.0)
      count = 0.0;
    return domain_phase(d) + count * period;
  endfunction

  function automatic bit near_edge(real t);
    for (int d = 0; d < 3; d++) begin
      real distance;
      distance = next_edge(d, t) - t;
      if (distance < 0.012)
        return 1'b1;
      if (domain_period(d) - distance < 0.012)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // move off any clock edge so that a reset change never meets one
  task automatic step_off_edges();
    while (near_edge($realtime))
      #0.013;
  endtask

  // register addresses
  function automatic logic [15:0] port_register(int p, int offset);
    return 16'h1000 + 16'(p * 'h100) + 16'(offset);
  endfunction

  function automatic logic [15:0] comparator_register(int p, int k, int offset);
    return port_register(p, 'h10 + 'h10 * k + offset);
  endfunction

  function automatic logic [15:0] compressor_register(int c, int offset);
    return 16'h2000 + 16'(c * 'h100) + 16'(offset);
  endfunction

  function automatic logic [15:0] state_register(int s, int offset);
    return 16'h3010 + 16'(s * 'h10) + 16'(offset);
  endfunction

  function automatic logic [63:0] mask_bit(int p, int k);
    return 64'd1 << (4 * p + k);
  endfunction

  function automatic logic [63:0] mark_mask(int p);
    return mask_bit(p, MARK_COMPARATOR);
  endfunction

  // headers naming port and handshake
  function automatic logic [31:0] header_field(int p, int unsigned s);
    logic [15:0] check;
    check = 16'((s * 40503) ^ (p * 7919) ^ 'h5A5A);
    return {4'(p) ^ 4'(s), 12'(s), check};
  endfunction

  function automatic logic [63:0] traffic_header(int p, int unsigned s);
    return {TRAFFIC_TAG, 16'((s * 7919) ^ (p * 40503)), header_field(p, s)};
  endfunction

  function automatic logic [63:0] mark_header(int p, int unsigned s);
    return {MARK_TAG, 16'(p * 4099 + s), header_field(p, s)};
  endfunction

  // port drivers and handshake log
  int port_mode [PORTS];
  bit [15:0] target_hold = '0;
  int unsigned handshakes [PORTS];
  longint unsigned log_edge [PORTS][LOG_DEPTH];
  real log_time [PORTS][LOG_DEPTH];
  bit log_mark [PORTS][LOG_DEPTH];
  int log_epoch [PORTS][LOG_DEPTH];
  int mark_count [PORTS];
  real mark_after [PORTS];
  int marks_done [PORTS];
  real last_mark_time [PORTS];
  int unsigned last_mark_seq [PORTS];
  int unsigned seq_floor [PORTS];
  longint unsigned flood_handshakes [PORTS];
  int spaced_left [PORTS];
  int spaced_gap [PORTS];
  int spaced_wait [PORTS];

  // pattern traffic
  int pattern_period = 0;
  bit [15:0] pattern_ports = '0;
  real pattern_start = 0.0;
  real pattern_end = 0.0;
  int unsigned pattern_cycles [3];
  int pattern_slot [3];
  bit pattern_slot_valid [3];

  // directed case traffic
  localparam int STIM_WORDS = 65536;
  logic [31:0] stim_words [STIM_WORDS];
  int schedule_next [PORTS];
  int schedule_end [PORTS];
  bit schedule_armed = 1'b0;
  real schedule_t0 = 0.0;
  bit schedule_origin_set [3];
  longint unsigned schedule_origin [3];
  int schedule_missed = 0;

  // domain state
  longint unsigned edge_count [3];
  bit in_reset [3];
  int edges_since_fall [3];
  int high_edges [3];
  int epoch [3];
  real reset_fall_time [3];
  real release_edge_time [3];
  int releases [3];
  real window_start [3][RESET_WINDOWS];
  real window_end [3][RESET_WINDOWS];
  int windows [3];
  int resets_before_config = 0;

  // stall edges
  real stall_rise [PORTS];
  real stall_fall [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_stall_edges
    always @(posedge stall[p])
      stall_rise[p] = $realtime;
    always @(negedge stall[p])
      stall_fall[p] = $realtime;
  end

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      raw_header[p] = traffic_header(p, 0);
      port_mode[p] = MODE_IDLE;
      handshakes[p] = 0;
      mark_count[p] = 0;
      mark_after[p] = 0.0;
      marks_done[p] = 0;
      stall_rise[p] = -1.0;
      stall_fall[p] = -1.0;
      seq_floor[p] = 0;
      flood_handshakes[p] = 0;
      spaced_left[p] = 0;
    end
    for (int d = 0; d < 3; d++) begin
      edge_count[d] = 0;
      in_reset[d] = 1'b0;
      edges_since_fall[d] = 0;
      high_edges[d] = 2;
      epoch[d] = 0;
      releases[d] = 0;
      windows[d] = 0;
      pattern_cycles[d] = 0;
      pattern_slot_valid[d] = 1'b0;
      schedule_origin_set[d] = 1'b0;
    end
  end

  function automatic logic reset_input(int d);
    if (d == DOMAIN_C)
      return crst_n;
    if (d == DOMAIN_F)
      return frst_n;
    return mrst_n;
  endfunction

  // port driver
  task automatic port_edge(int p, int d);
    bit mark;
    bit drive;
    logic [63:0] header;
    int unsigned s;
    real t;
    t = $realtime;

    // a handshake in every cycle, counted but not logged
    if (port_mode[p] == MODE_FLOOD) begin
      if (pin_valid[p] === 1'b1 && pin_ready[p] === 1'b1)
        flood_handshakes[p]++;
      raw_valid[p] <= 1'b1;
      raw_ready[p] <= 1'b1;
      return;
    end

    s = handshakes[p];
    if (pin_valid[p] === 1'b1 && pin_ready[p] === 1'b1) begin
      if (s < LOG_DEPTH) begin
        log_edge[p][s] = edge_count[d];
        log_time[p][s] = t;
        log_mark[p][s] = raw_header[p][63:48] == MARK_TAG;
        log_epoch[p][s] = epoch[d];
      end
      if (raw_header[p][63:48] == MARK_TAG) begin
        marks_done[p]++;
        last_mark_time[p] = t;
        last_mark_seq[p] = s;
        if (mark_count[p] > 0)
          mark_count[p]--;
      end
      s++;
      handshakes[p] = s;
      if (s == LOG_DEPTH)
        fail($sformatf("port %0d: more than %0d handshakes, the bench can tell them apart no longer", p, LOG_DEPTH));
    end

    if (bench_ready && in_reset[d] && edges_since_fall[d] >= 2 && stall[p] !== 1'b0)
      fail($sformatf("port %0d: stall output %b while %s is in reset", p, stall[p], domain_name(d)));
    if (bench_ready && !in_reset[d] && $isunknown(stall[p]))
      fail($sformatf("port %0d: stall output unknown", p));

    mark = mark_count[p] > 0 && t + domain_period(d) >= mark_after[p] - 0.0005;
    drive = 1'b0;
    header = traffic_header(p, s);
    if (port_mode[p] == MODE_PATTERN)
      drive = pattern_slot_valid[d] && pattern_ports[p] && pattern_slot[d] == p % 4;
    if (port_mode[p] == MODE_SPACED && spaced_left[p] > 0) begin
      if (spaced_wait[p] == 0) begin
        drive = 1'b1;
        spaced_left[p]--;
        spaced_wait[p] = spaced_gap[p] - 1;
      end else begin
        spaced_wait[p]--;
      end
    end
    if (port_mode[p] == MODE_SCHEDULE && schedule_origin_set[d]) begin
      longint unsigned cycle;
      cycle = edge_count[d] - schedule_origin[d];
      while (schedule_next[p] < schedule_end[p] && stim_words[4 * schedule_next[p] + 1] < cycle) begin
        schedule_missed++;
        schedule_next[p]++;
      end
      if (schedule_next[p] < schedule_end[p] && stim_words[4 * schedule_next[p] + 1] == cycle) begin
        drive = 1'b1;
        header = {stim_words[4 * schedule_next[p] + 2], stim_words[4 * schedule_next[p] + 3]};
        schedule_next[p]++;
      end
    end

    if (port_mode[p] == MODE_FREE) begin
      raw_valid[p] <= 1'b1;
      raw_ready[p] <= !target_hold[p];
      raw_header[p] <= header;
    end else if (port_mode[p] == MODE_REPLAY) begin
      raw_valid[p] <= 1'b1;
      raw_ready[p] <= pin_valid[p] && !target_hold[p];
      raw_header[p] <= header;
    end else if (mark) begin
      raw_valid[p] <= 1'b1;
      raw_ready[p] <= 1'b1;
      raw_header[p] <= mark_header(p, s);
    end else if (drive) begin
      raw_valid[p] <= 1'b1;
      raw_ready[p] <= 1'b1;
      raw_header[p] <= header;
    end else begin
      raw_valid[p] <= 1'b0;
      raw_ready[p] <= 1'b0;
    end
  endtask

  task automatic domain_edge(int d);
    real t;
    t = $realtime;
    edge_count[d]++;

    // reset and release edge
    if (in_reset[d])
      edges_since_fall[d]++;
    if (reset_input(d) !== 1'b1) begin
      high_edges[d] = 0;
    end else if (high_edges[d] < 2) begin
      high_edges[d]++;
      if (high_edges[d] == 2 && in_reset[d]) begin
        release_edge_time[d] = t;
        releases[d]++;
        if (windows[d] > 0)
          window_end[d][windows[d] - 1] = t;
      end
    end

    // pattern slot
    pattern_slot_valid[d] = 1'b0;
    if (pattern_period > 0 && t + domain_period(d) >= pattern_start && t + domain_period(d) < pattern_end) begin
      int unsigned k;
      k = pattern_cycles[d];
      pattern_cycles[d]++;
      if (k % pattern_period == 0) begin
        pattern_slot_valid[d] = 1'b1;
        pattern_slot[d] = (k / pattern_period) % 4;
      end
    end

    if (schedule_armed && !schedule_origin_set[d] && t > schedule_t0) begin
      schedule_origin[d] = edge_count[d];
      schedule_origin_set[d] = 1'b1;
    end

    for (int p = 0; p < PORTS; p++)
      if (domain_of(p) == d)
        port_edge(p, d);

    if (in_reset[d] && high_edges[d] == 2)
      in_reset[d] = 1'b0;
  endtask

  // bus outputs sampled at the edge
  event mclk_tick;
  event cclk_tick;
  event fclk_tick;
  logic hready_sampled;
  logic hresp_sampled;
  logic [31:0] hrdata_sampled;
  logic frst_sampled;
  bit error_first_cycle = 1'b0;
  bit reset_bus_settled = 1'b0;

  always @(posedge mclk) begin
    domain_edge(DOMAIN_M);
    -> mclk_tick;
  end

  always @(posedge cclk) begin
    domain_edge(DOMAIN_C);
    -> cclk_tick;
  end

  always @(posedge fclk) begin
    hready_sampled = ahb_hready;
    hresp_sampled = ahb_hresp;
    hrdata_sampled = ahb_hrdata;
    frst_sampled = frst_n;

    // bus protocol, where a transfer in progress when frst_n falls may still end before the bus rests
    if (bench_ready) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        fail($sformatf("HREADYOUT %b HRESP %b unknown", ahb_hreadyout, ahb_hresp));
      if (error_first_cycle && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        fail("ERROR response without its second cycle");
      if (!error_first_cycle && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
        fail("ERROR response without its first cycle");
      error_first_cycle = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    end
    // the cycle after the first edge with frst_n high may already hold a transfer in wait states
    if (bench_ready && in_reset[DOMAIN_F] && edges_since_fall[DOMAIN_F] >= 1 && high_edges[DOMAIN_F] == 0) begin
      if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
        reset_bus_settled = 1'b1;
      else if (reset_bus_settled)
        fail($sformatf("fclk in reset: HREADYOUT %b HRESP %b after the bus had settled, expected 1 and 0",
                       ahb_hreadyout, ahb_hresp));
      else if (edges_since_fall[DOMAIN_F] == 6)
        fail("fclk in reset: the transfer in progress when frst_n fell has not ended after 5 cycles");
    end else begin
      reset_bus_settled = 1'b0;
    end

    domain_edge(DOMAIN_F);
    -> fclk_tick;
  end

  // resets
  task automatic drop_reset(int d);
    step_off_edges();
    if (d == DOMAIN_C)
      crst_n = 1'b0;
    if (d == DOMAIN_F)
      frst_n = 1'b0;
    if (d == DOMAIN_M)
      mrst_n = 1'b0;
    in_reset[d] = 1'b1;
    edges_since_fall[d] = 0;
    high_edges[d] = 0;
    epoch[d]++;
    reset_fall_time[d] = $realtime;
    if (windows[d] < RESET_WINDOWS) begin
      window_start[d][windows[d]] = $realtime;
      window_end[d][windows[d]] = 1.0e12;
      windows[d]++;
    end
  endtask

  task automatic raise_reset(int d);
    resets_before_config++;
    step_off_edges();
    if (d == DOMAIN_C)
      crst_n = 1'b1;
    if (d == DOMAIN_F)
      frst_n = 1'b1;
    if (d == DOMAIN_M)
      mrst_n = 1'b1;
  endtask

  // mclk stop and restart
  task automatic stop_mclk();
    mclk_held = 1'b1;
    wait (mclk_stopped == 1'b1);
  endtask

  task automatic start_mclk();
    phase_m = $realtime;
    mclk_held = 1'b0;
    wait (mclk_stopped == 1'b0);
  endtask

  task automatic wait_release_edge(int d);
    int previous_releases;
    previous_releases = releases[d];
    while (releases[d] == previous_releases && in_reset[d])
      @(fclk_tick or mclk_tick or cclk_tick);
  endtask

  // AHB-Lite master
  localparam int XFER_SLOTS = 256;
  logic [15:0] xfer_addr [XFER_SLOTS];
  bit xfer_write [XFER_SLOTS];
  logic [2:0] xfer_size [XFER_SLOTS];
  logic [31:0] xfer_wdata [XFER_SLOTS];
  logic [31:0] xfer_rdata [XFER_SLOTS];
  bit xfer_error [XFER_SLOTS];
  int xfer_expect [XFER_SLOTS];
  bit xfer_compare [XFER_SLOTS];
  logic [31:0] xfer_expected [XFER_SLOTS];
  string xfer_label [XFER_SLOTS];
  int xfer_waits [XFER_SLOTS];
  int xfer_result = 0;

  localparam int XFER_DONE = 0;
  localparam int XFER_ABORTED = 1;
  localparam int XFER_HUNG = 2;
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;

  task automatic ahb_address_phase(int i);
    ahb_hsel <= 1'b1;
    ahb_haddr <= xfer_addr[i];
    ahb_htrans <= 2'b10;
    ahb_hwrite <= xfer_write[i];
    ahb_hsize <= xfer_size[i];
  endtask

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
  endtask

  // one process serves the bus, because tasks inlined at every call site made the bench too large to compile
  bit ahb_pending = 1'b0;
  int ahb_request_count = 0;
  bit ahb_request_immediate = 1'b0;

  // transfer list, back to back
  task automatic ahb_execute(int count, bit immediate);
    ahb_request_count = count;
    ahb_request_immediate = immediate;
    ahb_pending = 1'b1;
    wait (ahb_pending == 1'b0);
  endtask

  initial forever begin
    wait (ahb_pending == 1'b1);
    ahb_serve(ahb_request_count, ahb_request_immediate);
    ahb_pending = 1'b0;
  end

  // response check
  function automatic void ahb_judge(int i);
    string access;
    access = $sformatf("read of 0x%04h (size %0d)", xfer_addr[i], xfer_size[i]);
    if (xfer_write[i])
      access = $sformatf("write of 0x%04h (size %0d)", xfer_addr[i], xfer_size[i]);
    if (!xfer_error[i] && !xfer_write[i] && $isunknown(xfer_rdata[i]))
      fail($sformatf("%s: %s returned unknown data %h", xfer_label[i], access, xfer_rdata[i]));
    if (xfer_error[i] && !xfer_write[i] && xfer_rdata[i] !== 32'h0)
      fail($sformatf("%s: ERROR %s returned data 0x%h, expected 0", xfer_label[i], access, xfer_rdata[i]));
    if (xfer_expect[i] == EXPECT_OKAY && xfer_error[i])
      fail($sformatf("%s: %s got ERROR, expected OKAY", xfer_label[i], access));
    if (xfer_expect[i] == EXPECT_ERROR && !xfer_error[i])
      fail($sformatf("%s: %s got OKAY, expected ERROR", xfer_label[i], access));
    if (xfer_compare[i] && !xfer_error[i] && xfer_rdata[i] !== xfer_expected[i])
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", xfer_label[i], access, xfer_rdata[i], xfer_expected[i]));
  endfunction

  task automatic ahb_serve(int count, bit immediate);
    int issued;
    int completed;
    int address_index;
    int data_index;
    int wait_cycles;
    int plain_waits;
    issued = 0;
    completed = 0;
    data_index = -1;
    wait_cycles = 0;
    plain_waits = 0;
    xfer_result = XFER_DONE;
    if (!immediate)
      @(fclk_tick);
    ahb_address_phase(0);
    address_index = 0;
    issued = 1;
    while (completed < count) begin
      @(fclk_tick);
      if (frst_sampled !== 1'b1) begin
        ahb_idle();
        xfer_result = XFER_ABORTED;
        break;
      end
      if (hready_sampled === 1'b1) begin
        if (data_index >= 0) begin
          xfer_rdata[data_index] = hrdata_sampled;
          xfer_error[data_index] = hresp_sampled === 1'b1;
          xfer_waits[data_index] = plain_waits;
          ahb_judge(data_index);
          completed++;
        end
        plain_waits = 0;
        data_index = address_index;
        if (data_index >= 0)
          ahb_hwdata <= xfer_wdata[data_index];
        if (issued < count) begin
          ahb_address_phase(issued);
          address_index = issued;
          issued++;
        end else begin
          ahb_idle();
          address_index = -1;
        end
        wait_cycles = 0;
      end else begin
        wait_cycles++;
        if (hresp_sampled !== 1'b1)
          plain_waits++;
        if (wait_cycles > AHB_WAIT_LIMIT) begin
          fail($sformatf("%s: access to 0x%04h, HREADYOUT low for %0d fclk cycles", xfer_label[data_index],
                         xfer_addr[data_index], wait_cycles));
          ahb_idle();
          xfer_result = XFER_HUNG;
          break;
        end
      end
    end
    if (xfer_result != XFER_DONE)
      for (int i = completed; i < count; i++)
        if (xfer_expect[i] != EXPECT_ANY || xfer_compare[i])
          fail($sformatf("%s: %s of 0x%04h %s", xfer_label[i], xfer_write[i] ? "write" : "read", xfer_addr[i],
                         xfer_result == XFER_ABORTED ? "cut short by the fclk reset" : "got no response"));
  endtask

  task automatic xfer_set(int i, logic [15:0] addr, bit write, logic [31:0] wdata, int expect_kind, string what);
    xfer_addr[i] = addr;
    xfer_write[i] = write;
    xfer_size[i] = 3'd2;
    xfer_wdata[i] = wdata;
    xfer_expect[i] = expect_kind;
    xfer_compare[i] = 1'b0;
    xfer_label[i] = what;
  endtask

  // status 0 OKAY, 1 ERROR, 2 cut short by frst_n, 3 no response
  task automatic ahb_access(logic [15:0] addr, bit write, logic [2:0] size, logic [31:0] wdata,
                            output logic [31:0] rdata, output int status, input bit immediate = 1'b0);
    xfer_set(0, addr, write, wdata, EXPECT_ANY, "access");
    xfer_size[0] = size;
    ahb_execute(1, immediate);
    rdata = xfer_rdata[0];
    status = xfer_result == XFER_ABORTED ? 2 : (xfer_result == XFER_HUNG ? 3 : (xfer_error[0] ? 1 : 0));
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, string what = "register write");
    xfer_set(0, addr, 1'b1, data, EXPECT_OKAY, what);
    ahb_execute(1, 1'b0);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input string what = "register read");
    xfer_set(0, addr, 1'b0, 32'h0, EXPECT_OKAY, what);
    ahb_execute(1, 1'b0);
    data = xfer_rdata[0];
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string what);
    xfer_set(0, addr, 1'b0, 32'h0, EXPECT_OKAY, what);
    xfer_compare[0] = 1'b1;
    xfer_expected[0] = expected;
    ahb_execute(1, 1'b0);
  endtask

  task automatic expect_error(logic [15:0] addr, bit write, logic [2:0] size, string what);
    xfer_set(0, addr, write, 32'hFFFF_FFFF, EXPECT_ERROR, what);
    xfer_size[0] = size;
    ahb_execute(1, 1'b0);
  endtask

  // wait state count
  task automatic expect_waits(logic [15:0] addr, bit write, logic [2:0] size, int expect_kind, int waits, string what);
    xfer_set(0, addr, write, 32'h0, expect_kind, what);
    xfer_size[0] = size;
    ahb_execute(1, 1'b0);
    if (xfer_result == XFER_DONE && xfer_waits[0] != waits)
      fail($sformatf("%s: %0d wait states before the response from 0x%04h, expected %0d", what, xfer_waits[0], addr, waits));
  endtask

  // batched accesses
  int batch_count = 0;

  task automatic batch_flush();
    if (batch_count > 0)
      ahb_execute(batch_count, 1'b0);
    batch_count = 0;
  endtask

  task automatic batch_write(logic [15:0] addr, logic [31:0] data);
    if (batch_count == XFER_SLOTS)
      batch_flush();
    xfer_set(batch_count, addr, 1'b1, data, EXPECT_OKAY, "configuration write");
    batch_count++;
  endtask

  task automatic batch_expect(logic [15:0] addr, logic [31:0] expected, string what);
    if (batch_count == XFER_SLOTS)
      batch_flush();
    xfer_set(batch_count, addr, 1'b0, 32'h0, EXPECT_OKAY, what);
    xfer_compare[batch_count] = 1'b1;
    xfer_expected[batch_count] = expected;
    batch_count++;
  endtask

  task automatic batch_error(logic [15:0] addr, bit write, string what);
    if (batch_count == XFER_SLOTS)
      batch_flush();
    xfer_set(batch_count, addr, write, 32'hFFFF_FFFF, EXPECT_ERROR, what);
    batch_count++;
  endtask

  // heavy tasks in processes of their own
  // Every timeout here and below counts cycles of the slowest clock, because each wait crosses domains.
  bit poll_pending = 1'b0;
  logic [15:0] poll_addr;
  logic [31:0] poll_mask;
  logic [31:0] poll_value;
  real poll_timeout_cycles;
  string poll_label;
  logic [31:0] poll_data;

  task automatic poll_register(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, real timeout_cycles,
                               string what, output logic [31:0] data);
    poll_addr = addr;
    poll_mask = mask;
    poll_value = value;
    poll_timeout_cycles = timeout_cycles;
    poll_label = what;
    poll_pending = 1'b1;
    wait (poll_pending == 1'b0);
    data = poll_data;
  endtask

  initial forever begin
    real limit;
    wait (poll_pending == 1'b1);
    limit = $realtime + poll_timeout_cycles * slowest_period;
    reg_read(poll_addr, poll_data, poll_label);
    while ((poll_data & poll_mask) !== poll_value && $realtime < limit)
      reg_read(poll_addr, poll_data, poll_label);
    if ((poll_data & poll_mask) !== poll_value)
      fail($sformatf("%s: 0x%04h read 0x%08h after %0.1f ns, waiting for 0x%08h under mask 0x%08h",
                     poll_label, poll_addr, poll_data, poll_timeout_cycles * slowest_period, poll_value, poll_mask));
    poll_pending = 1'b0;
  end

  // configuration
  localparam logic [31:0] MARK_MASK = 32'hFFFF_0000;
  localparam logic [31:0] MARK_VALUE = {MARK_TAG, 16'h0000};

  // match-all, mark and idle comparators
  task automatic setup_port(int p, logic [31:0] control);
    for (int k = 0; k < COMPARATORS; k++) begin
      batch_write(comparator_register(p, k, COMPARATOR_SELECT), k == 0 ? 32'h0 : 32'h4);
      batch_write(comparator_register(p, k, COMPARATOR_MASK), k == 0 ? 32'h0 : (k == MARK_COMPARATOR ? MARK_MASK : 32'hFFFF_FFFF));
      batch_write(comparator_register(p, k, COMPARATOR_VALUE), k == 0 ? 32'h0 : (k == MARK_COMPARATOR ? MARK_VALUE : 32'hFFFF_FFFF));
    end
    batch_write(port_register(p, PORT_RECORD_SELECT), 32'h0);
    batch_write(port_register(p, PORT_CONTROL), control);
  endtask

  task automatic setup_ports(logic [15:0] ports, logic [31:0] control, logic [15:0] stop_ports);
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        setup_port(p, control | (stop_ports[p] ? CONTROL_STOP : 32'h0));
    batch_flush();
  endtask

  task automatic set_state(int s, logic [63:0] mask, int target, int action);
    logic [31:0] values [4];
    values = '{mask[31:0], mask[63:32], target, action};
    for (int r = 0; r < 4; r++)
      batch_write(state_register(s, 4 * r), values[r]);
    batch_flush();
  endtask

  task automatic clear_states();
    for (int s = 0; s < 4; s++)
      set_state(s, 64'h0, 1, ACTION_ADVANCE);
  endtask

  task automatic setup_trace(int post_count);
    batch_write(POST_COUNT, post_count);
    batch_write(TRACE_CTRL, TRACE_ENABLE);
    batch_flush();
  endtask

  task automatic expect_event_status(int state, bit armed, bit fired, bit stop, int count, string what);
    logic [31:0] v;
    reg_read(EVENT_STATUS, v);
    if (v[1:0] != state[1:0] || v[2] != armed || v[3] != fired || v[4] != stop || v[23:8] != count[15:0])
      fail($sformatf("%s: EVENT_STATUS 0x%08h (state %0d armed %0d fired %0d stop %0d count %0d), expected state %0d armed %0d fired %0d stop %0d count %0d",
                     what, v, v[1:0], v[2], v[3], v[4], v[23:8], state, armed, fired, stop, count));
  endtask

  // traffic control
  task automatic all_idle();
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_IDLE;
      mark_count[p] = 0;
    end
    pattern_period = 0;
    schedule_armed = 1'b0;
    target_hold = '0;
  endtask

  task automatic start_pattern(int period, logic [15:0] ports, real start_ns, real length_ns);
    pattern_period = period;
    pattern_ports = ports;
    pattern_start = start_ns;
    pattern_end = start_ns + length_ns;
    for (int d = 0; d < 3; d++)
      pattern_cycles[d] = 0;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        port_mode[p] = MODE_PATTERN;
  endtask

  // handshakes a fixed number of port cycles apart, the first at the next edge
  task automatic send_spaced(int p, int count, int gap);
    spaced_gap[p] = gap;
    spaced_wait[p] = 0;
    spaced_left[p] = count;
    port_mode[p] = MODE_SPACED;
  endtask

  task automatic send_marks(int p, int count, real after_ns);
    mark_after[p] = after_ns;
    mark_count[p] = count;
  endtask

  // marked handshakes
  task automatic wait_marks(int p, int done_count, real timeout_cycles, output bit ok);
    real limit;
    limit = $realtime + timeout_cycles * slowest_period;
    while (marks_done[p] < done_count && $realtime < limit)
      #0.25;
    ok = marks_done[p] >= done_count;
    if (!ok)
      fail($sformatf("port %0d: %0d marked handshakes after %0.1f ns, expected %0d", p, marks_done[p],
                     timeout_cycles * slowest_period, done_count));
  endtask

  task automatic wait_stalls(logic [15:0] ports, bit level, real timeout_cycles, string what);
    real limit;
    limit = $realtime + timeout_cycles * slowest_period;
    while (((stall & ports) !== (level ? ports : 16'h0)) && $realtime < limit)
      #0.25;
    if ((stall & ports) !== (level ? ports : 16'h0))
      fail($sformatf("%s: stall outputs 0x%04h after %0.1f ns, expected 0x%04h on ports 0x%04h",
                     what, stall, timeout_cycles * slowest_period, level ? ports : 16'h0, ports));
  endtask

  function automatic logic [15:0] domain_ports(int d);
    logic [15:0] ports;
    ports = '0;
    for (int p = 0; p < PORTS; p++)
      if (domain_of(p) == d)
        ports[p] = 1'b1;
    return ports;
  endfunction

  // CONFIG after every reset
  // raise_reset counts the resets, and the run fails at its end if one of them was not followed by this read.
  task automatic check_config(string what);
    logic [31:0] v;
    string label;
    label = {"CONFIG after ", what};
    for (int d = 0; d < 3; d++)
      if (in_reset[d])
        fail($sformatf("%s: read while %s is still in reset", label, domain_name(d)));
    reg_read(GLOBAL_CONFIG, v, label);
    expect_value({label, ": RELEASE_MAJOR"}, v[31:24], RELEASE_MAJOR);
    expect_value({label, ": RELEASE_MINOR"}, v[23:16], RELEASE_MINOR);
    expect_value({label, ": SCAN_CHAINS"}, v[15:8], SCAN_CHAINS);
    expect_value({label, ": bits 7 to 3"}, v[7:3], 0);
    expect_value({label, ": COMPARATORS"}, v[2:0], COMPARATORS);
    resets_before_config = 0;
  endtask

  // full reset
  task automatic reset_all();
    int order [3];
    logic [31:0] v;
    all_idle();
    #(4.0 * slowest_period);
    order[0] = next_random() % 3;
    order[1] = (order[0] + 1 + next_random() % 2) % 3;
    order[2] = 3 - order[0] - order[1];
    for (int i = 0; i < 3; i++) begin
      drop_reset(order[i]);
      #(random_ns(0.8 * slowest_period));
    end
    #(9.6 * slowest_period + random_ns(4.8 * slowest_period));
    for (int i = 0; i < 3; i++) begin
      raise_reset(order[2 - i]);
      #(random_ns(1.6 * slowest_period));
    end
    wait_release_edge(DOMAIN_F);
    repeat (2) @(fclk_tick);
    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 160, "crossings open after reset", v);
    check_config("the full reset");
    #(1.6 * slowest_period);
  endtask

  // trace read-back
  logic [63:0] trace_record [TRACE_DEPTH];
  int trace_count = 0;
  logic [31:0] write_address_value;

  // newest records, or all for 0
  bit read_trace_pending = 1'b0;
  int read_trace_newest;

  task automatic read_trace(int newest);
    read_trace_newest = newest;
    read_trace_pending = 1'b1;
    wait (read_trace_pending == 1'b0);
  endtask

  initial forever begin
    wait (read_trace_pending == 1'b1);
    read_trace_now(read_trace_newest);
    read_trace_pending = 1'b0;
  end

  task automatic read_trace_now(int newest);
    int total;
    int count;
    int start;
    int done;
    reg_read(WRITE_ADDR, write_address_value);
    total = write_address_value[16] ? TRACE_DEPTH : int'(write_address_value[10:0]);
    count = (newest > 0 && newest < total) ? newest : total;
    start = (int'(write_address_value[10:0]) - count + TRACE_DEPTH) % TRACE_DEPTH;
    reg_write(TRACE_READ_ADDR, start);
    done = 0;
    while (done < count) begin
      int chunk;
      chunk = count - done > XFER_SLOTS / 2 ? XFER_SLOTS / 2 : count - done;
      for (int i = 0; i < chunk; i++) begin
        xfer_set(2 * i, TRACE_READ_LO, 1'b0, 32'h0, EXPECT_OKAY, "trace read-back");
        xfer_set(2 * i + 1, TRACE_READ_HI, 1'b0, 32'h0, EXPECT_OKAY, "trace read-back");
      end
      ahb_execute(2 * chunk, 1'b0);
      if (xfer_result != XFER_DONE) begin
        trace_count = done;
        return;
      end
      for (int i = 0; i < chunk; i++)
        trace_record[done + i] = {xfer_rdata[2 * i + 1], xfer_rdata[2 * i]};
      done += chunk;
    end
    trace_count = count;
  endtask

  // trace checks
  bit [15:0] traced_ports = '1;
  int stop_markers [4];
  int drained_markers [4];
  int last_stop_marker = -1;
  int last_stop_source = 0;
  int records_of_source [4];

  function automatic bit in_reset_window(int p, real t);
    int d;
    d = domain_of(p);
    for (int w = 0; w < windows[d]; w++)
      if (t >= window_start[d][w] && t <= window_end[d][w])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [3:0] expected_vector(bit mark);
    logic [3:0] vector;
    vector = 4'b0001;
    if (mark)
      vector[MARK_COMPARATOR] = 1'b1;
    return vector;
  endfunction

  // record checks
  bit check_pending = 1'b0;
  string check_label;
  logic [15:0] check_contiguous;
  logic [15:0] check_complete;

  task automatic check_trace(string label, logic [15:0] contiguous, logic [15:0] complete);
    check_label = label;
    check_contiguous = contiguous;
    check_complete = complete;
    check_pending = 1'b1;
    wait (check_pending == 1'b0);
  endtask

  initial forever begin
    wait (check_pending == 1'b1);
    check_trace_now(check_label, check_contiguous, check_complete);
    check_pending = 1'b0;
  end

  task automatic check_trace_now(string label, logic [15:0] contiguous, logic [15:0] complete);
    int unsigned last_seq [PORTS];
    bit seen [PORTS];
    bit previous_known [4];
    int previous_port [4];
    int unsigned previous_seq [4];
    last_stop_marker = -1;
    for (int p = 0; p < PORTS; p++)
      seen[p] = 1'b0;
    for (int c = 0; c < 4; c++) begin
      previous_known[c] = 1'b0;
      stop_markers[c] = 0;
      drained_markers[c] = 0;
      records_of_source[c] = 0;
    end
    for (int i = 0; i < trace_count; i++) begin
      logic [63:0] r;
      int c;
      int p;
      int unsigned s;
      string where;
      r = trace_record[i];
      c = r[61:60];
      p = 4 * c + r[59:58];
      records_of_source[c]++;
      where = $sformatf("%s: record %0d (0x%016h)", label, i, r);
      case (r[63:62])
        RECORD_MATCH: begin
          s = r[27:16];
          if (r[31:0] != header_field(p, s)) begin
            fail($sformatf("%s: field 0x%08h is no header of port %0d", where, r[31:0], p));
            previous_known[c] = 1'b0;
          end else if (s >= handshakes[p]) begin
            fail($sformatf("%s: port %0d handshake %0d never happened", where, p, s));
            previous_known[c] = 1'b0;
          end else begin
            if (s < seq_floor[p])
              fail($sformatf("%s: stale record of port %0d handshake %0d (first expected %0d)", where, p, s, seq_floor[p]));
            if (!traced_ports[p])
              fail($sformatf("%s: port %0d traced with its monitor or trace disabled", where, p));
            if (s < LOG_DEPTH) begin
              if (in_reset_window(p, log_time[p][s]))
                fail($sformatf("%s: port %0d handshake %0d sampled at %0.3f ns while %s was in reset",
                               where, p, s, log_time[p][s], domain_name(domain_of(p))));
              if (r[57:54] !== expected_vector(log_mark[p][s]))
                fail($sformatf("%s: match vector %b, expected %b", where, r[57:54], expected_vector(log_mark[p][s])));
              if (previous_known[c] && log_epoch[p][s] == log_epoch[previous_port[c]][previous_seq[c]]) begin
                longint delta;
                delta = longint'(log_edge[p][s]) - longint'(log_edge[previous_port[c]][previous_seq[c]]);
                if (r[53:32] != delta[21:0])
                  fail($sformatf("%s: delta %0d, expected %0d cycles after port %0d handshake %0d",
                                 where, $signed(r[53:32]), delta, previous_port[c], previous_seq[c]));
              end
            end
            if (seen[p] && s <= last_seq[p])
              fail($sformatf("%s: port %0d handshake %0d out of order after %0d", where, p, s, last_seq[p]));
            else if (seen[p] && contiguous[p] && s != last_seq[p] + 1)
              fail($sformatf("%s: port %0d records %0d to %0d missing", where, p, last_seq[p] + 1, s - 1));
            seen[p] = 1'b1;
            last_seq[p] = s;
            previous_known[c] = s < LOG_DEPTH;
            previous_port[c] = p;
            previous_seq[c] = s;
          end
        end
        RECORD_TIMESTAMP: begin
          fail($sformatf("%s: timestamp record where no delta leaves the range of 2^21", where));
          previous_known[c] = 1'b0;
        end
        default: begin
          if (r[59:54] !== 6'h0 || r[31:0] !== 32'h0)
            fail($sformatf("%s: marker with non-zero port, match vector or field", where));
          if (r[63:62] == RECORD_STOP) begin
            stop_markers[c]++;
            last_stop_marker = i;
            last_stop_source = c;
          end else if (r[63:62] == RECORD_DRAINED) begin
            if (stop_markers[c] == 0)
              fail($sformatf("%s: drained marker of compressor %0d before its stop marker", where, c));
            drained_markers[c]++;
          end
          previous_known[c] = 1'b0;
        end
      endcase
    end
    for (int p = 0; p < PORTS; p++)
      if (complete[p] && handshakes[p] > seq_floor[p]) begin
        if (!seen[p])
          fail($sformatf("%s: no record of port %0d, last handshake %0d", label, p, handshakes[p] - 1));
        else if (last_seq[p] != handshakes[p] - 1)
          fail($sformatf("%s: last record of port %0d is handshake %0d, the last handshake was %0d",
                         label, p, last_seq[p], handshakes[p] - 1));
      end
  endtask

  // WRITTEN against the read-back
  task automatic check_written(string label);
    logic [31:0] v;
    if (write_address_value[16] || trace_count != int'(write_address_value[10:0]))
      return;
    for (int c = 0; c < 4; c++) begin
      reg_read(WRITTEN + 16'(4 * c), v);
      if (v != records_of_source[c])
        fail($sformatf("%s: WRITTEN[%0d] %0d, %0d records of source %0d in the trace", label, c, v, records_of_source[c], c));
    end
  endtask

  // record of one handshake
  function automatic bit record_present(int p, int unsigned s);
    for (int i = 0; i < trace_count; i++)
      if (trace_record[i][63:62] == RECORD_MATCH && 4 * trace_record[i][61:60] + trace_record[i][59:58] == p
          && trace_record[i][31:0] == header_field(p, s))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int records_after_last_stop_marker();
    return last_stop_marker < 0 ? -1 : trace_count - 1 - last_stop_marker;
  endfunction

  // markers and post-stop records
  task automatic check_markers(string label, bit drained, int post_records);
    int after;
    for (int c = 0; c < 4; c++) begin
      if (stop_markers[c] != 1)
        fail($sformatf("%s: %0d stop markers of compressor %0d, expected 1", label, stop_markers[c], c));
      if (drained && drained_markers[c] != 1)
        fail($sformatf("%s: %0d drained markers of compressor %0d, expected 1", label, drained_markers[c], c));
    end
    after = records_after_last_stop_marker();
    if (after < post_records || after > post_records + 3 - last_stop_source)
      fail($sformatf("%s: %0d records after the last stop marker (compressor %0d), POST_RECORDS %0d",
                     label, after, last_stop_source, post_records));
  endtask

  // directed cases
  localparam int CASE_WORDS = 16384;
  logic [31:0] case_config [CASE_WORDS];
  logic [31:0] case_expect [CASE_WORDS];
  logic [31:0] case_result [32];

  // compared deltas
  function automatic bit delta_compared(int index, int first);
    if (index == first)
      return 1'b0;
    if (case_expect[2 * index][31:30] >= 2'd2)
      return 1'b0;
    if (case_expect[2 * (index - 1)][31:30] >= 2'd2)
      return 1'b0;
    return 1'b1;
  endfunction

  // read-back against the case
  task automatic compare_case_trace(string name);
    int first [4];
    int total [4];
    int found [4];
    int offset;
    int shown;
    int index;
    logic [31:0] from_reset;
    for (int c = 0; c < 4; c++) begin
      first[c] = -1;
      total[c] = 0;
      found[c] = 0;
    end
    index = 0;
    while (2 * index + 1 < CASE_WORDS && case_expect[2 * index] !== 32'hFFFF_FFFF) begin
      int c;
      c = case_expect[2 * index][29:28];
      if (first[c] < 0)
        first[c] = index;
      else if (first[c] + total[c] != index)
        fail($sformatf("case %s: expected records of compressor %0d are not grouped", name, c));
      total[c]++;
      index++;
    end
    for (int i = 0; i < trace_count; i++)
      found[trace_record[i][61:60]]++;

    for (int c = 0; c < 4; c++) begin
      if (write_address_value[16] ? found[c] > total[c] : found[c] != total[c]) begin
        fail($sformatf("case %s: %0d records of compressor %0d in the trace, expected %0d%s", name, found[c], c,
                       total[c], write_address_value[16] ? " or fewer after the wrap" : ""));
        continue;
      end
      offset = total[c] - found[c];
      shown = 0;
      index = 0;
      from_reset = 0;
      for (int i = 0; i < trace_count; i++) begin
        logic [63:0] seen;
        logic [63:0] expected;
        logic [63:0] compare_mask;
        int e;
        if (trace_record[i][61:60] != c)
          continue;
        e = first[c] + offset + index;
        seen = trace_record[i];
        expected = {case_expect[2 * e], case_expect[2 * e + 1]};
        compare_mask = '1;
        if (!delta_compared(e, first[c]))
          compare_mask[53:32] = '0;

        // the case gives a timestamp's time from the compressor's first record, whose delta counts from reset
        if (index == 0)
          from_reset = seen[53:32];
        if (expected[63:62] == RECORD_TIMESTAMP) begin
          if (offset == 0)
            seen[31:0] = seen[31:0] - from_reset;
          else
            compare_mask[31:0] = '0;
        end
        if ((seen & compare_mask) !== (expected & compare_mask) && shown < 4) begin
          fail($sformatf("case %s: compressor %0d record %0d of %0d (trace address offset %0d): expected %016h, read %016h",
                         name, c, offset + index, total[c], i, expected, seen));
          shown++;
        end
        index++;
      end
    end
  endtask

  bit case_pending = 1'b0;
  string case_name;

  task automatic run_case(string name);
    case_name = name;
    case_pending = 1'b1;
    wait (case_pending == 1'b0);
  endtask

  initial forever begin
    wait (case_pending == 1'b1);
    run_case_now(case_name);
    case_pending = 1'b0;
  end

  task automatic run_case_now(string name);
    string base;
    int entries;
    int p;
    real last_time;
    real limit;
    logic [31:0] v;
    logic [31:0] status;
    bit complete;

    base = {"tests/cases/", name};
    foreach (case_config[i])
      case_config[i] = '1;
    foreach (case_expect[i])
      case_expect[i] = '1;
    foreach (case_result[i])
      case_result[i] = '1;
    foreach (stim_words[i])
      stim_words[i] = '1;
    $readmemh({base, ".config.hex"}, case_config);
    $readmemh({base, ".stim.hex"}, stim_words);
    $readmemh({base, ".expect.hex"}, case_expect);
    $readmemh({base, ".result.hex"}, case_result);
    if (case_config[0] === 32'hFFFF_FFFF || stim_words[0] === 32'hFFFF_FFFF
        || case_expect[0] === 32'hFFFF_FFFF || case_result[0] === 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: %s.config, .stim, .expect or .result hex missing or empty", name, base));
      return;
    end
    note($sformatf("case %s", name));

    reset_all();
    entries = 0;
    while (2 * entries + 1 < CASE_WORDS && case_config[2 * entries] !== 32'hFFFF_FFFF) begin
      batch_write(case_config[2 * entries][15:0], case_config[2 * entries + 1]);
      entries++;
    end
    batch_flush();
    #(16.0 * slowest_period);

    // stimulus
    for (int q = 0; q < PORTS; q++) begin
      schedule_next[q] = 0;
      schedule_end[q] = 0;
    end
    entries = 0;
    last_time = 0.0;
    while (4 * entries + 3 < STIM_WORDS && stim_words[4 * entries] !== 32'hFFFF_FFFF) begin
      p = stim_words[4 * entries];
      if (p >= PORTS) begin
        fail($sformatf("case %s: stimulus entry %0d names port %0d", name, entries, p));
        return;
      end
      if (schedule_end[p] == 0)
        schedule_next[p] = entries;
      else if (schedule_end[p] != entries)
        fail($sformatf("case %s: stimulus of port %0d not grouped", name, p));
      schedule_end[p] = entries + 1;
      if (stim_words[4 * entries + 1] * port_period(p) > last_time)
        last_time = stim_words[4 * entries + 1] * port_period(p);
      entries++;
    end
    schedule_missed = 0;
    for (int d = 0; d < 3; d++)
      schedule_origin_set[d] = 1'b0;
    schedule_t0 = $realtime + 2.0;
    schedule_armed = 1'b1;
    for (int q = 0; q < PORTS; q++)
      port_mode[q] = MODE_SCHEDULE;

    limit = $realtime + last_time + 80.0 * slowest_period;
    complete = 1'b0;
    while (!complete && $realtime < limit) begin
      #5;
      complete = 1'b1;
      for (int q = 0; q < PORTS; q++)
        if (schedule_next[q] < schedule_end[q])
          complete = 1'b0;
    end
    if (!complete)
      fail($sformatf("case %s: stimulus not applied by %0.1f ns", name, limit));
    if (schedule_missed > 0)
      fail($sformatf("case %s: %0d handshakes applied late", name, schedule_missed));

    if (case_result[8] == 1)
      poll_register(TRACE_STATUS, 32'h1, 32'h1, 800, $sformatf("case %s: freeze", name), status);
    else
      #(240.0 * slowest_period);
    all_idle();

    // results
    reg_read(EVENT_STATUS, v);
    expect_value($sformatf("case %s: sequencer fired", name), v[3], case_result[0]);
    expect_value($sformatf("case %s: sequencer state", name), v[1:0], case_result[1]);
    expect_value($sformatf("case %s: stop command", name), v[4], case_result[2]);
    begin
      logic [31:0] sum;
      sum = 0;
      for (int s = 0; s < 4; s++) begin
        reg_read(WRITTEN + 16'(4 * s), v);
        sum += v;
        expect_value($sformatf("case %s: WRITTEN[%0d]", name, s), v, case_result[4 + s]);
      end
      expect_value($sformatf("case %s: records written", name), sum, case_result[3]);
    end
    reg_read(TRACE_STATUS, status);
    expect_value($sformatf("case %s: frozen", name), status[0], case_result[8]);
    for (int c = 0; c < 4; c++)
      if (case_result[9 + c] !== 32'hFFFF_FFFF) begin
        reg_read(compressor_register(c, 0), v);
        expect_value($sformatf("case %s: LOST of compressor %0d", name, c), v, case_result[9 + c]);
      end
    if (case_result[13] !== 32'hFFFF_FFFF) begin
      expect_value($sformatf("case %s: TRACE_STATUS", name), status, case_result[13]);
      reg_expect(WRITE_ADDR, case_result[14], $sformatf("case %s: WRITE_ADDR", name));
      if (case_result[15] !== 32'hFFFF_FFFF)
        reg_expect(POST_RECORDS, case_result[15], $sformatf("case %s: POST_RECORDS", name));
    end
    if (status[0]) begin
      read_trace(case_result[16] === 32'hFFFF_FFFF ? 0 : case_result[16]);
      compare_case_trace(name);
    end
  endtask

  // stop latency
  real worst_latency_ratio = 0.0;
  real worst_latency = 0.0;

  task automatic check_stop_latency(int source, real sampled, logic [15:0] ports, string what);
    wait_stalls(ports, 1'b1, 48, what);
    for (int q = 0; q < PORTS; q++) begin
      real latency;
      real bound;
      if (!ports[q])
        continue;
      latency = stall_rise[q] - sampled;
      bound = 3.0 * port_period(source) + 5.0 * mclk_period + 4.0 * port_period(q);
      if (stall_rise[q] < sampled)
        fail($sformatf("%s: stall of port %0d did not rise after the handshake sampled at %0.3f ns", what, q, sampled));
      else if (latency > bound + 0.001)
        fail($sformatf("%s: stall of port %0d rose %0.3f ns after the handshake of port %0d, bound %0.3f ns",
                       what, q, latency, source, bound));
      if (stall_rise[q] >= sampled && latency / bound > worst_latency_ratio) begin
        worst_latency_ratio = latency / bound;
        worst_latency = latency;
      end
    end
    check_same_edge(ports, what);
  endtask

  // one stall edge per domain
  function automatic void check_same_edge(logic [15:0] ports, string what);
    for (int d = 0; d < 3; d++) begin
      int reference;
      reference = -1;
      for (int q = 0; q < PORTS; q++) begin
        if (!ports[q] || domain_of(q) != d)
          continue;
        if (reference < 0)
          reference = q;
        else if (stall_rise[q] - stall_rise[reference] > 0.001 || stall_rise[reference] - stall_rise[q] > 0.001)
          fail($sformatf("%s: %s ports %0d and %0d raised their stalls at %0.3f and %0.3f ns, not at one edge",
                         what, domain_name(d), reference, q, stall_rise[reference], stall_rise[q]));
      end
    end
  endfunction

  task automatic clear_stall_edges();
    for (int q = 0; q < PORTS; q++) begin
      stall_rise[q] = -1.0;
      stall_fall[q] = -1.0;
    end
  endtask

  task automatic wait_frozen(real timeout_cycles, string what, output logic [31:0] status);
    poll_register(TRACE_STATUS, 32'h1, 32'h1, timeout_cycles, what, status);
  endtask

  function automatic int unsigned group_handshakes(int c);
    return handshakes[4 * c] + handshakes[4 * c + 1] + handshakes[4 * c + 2] + handshakes[4 * c + 3];
  endfunction

  // sustained workload
  task automatic test_workload();
    localparam real WINDOW_CYCLES = 1200.0;
    int unsigned start_count [4];
    int unsigned offered [4];
    logic [31:0] written [4];
    logic [31:0] v;
    real start;
    real window;
    real figure;
    real bank;
    real expected_bank;
    int unsigned total;
    int unsigned total_offered;

    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, '0);
    clear_states();
    setup_trace(0);
    #(16.0 * slowest_period);
    for (int c = 0; c < 4; c++)
      start_count[c] = group_handshakes(c);
    start = $realtime + 8.0 * slowest_period;
    window = WINDOW_CYCLES * slowest_period;
    start_pattern(1, '1, start, window);
    $display("FIGURE workload_start_ns %0.3f", start);
    $display("FIGURE workload_end_ns %0.3f", start + window);
    #(window + 16.0 * slowest_period);
    offered[0] = pattern_cycles[DOMAIN_C];
    offered[1] = pattern_cycles[DOMAIN_C];
    offered[2] = pattern_cycles[DOMAIN_F];
    offered[3] = pattern_cycles[DOMAIN_M];
    for (int c = 0; c < 4; c++)
      if (group_handshakes(c) - start_count[c] != offered[c])
        fail($sformatf("compressor %0d: %0d handshakes in the window, %0d cycles offered", c,
                       group_handshakes(c) - start_count[c], offered[c]));
    #(160.0 * slowest_period);

    for (int c = 0; c < 4; c++)
      reg_expect(compressor_register(c, 0), 32'h0, $sformatf("LOST of compressor %0d", c));
    for (int s = 0; s < 3; s++)
      reg_expect(RESET_LOST + 16'(4 * s), 32'h0, $sformatf("RESET_LOST[%0d]", s));
    total = 0;
    total_offered = 0;
    figure = 0.0;
    for (int s = 0; s < 4; s++) begin
      reg_read(WRITTEN + 16'(4 * s), written[s]);
      if (written[s] != offered[s])
        fail($sformatf("WRITTEN[%0d] %0d, expected %0d records", s, written[s], offered[s]));
      figure += real'(written[s]) / real'(offered[s]);
      total += written[s];
      total_offered += offered[s];
    end
    bank = real'(total) / (window / mclk_period);
    expected_bank = real'(total_offered) / (window / mclk_period);
    $display("FIGURE records_per_cycle %0.3f", figure);
    $display("FIGURE bank_records_per_mclk %0.3f", bank);
    if (figure < 4.0 * 0.999 || figure > 4.0 * 1.001)
      fail($sformatf("records per cycle %0.4f, expected 4.0 within 0.1%%", figure));
    if (bank < expected_bank * 0.999 || bank < (1.0 + 2.0 * mclk_period / cclk_period + mclk_period / fclk_period) * 0.998)
      fail($sformatf("bank records per mclk cycle %0.4f, offered %0.4f", bank, expected_bank));

    // newest records
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_frozen(240, "freeze after the workload", v);
    read_trace(256);
    check_trace("workload", '1, '1);
  endtask

  // stop latency on every port
  task automatic test_latency();
    int sources [6];
    bit ok;
    logic [31:0] v;
    sources = '{5, 10, 13, 2, 9, 15};
    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, '1);
    clear_states();
    setup_trace(2048);
    start_pattern(3, '1, $realtime + 4.0 * slowest_period, 1.0e9);
    #(24.0 * slowest_period);
    foreach (sources[i]) begin
      int source;
      int done;
      source = sources[i];
      set_state(0, mark_mask(source), 1, ACTION_STOP);
      reg_write(EVENT_CTRL, EVENT_ARM);
      #(4.0 * slowest_period + random_ns(4.0 * slowest_period));
      clear_stall_edges();
      done = marks_done[source];
      send_marks(source, 1, $realtime + 1.0 + random_ns(2.0));
      wait_marks(source, done + 1, 40, ok);
      if (!ok)
        continue;
      check_stop_latency(source, last_mark_time[source], '1, $sformatf("stop from port %0d", source));
      reg_read(EVENT_STATUS, v);
      if (v[3] !== 1'b1 || v[4] !== 1'b1)
        fail($sformatf("EVENT_STATUS 0x%08h after the stop action, fired and stop command expected", v));
      reg_write(EVENT_CTRL, EVENT_RESUME);
      wait_stalls('1, 1'b0, 32, "release after RESUME");
      #(8.0 * slowest_period + random_ns(8.0 * slowest_period));
    end
    $display("FIGURE stop_latency_ns %0.3f", worst_latency);
    $display("FIGURE stop_latency_of_bound %0.3f", worst_latency_ratio);
  endtask

  // four-state sequence
  task automatic sequence_mark(int p, int count, int state, int occurrences, bit fired, string what);
    bit ok;
    int done;
    done = marks_done[p];
    send_marks(p, count, $realtime + 1.0);
    wait_marks(p, done + count, 32, ok);
    #(20.0 * slowest_period);
    expect_event_status(state, 1'b1, fired, fired, occurrences, what);
  endtask

  task automatic test_sequence();
    bit ok;
    int done5;
    int done9;
    int done10;
    int trigger;
    logic [31:0] v;
    logic [31:0] post;

    run_case("sequence");

    reset_all();
    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, '1);
    set_state(0, mark_mask(2), 1, ACTION_ADVANCE);
    set_state(1, mark_mask(9), 1, ACTION_ADVANCE);
    set_state(2, mark_mask(15), 2, ACTION_ADVANCE);
    set_state(3, mark_mask(5) | mark_mask(10), 12, ACTION_STOP);
    setup_trace(2048);
    reg_write(EVENT_CTRL, EVENT_ARM);
    start_pattern(4, '1, $realtime + 2.0, 1.0e9);
    #(16.0 * slowest_period);
    expect_event_status(0, 1'b1, 1'b0, 1'b0, 0, "armed");
    sequence_mark(2, 1, 1, 0, 1'b0, "cluster event before DISARM, state 0 to 1");
    reg_write(EVENT_CTRL, EVENT_DISARM);
    done9 = marks_done[9];
    send_marks(9, 1, $realtime + 1.0);
    wait_marks(9, done9 + 1, 32, ok);
    #(20.0 * slowest_period);
    expect_event_status(1, 1'b0, 1'b0, 1'b0, 0, "state 1 event while disarmed");
    reg_write(EVENT_CTRL, EVENT_ARM);
    #(4.0 * slowest_period);
    expect_event_status(0, 1'b1, 1'b0, 1'b0, 0, "armed again");
    sequence_mark(9, 1, 0, 0, 1'b0, "state 1 event in state 0");
    sequence_mark(2, 1, 1, 0, 1'b0, "cluster event, state 0 to 1");
    sequence_mark(9, 1, 2, 0, 1'b0, "fabric event, state 1 to 2");
    sequence_mark(15, 1, 2, 1, 1'b0, "first memory event");
    sequence_mark(2, 1, 2, 1, 1'b0, "cluster event outside the state 2 mask");
    sequence_mark(15, 1, 3, 0, 1'b0, "second memory event, state 2 to 3");

    // back-to-back bursts
    done5 = marks_done[5];
    done10 = marks_done[10];
    send_marks(5, 4, $realtime + 1.0);
    send_marks(10, 4, $realtime + 1.0);
    wait_marks(5, done5 + 4, 32, ok);
    wait_marks(10, done10 + 4, 32, ok);
    if (log_time[5][last_mark_seq[5]] - log_time[5][last_mark_seq[5] - 3] > 3.0 * cclk_period + 0.001)
      fail("cluster 5 marks were not back to back");
    #(20.0 * slowest_period);
    expect_event_status(3, 1'b1, 1'b0, 1'b0, 8, "eight occurrences in bursts");
    done5 = marks_done[5];
    done10 = marks_done[10];
    send_marks(5, 2, $realtime + 1.0);
    send_marks(10, 1, $realtime + 1.0);
    wait_marks(5, done5 + 2, 32, ok);
    wait_marks(10, done10 + 1, 32, ok);
    #(20.0 * slowest_period);
    expect_event_status(3, 1'b1, 1'b0, 1'b0, 11, "eleven occurrences");

    // the twelfth fires
    clear_stall_edges();
    done10 = marks_done[10];
    send_marks(10, 1, $realtime + 1.0);
    wait_marks(10, done10 + 1, 32, ok);
    trigger = last_mark_seq[10];
    check_stop_latency(10, last_mark_time[10], '1, "stop on the twelfth occurrence");
    #(16.0 * slowest_period);
    expect_event_status(3, 1'b1, 1'b1, 1'b1, 0, "stop on the twelfth occurrence");

    // no handshake while stalled
    done5 = marks_done[5];
    send_marks(5, 1, $realtime + 1.0);
    #(24.0 * slowest_period);
    if (marks_done[5] != done5)
      fail("cluster 5 made a handshake with its stall output high");
    mark_count[5] = 0;

    wait_frozen(320, "early freeze after the sequence", v);
    if (!v[12])
      fail($sformatf("TRACE_STATUS 0x%08h: early freeze expected", v));
    reg_read(POST_RECORDS, post);
    read_trace(0);
    check_trace("sequence", '1, '1);
    check_markers("sequence", 1'b1, post);
    check_written("sequence");
    if (!record_present(10, trigger))
      fail($sformatf("trigger record of fabric 2 handshake %0d missing", trigger));
  endtask

  // guided replay
  task automatic test_replay();
    localparam logic [15:0] ENABLED = 16'hF7FF;
    int steps [16];
    int unsigned snapshot [PORTS];
    logic [31:0] v;
    logic [31:0] count_before;
    logic [31:0] count_after;
    steps = '{3, 9, 13, 11, 0, 14, 5, 6, 15, 8, 1, 12, 2, 7, 4, 10};

    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, ENABLED);
    clear_states();
    setup_trace(2048);
    for (int p = 0; p < PORTS; p++)
      snapshot[p] = handshakes[p];
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_REPLAY;
    #(48.0 * slowest_period);
    for (int p = 0; p < PORTS; p++)
      if (handshakes[p] - snapshot[p] < 10)
        fail($sformatf("port %0d: %0d handshakes in %0.1f ns of replay traffic", p, handshakes[p] - snapshot[p],
                       48.0 * slowest_period));

    clear_stall_edges();
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls(ENABLED, 1'b1, 48, "software stop");
    check_same_edge(ENABLED, "software stop");
    poll_register(STOPPED, 32'hFFFF, 32'hFFFF, 80, "every port stopped", v);
    reg_read(EVENT_STATUS, v);
    if (!v[5])
      fail($sformatf("EVENT_STATUS 0x%08h: all stopped expected", v));
    if (stall[11] !== 1'b0)
      fail("fabric 3 stalled with its stop enable clear");
    for (int p = 0; p < PORTS; p++)
      snapshot[p] = handshakes[p];
    #(24.0 * slowest_period);
    for (int p = 0; p < PORTS; p++)
      if (ENABLED[p] && handshakes[p] != snapshot[p])
        fail($sformatf("port %0d: handshake while stopped", p));
    if (handshakes[11] == snapshot[11])
      fail("fabric 3, stop enable clear, stopped moving");

    reg_expect(port_register(3, PORT_STATUS), 32'h3, "STATUS of stopped cluster 3");
    reg_expect(port_register(14, PORT_STATUS), 32'h3, "STATUS of stopped memory 2");
    reg_expect(port_register(11, PORT_STATUS), 32'h2, "STATUS of fabric 3, stopped with stop enable clear");
    for (int c = 0; c < 4; c++)
      if (c != 2)
        reg_expect(compressor_register(c, 4), 32'h3, $sformatf("STATUS of compressor %0d with its ports stopped", c));
    reg_read(compressor_register(2, 4), v);
    expect_value("STATUS of compressor 2, stop marker sent", v[0], 1);
    reg_write(STEP_LIST0, {4'(steps[7]), 4'(steps[6]), 4'(steps[5]), 4'(steps[4]),
                           4'(steps[3]), 4'(steps[2]), 4'(steps[1]), 4'(steps[0])});
    reg_write(STEP_LIST1, {4'(steps[15]), 4'(steps[14]), 4'(steps[13]), 4'(steps[12]),
                           4'(steps[11]), 4'(steps[10]), 4'(steps[9]), 4'(steps[8])});
    reg_write(STEP_LENGTH, 16);
    reg_expect(STEP_STATUS, 32'h0, "STEP_STATUS before the first step");

    foreach (steps[i]) begin
      int head;
      head = steps[i];
      if (ENABLED[head])
        reg_read(port_register(head, PORT_COUNT), count_before);
      for (int p = 0; p < PORTS; p++)
        snapshot[p] = handshakes[p];
      reg_write(STEP_CMD, 32'h1);
      poll_register(STEP_STATUS, 32'h100, 32'h0, 160, $sformatf("step %0d on port %0d", i, head), v);
      #(8.0 * slowest_period);
      reg_read(STEP_STATUS, v);
      expect_value($sformatf("step %0d: STEP_STATUS index", i), v[4:0], i + 1);
      expect_value($sformatf("step %0d: STEP_STATUS skipped", i), v[9], !ENABLED[head]);
      expect_value($sformatf("step %0d: STEP_STATUS done", i), v[10], i == 15);
      for (int p = 0; p < PORTS; p++)
        if (ENABLED[p] && handshakes[p] - snapshot[p] != (p == head ? 1 : 0))
          fail($sformatf("step %0d on port %0d: port %0d made %0d handshakes", i, head, p, handshakes[p] - snapshot[p]));
      if (ENABLED[head]) begin
        if (stall[head] !== 1'b1)
          fail($sformatf("step %0d: stall of port %0d low after its handshake", i, head));
        else if (stall_rise[head] - log_time[head][snapshot[head]] > 0.001 || log_time[head][snapshot[head]] - stall_rise[head] > 0.001)
          fail($sformatf("step %0d: stall of port %0d rose at %0.3f ns, handshake sampled at %0.3f ns",
                         i, head, stall_rise[head], log_time[head][snapshot[head]]));
        reg_read(port_register(head, PORT_COUNT), count_after);
        expect_value($sformatf("step %0d: COUNT of port %0d advance", i, head), count_after - count_before, 1);
      end
    end

    // step command after the list
    for (int p = 0; p < PORTS; p++)
      snapshot[p] = handshakes[p];
    reg_write(STEP_CMD, 32'h1);
    #(24.0 * slowest_period);
    for (int p = 0; p < PORTS; p++)
      if (ENABLED[p] && handshakes[p] != snapshot[p])
        fail($sformatf("step command after the list was done released port %0d", p));
    reg_read(STEP_STATUS, v);
    expect_value("STEP_STATUS after the list", v[10:0], {1'b1, 1'b0, 1'b0, 3'b0, 5'd16});

    // count clear
    for (int i = 0; i < 3; i++) begin
      int p;
      p = i == 0 ? 3 : (i == 1 ? 9 : 14);
      reg_write(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE | CONTROL_STOP | CONTROL_CLEAR);
      reg_expect(port_register(p, PORT_COUNT), 32'h0, $sformatf("COUNT of port %0d after a count clear", p));
      reg_expect(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE | CONTROL_STOP,
                 $sformatf("CONTROL of port %0d after a count clear", p));
    end

    reg_write(EVENT_CTRL, EVENT_RESUME);
    wait_stalls('1, 1'b0, 32, "release after RESUME");
    for (int c = 0; c < 4; c++)
      reg_expect(compressor_register(c, 4), 32'h0, $sformatf("STATUS of compressor %0d after RESUME", c));
    for (int p = 0; p < PORTS; p++)
      snapshot[p] = handshakes[p];
    #(24.0 * slowest_period);
    for (int p = 0; p < PORTS; p++)
      if (handshakes[p] == snapshot[p])
        fail($sformatf("port %0d did not resume after RESUME", p));

    // skipped steps on every port
    target_hold = '1;
    for (int p = 0; p < PORTS; p++)
      batch_write(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE);
    batch_flush();
    reg_write(EVENT_CTRL, EVENT_STOP);
    poll_register(STOPPED, 32'hFFFF, 32'hFFFF, 80, "every port stopped with its stop enable clear", v);
    foreach (steps[i]) begin
      reg_write(STEP_CMD, 32'h1);
      poll_register(STEP_STATUS, 32'h100, 32'h0, 80, $sformatf("skipped step %0d on port %0d", i, steps[i]), v);
      expect_value($sformatf("skipped step %0d on port %0d: STEP_STATUS", i, steps[i]), v[10:0],
                   {i == 15, 1'b1, 1'b0, 3'b0, 5'(i + 1)});
    end
    if (stall !== 16'h0)
      fail($sformatf("stall outputs 0x%04h with every stop enable clear", stall));

    // no release left over
    for (int p = 0; p < PORTS; p++)
      batch_write(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE | CONTROL_STOP);
    batch_flush();
    reg_write(EVENT_CTRL, EVENT_RESUME);
    clear_stall_edges();
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls('1, 1'b1, 48, "stop after both lists, every port");
    check_same_edge('1, "stop after both lists");
    target_hold = '0;
    for (int p = 0; p < PORTS; p++)
      snapshot[p] = handshakes[p];
    #(24.0 * slowest_period);
    for (int p = 0; p < PORTS; p++)
      if (handshakes[p] != snapshot[p])
        fail($sformatf("port %0d made a handshake under the stop after both lists", p));
    reg_write(STEP_LIST0, 32'h72);
    reg_write(STEP_LENGTH, 32'h2);
    single_step(2, 1, 1'b0, "step of cluster 2 after both lists");
    single_step(7, 2, 1'b1, "step of cluster 7 after both lists");

    // targets that are always ready
    reg_write(EVENT_CTRL, EVENT_RESUME);
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_FREE;
    #(16.0 * slowest_period);
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls('1, 1'b1, 48, "stop with running targets");
    reg_write(STEP_LIST0, {4'(steps[7]), 4'(steps[6]), 4'(steps[5]), 4'(steps[4]),
                           4'(steps[3]), 4'(steps[2]), 4'(steps[1]), 4'(steps[0])});
    reg_write(STEP_LENGTH, 16);
    foreach (steps[i])
      single_step(steps[i], i + 1, i == 15, $sformatf("step %0d on port %0d with a running target", i, steps[i]));
    reg_write(EVENT_CTRL, EVENT_RESUME);
  endtask

  // one domain reset alone
  localparam logic [31:0] PHANTOM_MASK = 32'h2222_2222;

  task automatic setup_event_config(int post_count);
    set_state(0, {PHANTOM_MASK, PHANTOM_MASK}, 1, ACTION_STOP);
    set_state(1, 64'h0, 'h0123, ACTION_ADVANCE);
    set_state(2, 64'h0, 'h0077, ACTION_ADVANCE);
    set_state(3, 64'h1, 'h0456, ACTION_TRACE_STOP);
    batch_write(STEP_LIST0, 32'h7654_3210);
    batch_write(STEP_LIST1, 32'hFEDC_BA98);
    batch_flush();
    setup_trace(post_count);
  endtask

  task automatic expect_event_config(bit reset_values, logic [31:0] state2_target_other, string what);
    logic [31:0] v;
    logic [31:0] expected [4][4];
    expected = '{'{PHANTOM_MASK, PHANTOM_MASK, 1, ACTION_STOP}, '{0, 0, 'h0123, ACTION_ADVANCE},
                 '{0, 0, 'h0077, ACTION_ADVANCE}, '{1, 0, 'h0456, ACTION_TRACE_STOP}};
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 4; r++) begin
        reg_read(state_register(s, 4 * r), v);
        if (reset_values) begin
          if (v !== 32'h0)
            fail($sformatf("%s: state %0d register 0x%0h reads 0x%08h, reset value 0", what, s, 4 * r, v));
        end else if (v !== expected[s][r] && !(s == 2 && r == 2 && v === state2_target_other)) begin
          fail($sformatf("%s: state %0d register 0x%0h reads 0x%08h, expected 0x%08h", what, s, 4 * r, v, expected[s][r]));
        end
      end
    reg_expect(STEP_LIST1, reset_values ? 32'h0 : 32'hFEDC_BA98, {what, ": STEP_LIST1"});
  endtask

  task automatic expect_port_config(int p, bit configured, logic [31:0] control, string what);
    int offsets [6];
    logic [31:0] values [6];
    string names [6];
    offsets = '{PORT_CONTROL, PORT_RECORD_SELECT, 'h18, 'h10 + 'h10 * MARK_COMPARATOR,
                'h14 + 'h10 * MARK_COMPARATOR, 'h18 + 'h10 * MARK_COMPARATOR};
    values = '{control, 32'h0, 32'h0, 32'h4, MARK_MASK, MARK_VALUE};
    names = '{"CONTROL", "RECORD_SELECT", "comparator 0 VALUE", "mark comparator SELECT",
              "mark comparator MASK", "mark comparator VALUE"};
    for (int i = 0; i < 6; i++)
      reg_expect(port_register(p, offsets[i]), configured ? values[i] : 32'h0,
                 $sformatf("%s: %s of port %0d", what, names[i], p));
  endtask

  // one step, one handshake
  task automatic single_step(int p, int index, bit last, string what);
    int unsigned before_step [PORTS];
    bit stalled_before [PORTS];
    logic [31:0] v;
    for (int q = 0; q < PORTS; q++) begin
      before_step[q] = handshakes[q];
      stalled_before[q] = stall[q] === 1'b1;
    end
    reg_write(STEP_CMD, 32'h1);
    poll_register(STEP_STATUS, 32'h100, 32'h0, 160, what, v);
    #(8.0 * slowest_period);
    expect_value({what, ": STEP_STATUS"}, v[10:0], {last, 1'b0, 1'b0, 3'b0, 5'(index)});
    for (int q = 0; q < PORTS; q++)
      if ((q == p && handshakes[q] - before_step[q] != 1) || (q != p && stalled_before[q] && handshakes[q] != before_step[q]))
        fail($sformatf("%s: port %0d made %0d handshakes", what, q, handshakes[q] - before_step[q]));
    if (stall[p] !== 1'b1)
      fail($sformatf("%s: stall of port %0d low after its step", what, p));
    else if (handshakes[p] == before_step[p] + 1 && before_step[p] < LOG_DEPTH
             && (stall_rise[p] - log_time[p][before_step[p]] > 0.001 || log_time[p][before_step[p]] - stall_rise[p] > 0.001))
      fail($sformatf("%s: stall of port %0d rose at %0.3f ns, its handshake was sampled at %0.3f ns", what, p,
                     stall_rise[p], log_time[p][before_step[p]]));
  endtask

  task automatic mclk_pulse(real low_ns);
    drop_reset(DOMAIN_M);
    #(low_ns);
    raise_reset(DOMAIN_M);
  endtask

  // second mrst_n pulse while the first isolation closes
  task automatic reset_m_twice(int idle_port);
    logic [31:0] v;
    note("two mclk resets with a step open");
    setup_ports(16'hF000, CONTROL_MONITOR | CONTROL_TRACE, '1);
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls('1, 1'b1, 48, "stop before two mclk resets");
    reg_write(STEP_LIST0, idle_port);
    reg_write(STEP_LENGTH, 32'h1);
    reg_write(STEP_CMD, 32'h1);
    wait_stalls(16'h1 << idle_port, 1'b0, 32, $sformatf("release of idle port %0d", idle_port));
    mclk_pulse(8.0 * slowest_period + random_ns(0.8 * slowest_period));
    #(3.2 * slowest_period + random_ns(1.6 * slowest_period));
    mclk_pulse(8.0 * slowest_period + random_ns(0.8 * slowest_period));
    wait_release_edge(DOMAIN_M);
    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 160, "crossings open after two mclk resets", v);
    check_config("two mclk resets");
    #(16.0 * slowest_period);
    if (stall !== 16'h0)
      fail($sformatf("stall outputs 0x%04h after two mclk resets", stall));

    // stop and steps afterwards
    setup_ports(16'hF000, CONTROL_MONITOR | CONTROL_TRACE, '1);
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls('1, 1'b1, 48, "stop after two mclk resets, the idle port included");
    reg_write(STEP_LIST0, (idle_port << 4) | 5);
    reg_write(STEP_LENGTH, 32'h2);
    single_step(5, 1, 1'b0, "step of cluster 5 after two mclk resets");
    reg_write(STEP_CMD, 32'h1);
    wait_stalls(16'h1 << idle_port, 1'b0, 32, $sformatf("second release of idle port %0d", idle_port));
    pattern_ports[idle_port] = 1'b1;
    poll_register(STEP_STATUS, 32'h100, 32'h0, 160, "step of the idle port after two mclk resets", v);
    expect_value("step of the idle port after two mclk resets: STEP_STATUS", v[10:0], {1'b1, 1'b0, 1'b0, 3'b0, 5'd2});
    if (stall[idle_port] !== 1'b1)
      fail($sformatf("port %0d stall low after its step", idle_port));
    reg_write(EVENT_CTRL, EVENT_RESUME);
  endtask

  // crst_n behind mrst_n, then mrst_n during a step
  task automatic reset_c_and_m(int idle_port);
    logic [31:0] v;
    note("cclk reset behind an mclk reset, then an mclk reset during a step");
    drop_reset(DOMAIN_M);
    #(8.0 * slowest_period + random_ns(0.8 * slowest_period));
    raise_reset(DOMAIN_M);
    #(1.6 * slowest_period + random_ns(0.8 * slowest_period));
    drop_reset(DOMAIN_C);
    #(8.0 * slowest_period + random_ns(0.8 * slowest_period));
    raise_reset(DOMAIN_C);
    wait_release_edge(DOMAIN_C);
    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 160, "crossings open after mclk and cclk resets", v);
    check_config("mclk and cclk resets");
    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, '1);
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls('1, 1'b1, 48, "stop after mclk and cclk resets");
    reg_write(STEP_LIST0, idle_port);
    reg_write(STEP_LENGTH, 32'h1);
    reg_write(STEP_CMD, 32'h1);
    wait_stalls(16'h1 << idle_port, 1'b0, 32, $sformatf("release of idle port %0d", idle_port));
    mclk_pulse(8.0 * slowest_period + random_ns(1.6 * slowest_period));
    wait_release_edge(DOMAIN_M);
    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 160, "crossings open after the mclk reset during a step", v);
    check_config("the mclk reset during a step");
    #(16.0 * slowest_period);
    if (stall !== 16'h0)
      fail($sformatf("stall outputs 0x%04h after the mclk reset during a step", stall));
    setup_ports(16'hF000, CONTROL_MONITOR | CONTROL_TRACE, '1);
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls('1, 1'b1, 48, "stop after the mclk reset during a step, the idle port included");
    reg_write(STEP_LIST0, 32'h2);
    reg_write(STEP_LENGTH, 32'h1);
    single_step(2, 1, 1'b1, "step of cluster 2 after the mclk reset during a step");
    reg_write(EVENT_CTRL, EVENT_RESUME);
  endtask

  task automatic test_reset(int d);
    logic [15:0] reset_ports;
    logic [15:0] other_ports;
    logic [15:0] stop_ports;
    logic [15:0] traffic_ports;
    logic [15:0] flight_addr;
    logic [31:0] flight_data;
    logic [15:0] first_addr;
    logic [31:0] rdata;
    logic [31:0] v;
    logic [31:0] post;
    int unsigned at_fall [PORTS];
    int probe;
    int step_port;
    int flight_status;
    int status;
    int post_count;
    int probe_marks;
    real rise_time;
    real release_time;
    real fall_time;
    string label;
    bit ok;

    label = {"reset of ", domain_name(d)};
    reset_ports = domain_ports(d);
    other_ports = ~reset_ports;
    probe = d == DOMAIN_C ? 7 : (d == DOMAIN_F ? 11 : 15);
    traffic_ports = ~(16'h1 << probe);
    stop_ports = d == DOMAIN_C ? 16'h00FF : 16'hFFFF;
    post_count = d == DOMAIN_C ? 40 : 2048;

    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, stop_ports);
    setup_event_config(post_count);
    reg_write(EVENT_CTRL, EVENT_ARM);
    start_pattern(2, traffic_ports, $realtime + 2.0, 1.0e9);
    #(120.0 * slowest_period);

    // bridged write in flight
    if (d == DOMAIN_C) begin
      flight_addr = comparator_register(3, 0, COMPARATOR_VALUE);
      flight_data = 32'h0BAD_0BAD;
    end else if (d == DOMAIN_M) begin
      flight_addr = state_register(1, 'h8);
      flight_data = 32'h0BAD;
    end else begin
      flight_addr = state_register(2, 'h8);
      flight_data = 32'h0BAD;
    end
    fork
      ahb_access(flight_addr, 1'b1, 3'd2, flight_data, rdata, flight_status);
      begin
        repeat (2) @(fclk_tick);
        #0.3;
        drop_reset(d);
        for (int p = 0; p < PORTS; p++)
          at_fall[p] = handshakes[p];
      end
    join
    fall_time = reset_fall_time[d];
    if (d != DOMAIN_F && flight_status != 1)
      fail($sformatf("write to 0x%04h outstanding when %s entered reset: status %0d, expected ERROR",
                     flight_addr, domain_name(d), flight_status));

    // while held
    if (d == DOMAIN_M) begin
      #(6.4 * slowest_period);
      expect_error(TRACE_READ_LO, 1'b0, 3'd2, "trace read while mrst_n is held");
      expect_waits(state_register(1, 'h0), 1'b0, 3'd2, EXPECT_ERROR, 3, "event core read while mrst_n is held");
      expect_error(EVENT_STATUS, 1'b0, 3'd2, "event core read while mrst_n is held");
      expect_error(state_register(0, 'h8), 1'b1, 3'd2, "event core write while mrst_n is held");
      reg_read(DOMAIN_STATUS, v);
      if (v[0] !== 1'b1)
        fail($sformatf("DOMAIN_STATUS 0x%08h while mrst_n is held", v));
      reg_expect(port_register(2, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE | CONTROL_STOP,
                 "cluster register while mrst_n is held");
    end
    if (d == DOMAIN_C) begin
      #(6.4 * slowest_period);
      expect_error(port_register(0, PORT_CONTROL), 1'b0, 3'd2, "cluster register read while crst_n is held");
      expect_waits(port_register(6, PORT_COUNT), 1'b0, 3'd2, EXPECT_ERROR, 3, "cluster register read while crst_n is held");
      expect_error(port_register(1, PORT_RECORD_SELECT), 1'b1, 3'd2, "cluster register write while crst_n is held");
      expect_error(compressor_register(1, 0), 1'b0, 3'd2, "compressor 1 read while crst_n is held");
      reg_read(DOMAIN_STATUS, v);
      if (v[1] !== 1'b1)
        fail($sformatf("DOMAIN_STATUS 0x%08h while crst_n is held", v));

      // stop while crst_n is held
      reg_write(EVENT_CTRL, EVENT_STOP);
      reg_write(STEP_LIST0, 32'h2);
      reg_write(STEP_LENGTH, 32'h1);
      reg_write(STEP_CMD, 32'h1);
      poll_register(STEP_STATUS, 32'h100, 32'h0, 160, "step for a cluster port while crst_n is held", v);
      expect_value("step for a cluster port in reset: index", v[4:0], 1);
      expect_value("step for a cluster port in reset: skipped", v[9], 1);
      wait_frozen(320, "freeze while crst_n is held", v);
      expect_value("stop marker bits with cclk in reset", v[7:4], 4'hF);
      reg_expect(POST_RECORDS, post_count, "POST_RECORDS with cclk in reset");
      if (stall[7:0] !== 8'h0)
        fail($sformatf("cluster stall outputs 0x%02h while crst_n is held during a stop", stall[7:0]));
    end
    while ($realtime < fall_time + 24.0 * slowest_period)
      #1;
    for (int p = 0; p < PORTS; p++)
      if (traffic_ports[p] && other_ports[p] && handshakes[p] - at_fall[p] < 2)
        fail($sformatf("port %0d stopped moving while %s was in reset", p, domain_name(d)));

    // probe handshakes around the release edge
    raise_reset(d);
    rise_time = $realtime;
    release_time = next_edge(d, rise_time) + domain_period(d);
    probe_marks = marks_done[probe];
    send_marks(probe, 3, release_time);
    if (d == DOMAIN_F) begin
      // address phases at R - 1 and R are held, then performed
      xfer_set(0, port_register(10, PORT_RECORD_SELECT), 1'b1, 32'h6, EXPECT_OKAY, "write sampled at the first edge after frst_n rose");
      xfer_set(1, port_register(8, PORT_RECORD_SELECT), 1'b1, 32'h2, EXPECT_OKAY, "write sampled at the fclk release edge");
      xfer_set(2, port_register(9, PORT_RECORD_SELECT), 1'b1, 32'h5, EXPECT_OKAY, "write in the first cycle after the fclk reset");
      xfer_set(3, port_register(9, PORT_RECORD_SELECT), 1'b0, 32'h0, EXPECT_OKAY, "read after the fclk reset");
      xfer_compare[3] = 1'b1;
      xfer_expected[3] = 32'h5;
      ahb_execute(4, 1'b1);
    end else begin
      first_addr = d == DOMAIN_M ? state_register(2, 'h8) : port_register(1, PORT_RECORD_SELECT);
      wait_release_edge(d);
      @(fclk_tick);
      ahb_access(first_addr, 1'b1, 3'd2, 32'h3, rdata, status, 1'b1);
      if (status != 1)
        fail($sformatf("write in the first fclk cycle after the %s reset ended: status %0d, expected ERROR",
                       domain_name(d), status));
      while ($realtime < release_edge_time[d] + 16.0 * fclk_period)
        @(fclk_tick);
      reg_read(DOMAIN_STATUS, v);
      if (v[1:0] !== 2'b00)
        fail($sformatf("DOMAIN_STATUS 0x%08h 16 fclk cycles after the %s release edge", v, domain_name(d)));
    end
    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 80, "crossings open after the reset", v);
    check_config({"the reset of ", domain_name(d)});

    // lighter traffic from here, so that the trace holds everything up to the read-back
    start_pattern(4, traffic_ports, $realtime + 1.0, 1.0e9);
    wait_marks(probe, probe_marks + 3, 32, ok);
    if (ok && (log_time[probe][last_mark_seq[probe] - 2] - release_edge_time[d] > 0.001
               || release_edge_time[d] - log_time[probe][last_mark_seq[probe] - 2] > 0.001))
      fail($sformatf("probe handshake sampled at %0.3f ns, release edge at %0.3f ns",
                     log_time[probe][last_mark_seq[probe] - 2], release_edge_time[d]));
    reg_expect(port_register(probe, PORT_COUNT), 32'h2,
               $sformatf("COUNT of port %0d after handshakes at the release edge and the two after it", probe));

    // register contents after the reset
    if (d == DOMAIN_M) begin
      reg_expect(TRACE_CTRL, 32'h0, "TRACE_CTRL after the mclk reset");
      reg_expect(WRITE_ADDR, 32'h0, "WRITE_ADDR after the mclk reset");
      for (int s = 0; s < 4; s++)
        reg_expect(WRITTEN + 16'(4 * s), 32'h0, $sformatf("WRITTEN[%0d] after the mclk reset", s));
      reg_write(TRACE_CTRL, TRACE_ENABLE);
      expect_event_config(1'b1, 32'h0, "event core after the mclk reset");
      reg_expect(EVENT_STATUS, 32'h0, "EVENT_STATUS after the mclk reset");
      reg_expect(STEP_LIST0, 32'h0, "STEP_LIST0 after the mclk reset");
      reg_expect(STEP_LENGTH, 32'h0, "STEP_LENGTH after the mclk reset");
      reg_expect(STEP_STATUS, 32'h0, "STEP_STATUS after the mclk reset");
      reg_expect(POST_COUNT, 32'h0, "POST_COUNT after the mclk reset");
      for (int p = 12; p < 16; p++)
        expect_port_config(p, 1'b0, 32'h0, "memory port after the mclk reset");
      reg_expect(compressor_register(3, 0), 32'h0, "LOST of compressor 3 after the mclk reset");
      for (int p = 0; p < 12; p++)
        expect_port_config(p, 1'b1, CONTROL_MONITOR | CONTROL_TRACE | CONTROL_STOP, "port kept through the mclk reset");
      for (int c = 0; c < 3; c++) begin
        reg_read(compressor_register(c, 0), v);
        if (v == 0)
          fail($sformatf("LOST of compressor %0d is 0 after records met the mclk reset", c));
      end
    end else if (d == DOMAIN_C) begin
      for (int p = 0; p < 8; p++)
        expect_port_config(p, 1'b0, 32'h0, "cluster port after the cclk reset");
      for (int c = 0; c < 2; c++) begin
        reg_expect(compressor_register(c, 0), 32'h0, $sformatf("LOST of compressor %0d after the cclk reset during a stop", c));
        reg_expect(compressor_register(c, 4), 32'h0,
                   $sformatf("STATUS of compressor %0d after the cclk reset, no marker while the stop has not fallen", c));
      end
      for (int p = 8; p < 16; p++)
        expect_port_config(p, 1'b1, CONTROL_MONITOR | CONTROL_TRACE, "port kept through the cclk reset");
      expect_event_config(1'b0, 32'h0077, "event core kept through the cclk reset");
      reg_expect(POST_COUNT, post_count, "POST_COUNT kept through the cclk reset");
      reg_read(EVENT_STATUS, v);
      if (v[1:0] != 0 || v[2] !== 1'b1 || v[23:8] != 0)
        fail($sformatf("EVENT_STATUS 0x%08h after the cclk reset, armed in state 0 with no occurrence expected", v));
    end else begin
      for (int p = 8; p < 12; p++) begin
        reg_expect(port_register(p, PORT_CONTROL), 32'h0, $sformatf("CONTROL of port %0d after the fclk reset", p));
        reg_expect(comparator_register(p, MARK_COMPARATOR, COMPARATOR_MASK), 32'h0,
                   $sformatf("mark comparator MASK of port %0d after the fclk reset", p));
      end
      reg_expect(port_register(10, PORT_RECORD_SELECT), 32'h6, "RECORD_SELECT written in the cycle before the fclk release edge");
      reg_expect(port_register(8, PORT_RECORD_SELECT), 32'h2, "RECORD_SELECT written at the fclk release edge");
      reg_expect(port_register(11, PORT_RECORD_SELECT), 32'h0, "RECORD_SELECT of port 11 after the fclk reset");
      reg_expect(compressor_register(2, 0), 32'h0, "LOST of compressor 2 after the fclk reset");
      for (int p = 0; p < 16; p++)
        if (p < 8 || p >= 12)
          expect_port_config(p, 1'b1, CONTROL_MONITOR | CONTROL_TRACE | CONTROL_STOP, "port kept through the fclk reset");
      expect_event_config(1'b0, flight_data, "event core kept through the fclk reset");
      reg_expect(STEP_LIST0, 32'h7654_3210, "STEP_LIST0 kept through the fclk reset");
      reg_expect(POST_COUNT, post_count, "POST_COUNT kept through the fclk reset");
      reg_expect(TRACE_CTRL, TRACE_ENABLE, "TRACE_CTRL kept through the fclk reset");
      expect_event_status(0, 1'b1, 1'b0, 1'b0, 0, "sequencer after the fclk reset");
    end

    // traffic and trace resume
    for (int p = 0; p < PORTS; p++)
      seq_floor[p] = 0;
    if (d == DOMAIN_M) begin
      setup_ports(reset_ports, CONTROL_MONITOR | CONTROL_TRACE, '1);
      setup_event_config(2048);
      reg_write(EVENT_CTRL, EVENT_ARM);
      for (int p = 0; p < PORTS; p++)
        seq_floor[p] = at_fall[p];
    end else if (d == DOMAIN_C) begin
      reg_write(EVENT_CTRL, EVENT_RESUME);
      setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, '1);
      reg_write(POST_COUNT, 2048);
      reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART);
      reg_write(EVENT_CTRL, EVENT_ARM);
      for (int p = 0; p < 8; p++)
        seq_floor[p] = at_fall[p];

      // again, with the trace running
      #(80.0 * slowest_period);
      drop_reset(d);
      #(9.6 * slowest_period + random_ns(4.8 * slowest_period));
      raise_reset(d);
      wait_release_edge(d);
      poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 80, "crossings open after the second cclk reset", v);
      check_config("the second cclk reset");
      setup_ports(reset_ports, CONTROL_MONITOR | CONTROL_TRACE, '1);
    end else begin
      setup_ports(reset_ports, CONTROL_MONITOR | CONTROL_TRACE, '1);
    end
    #(120.0 * slowest_period);
    expect_event_status(0, 1'b1, 1'b0, 1'b0, 0, {label, ": no event without a marked handshake"});
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_frozen(400, {label, ": freeze after the reset"}, v);
    if (!v[12])
      fail($sformatf("%s: TRACE_STATUS 0x%08h, early freeze expected", label, v));
    reg_read(POST_RECORDS, post);
    read_trace(0);
    if (write_address_value[16])
      fail($sformatf("%s: the trace wrapped, so the records around the reset were not read back", label));
    check_trace(label, d == DOMAIN_M ? 16'hFFFF : ~reset_ports, traffic_ports);
    check_markers(label, 1'b1, post);
    check_written(label);
    for (int p = 0; p < PORTS; p++)
      seq_floor[p] = 0;

    // stop and open step through the reset
    step_port = d == DOMAIN_M ? 6 : (d == DOMAIN_C ? 3 : 10);
    pattern_ports[step_port] = 1'b0;
    reg_write(STEP_LIST0, d == DOMAIN_C ? 32'h13 : step_port);
    reg_write(STEP_LENGTH, d == DOMAIN_C ? 32'h2 : 32'h1);
    reg_write(STEP_CMD, 32'h1);
    wait_stalls(16'h1 << step_port, 1'b0, 32, $sformatf("release of idle port %0d", step_port));
    clear_stall_edges();
    for (int p = 0; p < PORTS; p++)
      at_fall[p] = handshakes[p];
    drop_reset(d);
    fall_time = $realtime;
    #(20.0 * slowest_period);
    if (d == DOMAIN_M) begin
      for (int q = 0; q < PORTS; q++) begin
        if (stall[q] !== 1'b0)
          fail($sformatf("stall of port %0d high during the mclk reset", q));
        else if (q != step_port && stall_fall[q] - fall_time > 8.0 * port_period(q) + 0.001)
          fail($sformatf("stall of port %0d fell %0.3f ns after mrst_n, more than 8 cycles", q, stall_fall[q] - fall_time));
      end
    end else if ((stall & other_ports) !== other_ports) begin
      fail($sformatf("stall outputs 0x%04h during the %s reset, the other domains should stay stopped", stall, domain_name(d)));
    end
    if (d == DOMAIN_C) begin
      poll_register(STEP_STATUS, 32'h100, 32'h0, 80, "step of a port whose domain entered reset", v);
      expect_value("step ended by the cclk reset: STEP_STATUS", v[10:0], {1'b0, 1'b1, 1'b0, 3'b0, 5'd1});
    end
    raise_reset(d);
    wait_release_edge(d);
    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 80, "crossings open after the second reset", v);
    check_config({"the reset of ", domain_name(d), " during a step"});
    if (d == DOMAIN_M) begin
      for (int p = 0; p < PORTS; p++)
        at_fall[p] = handshakes[p];
      #(32.0 * slowest_period);
      if (stall !== 16'h0)
        fail($sformatf("stall outputs 0x%04h after the mclk reset dropped the stop and the step", stall));
      for (int p = 0; p < PORTS; p++)
        if (traffic_ports[p] && p != step_port && handshakes[p] == at_fall[p])
          fail($sformatf("port %0d did not run after the mclk reset dropped the stop", p));
    end else begin
      if (d == DOMAIN_C) begin
        int unsigned before_step;

        // next entry once the crossing opens
        reg_write(port_register(1, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE | CONTROL_STOP);
        wait_stalls(16'h0002, 1'b1, 32, "cluster 1 stalls once its stop enable is set");
        before_step = handshakes[1];
        reg_write(STEP_CMD, 32'h1);
        poll_register(STEP_STATUS, 32'h100, 32'h0, 80, "step of cluster 1 after the cclk reset", v);
        #(8.0 * slowest_period);
        expect_value("step of cluster 1 after the cclk reset: handshakes", handshakes[1] - before_step, 1);
        if (stall[1] !== 1'b1)
          fail("cluster 1 stall low after its step");
        reg_read(STEP_STATUS, v);
        expect_value("step of cluster 1 after the cclk reset: STEP_STATUS", v[10:0], {1'b1, 1'b0, 1'b0, 3'b0, 5'd2});
        reg_write(port_register(1, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE);
      end else begin
        #(16.0 * slowest_period);
        reg_read(STEP_STATUS, v);
        expect_value($sformatf("step ended by the %s reset: STEP_STATUS", domain_name(d)), v[10:0],
                     {1'b1, 1'b1, 1'b0, 3'b0, 5'd1});
      end
      reg_read(STOPPED, v);
      if (v[15:0] !== 16'hFFFF)
        fail($sformatf("STOPPED 0x%04h after the %s reset ended during a stop", v[15:0], domain_name(d)));
      if ((stall & other_ports) !== other_ports || (stall & reset_ports) !== 16'h0)
        fail($sformatf("stall outputs 0x%04h after the %s reset ended during a stop", stall, domain_name(d)));
      reg_write(EVENT_CTRL, EVENT_RESUME);
      wait_stalls('1, 1'b0, 32, "release after RESUME");
      for (int p = 0; p < PORTS; p++)
        at_fall[p] = handshakes[p];
      #(32.0 * slowest_period);
      for (int p = 0; p < PORTS; p++)
        if (traffic_ports[p] && p != step_port && handshakes[p] == at_fall[p])
          fail($sformatf("port %0d did not run after RESUME", p));
    end
    if (d == DOMAIN_M)
      reset_m_twice(step_port);
    if (d == DOMAIN_C)
      reset_c_and_m(step_port);
    count_through_reset(d);
  endtask

  // wrap and early freeze
  task automatic test_wrap_freeze();
    logic [31:0] v;
    logic [31:0] post;
    logic [31:0] sum;
    int trigger;
    bit ok;

    run_case("wrap");

    reset_all();
    setup_ports(16'hFF7F, CONTROL_MONITOR | CONTROL_TRACE, '1);
    setup_ports(16'h0080, CONTROL_MONITOR, '1);
    traced_ports = 16'hFF7F;
    clear_states();
    set_state(0, mark_mask(6), 1, ACTION_STOP);
    setup_trace(2048);
    reg_write(EVENT_CTRL, EVENT_ARM);
    start_pattern(1, '1, $realtime + 2.0, 1.0e9);
    #(560.0 * slowest_period);
    send_marks(6, 1, $realtime + 1.0);
    wait_marks(6, marks_done[6] + 1, 32, ok);
    trigger = last_mark_seq[6];
    wait_frozen(320, "early freeze after the wrap", v);
    expect_value("TRACE_STATUS stop markers", v[7:4], 4'hF);
    expect_value("TRACE_STATUS drained markers", v[11:8], 4'hF);
    expect_value("TRACE_STATUS early freeze", v[12], 1);
    reg_read(POST_RECORDS, post);
    read_trace(0);
    if (!write_address_value[16])
      fail($sformatf("WRITE_ADDR 0x%08h: wrapped bit expected", write_address_value));
    if (trace_count != TRACE_DEPTH)
      fail($sformatf("%0d records read back after the wrap", trace_count));
    check_trace("wrap", '1, 16'hFF7F);
    check_markers("wrap", 1'b1, post);
    traced_ports = '1;
    if (!record_present(6, trigger))
      fail($sformatf("trigger record of cluster 6 handshake %0d missing", trigger));
    sum = 0;
    for (int s = 0; s < 4; s++) begin
      reg_read(WRITTEN + 16'(4 * s), v);
      sum += v;
    end
    expect_value("WRITE_ADDR against the records written", write_address_value[10:0], sum[10:0]);
    for (int c = 0; c < 4; c++)
      reg_expect(compressor_register(c, 0), 32'h0, $sformatf("LOST of compressor %0d", c));
  endtask

  // post-stop counts
  task automatic post_count_stop(int post_count, string label);
    logic [31:0] v;
    logic [31:0] post;
    int trigger;
    bit ok;
    reset_all();
    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, '1);
    clear_states();
    set_state(0, mark_mask(14), 1, ACTION_STOP);
    setup_trace(post_count);
    reg_write(EVENT_CTRL, EVENT_ARM);
    start_pattern(2, '1, $realtime + 2.0, 1.0e9);
    #(160.0 * slowest_period);
    send_marks(14, 1, $realtime + 1.0);
    wait_marks(14, marks_done[14] + 1, 32, ok);
    trigger = last_mark_seq[14];
    wait_frozen(320, {label, ": freeze"}, v);
    reg_read(POST_RECORDS, post);
    expect_value({label, ": stop marker bits"}, v[7:4], 4'hF);
    if (post_count == 0) begin
      expect_value({label, ": POST_RECORDS"}, post, 0);
      expect_value({label, ": early freeze"}, v[12], 0);
    end else begin
      expect_value({label, ": early freeze"}, v[12], 1);
      expect_value({label, ": drained marker bits"}, v[11:8], 4'hF);
      if (post >= post_count)
        fail($sformatf("%s: POST_RECORDS %0d reached the count without traffic", label, post));
    end
    read_trace(0);
    check_trace(label, '1, post_count == 0 ? 16'h0 : 16'hFFFF);
    check_markers(label, post_count != 0, post);
    check_written(label);
    if (!record_present(14, trigger))
      fail($sformatf("%s: trigger record of memory 2 handshake %0d missing", label, trigger));
  endtask

  task automatic trace_stop();
    logic [31:0] v;
    logic [31:0] post;
    int trigger;
    bit ok;
    reset_all();
    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, '1);
    clear_states();
    set_state(0, mark_mask(5), 1, ACTION_TRACE_STOP);
    setup_trace(50);
    reg_write(EVENT_CTRL, EVENT_ARM);
    start_pattern(2, '1, $realtime + 2.0, 1.0e9);
    #(80.0 * slowest_period);
    send_marks(5, 1, $realtime + 1.0);
    wait_marks(5, marks_done[5] + 1, 32, ok);
    trigger = last_mark_seq[5];
    wait_frozen(240, "trace stop: freeze", v);
    expect_value("trace stop: stop seen", v[1], 1);
    expect_value("trace stop: early freeze", v[12], 0);
    reg_read(POST_RECORDS, post);
    expect_value("trace stop: POST_RECORDS", post, 50);
    expect_event_status(0, 1'b1, 1'b1, 1'b0, 0, "trace stop");
    if (stall !== 16'h0)
      fail($sformatf("trace stop: stall outputs 0x%04h, a trace stop stops no port", stall));
    read_trace(0);
    check_trace("trace stop", '1, '0);
    for (int c = 0; c < 4; c++) begin
      if (stop_markers[c] != 1)
        fail($sformatf("trace stop: %0d stop markers of compressor %0d, expected 1", stop_markers[c], c));
      if (drained_markers[c] != 0)
        fail($sformatf("trace stop: drained marker of compressor %0d", c));
    end
    if (!record_present(5, trigger))
      fail($sformatf("trace stop: trigger record of cluster 5 handshake %0d missing", trigger));
    check_written("trace stop");
  endtask

  task automatic test_post_count();
    logic [31:0] v;
    logic [31:0] post;
    logic [31:0] address;
    logic [31:0] sum;
    logic [31:0] sum_later;

    run_case("fields");
    run_case("queue_full");
    post_count_stop(0, "post count 0");
    post_count_stop(1024, "post count 1024");
    trace_stop();

    // four sources in the freezing cycle
    reset_all();
    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, '0);
    clear_states();
    setup_trace(37);
    for (int count = 37; count < 41; count++) begin
      string label;
      label = $sformatf("post count %0d at full rate", count);
      start_pattern(1, '1, $realtime + 2.0, 1.0e9);
      reg_write(POST_COUNT, count);
      reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART);
      #(32.0 * slowest_period + random_ns(4.0 * slowest_period));
      reg_write(EVENT_CTRL, EVENT_STOP);
      wait_frozen(160, {label, ": freeze"}, v);
      expect_value({label, ": early freeze"}, v[12], 0);
      reg_read(POST_RECORDS, post);
      expect_value({label, ": POST_RECORDS"}, post, count);
      reg_read(WRITE_ADDR, address);
      sum = 0;
      for (int s = 0; s < 4; s++) begin
        reg_read(WRITTEN + 16'(4 * s), v);
        sum += v;
      end
      #(32.0 * slowest_period);
      reg_expect(WRITE_ADDR, address, {label, ": WRITE_ADDR held while frozen"});
      sum_later = 0;
      for (int s = 0; s < 4; s++) begin
        reg_read(WRITTEN + 16'(4 * s), v);
        sum_later += v;
      end
      expect_value({label, ": WRITTEN held while frozen"}, sum_later, sum);
      pattern_period = 0;
      if (!address[16])
        expect_value({label, ": WRITE_ADDR against the records written"}, address[10:0], sum[10:0]);
      read_trace(count + 48);
      check_trace(label, '1, '0);
      check_markers(label, 1'b0, post);
      reg_write(EVENT_CTRL, EVENT_RESUME);
    end
    for (int c = 0; c < 4; c++)
      reg_expect(compressor_register(c, 0), 32'h0, $sformatf("LOST of compressor %0d", c));
  endtask

  // event order
  task automatic order_trial(int first, int second, real gap, bit fires, string what);
    bit ok;
    int done_first;
    int done_second;
    real measured;
    logic [31:0] v;
    set_state(0, mark_mask(first), 1, ACTION_ADVANCE);
    set_state(1, mark_mask(second), 1, ACTION_STOP);
    reg_write(EVENT_CTRL, EVENT_ARM);
    #(2.4 * slowest_period);
    done_first = marks_done[first];
    done_second = marks_done[second];
    if (domain_of(first) == domain_of(second)) begin
      real start;
      start = $realtime + 2.0 + random_ns(1.5);
      send_marks(gap >= 0.0 ? first : second, 1, start);
      send_marks(gap >= 0.0 ? second : first, 1, start + (gap >= 0.0 ? gap : -gap));
      wait_marks(first, done_first + 1, 32, ok);
      wait_marks(second, done_second + 1, 32, ok);
    end else begin
      int leader;
      int follower;
      leader = gap >= 0.0 ? first : second;
      follower = gap >= 0.0 ? second : first;
      send_marks(leader, 1, $realtime + 2.0 + random_ns(2.0));
      wait_marks(leader, (leader == first ? done_first : done_second) + 1, 32, ok);
      send_marks(follower, 1, last_mark_time[leader] + (gap >= 0.0 ? gap : -gap));
      wait_marks(follower, (follower == first ? done_first : done_second) + 1, 32, ok);
    end
    measured = last_mark_time[second] - last_mark_time[first];
    if (domain_of(first) == domain_of(second)) begin
      if (measured - gap > 0.001 || gap - measured > 0.001)
        fail($sformatf("%s: handshakes %0.3f ns apart, planned %0.3f ns", what, measured, gap));
    end else if (gap >= 0.0 ? (measured < gap - 0.001 || measured > gap + port_period(second) + 0.001)
                            : (-measured < -gap - 0.001 || -measured > -gap + port_period(first) + 0.001)) begin
      fail($sformatf("%s: handshakes %0.3f ns apart, planned %0.3f ns", what, measured, gap));
    end
    #(24.0 * slowest_period);
    reg_read(EVENT_STATUS, v);
    if (v[3] !== fires)
      fail($sformatf("%s (second event %0.3f ns after the first): EVENT_STATUS 0x%08h, %s", what, measured, v,
                     fires ? "the sequence should complete" : "the sequence should wait in state 1"));
    else if (!fires && v[1:0] != 1)
      fail($sformatf("%s: EVENT_STATUS 0x%08h, state 1 expected", what, v));
    reg_write(EVENT_CTRL, EVENT_RESUME | EVENT_DISARM);
    #(4.0 * slowest_period);
  endtask

  task automatic test_order();
    setup_ports('1, CONTROL_MONITOR, '0);
    clear_states();
    #(8.0 * slowest_period);

    // one domain, one cycle apart
    for (int i = 0; i < 3; i++)
      order_trial(0, 1, cclk_period, 1'b1, "cluster 0 then cluster 1 one cycle later");
    order_trial(0, 1, -cclk_period, 1'b0, "cluster 1 one cycle before cluster 0");
    order_trial(0, 1, 0.0, 1'b0, "cluster 0 and cluster 1 in one cycle");
    order_trial(8, 9, fclk_period, 1'b1, "fabric 0 then fabric 1 one cycle later");
    order_trial(12, 13, mclk_period, 1'b1, "memory 0 then memory 1 one cycle later");

    // The gaps below lie outside the order windows as long as mclk is the fastest clock. Two cclk cycles are one
    // mclk cycle past the window of a cluster event followed by a memory event, and two fclk cycles are past the
    // widest window, a fabric event followed by a cluster event.

    // cluster then memory
    for (int i = 0; i < 3; i++)
      order_trial(3, 12, 2.0 * cclk_period, 1'b1, "cluster 3 then memory 0 2 cclk cycles later");
    for (int i = 0; i < 2; i++)
      order_trial(3, 12, 5.0 * cclk_period, 1'b1, "cluster 3 then memory 0 5 cclk cycles later");
    order_trial(3, 12, -2.0 * cclk_period, 1'b0, "memory 0 2 cclk cycles before cluster 3");

    // every domain pair
    order_trial(2, 10, 2.0 * fclk_period, 1'b1, "cluster then fabric");
    order_trial(10, 2, 2.0 * fclk_period, 1'b1, "fabric then cluster");
    order_trial(9, 14, 2.0 * fclk_period, 1'b1, "fabric then memory");
    order_trial(14, 9, 2.0 * fclk_period, 1'b1, "memory then fabric");
    order_trial(13, 6, 2.0 * fclk_period, 1'b1, "memory then cluster");

    // one write with both bits
    reg_write(EVENT_CTRL, EVENT_ARM);
    reg_write(EVENT_CTRL, EVENT_ARM | EVENT_DISARM);
    reg_write(EVENT_CTRL, EVENT_STOP | EVENT_RESUME);
    #(8.0 * slowest_period);
    expect_event_status(0, 1'b0, 1'b0, 1'b0, 0, "ARM with DISARM and STOP with RESUME in one write");
  endtask

  // bus errors and round trips
  function automatic logic [31:0] state_mask_bits();
    logic [31:0] bits;
    bits = '0;
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < COMPARATORS; k++)
        bits[4 * p + k] = 1'b1;
    return bits;
  endfunction

  function automatic logic [31:0] register_pattern(int p, int k, int r);
    logic [31:0] mixed;
    mixed = 32'((p * 16 + k * 4 + r + 1) * 32'd2654435761);
    return mixed ^ (mixed >> 13);
  endfunction

  task automatic round_trip(logic [15:0] addr, logic [31:0] data, logic [31:0] mask, string what);
    reg_write(addr, data);
    reg_expect(addr, data & mask, $sformatf("%s after writing 0x%08h", what, data));
  endtask

  task automatic test_ahb_errors();
    logic [15:0] unmapped [$];
    logic [31:0] v;
    logic [31:0] pattern;
    int ports [3];
    ports = '{2, 9, 14};

    reg_expect(GLOBAL_ID, 32'h4844_4247, "ID");
    reg_expect(GLOBAL_CONFIG, (RELEASE_MAJOR << 24) | (RELEASE_MINOR << 16) | (SCAN_CHAINS << 8) | COMPARATORS, "CONFIG");
    reg_expect(DOMAIN_STATUS, 32'h0, "DOMAIN_STATUS");
    reg_write(GLOBAL_ID, 32'h0);
    reg_expect(GLOBAL_ID, 32'h4844_4247, "ID after a write");

    // wait states
    expect_waits(GLOBAL_ID, 1'b0, 3'd2, EXPECT_OKAY, 1, "global register read");
    expect_waits(DOMAIN_STATUS, 1'b1, 3'd2, EXPECT_OKAY, 1, "global register write");
    expect_waits(port_register(9, PORT_RECORD_SELECT), 1'b0, 3'd2, EXPECT_OKAY, 3, "fabric port register read");
    expect_waits(comparator_register(10, 1, COMPARATOR_MASK), 1'b1, 3'd2, EXPECT_OKAY, 3, "fabric port register write");
    expect_waits(compressor_register(2, 0), 1'b0, 3'd2, EXPECT_OKAY, 4, "compressor 2 register read");
    expect_waits(16'h5000, 1'b0, 3'd2, EXPECT_ERROR, 1, "address outside every block");
    expect_waits(16'hFFFC, 1'b1, 3'd2, EXPECT_ERROR, 1, "address outside every block");
    expect_waits(GLOBAL_ID, 1'b0, 3'd1, EXPECT_ERROR, 1, "transfer size");
    expect_waits(EVENT_STATUS, 1'b0, 3'd0, EXPECT_ERROR, 1, "transfer size");
    expect_waits(port_register(3, PORT_COUNT) + 16'h2, 1'b0, 3'd2, EXPECT_ERROR, 1, "unaligned address");

    // unmapped addresses, local and bridged
    unmapped = '{16'h000C, 16'h0010, 16'h0FFC, port_register(2, 'h1C), port_register(9, 'hF0),
                 port_register(14, 'h80), compressor_register(0, 'h8), compressor_register(2, 'h40),
                 compressor_register(3, 'hFC), 16'h2400, 16'h3008, 16'h300C, 16'h3068, 16'h3100,
                 16'h4014, 16'h401C, 16'h403C, 16'h404C, 16'h4100, 16'h5000, 16'h8000, 16'hFFFC};
    if (COMPARATORS < 4) begin
      unmapped.push_back(comparator_register(0, COMPARATORS, COMPARATOR_SELECT));
      unmapped.push_back(comparator_register(9, COMPARATORS, COMPARATOR_MASK));
      unmapped.push_back(comparator_register(13, 3, COMPARATOR_VALUE));
    end
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 1'b0, 3'd2, "unmapped address");
      expect_error(unmapped[i], 1'b1, 3'd2, "unmapped address");
    end

    // transfer size and alignment
    reg_write(port_register(9, PORT_RECORD_SELECT), 32'h3);
    reg_write(state_register(2, 'h8), 32'h0042);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(GLOBAL_ID, 1'b0, size, "transfer size");
      expect_error(EVENT_STATUS, 1'b0, size, "transfer size");
      expect_error(port_register(9, PORT_RECORD_SELECT), 1'b1, size, "transfer size");
      expect_error(state_register(2, 'h8), 1'b1, size, "transfer size");
    end
    foreach (ports[i])
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(port_register(ports[i], PORT_RECORD_SELECT) + 16'(offset), 1'b1, 3'd2, "unaligned address");
        expect_error(port_register(ports[i], PORT_COUNT) + 16'(offset), 1'b0, 3'd2, "unaligned address");
      end
    expect_error(16'h0001, 1'b0, 3'd2, "unaligned address");
    expect_error(state_register(2, 'h8) + 16'h2, 1'b1, 3'd2, "unaligned address");
    expect_error(TRACE_READ_ADDR + 16'h1, 1'b1, 3'd2, "unaligned address");
    reg_expect(port_register(9, PORT_RECORD_SELECT), 32'h3, "RECORD_SELECT after refused writes");
    reg_expect(state_register(2, 'h8), 32'h0042, "TARGET after refused writes");

    // trace read-back before a freeze
    setup_trace(2048);
    reg_read(TRACE_STATUS, v);
    if (v[0])
      fail("trace frozen without a stop");
    reg_write(TRACE_READ_ADDR, 32'h123);
    expect_error(TRACE_READ_LO, 1'b0, 3'd2, "trace read before the freeze");
    expect_error(TRACE_READ_HI, 1'b0, 3'd2, "trace read before the freeze");
    reg_expect(TRACE_READ_ADDR, 32'h123, "TRACE_READ_ADDR after refused trace reads");

    // round trips
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      round_trip(port_register(p, PORT_CONTROL), 32'hFFFF_FFF7, 32'h7, $sformatf("CONTROL of port %0d", p));
      round_trip(port_register(p, PORT_CONTROL), 32'h0000_0005, 32'h7, $sformatf("CONTROL of port %0d", p));
      round_trip(port_register(p, PORT_RECORD_SELECT), 32'hFFFF_FFFD, 32'h7, $sformatf("RECORD_SELECT of port %0d", p));
      for (int k = 0; k < COMPARATORS; k++) begin
        pattern = next_random();
        round_trip(comparator_register(p, k, COMPARATOR_SELECT), pattern, 32'h7,
                   $sformatf("comparator %0d SELECT of port %0d", k, p));
        pattern = next_random();
        round_trip(comparator_register(p, k, COMPARATOR_MASK), pattern, 32'hFFFF_FFFF,
                   $sformatf("comparator %0d MASK of port %0d", k, p));
        pattern = next_random();
        round_trip(comparator_register(p, k, COMPARATOR_VALUE), pattern, 32'hFFFF_FFFF,
                   $sformatf("comparator %0d VALUE of port %0d", k, p));
      end
      round_trip(port_register(p, PORT_COUNT), 32'h1234, 32'hFFFF_FFFF, $sformatf("COUNT of idle port %0d", p));
      reg_expect(port_register(p, PORT_STATUS), 32'h0, $sformatf("STATUS of port %0d", p));
      round_trip(port_register(p, PORT_CONTROL), CONTROL_CLEAR, 32'h7, $sformatf("count clear of port %0d", p));
      reg_expect(port_register(p, PORT_COUNT), 32'h0, $sformatf("COUNT of port %0d after a count clear", p));
    end
    for (int c = 0; c < 4; c++) begin
      reg_write(compressor_register(c, 0), 32'hFFFF_FFFF);
      reg_expect(compressor_register(c, 0), 32'h0, $sformatf("LOST of compressor %0d", c));
      reg_expect(compressor_register(c, 4), 32'h0, $sformatf("STATUS of compressor %0d", c));
    end
    for (int s = 0; s < 4; s++) begin
      round_trip(state_register(s, 'h0), 32'hFFFF_FFFF, state_mask_bits(), $sformatf("MASK_LO of state %0d", s));
      round_trip(state_register(s, 'h4), 32'hFFFF_FFFF, state_mask_bits(), $sformatf("MASK_HI of state %0d", s));
      pattern = next_random();
      round_trip(state_register(s, 'h0), pattern, state_mask_bits(), $sformatf("MASK_LO of state %0d", s));
      round_trip(state_register(s, 'h8), next_random(), 32'hFFFF, $sformatf("TARGET of state %0d", s));
      round_trip(state_register(s, 'hC), next_random(), 32'h3, $sformatf("ACTION of state %0d", s));
      round_trip(state_register(s, 'h0), 32'h0, state_mask_bits(), $sformatf("MASK_LO of state %0d", s));
      round_trip(state_register(s, 'h4), 32'h0, state_mask_bits(), $sformatf("MASK_HI of state %0d", s));
    end
    round_trip(STEP_LIST0, next_random(), 32'hFFFF_FFFF, "STEP_LIST0");
    round_trip(STEP_LIST1, next_random(), 32'hFFFF_FFFF, "STEP_LIST1");
    round_trip(STEP_LENGTH, 32'hFFFF_FFFF, 32'h1F, "STEP_LENGTH");
    reg_expect(EVENT_CTRL, 32'h0, "EVENT_CTRL reads 0");
    reg_expect(STEP_CMD, 32'h0, "STEP_CMD reads 0");
    reg_expect(STOPPED, 32'h0, "STOPPED");
    reg_write(EVENT_STATUS, 32'hFFFF_FFFF);
    reg_expect(EVENT_STATUS, 32'h0, "EVENT_STATUS after a write");
    round_trip(TRACE_CTRL, 32'hFFFF_FFFF, TRACE_ENABLE | TRACE_FREEZE_AT_WRAP, "TRACE_CTRL");
    round_trip(POST_COUNT, next_random(), 32'hFFF, "POST_COUNT");
    round_trip(TRACE_READ_ADDR, next_random(), 32'h7FF, "TRACE_READ_ADDR");
    reg_write(WRITE_ADDR, 32'hFFFF_FFFF);
    reg_expect(WRITE_ADDR, 32'h0, "WRITE_ADDR after a write");

    // back-to-back transfers
    xfer_set(0, comparator_register(9, 0, COMPARATOR_MASK), 1'b1, 32'hA5A5_0F0F, EXPECT_OKAY, "back to back");
    xfer_set(1, GLOBAL_ID, 1'b0, 32'h0, EXPECT_OKAY, "back to back");
    xfer_set(2, state_register(3, 'h8), 1'b1, 32'h0000_BEEF, EXPECT_OKAY, "back to back");
    xfer_set(3, 16'h5000, 1'b0, 32'h0, EXPECT_ERROR, "back to back");
    xfer_set(4, state_register(3, 'h8), 1'b0, 32'h0, EXPECT_OKAY, "back to back");
    xfer_set(5, comparator_register(2, 0, COMPARATOR_VALUE), 1'b1, 32'h1357_2468, EXPECT_OKAY, "back to back");
    xfer_set(6, comparator_register(2, 0, COMPARATOR_VALUE), 1'b0, 32'h0, EXPECT_OKAY, "back to back");
    xfer_set(7, comparator_register(9, 0, COMPARATOR_MASK), 1'b0, 32'h0, EXPECT_OKAY, "back to back");
    xfer_set(8, TRACE_READ_LO, 1'b0, 32'h0, EXPECT_ERROR, "back to back");
    xfer_set(9, GLOBAL_CONFIG, 1'b0, 32'h0, EXPECT_OKAY, "back to back");
    xfer_set(10, 16'h0003, 1'b1, 32'h0, EXPECT_ERROR, "back to back");
    xfer_set(11, port_register(14, PORT_RECORD_SELECT), 1'b1, 32'h2, EXPECT_OKAY, "back to back");
    xfer_set(12, port_register(14, PORT_RECORD_SELECT), 1'b0, 32'h0, EXPECT_OKAY, "back to back");
    for (int i = 0; i < 13; i++)
      xfer_compare[i] = !xfer_write[i];
    xfer_expected[1] = 32'h4844_4247;
    xfer_expected[4] = 32'h0000_BEEF;
    xfer_expected[6] = 32'h1357_2468;
    xfer_expected[7] = 32'hA5A5_0F0F;
    xfer_expected[9] = (RELEASE_MAJOR << 24) | (RELEASE_MINOR << 16) | (SCAN_CHAINS << 8) | COMPARATORS;
    xfer_expected[12] = 32'h2;
    ahb_execute(13, 1'b0);

    // unmapped port offsets
    for (int p = 0; p < PORTS; p++) begin
      batch_error(port_register(p, 'h1C), p % 2 == 1, "unmapped port offset");
      batch_error(port_register(p, 'hFC), p % 2 == 0, "unmapped port offset");
      if (COMPARATORS < 4)
        batch_error(comparator_register(p, COMPARATORS, COMPARATOR_MASK), p % 3 == 0, "comparator beyond COMPARATORS");
    end
    batch_flush();

    // all port registers, both polarities
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] flip;
      flip = pass == 0 ? 32'h0 : 32'hFFFF_FFFF;
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < COMPARATORS; k++)
          for (int r = 0; r < 3; r++)
            batch_write(comparator_register(p, k, 4 * r), register_pattern(p, k, r) ^ flip);
        batch_write(port_register(p, PORT_RECORD_SELECT), register_pattern(p, 4, 0) ^ flip);
        batch_write(port_register(p, PORT_COUNT), register_pattern(p, 5, 0) ^ flip);
        batch_write(port_register(p, PORT_CONTROL), (pass == 0 ? 32'h5 : 32'h2) ^ (p % 2 == 0 ? 32'h0 : 32'h7));
      end
      batch_flush();
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < COMPARATORS; k++)
          for (int r = 0; r < 3; r++)
            batch_expect(comparator_register(p, k, 4 * r), (register_pattern(p, k, r) ^ flip) & (r == 0 ? 32'h7 : 32'hFFFF_FFFF),
                         $sformatf("comparator %0d register %0d of port %0d", k, r, p));
        batch_expect(port_register(p, PORT_RECORD_SELECT), (register_pattern(p, 4, 0) ^ flip) & 32'h7,
                     $sformatf("RECORD_SELECT of port %0d", p));
        batch_expect(port_register(p, PORT_COUNT), register_pattern(p, 5, 0) ^ flip, $sformatf("COUNT of port %0d", p));
        batch_expect(port_register(p, PORT_CONTROL), (pass == 0 ? 32'h5 : 32'h2) ^ (p % 2 == 0 ? 32'h0 : 32'h7),
                     $sformatf("CONTROL of port %0d", p));
      end
      batch_flush();
    end
    for (int p = 0; p < PORTS; p++)
      batch_write(port_register(p, PORT_CONTROL), 32'h0);
    batch_flush();

    // IDLE and BUSY transfers
    reg_write(port_register(9, PORT_RECORD_SELECT), 32'h3);
    for (int kind = 0; kind < 2; kind++) begin
      @(fclk_tick);
      ahb_hsel <= 1'b1;
      ahb_htrans <= kind == 0 ? 2'b00 : 2'b01;
      ahb_haddr <= port_register(9, PORT_RECORD_SELECT);
      ahb_hwrite <= 1'b1;
      ahb_hwdata <= 32'h6;
      @(fclk_tick);
      ahb_idle();
      @(fclk_tick);
      if (hready_sampled !== 1'b1 || hresp_sampled !== 1'b0)
        fail($sformatf("%s transfer: HREADYOUT %b HRESP %b, expected a zero-wait OKAY", kind == 0 ? "IDLE" : "BUSY",
                       hready_sampled, hresp_sampled));
    end
    reg_expect(port_register(9, PORT_RECORD_SELECT), 32'h3, "RECORD_SELECT after IDLE and BUSY transfers");
  endtask

  // RESUME, and STOP again, before a released handshake
  task automatic release_then_resume(int q, bit stop_again, logic [15:0] enabled);
    logic [31:0] v;
    logic [15:0] others;
    int unsigned held;
    real limit;
    string what;
    what = $sformatf("port %0d released, then RESUME%s", q, stop_again ? " and STOP" : "");
    others = enabled & ~(16'h1 << q);
    clear_stall_edges();
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls(enabled, 1'b1, 48, what);
    check_same_edge(enabled, what);
    reg_write(STEP_LIST0, q);
    reg_write(STEP_LENGTH, 32'h1);
    target_hold[q] = 1'b1;
    reg_write(STEP_CMD, 32'h1);
    wait_stalls(16'h1 << q, 1'b0, 32, what);
    held = handshakes[q];
    reg_write(EVENT_CTRL, EVENT_RESUME);
    wait_stalls(others, 1'b0, 32, what);
    if (stop_again) begin
      reg_write(EVENT_CTRL, EVENT_STOP);
      wait_stalls(others, 1'b1, 48, what);
    end
    if (stall[q] !== 1'b0)
      fail($sformatf("%s: stall high before the released handshake", what));
    if (handshakes[q] != held)
      fail($sformatf("%s: handshake while the target held ready low", what));
    target_hold[q] = 1'b0;
    limit = $realtime + 24.0 * slowest_period;
    while (handshakes[q] == held && $realtime < limit)
      #0.25;
    #(3.0 * port_period(q));
    if (handshakes[q] == held)
      fail($sformatf("%s: no handshake after the target let go", what));
    else if (stop_again) begin
      if (handshakes[q] != held + 1)
        fail($sformatf("%s: %0d handshakes, exactly 1 expected", what, handshakes[q] - held));
      else if (stall[q] !== 1'b1)
        fail($sformatf("%s: stall low after the released handshake with the stop command high", what));
      else if (stall_rise[q] - log_time[q][held] > 0.001 || log_time[q][held] - stall_rise[q] > 0.001)
        fail($sformatf("%s: stall rose at %0.3f ns, the handshake was sampled at %0.3f ns", what, stall_rise[q], log_time[q][held]));
    end else if (stall[q] !== 1'b0) begin
      fail($sformatf("%s: stall high after the released handshake with the stop command low", what));
    end
    poll_register(STEP_STATUS, 32'h100, 32'h0, 80, what, v);
    expect_value({what, ": STEP_STATUS"}, v[10:0], 11'h0);
    if (stop_again)
      reg_write(EVENT_CTRL, EVENT_RESUME);
  endtask

  function automatic bit same_time(real a, real b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  task automatic domain_tick(int d);
    if (d == DOMAIN_C)
      @(cclk_tick);
    else if (d == DOMAIN_F)
      @(fclk_tick);
    else
      @(mclk_tick);
  endtask

  // stop reaching a port after its released handshake, while the step request is still high
  // A marked memory handshake triggers the stop a few mclk cycles before the released handshake, so that the stop
  // arrives in the cycles after it in most trials. The release has closed by then and the port stalls with its domain.
  task automatic stop_behind_release(int q, logic [15:0] enabled);
    int modes [PORTS];
    int source;
    int reference;
    int behind;
    modes = port_mode;
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = p == q ? MODE_REPLAY : MODE_IDLE;
    source = q == 12 ? 13 : 12;
    reference = -1;
    for (int p = 0; p < PORTS; p++)
      if (reference < 0 && p != q && enabled[p] && domain_of(p) == domain_of(q))
        reference = p;
    set_state(0, mark_mask(source), 1, ACTION_STOP);
    reg_write(STEP_LIST0, q);
    reg_write(STEP_LENGTH, 32'h1);
    behind = 0;

    for (int lead = 7; lead >= 4; lead--) begin
      logic [31:0] v;
      int unsigned held;
      int done;
      bit ok;
      real start;
      real handshake_time;
      real period;
      real expected;
      bit closing;
      string what;
      what = $sformatf("port %0d released, RESUME, stop from a mark %0d mclk cycles ahead of its handshake", q, lead);
      clear_stall_edges();
      reg_write(EVENT_CTRL, EVENT_STOP);
      wait_stalls(enabled, 1'b1, 48, what);
      target_hold[q] = 1'b1;
      reg_write(STEP_CMD, 32'h1);
      wait_stalls(16'h1 << q, 1'b0, 32, what);
      reg_write(EVENT_CTRL, EVENT_RESUME);
      reg_write(EVENT_CTRL, EVENT_ARM);
      wait_stalls(enabled & ~(16'h1 << q), 1'b0, 32, what);

      // one handshake, sampled two edges after start
      domain_tick(domain_of(q));
      start = $realtime + 12.0 * port_period(q);
      done = marks_done[source];
      send_marks(source, 1, start + 2.0 * port_period(q) - lead * mclk_period);
      held = handshakes[q];
      while ($realtime < start - 0.001)
        domain_tick(domain_of(q));
      target_hold[q] = 1'b0;
      domain_tick(domain_of(q));
      target_hold[q] = 1'b1;
      wait_marks(source, done + 1, 40, ok);
      wait_stalls(enabled, 1'b1, 48, what);
      #(3.0 * port_period(q));

      if (handshakes[q] != held + 1) begin
        fail($sformatf("%s: %0d handshakes, exactly 1 expected", what, handshakes[q] - held));
      end else begin
        // The release closes in the cycle after its handshake, which the stall controller sees through the tap flops.
        // A stop that arrives at the handshake's own edge may therefore stall the port one cycle after its domain.
        handshake_time = log_time[q][held];
        period = port_period(q);
        expected = stall_rise[reference];
        closing = 1'b0;
        if (stall_rise[reference] < handshake_time + 0.5 * period)
          expected = handshake_time;
        else if (stall_rise[reference] < handshake_time + 1.5 * period)
          closing = 1'b1;
        else
          behind++;
        if (!same_time(stall_rise[q], expected) && !(closing && same_time(stall_rise[q], expected + period)))
          fail($sformatf("%s: stall of port %0d rose at %0.3f ns, handshake at %0.3f ns, port %0d stalled at %0.3f ns",
                         what, q, stall_rise[q], handshake_time, reference, stall_rise[reference]));
      end
      if (ok)
        check_stop_latency(source, last_mark_time[source], enabled & ~(16'h1 << q), what);
      poll_register(STEP_STATUS, 32'h100, 32'h0, 80, what, v);
      expect_value({what, ": STEP_STATUS"}, v[10:0], 11'h0);
      reg_write(EVENT_CTRL, EVENT_RESUME);
      wait_stalls('1, 1'b0, 32, what);
    end

    if (behind == 0)
      fail($sformatf("port %0d: no trial brought the stop after the released handshake", q));
    reg_write(EVENT_CTRL, EVENT_DISARM);
    set_state(0, 64'h0, 1, ACTION_ADVANCE);
    target_hold[q] = 1'b0;
    port_mode = modes;
  endtask

  // stop enable set while a skipped step is still open
  // The stop comes from a marked handshake just before STEP_CMD lands, so the event core waits for the stopped report
  // and in some trials the CONTROL write behind STEP_CMD reaches the port before the skipped step has finished.
  task automatic enable_behind_skip(int q, int source);
    logic [31:0] v;
    logic [31:0] count;
    int modes [PORTS];
    real call;
    string what;
    modes = port_mode;
    for (int p = 0; p < PORTS; p++)
      if (p != q)
        port_mode[p] = MODE_IDLE;
    set_state(0, mark_mask(source), 1, ACTION_STOP);
    reg_write(STEP_LIST0, {4'(q), 4'(q)});
    reg_write(STEP_LENGTH, 32'h2);
    for (int offset = -2; offset < 4; offset++) begin
      what = $sformatf("stop enable of port %0d set behind a step, mark at %0d mclk cycles", q, offset);
      reg_write(port_register(q, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE);
      reg_write(EVENT_CTRL, EVENT_RESUME);
      reg_write(EVENT_CTRL, EVENT_ARM);
      #(8.0 * slowest_period);
      @(fclk_tick);
      call = $realtime + 4.0 * fclk_period;
      send_marks(source, 1, call + offset * mclk_period);
      repeat (4) @(fclk_tick);
      xfer_set(0, STEP_CMD, 1'b1, 32'h1, EXPECT_OKAY, what);
      xfer_set(1, port_register(q, PORT_CONTROL), 1'b1, CONTROL_MONITOR | CONTROL_TRACE | CONTROL_STOP | CONTROL_CLEAR,
               EXPECT_OKAY, what);
      ahb_execute(2, 1'b1);
      poll_register(STEP_STATUS, 32'h100, 32'h0, 80, what, v);
      #(8.0 * slowest_period);
      reg_read(STEP_STATUS, v);
      reg_read(port_register(q, PORT_COUNT), count);
      if (stall[q] !== 1'b1)
        fail($sformatf("%s: stall low with the stop command and stop enable set", what));

      // The write that sets stop enable also clears COUNT. The stall rises at the next edge, so COUNT may hold one
      // handshake, and one more only if the step released the port.
      if (v[4:0] == 0) begin
        expect_value({what, ": STEP_STATUS of an ignored step command"}, v[10:0], 11'h0);
        if (count > 1)
          fail($sformatf("%s: step command ignored, yet %0d handshakes after stop enable was set", what, count));
      end else begin
        expect_value({what, ": STEP_STATUS index"}, v[4:0], 1);
        if (v[9] && count > 1)
          fail($sformatf("%s: step skipped, yet %0d handshakes after stop enable was set", what, count));
        if (!v[9] && (count < 1 || count > 2))
          fail($sformatf("%s: step released the port, %0d handshakes after stop enable was set", what, count));
      end
      single_step(q, v[4:0] + 1, v[4:0] == 1, {what, ": next step on the same port"});
    end
    reg_write(EVENT_CTRL, EVENT_RESUME | EVENT_DISARM);
    set_state(0, 64'h0, 1, ACTION_ADVANCE);
    port_mode = modes;
  endtask

  // stop during a step
  task automatic test_stop_step();
    localparam logic [15:0] ENABLED = 16'hFBFF;
    int unsigned snapshot [PORTS];
    int unsigned held;
    logic [31:0] v;

    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, ENABLED);
    clear_states();
    setup_trace(2048);
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_REPLAY;
    #(32.0 * slowest_period);
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls(ENABLED, 1'b1, 48, "software stop");
    poll_register(STOPPED, 32'hFFFF, 32'hFFFF, 80, "every port stopped", v);
    reg_write(STEP_LIST0, 32'h0000_0D4A);
    reg_write(STEP_LENGTH, 32'h3);

    // stop enable clear
    for (int p = 0; p < PORTS; p++)
      snapshot[p] = handshakes[p];
    reg_write(STEP_CMD, 32'h1);
    poll_register(STEP_STATUS, 32'h100, 32'h0, 80, "step for a port with stop enable clear", v);
    #(8.0 * slowest_period);
    reg_read(STEP_STATUS, v);
    expect_value("skipped step: index", v[4:0], 1);
    expect_value("skipped step: skipped", v[9], 1);
    for (int p = 0; p < PORTS; p++)
      if (ENABLED[p] && handshakes[p] != snapshot[p])
        fail($sformatf("skipped step: port %0d made a handshake", p));

    // release held open
    target_hold[4] = 1'b1;
    for (int p = 0; p < PORTS; p++)
      snapshot[p] = handshakes[p];
    reg_write(STEP_CMD, 32'h1);
    wait_stalls(16'h0010, 1'b0, 32, "release of cluster 4");
    #(8.0 * slowest_period);
    reg_read(STEP_STATUS, v);
    expect_value("step in progress: busy", v[8], 1);
    reg_write(STEP_CMD, 32'h1);
    #(12.0 * slowest_period);
    reg_read(STEP_STATUS, v);
    expect_value("step command while busy: index", v[4:0], 1);
    expect_value("step command while busy: busy", v[8], 1);
    if ((stall & ENABLED & ~16'h0010) !== (ENABLED & ~16'h0010))
      fail($sformatf("step command while busy released a port: stall outputs 0x%04h", stall));

    // RESUME and STOP during the release
    reg_write(EVENT_CTRL, EVENT_RESUME);
    wait_stalls(ENABLED & ~16'h0010, 1'b0, 32, "release after RESUME");
    #(8.0 * slowest_period);
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls(ENABLED & ~16'h0010, 1'b1, 48, "stop during the step");
    if (stall[4] !== 1'b0)
      fail("cluster 4 stalled again before its released handshake");
    if (handshakes[4] != snapshot[4])
      fail("cluster 4 made a handshake while its target held ready low");
    held = handshakes[4];
    target_hold[4] = 1'b0;
    #(24.0 * slowest_period);
    if (handshakes[4] != held + 1)
      fail($sformatf("cluster 4 made %0d handshakes after its release, expected exactly 1", handshakes[4] - held));
    else if (stall[4] !== 1'b1)
      fail("cluster 4 stall low after the released handshake with the stop command high");
    else if (stall_rise[4] - log_time[4][held] > 0.001 || log_time[4][held] - stall_rise[4] > 0.001)
      fail($sformatf("cluster 4 stall rose at %0.3f ns, its handshake was sampled at %0.3f ns", stall_rise[4], log_time[4][held]));
    poll_register(STEP_STATUS, 32'h100, 32'h0, 80, "step done after RESUME and STOP", v);
    expect_value("step after RESUME and STOP: list done", v[10], 0);

    // RESUME during the release
    reg_write(EVENT_CTRL, EVENT_RESUME);
    wait_stalls('1, 1'b0, 32, "release after RESUME");
    clear_stall_edges();
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls(ENABLED, 1'b1, 48, "second stop");
    check_same_edge(ENABLED, "second stop");
    poll_register(STOPPED, 32'hFFFF, 32'hFFFF, 80, "every port stopped", v);
    reg_expect(STEP_STATUS, 32'h0, "STEP_STATUS after RESUME");
    reg_write(STEP_LIST0, 32'h0000_001D);
    reg_write(STEP_LENGTH, 32'h2);
    target_hold[13] = 1'b1;
    reg_write(STEP_CMD, 32'h1);
    wait_stalls(16'h2000, 1'b0, 32, "release of memory 1");
    reg_write(EVENT_CTRL, EVENT_RESUME);
    wait_stalls(ENABLED & ~16'h2000, 1'b0, 32, "release after RESUME");
    reg_read(STEP_STATUS, v);
    expect_value("RESUME during a release: index", v[4:0], 0);
    expect_value("RESUME during a release: busy", v[8], 1);
    held = handshakes[13];
    target_hold[13] = 1'b0;
    poll_register(STEP_STATUS, 32'h100, 32'h0, 80, "step done after RESUME", v);
    if (handshakes[13] == held)
      fail("memory 1 made no handshake after its release");
    if (stall[13] !== 1'b0)
      fail("memory 1 stalled after its released handshake with the stop command low");

    // both cases on every port
    for (int q = 0; q < PORTS; q++)
      if (ENABLED[q]) begin
        release_then_resume(q, 1'b1, ENABLED);
        release_then_resume(q, 1'b0, ENABLED);
      end

    // stop arriving behind the released handshake
    for (int q = 0; q < PORTS; q++)
      if (ENABLED[q])
        stop_behind_release(q, ENABLED);

    // step command without a stop
    for (int p = 0; p < PORTS; p++)
      snapshot[p] = handshakes[p];
    reg_write(STEP_CMD, 32'h1);
    #(16.0 * slowest_period);
    reg_read(STEP_STATUS, v);
    expect_value("step command without a stop: index", v[4:0], 0);
    expect_value("step command without a stop: busy", v[8], 0);
    if (stall !== 16'h0)
      fail($sformatf("step command without a stop: stall outputs 0x%04h", stall));

    // end of the list
    clear_stall_edges();
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls(ENABLED, 1'b1, 48, "third stop");
    check_same_edge(ENABLED, "third stop");
    poll_register(STOPPED, 32'hFFFF, 32'hFFFF, 80, "every port stopped", v);
    reg_write(STEP_LIST0, 32'h0000_001B);
    reg_write(STEP_LENGTH, 32'h2);
    for (int i = 0; i < 2; i++) begin
      int head;
      head = i == 0 ? 11 : 1;
      for (int p = 0; p < PORTS; p++)
        snapshot[p] = handshakes[p];
      reg_write(STEP_CMD, 32'h1);
      poll_register(STEP_STATUS, 32'h100, 32'h0, 80, $sformatf("step of port %0d", head), v);
      #(8.0 * slowest_period);
      reg_read(STEP_STATUS, v);
      expect_value($sformatf("step of port %0d: STEP_STATUS", head), v[10:0], {i == 1, 1'b0, 1'b0, 3'b0, 5'(i + 1)});
      for (int p = 0; p < PORTS; p++)
        if (ENABLED[p] && handshakes[p] - snapshot[p] != (p == head ? 1 : 0))
          fail($sformatf("step of port %0d: port %0d made %0d handshakes", head, p, handshakes[p] - snapshot[p]));
    end
    for (int p = 0; p < PORTS; p++)
      snapshot[p] = handshakes[p];
    reg_write(STEP_CMD, 32'h1);
    #(24.0 * slowest_period);
    for (int p = 0; p < PORTS; p++)
      if (ENABLED[p] && handshakes[p] != snapshot[p])
        fail($sformatf("step command after the list was done: port %0d made a handshake", p));
    reg_write(EVENT_CTRL, EVENT_RESUME);
    wait_stalls('1, 1'b0, 32, "release after RESUME");

    // RESUME right behind STEP_CMD
    clear_stall_edges();
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls(ENABLED, 1'b1, 48, "fourth stop");
    check_same_edge(ENABLED, "fourth stop");
    poll_register(STOPPED, 32'hFFFF, 32'hFFFF, 80, "every port stopped", v);
    reg_write(STEP_LIST0, 32'h0000_0002);
    reg_write(STEP_LENGTH, 32'h1);
    xfer_set(0, STEP_CMD, 1'b1, 32'h1, EXPECT_OKAY, "step command");
    xfer_set(1, EVENT_CTRL, 1'b1, EVENT_RESUME, EXPECT_OKAY, "RESUME behind the step command");
    ahb_execute(2, 1'b0);
    wait_stalls('1, 1'b0, 32, "release after RESUME behind a step");
    poll_register(STEP_STATUS, 32'h100, 32'h0, 80, "step with RESUME behind it", v);
    expect_value("step with RESUME behind it: STEP_STATUS", v[10:0], 11'h0);
    #(16.0 * slowest_period);
    if (stall !== 16'h0)
      fail($sformatf("stall outputs 0x%04h after a step with RESUME behind it", stall));

    // stop enable set behind a skipped step
    enable_behind_skip(7, 12);
    reg_write(STEP_LIST0, 32'h0000_0002);
    reg_write(STEP_LENGTH, 32'h1);

    // skipped step with crst_n behind it
    clear_stall_edges();
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls(ENABLED, 1'b1, 48, "fifth stop");
    check_same_edge(ENABLED, "fifth stop");
    poll_register(STOPPED, 32'hFFFF, 32'hFFFF, 80, "every port stopped", v);
    reg_write(port_register(2, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE);
    reg_write(STEP_CMD, 32'h1);
    drop_reset(DOMAIN_C);
    #(9.6 * slowest_period + random_ns(3.2 * slowest_period));
    raise_reset(DOMAIN_C);
    wait_release_edge(DOMAIN_C);
    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 80, "crossings open after the cclk reset", v);
    check_config("the cclk reset behind a skipped step");
    poll_register(STEP_STATUS, 32'h100, 32'h0, 80, "skipped step with crst_n behind it", v);
    expect_value("skipped step with crst_n behind it: STEP_STATUS", v[10:0], {1'b1, 1'b1, 1'b0, 3'b0, 5'd1});
    reg_write(EVENT_CTRL, EVENT_RESUME);
  endtask

  // full queues of the memory compressor, which feeds the merge without a record FIFO
  task automatic test_memory_queue();
    run_case("memory_queue");
  endtask

  // timestamp records
  task automatic test_timestamp();
    run_case("timestamp");
  endtask

  // LOST past bit 26
  // With mclk held in reset the record FIFO of compressor 1 takes nothing, so each of the four matches per cclk
  // cycle is either dropped at its queue or refused at the FIFO, and LOST counts them all. It gains at most five
  // per cycle, so bit 26 needs at least 2^26 / 5 cycles, and four per cycle take 2^24.
  task automatic test_lost_count();
    localparam logic [15:0] FLOODED = 16'h00F0;
    localparam longint unsigned FLOOD_CYCLES = (64'd1 << 24) + 64'd1000;
    int unsigned start_count [PORTS];
    longint unsigned total;
    logic [31:0] v;

    setup_ports(FLOODED, CONTROL_MONITOR | CONTROL_TRACE, '0);
    drop_reset(DOMAIN_M);
    #(16.0 * slowest_period);
    reg_expect(compressor_register(1, 0), 32'h0, "LOST of compressor 1 before the flood");
    for (int p = 0; p < PORTS; p++) begin
      start_count[p] = handshakes[p];
      flood_handshakes[p] = 0;
      if (FLOODED[p])
        port_mode[p] = MODE_FLOOD;
    end
    #(FLOOD_CYCLES * cclk_period);
    all_idle();
    #(40.0 * slowest_period);

    total = 0;
    for (int p = 0; p < PORTS; p++)
      if (FLOODED[p])
        total += flood_handshakes[p] + handshakes[p] - start_count[p];
    note($sformatf("%0d handshakes on ports 4 to 7 with mclk in reset", total));
    if (total < 64'd1 << 26)
      fail($sformatf("%0d handshakes, fewer than the 2^26 that set LOST bit 26", total));
    reg_expect(compressor_register(1, 0), total[31:0], "LOST of compressor 1 after the flood");
    reg_expect(compressor_register(0, 0), 32'h0, "LOST of compressor 0 after the flood");
    for (int p = 4; p < 8; p++)
      reg_expect(port_register(p, PORT_COUNT), 32'(handshakes[p] + flood_handshakes[p]), $sformatf("COUNT of port %0d", p));

    // mclk back, LOST kept until a write clears it
    raise_reset(DOMAIN_M);
    wait_release_edge(DOMAIN_M);
    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 160, "crossings open after the flood", v);
    check_config("the mclk reset of the flood");
    reg_expect(compressor_register(1, 0), total[31:0], "LOST of compressor 1 after the mclk reset");
    reg_write(compressor_register(1, 0), 32'h0);
    reg_expect(compressor_register(1, 0), 32'h0, "LOST of compressor 1 after a clear");
  endtask

  // stop that drops for a few mclk cycles
  // RESUME and ARM in one write take the stop command down, and port 12, which matches in every mclk cycle, fires
  // the stop action again in the next cycle. Whether a port domain sees so short a fall depends on the phase of
  // mclk, and a write from fclk always lands at nearly the same fclk phase. Each round therefore holds mclk while
  // the write waits at its crossing and restarts it at another point of the cclk and fclk pattern.
  localparam int DIP_ROUNDS = 16;
  localparam logic [15:0] DIP_TRACED = 16'hEFFF;

  task automatic stop_dip_round(int round);
    int unsigned first [PORTS];
    int drained_at [4];
    int stop_at [4];
    logic [31:0] v;
    string label;
    label = $sformatf("stop dip %0d", round);

    // stop off in every domain
    for (int p = 0; p < PORTS; p++)
      if (DIP_TRACED[p])
        port_mode[p] = MODE_IDLE;
    reg_write(EVENT_CTRL, EVENT_RESUME | EVENT_DISARM);
    wait_stalls('1, 1'b0, 32, {label, ": RESUME"});
    #(16.0 * slowest_period);

    // first stop, with the ports idle
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART);
    reg_write(EVENT_CTRL, EVENT_ARM);
    wait_frozen(160, {label, ": first stop"}, v);
    expect_value({label, ": TRACE_STATUS after the first stop"}, v, 32'h1FF3);

    // traffic held by the stalls, then the dip
    for (int p = 0; p < PORTS; p++)
      if (DIP_TRACED[p])
        port_mode[p] = MODE_FREE;
    #(4.0 * slowest_period);
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART);
    for (int p = 0; p < PORTS; p++) begin
      first[p] = handshakes[p];
      seq_floor[p] = handshakes[p];
    end
    stop_mclk();
    fork
      reg_write(EVENT_CTRL, EVENT_RESUME | EVENT_ARM);
    join_none
    repeat (6) @(fclk_tick);
    #((round * 0.6180339 - $floor(round * 0.6180339)) * 4.0 * fclk_period);
    start_mclk();
    wait (ahb_pending == 1'b0);

    // new markers from every source, and the early freeze
    #(48.0 * slowest_period);
    reg_read(TRACE_STATUS, v);
    expect_value({label, ": TRACE_STATUS after the stop came back"}, v, 32'h1FF3);
    for (int c = 0; c < 4; c++)
      reg_expect(compressor_register(c, 4), 32'h3, $sformatf("%s: STATUS of compressor %0d", label, c));
    expect_event_status(0, 1'b1, 1'b1, 1'b1, 0, label);
    if (v[0] !== 1'b1)
      return;

    // every transfer of the dip ahead of its drained marker
    read_trace(0);
    check_trace(label, DIP_TRACED, 16'h0);
    for (int c = 0; c < 4; c++) begin
      drained_at[c] = -1;
      stop_at[c] = -1;
    end
    for (int i = 0; i < trace_count; i++) begin
      if (trace_record[i][63:62] == RECORD_DRAINED && drained_at[trace_record[i][61:60]] < 0)
        drained_at[trace_record[i][61:60]] = i;
      if (trace_record[i][63:62] == RECORD_STOP && stop_at[trace_record[i][61:60]] < 0)
        stop_at[trace_record[i][61:60]] = i;
    end
    for (int c = 0; c < 4; c++) begin
      if (stop_markers[c] != 1 || drained_markers[c] != 1)
        fail($sformatf("%s: %0d stop and %0d drained markers of compressor %0d, expected one each", label,
                       stop_markers[c], drained_markers[c], c));
    end
    for (int p = 0; p < PORTS; p++) begin
      int c;
      c = p / 4;
      if (!DIP_TRACED[p])
        continue;
      for (int unsigned s = first[p]; s < handshakes[p]; s++) begin
        int found;
        found = -1;
        for (int i = 0; i < trace_count; i++)
          if (trace_record[i][63:62] == RECORD_MATCH && 4 * trace_record[i][61:60] + trace_record[i][59:58] == p
              && trace_record[i][31:0] == header_field(p, s))
            found = i;
        if (found < 0)
          fail($sformatf("%s: port %0d handshake %0d, made at %0.3f ns while the stop was low, is not in the trace",
                         label, p, s, log_time[p][s]));
        else if (drained_at[c] >= 0 && found > drained_at[c])
          fail($sformatf("%s: port %0d handshake %0d is record %0d, after the drained marker of compressor %0d (record %0d)",
                         label, p, s, found, c, drained_at[c]));
      end
    end
  endtask

  task automatic test_stop_dip();
    reset_all();
    setup_ports(DIP_TRACED, CONTROL_MONITOR | CONTROL_TRACE, DIP_TRACED);
    setup_ports(16'h1000, CONTROL_MONITOR, 16'h0);
    clear_states();
    set_state(0, mask_bit(12, 0), 1, ACTION_STOP);
    setup_trace(2048);
    port_mode[12] = MODE_FLOOD;
    reg_write(EVENT_CTRL, EVENT_STOP);
    for (int round = 0; round < DIP_ROUNDS; round++)
      stop_dip_round(round);
    all_idle();
    reg_write(EVENT_CTRL, EVENT_RESUME | EVENT_DISARM);
    wait_stalls('1, 1'b0, 32, "stop dip: last RESUME");
    for (int p = 0; p < PORTS; p++)
      seq_floor[p] = 0;
  endtask

  // stop that rises for one mclk cycle
  // A stop action of port 12 raises the stop command (or the trace stop), and a RESUME (or ARM) reaches the event
  // core in the next mclk cycle. The write is held at its crossing while mclk stops, so it lands a fixed number of
  // mclk edges after the restart, and port 12's handshake is placed that far ahead of it less the action's own
  // latency. Both latencies are first measured at the stall output of port 13. Each round restarts mclk at another
  // point of the cclk and fclk pattern, and one round in four moves the write a further cycle or two.
  localparam int PULSE_ROUNDS = 12;
  localparam int PULSE_TRACE_ROUNDS = 6;
  localparam logic [15:0] PULSE_TRACED = 16'hEFFF;
  localparam int PULSE_WATCHED = 13;
  localparam int PULSE_POST_COUNT = 128;

  longint unsigned pulse_stall_edge;
  int pulse_action_edges;
  int pulse_write_edges;

  always @(posedge stall[PULSE_WATCHED])
    pulse_stall_edge = edge_count[DOMAIN_M];

  task automatic pulse_latencies();
    longint unsigned restart;

    // handshake of port 12 to the stall
    reg_write(EVENT_CTRL, EVENT_ARM);
    send_spaced(12, 1, 1);
    wait_stalls(16'h1 << PULSE_WATCHED, 1'b1, 64, "stop pulse: stop action of port 12");
    pulse_action_edges = int'(pulse_stall_edge - log_edge[12][handshakes[12] - 1]);
    reg_write(EVENT_CTRL, EVENT_RESUME);
    wait_stalls('1, 1'b0, 32, "stop pulse: RESUME after the action");
    port_mode[12] = MODE_IDLE;

    // restart of mclk to the stall, under a STOP write held at the crossing
    // The crossing must be at rest when mclk stops, or the restart first ends the last write's handshake.
    #(8.0 * slowest_period);
    stop_mclk();
    restart = edge_count[DOMAIN_M] + 1;
    fork
      reg_write(EVENT_CTRL, EVENT_STOP);
    join_none
    repeat (6) @(fclk_tick);
    start_mclk();
    wait (ahb_pending == 1'b0);
    wait_stalls(16'h1 << PULSE_WATCHED, 1'b1, 64, "stop pulse: STOP write");
    pulse_write_edges = int'(pulse_stall_edge - restart);
    reg_write(EVENT_CTRL, EVENT_RESUME);
    wait_stalls('1, 1'b0, 32, "stop pulse: RESUME after the write");
    note($sformatf("stop pulse: port %0d stalls %0d mclk edges after the handshake of port 12 and %0d after the restart under a STOP write",
                   PULSE_WATCHED, pulse_action_edges, pulse_write_edges));
  endtask

  task automatic stop_pulse_round(int round, int action);
    int offset;
    int lead;
    int ahead;
    int delay;
    logic [31:0] v;
    logic [31:0] post;
    int markers [4];
    string label;
    label = $sformatf("%s pulse %0d", action == ACTION_STOP ? "stop" : "trace stop", round);

    // armed, with traffic on the traced ports that is counted but not logged
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART);
    reg_write(EVENT_CTRL, EVENT_ARM);
    for (int p = 0; p < PORTS; p++)
      if (PULSE_TRACED[p])
        port_mode[p] = MODE_FLOOD;
    #(8.0 * slowest_period);

    // port 12's handshake lead edges after the restart edge, negative when it comes before the hold
    offset = round % 4 != 3 ? 1 : (round % 8 == 3 ? 2 : 3);
    lead = pulse_write_edges - pulse_action_edges - offset;
    ahead = lead > 1 ? lead - 1 : 0;
    delay = ahead - lead + 1;
    @(mclk_tick);
    spaced_gap[12] = 1;
    spaced_wait[12] = ahead;
    spaced_left[12] = 1;
    port_mode[12] = MODE_SPACED;
    repeat (delay) @(mclk_tick);
    stop_mclk();
    fork
      reg_write(EVENT_CTRL, action == ACTION_STOP ? EVENT_RESUME : EVENT_ARM);
    join_none
    repeat (6) @(fclk_tick);
    #((round * 0.6180339 - $floor(round * 0.6180339)) * 4.0 * fclk_period);
    start_mclk();
    wait (ahb_pending == 1'b0);

    // freeze after POST_COUNT records, or early on four drained markers after a stop
    wait_frozen(160, {label, ": freeze"}, v);
    reg_read(POST_RECORDS, post);
    if (v[1] !== 1'b1)
      fail($sformatf("%s: TRACE_STATUS 0x%08h, stop seen clear after the rise", label, v));
    if (action == ACTION_STOP && v[1] === 1'b1) begin
      if (v[7:4] !== 4'hF)
        fail($sformatf("%s: TRACE_STATUS 0x%08h, stop marker bits 0x%0h after the stop, expected 0xf", label, v, v[7:4]));
      if (v[12] === 1'b1 && v[11:8] !== 4'hF)
        fail($sformatf("%s: TRACE_STATUS 0x%08h, early freeze with drained marker bits 0x%0h", label, v, v[11:8]));
      if (v[12] !== 1'b1 && v[0] === 1'b1)
        expect_value({label, ": POST_RECORDS of a freeze that is not early"}, post, PULSE_POST_COUNT);
    end
    if (action == ACTION_TRACE_STOP) begin
      if (v[12:4] !== 9'h0)
        fail($sformatf("%s: TRACE_STATUS 0x%08h, marker or early freeze bits set after a trace stop", label, v));
      expect_value({label, ": POST_RECORDS after the trace stop"}, post, PULSE_POST_COUNT);
    end

    // the stop command down again, and every stall with it
    expect_event_status(0, 1'b1, action == ACTION_STOP, 1'b0, 0, label);
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_IDLE;
    wait_stalls('1, 1'b0, 32, {label, ": stall outputs after the pulse"});

    // one stop marker from every compressor after the trigger
    if (action == ACTION_TRACE_STOP && v[0] === 1'b1) begin
      read_trace(PULSE_POST_COUNT);
      for (int c = 0; c < 4; c++)
        markers[c] = 0;
      for (int i = 0; i < trace_count; i++)
        if (trace_record[i][63:62] == RECORD_STOP)
          markers[trace_record[i][61:60]]++;
      for (int c = 0; c < 4; c++)
        if (markers[c] != 1)
          fail($sformatf("%s: %0d stop markers of compressor %0d in the %0d records after the trace stop, expected 1",
                         label, markers[c], c, trace_count));
    end
    #(16.0 * slowest_period);
  endtask

  // a stop while the trace stop condition holds brings no new stop marker, since markers come again only after
  // both commands have fallen
  task automatic held_trace_stop();
    logic [31:0] v;
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART);
    reg_write(EVENT_CTRL, EVENT_ARM);
    send_spaced(12, 1, 1);
    #(32.0 * slowest_period);
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_stalls(PULSE_TRACED, 1'b1, 64, "held trace stop: STOP");
    #(32.0 * slowest_period);
    reg_read(TRACE_STATUS, v);
    if (v[1] !== 1'b1)
      fail($sformatf("held trace stop: TRACE_STATUS 0x%08h, stop seen clear after the STOP", v));
    if (v[7:4] !== 4'h0)
      fail($sformatf("held trace stop: TRACE_STATUS 0x%08h, stop marker bits 0x%0h after a STOP while the trace stop holds, expected 0",
                     v, v[7:4]));
    reg_write(EVENT_CTRL, EVENT_RESUME);
    wait_stalls('1, 1'b0, 32, "held trace stop: RESUME");
  endtask

  task automatic test_stop_pulse();
    reset_all();
    setup_ports(PULSE_TRACED, CONTROL_MONITOR | CONTROL_TRACE, PULSE_TRACED);
    setup_ports(16'h1000, CONTROL_MONITOR, 16'h0);
    clear_states();
    set_state(0, mask_bit(12, 0), 1, ACTION_STOP);
    setup_trace(PULSE_POST_COUNT);
    pulse_latencies();
    for (int round = 0; round < PULSE_ROUNDS; round++)
      stop_pulse_round(round, ACTION_STOP);
    set_state(0, mask_bit(12, 0), 1, ACTION_TRACE_STOP);
    for (int round = 0; round < PULSE_TRACE_ROUNDS; round++)
      stop_pulse_round(round, ACTION_TRACE_STOP);
    held_trace_stop();
    all_idle();
    reg_write(EVENT_CTRL, EVENT_RESUME | EVENT_DISARM);
    wait_stalls('1, 1'b0, 32, "stop pulse: last RESUME");
  endtask

  // event FIFOs with mclk stopped
  // Events that cannot cross while mclk is stopped may be held or dropped, but never counted twice or out of
  // order. The checks therefore bound the count by the handshakes of port 2 and then count the rest of the
  // target with mclk running, which a stale or repeated entry would disturb.
  localparam int OVERRUN_FIRST = 1;
  localparam int OVERRUN_SECOND = 2;
  localparam int OVERRUN_STOPPED = 13;

  task automatic overrun_case(int first_count, int second_count, int target);
    logic [31:0] v;
    real start;
    int seen;
    string label;
    label = $sformatf("%0d of port %0d then %0d of port %0d against %0d", first_count, OVERRUN_FIRST, second_count,
                      OVERRUN_SECOND, target);
    set_state(0, mask_bit(OVERRUN_SECOND, 0), target, ACTION_STOP);
    reg_write(EVENT_CTRL, EVENT_RESUME);
    reg_write(EVENT_CTRL, EVENT_ARM);
    wait_stalls(16'h1 << OVERRUN_STOPPED, 1'b0, 32, {label, ": RESUME"});
    #(8.0 * slowest_period);
    start = $realtime;

    // handshakes with mclk stopped
    stop_mclk();
    send_spaced(OVERRUN_FIRST, first_count, 3);
    wait (spaced_left[OVERRUN_FIRST] == 0);
    repeat (3) @(cclk_tick);
    send_spaced(OVERRUN_SECOND, second_count, 3);
    wait (spaced_left[OVERRUN_SECOND] == 0);
    repeat (4) @(cclk_tick);
    #(random_ns(mclk_period));
    start_mclk();
    #(24.0 * slowest_period);

    reg_read(EVENT_STATUS, v);
    seen = v[23:8];
    if (v[1:0] != 2'd0 || v[2] !== 1'b1 || v[3] !== 1'b0 || v[4] !== 1'b0 || seen > second_count)
      fail($sformatf("%s: EVENT_STATUS 0x%08h (state %0d armed %0d fired %0d stop %0d count %0d), expected state 0, armed, not fired, no stop and at most %0d occurrences",
                     label, v, v[1:0], v[2], v[3], v[4], seen, second_count));
    if (stall_rise[OVERRUN_STOPPED] >= start)
      fail($sformatf("%s: stall of port %0d rose at %0.3f ns", label, OVERRUN_STOPPED, stall_rise[OVERRUN_STOPPED]));
    if (v[3] === 1'b1 || seen > second_count)
      return;

    // the rest of the target with mclk running
    send_spaced(OVERRUN_SECOND, target - seen - 1, 6);
    wait (spaced_left[OVERRUN_SECOND] == 0);
    #(24.0 * slowest_period);
    expect_event_status(0, 1'b1, 1'b0, 1'b0, target - 1, {label, ", one short of the target with mclk running"});
    send_spaced(OVERRUN_SECOND, 1, 1);
    wait (spaced_left[OVERRUN_SECOND] == 0);
    wait_stalls(16'h1 << OVERRUN_STOPPED, 1'b1, 32, {label, ": stop at the target"});
    expect_event_status(0, 1'b1, 1'b1, 1'b1, 0, {label, ", at the target"});
  endtask

  task automatic test_event_overrun();
    reset_all();
    setup_ports((16'h1 << OVERRUN_FIRST) | (16'h1 << OVERRUN_SECOND), CONTROL_MONITOR, 16'h0);
    setup_ports(16'h1 << OVERRUN_STOPPED, 32'h0, 16'h1 << OVERRUN_STOPPED);
    clear_states();
    overrun_case(4, 2, 3);
    overrun_case(5, 2, 3);
    overrun_case(2, 3, 4);
    overrun_case(12, 2, 3);
    overrun_case(6, 2, 3);
    all_idle();
    reg_write(EVENT_CTRL, EVENT_RESUME | EVENT_DISARM);
  endtask

  // record FIFOs filled with mclk stopped
  // Ports 1, 6 and 9 fill FIFOs 0, 1 and 2 at once. Their handshakes are eight cycles apart, so no queue drops,
  // and each FIFO must take its first 64 records and count the rest in LOST.
  localparam int FIFO_DEPTH = 64;

  task automatic record_fifo_fill(int count);
    int ports [3];
    int unsigned first [3];
    int taken [3];
    int kept;
    logic [31:0] written;
    logic [31:0] lost;
    logic [31:0] v;
    string label;
    ports = '{1, 6, 9};
    label = $sformatf("%0d records with mclk stopped", count);
    kept = count < FIFO_DEPTH ? count : FIFO_DEPTH;
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART);
    for (int c = 0; c < 3; c++)
      reg_write(compressor_register(c, 0), 32'h0);
    foreach (ports[i]) begin
      first[i] = handshakes[ports[i]];
      seq_floor[ports[i]] = first[i];
    end
    #(4.0 * slowest_period);

    // fill
    stop_mclk();
    foreach (ports[i])
      send_spaced(ports[i], count, 8);
    foreach (ports[i])
      wait (spaced_left[ports[i]] == 0);
    #(12.0 * slowest_period + random_ns(mclk_period));
    start_mclk();
    #(96.0 * slowest_period);

    // counts, before the stop markers add to WRITTEN
    foreach (ports[i]) begin
      int made;
      made = handshakes[ports[i]] - first[i];
      if (made != count)
        fail($sformatf("%s: port %0d made %0d handshakes", label, ports[i], made));
      reg_read(WRITTEN + 16'(4 * i), written);
      reg_read(compressor_register(i, 0), lost);
      expect_value($sformatf("%s: WRITTEN + LOST of compressor %0d", label, i), written + lost, made);
      expect_value($sformatf("%s: LOST of compressor %0d", label, i), lost, made > FIFO_DEPTH ? made - FIFO_DEPTH : 0);
    end

    // read-back: the first records of each port, in order
    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_frozen(160, {label, ": freeze"}, v);
    read_trace(0);
    check_trace(label, 16'h0242, 16'h0);
    foreach (ports[i])
      taken[i] = 0;
    for (int r = 0; r < trace_count; r++) begin
      if (trace_record[r][63:62] != RECORD_MATCH)
        continue;
      foreach (ports[i])
        if (4 * trace_record[r][61:60] + trace_record[r][59:58] == ports[i]) begin
          if (trace_record[r][31:0] != header_field(ports[i], first[i] + taken[i]))
            fail($sformatf("%s: record %0d of port %0d is no header of handshake %0d", label, r, ports[i],
                           first[i] + taken[i]));
          taken[i]++;
        end
    end
    foreach (ports[i])
      if (taken[i] != kept)
        fail($sformatf("%s: %0d records of port %0d in the trace, expected %0d", label, taken[i], ports[i], kept));
    reg_write(EVENT_CTRL, EVENT_RESUME);
  endtask

  task automatic test_record_fifo();
    int counts [6];
    counts = '{10, 63, 64, 65, 66, 80};
    reset_all();
    setup_ports(16'h0242, CONTROL_MONITOR | CONTROL_TRACE, 16'h0);
    clear_states();
    foreach (counts[i])
      record_fifo_fill(counts[i]);
    all_idle();
    for (int p = 0; p < PORTS; p++)
      seq_floor[p] = 0;
  endtask

  // saturating count
  localparam logic [31:0] COUNT_FULL = 32'hFFFF_FFFF;
  localparam logic [31:0] STATUS_SATURATED = 32'h4;
  localparam int COUNT_RECORDS = 1024;

  // the field that each handshake of a port is compared and recorded with, in order
  logic [31:0] count_field [PORTS][COUNT_RECORDS];
  int count_fields [PORTS];

  function automatic void expect_count_field(int p, logic [31:0] field);
    if (count_fields[p] < COUNT_RECORDS)
      count_field[p][count_fields[p]] = field;
    count_fields[p]++;
  endfunction

  // comparator 0 matches every handshake, 1 a saturated count and 2 the count before saturation
  function automatic logic [3:0] count_vector(logic [31:0] field);
    logic [3:0] vector;
    vector = 4'b0001;
    vector[1] = field == COUNT_FULL;
    if (COMPARATORS > 2)
      vector[2] = field == COUNT_FULL - 1;
    return vector;
  endfunction

  task automatic setup_count_port(int p);
    for (int k = 0; k < COMPARATORS; k++) begin
      batch_write(comparator_register(p, k, COMPARATOR_SELECT), k == 0 ? 32'h0 : 32'h5);
      batch_write(comparator_register(p, k, COMPARATOR_MASK), k == 0 ? 32'h0 : 32'hFFFF_FFFF);
      batch_write(comparator_register(p, k, COMPARATOR_VALUE), k == 1 ? COUNT_FULL : (k == 2 ? COUNT_FULL - 1 : 32'h0));
    end
    batch_write(port_register(p, PORT_RECORD_SELECT), 32'h5);
    batch_write(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE);
    batch_flush();
  endtask

  // one handshake with the port otherwise idle
  task automatic count_handshake(int p, logic [31:0] field);
    bit ok;
    send_marks(p, 1, $realtime + 1.0);
    wait_marks(p, marks_done[p] + 1, 32, ok);
    repeat (2) domain_tick(domain_of(p));
    expect_count_field(p, field);
  endtask

  task automatic expect_count(int p, logic [31:0] count, bit saturated, string what);
    reg_expect(port_register(p, PORT_COUNT), count, $sformatf("%s: COUNT of port %0d", what, p));
    reg_expect(port_register(p, PORT_STATUS), saturated ? STATUS_SATURATED : 32'h0, $sformatf("%s: STATUS of port %0d", what, p));
  endtask

  // through saturation, one handshake at a time
  task automatic count_saturation(int p);
    int unsigned previous;
    logic [31:0] start;
    start = COUNT_FULL - 3;
    round_trip(port_register(p, PORT_COUNT), start, 32'hFFFF_FFFF, $sformatf("COUNT of port %0d", p));
    reg_expect(port_register(p, PORT_STATUS), 32'h0, $sformatf("STATUS of port %0d after a COUNT write", p));
    for (int i = 1; i <= 5; i++) begin
      count_handshake(p, i == 5 ? COUNT_FULL : start + i - 1);
      expect_count(p, i >= 3 ? COUNT_FULL : start + i, i >= 4, $sformatf("handshake %0d from 0x%08h", i, start));
    end

    // held under a burst
    previous = handshakes[p];
    port_mode[p] = MODE_FREE;
    repeat (12) domain_tick(domain_of(p));
    port_mode[p] = MODE_IDLE;
    repeat (4) domain_tick(domain_of(p));
    for (int unsigned s = previous; s < handshakes[p]; s++)
      expect_count_field(p, COUNT_FULL);
    expect_count(p, COUNT_FULL, 1'b1, "burst at saturation");
  endtask

  // count clear, COUNT write and the next handshakes
  task automatic count_flag_clears(int p);
    reg_write(port_register(p, PORT_STATUS), 32'hFFFF_FFFF);
    reg_write(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE);
    expect_count(p, COUNT_FULL, 1'b1, "STATUS and CONTROL written without a count clear");

    reg_write(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE | CONTROL_CLEAR);
    expect_count(p, 32'h0, 1'b0, "count clear at saturation");
    reg_expect(port_register(p, PORT_CONTROL), CONTROL_MONITOR | CONTROL_TRACE, $sformatf("CONTROL of port %0d after a count clear", p));
    count_handshake(p, 32'h0);
    expect_count(p, 32'h1, 1'b0, "handshake after a count clear");

    reg_write(port_register(p, PORT_COUNT), COUNT_FULL);
    expect_count(p, COUNT_FULL, 1'b0, "COUNT written with all ones");
    count_handshake(p, COUNT_FULL);
    expect_count(p, COUNT_FULL, 1'b1, "handshake at a written saturation");

    // the same value written again clears the flag
    reg_write(port_register(p, PORT_COUNT), COUNT_FULL);
    expect_count(p, COUNT_FULL, 1'b0, "all ones written again at saturation");
    count_handshake(p, COUNT_FULL);
    expect_count(p, COUNT_FULL, 1'b1, "handshake after all ones written again");

    reg_write(port_register(p, PORT_COUNT), 32'h1234_5678 ^ 32'(p));
    expect_count(p, 32'h1234_5678 ^ 32'(p), 1'b0, "COUNT written at saturation");
    count_handshake(p, 32'h1234_5678 ^ 32'(p));
    expect_count(p, (32'h1234_5678 ^ 32'(p)) + 1, 1'b0, "handshake after a COUNT write");
  endtask

  // count saturated on every port, cleared in turn by a count clear and by a COUNT write
  task automatic count_every_port();
    int done [PORTS];
    bit ok;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++)
        batch_write(port_register(p, PORT_COUNT), COUNT_FULL - 1);
      batch_flush();
      for (int step = 0; step < 2; step++) begin
        for (int p = 0; p < PORTS; p++) begin
          done[p] = marks_done[p];
          send_marks(p, 1, $realtime + 1.0);
        end
        for (int p = 0; p < PORTS; p++)
          wait_marks(p, done[p] + 1, 32, ok);
        #(4.0 * slowest_period);
        for (int p = 0; p < PORTS; p++) begin
          batch_expect(port_register(p, PORT_COUNT), COUNT_FULL, $sformatf("every port, handshake %0d: COUNT of port %0d", step, p));
          batch_expect(port_register(p, PORT_STATUS), step == 1 ? STATUS_SATURATED : 32'h0,
                       $sformatf("every port, handshake %0d: STATUS of port %0d", step, p));
        end
        batch_flush();
      end
      for (int p = 0; p < PORTS; p++)
        if ((p + round) % 2 == 0)
          batch_write(port_register(p, PORT_CONTROL), CONTROL_CLEAR);
        else
          batch_write(port_register(p, PORT_COUNT), 32'(p) << 8);
      for (int p = 0; p < PORTS; p++) begin
        batch_expect(port_register(p, PORT_COUNT), (p + round) % 2 == 0 ? 32'h0 : 32'(p) << 8,
                     $sformatf("every port, request %0d: COUNT of port %0d", round, p));
        batch_expect(port_register(p, PORT_STATUS), 32'h0, $sformatf("every port, request %0d: STATUS of port %0d", round, p));
      end
      batch_flush();
    end
  endtask

  // A handshake in every cycle across a COUNT write or a count clear, so that one handshake falls in the cycle in
  // which the request acts, whatever the crossing time. The burst ends a swept number of port cycles after the
  // write's address phase. Each handshake up to that cycle must see the count from before the request, and each
  // one after it a count from the request. Bursts on even tails start saturated, where a handshake never counts,
  // and bursts on odd tails start far from saturation, where one that wrongly counts beside the request shows.
  int count_inside [PORTS][2];
  int count_behind [PORTS][2];

  task automatic count_burst(int p, bit clear, int tail);
    int unsigned first;
    int unsigned total;
    longint unsigned counted;
    logic [31:0] start;
    logic [31:0] written;
    logic [31:0] count;
    logic [31:0] status;
    string what;
    start = tail % 2 == 0 ? COUNT_FULL : {4'h1, 4'(p), 8'(tail), 16'h0};
    written = clear ? 32'h0 : {4'h4, 4'(p), 8'(tail), 16'h0};
    what = $sformatf("port %0d, %s, burst from 0x%08h ending %0d cycles after the write", p,
                     clear ? "count clear" : "COUNT write", start, tail);
    reg_write(port_register(p, PORT_COUNT), start);
    first = handshakes[p];
    @(fclk_tick);
    port_mode[p] = MODE_FREE;
    repeat (3) @(fclk_tick);
    fork
      begin
        if (clear)
          xfer_set(0, port_register(p, PORT_CONTROL), 1'b1, CONTROL_MONITOR | CONTROL_TRACE | CONTROL_CLEAR, EXPECT_OKAY, what);
        else
          xfer_set(0, port_register(p, PORT_COUNT), 1'b1, written, EXPECT_OKAY, what);
        ahb_execute(1, 1'b1);
      end
      begin
        @(fclk_tick);
        repeat (tail) domain_tick(domain_of(p));
        port_mode[p] = MODE_IDLE;
      end
    join
    repeat (4) domain_tick(domain_of(p));
    total = handshakes[p] - first;
    reg_read(port_register(p, PORT_COUNT), count, what);
    reg_read(port_register(p, PORT_STATUS), status, what);

    counted = longint'(count - written);
    if (status !== 32'h0)
      fail($sformatf("%s: STATUS 0x%08h, expected 0 with count saturated cleared by the request", what, status));
    if (counted >= total) begin
      fail($sformatf("%s: COUNT 0x%08h after %0d handshakes, the request should act inside the burst", what, count, total));
      counted = 0;
    end
    for (int unsigned i = 0; i < total; i++)
      if (i < total - counted)
        expect_count_field(p, start == COUNT_FULL ? COUNT_FULL : start + i);
      else
        expect_count_field(p, written + 32'(i - (total - counted)));
    if (counted > 0)
      count_inside[p][clear]++;
    else
      count_behind[p][clear]++;
  endtask

  // trace against the expected fields
  task automatic check_count_records(logic [15:0] ports);
    int seen [PORTS];
    int shown;
    shown = 0;
    for (int p = 0; p < PORTS; p++)
      seen[p] = 0;
    if (write_address_value[16])
      fail("count records: the trace wrapped");
    for (int i = 0; i < trace_count; i++) begin
      logic [63:0] r;
      int p;
      r = trace_record[i];
      if (r[63:62] != RECORD_MATCH)
        continue;
      p = 4 * r[61:60] + r[59:58];
      if (!ports[p] || seen[p] >= count_fields[p] || seen[p] >= COUNT_RECORDS) begin
        fail($sformatf("count records: record %0d (0x%016h) of port %0d beyond the %0d expected", i, r, p, count_fields[p]));
        continue;
      end
      if ((r[31:0] !== count_field[p][seen[p]] || r[57:54] !== count_vector(count_field[p][seen[p]])) && shown < 8) begin
        fail($sformatf("count records: port %0d handshake %0d recorded 0x%08h with match vector %b, expected 0x%08h and %b",
                       p, seen[p], r[31:0], r[57:54], count_field[p][seen[p]], count_vector(count_field[p][seen[p]])));
        shown++;
      end
      seen[p]++;
    end
    for (int p = 0; p < PORTS; p++)
      if (ports[p] && seen[p] != count_fields[p])
        fail($sformatf("count records: %0d records of port %0d, %0d handshakes", seen[p], p, count_fields[p]));
  endtask

  task automatic test_count();
    int ports [3];
    logic [15:0] port_set;
    logic [31:0] v;
    ports = '{6, 9, 12};
    port_set = '0;
    foreach (ports[i])
      port_set[ports[i]] = 1'b1;
    for (int p = 0; p < PORTS; p++)
      count_fields[p] = 0;
    for (int p = 0; p < PORTS; p++)
      for (int clear = 0; clear < 2; clear++) begin
        count_inside[p][clear] = 0;
        count_behind[p][clear] = 0;
      end

    reset_all();
    count_every_port();
    setup_trace(2048);
    foreach (ports[i])
      setup_count_port(ports[i]);
    foreach (ports[i]) begin
      count_saturation(ports[i]);
      count_flag_clears(ports[i]);
    end

    // requests in the cycle of a handshake
    foreach (ports[i])
      for (int tail = 0; tail < 14; tail++) begin
        count_burst(ports[i], 1'b0, tail);
        count_burst(ports[i], 1'b1, tail);
      end
    foreach (ports[i])
      for (int clear = 0; clear < 2; clear++) begin
        note($sformatf("port %0d, %s: %0d bursts with handshakes after the request, %0d without", ports[i],
                       clear ? "count clear" : "COUNT write", count_inside[ports[i]][clear], count_behind[ports[i]][clear]));
        if (count_inside[ports[i]][clear] == 0 || count_behind[ports[i]][clear] == 0)
          fail($sformatf("port %0d, %s: the sweep did not cross the request", ports[i], clear ? "count clear" : "COUNT write"));
      end

    reg_write(EVENT_CTRL, EVENT_STOP);
    wait_frozen(320, "freeze after the count checks", v);
    read_trace(0);
    note($sformatf("%0d records read back", trace_count));
    check_count_records(port_set);
    for (int c = 0; c < 4; c++)
      reg_expect(compressor_register(c, 0), 32'h0, $sformatf("LOST of compressor %0d", c));
    reg_write(EVENT_CTRL, EVENT_RESUME);
  endtask

  // count and count saturated through a reset of one domain, with traffic on every port
  // Every port is saturated first. One port of the reset domain is idle across the reset, so that its count
  // afterwards is exactly 0, and the others keep their traffic through it.
  task automatic count_through_reset(int d);
    int quiet;
    logic [15:0] reset_ports;
    logic [31:0] rdata;
    logic [31:0] v;
    int status;
    int unsigned from [PORTS];
    string label;
    quiet = d == DOMAIN_C ? 4 : (d == DOMAIN_F ? 8 : 12);
    reset_ports = domain_ports(d);
    label = {"count through the reset of ", domain_name(d)};

    reg_write(EVENT_CTRL, EVENT_RESUME | EVENT_DISARM);
    wait_stalls('1, 1'b0, 32, label);
    start_pattern(2, '1, $realtime + 1.0, 1.0e9);
    for (int p = 0; p < PORTS; p++)
      batch_write(port_register(p, PORT_COUNT), COUNT_FULL - 1);
    batch_flush();
    #(48.0 * slowest_period);
    for (int p = 0; p < PORTS; p++) begin
      batch_expect(port_register(p, PORT_COUNT), COUNT_FULL, $sformatf("%s, before it: COUNT of port %0d", label, p));
      batch_expect(port_register(p, PORT_STATUS), STATUS_SATURATED, $sformatf("%s, before it: STATUS of port %0d", label, p));
    end
    batch_flush();

    // reset alone, in mid-traffic
    pattern_ports[quiet] = 1'b0;
    #(8.0 * slowest_period);
    for (int p = 0; p < PORTS; p++)
      from[p] = handshakes[p];
    drop_reset(d);
    #(9.6 * slowest_period + random_ns(3.2 * slowest_period));
    raise_reset(d);

    // first access after the reset: performed in fclk, refused in the bridged domains
    if (d == DOMAIN_F) begin
      xfer_set(0, port_register(quiet, PORT_STATUS), 1'b0, 32'h0, EXPECT_OKAY, {label, ": STATUS sampled at the first edge with frst_n high"});
      xfer_set(1, port_register(quiet, PORT_COUNT), 1'b0, 32'h0, EXPECT_OKAY, {label, ": COUNT sampled at the release edge"});
      xfer_set(2, port_register(quiet, PORT_COUNT), 1'b1, 32'h0000_0BAD, EXPECT_OKAY, {label, ": COUNT write after the release edge"});
      xfer_set(3, port_register(quiet, PORT_COUNT), 1'b0, 32'h0, EXPECT_OKAY, {label, ": COUNT after the write"});
      for (int i = 0; i < 4; i++)
        xfer_compare[i] = !xfer_write[i];
      xfer_expected[0] = 32'h0;
      xfer_expected[1] = 32'h0;
      xfer_expected[3] = 32'h0000_0BAD;
      ahb_execute(4, 1'b1);
    end else begin
      wait_release_edge(d);
      @(fclk_tick);
      ahb_access(port_register(quiet, PORT_COUNT), 1'b1, 3'd2, 32'h0000_0BAD, rdata, status, 1'b1);
      if (status != 1)
        fail($sformatf("%s: COUNT write in the first fclk cycle after the reset: status %0d, expected ERROR", label, status));
    end
    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 80, {label, ": crossings open"}, v);
    check_config({"the reset of ", domain_name(d), " with every count saturated"});

    // afterwards, with the ports of the reset domain stopped to read them exactly
    for (int p = 0; p < PORTS; p++)
      if (reset_ports[p])
        pattern_ports[p] = 1'b0;
    #(8.0 * slowest_period);
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] expected;
      expected = COUNT_FULL;
      if (p == quiet) begin
        expected = d == DOMAIN_F ? 32'h0000_0BAD : 32'h0;
      end else if (reset_ports[p]) begin
        expected = 0;
        for (int unsigned s = from[p]; s < handshakes[p] && s < LOG_DEPTH; s++)
          if (log_time[p][s] > release_edge_time[d] + 0.001)
            expected++;
      end
      batch_expect(port_register(p, PORT_COUNT), expected, $sformatf("%s, after it: COUNT of port %0d", label, p));
      batch_expect(port_register(p, PORT_STATUS), reset_ports[p] ? 32'h0 : STATUS_SATURATED,
                   $sformatf("%s, after it: STATUS of port %0d", label, p));
    end
    batch_flush();
    all_idle();
  endtask

  // freeze at wrap (since release 2.3)
  task automatic trace_sums(output logic [31:0] written [4], output logic [31:0] sum);
    sum = 0;
    for (int s = 0; s < 4; s++) begin
      reg_read(WRITTEN + 16'(4 * s), written[s]);
      sum += written[s];
    end
  endtask

  // a trace frozen by its wrap: at most seven records of the pass overwritten, nothing written once frozen,
  // and the oldest record at WRITE_ADDR
  task automatic check_wrap_freeze(string label, logic [15:0] contiguous, int newest);
    logic [31:0] v;
    logic [31:0] address;
    logic [31:0] written [4];
    logic [31:0] sum;
    logic [31:0] sum_later;
    reg_read(TRACE_STATUS, v);
    expect_value({label, ": TRACE_STATUS"}, v, 32'h1);
    reg_read(WRITE_ADDR, address);
    expect_value({label, ": wrapped"}, address[16], 1);
    if (address[10:0] > 7)
      fail($sformatf("%s: WRITE_ADDR 0x%08h, more than seven records overwritten", label, address));
    trace_sums(written, sum);
    expect_value({label, ": records written"}, sum, TRACE_DEPTH + address[10:0]);
    #(32.0 * slowest_period);
    reg_expect(WRITE_ADDR, address, {label, ": WRITE_ADDR held while frozen"});
    trace_sums(written, sum_later);
    expect_value({label, ": WRITTEN held while frozen"}, sum_later, sum);
    note($sformatf("%s: %0d records overwritten", label, address[10:0]));
    read_paused(newest);
    if (trace_count != (newest > 0 ? newest : TRACE_DEPTH))
      fail($sformatf("%s: %0d records read back", label, trace_count));
    check_trace(label, contiguous, '0);
  endtask

  // the ports rest during a read-back, so that no port runs out of handshake numbers
  task automatic read_paused(int newest);
    int period;
    period = pattern_period;
    pattern_period = 0;
    read_trace(newest);
    pattern_period = period;
  endtask

  // TRACE_CTRL with all three bits
  task automatic freeze_control_bits();
    reg_expect(TRACE_CTRL, 32'h0, "TRACE_CTRL after reset");
    for (int value = 0; value < 8; value++) begin
      reg_write(TRACE_CTRL, value);
      reg_expect(TRACE_CTRL, value & 5, $sformatf("TRACE_CTRL after writing 0x%0h", value));
    end
    reg_write(TRACE_CTRL, 32'hFFFF_FFFB);
    reg_expect(TRACE_CTRL, TRACE_ENABLE, "TRACE_CTRL after writing 0xFFFFFFFB");
    reg_write(TRACE_CTRL, 32'hFFFF_FFFE);
    reg_expect(TRACE_CTRL, TRACE_FREEZE_AT_WRAP, "TRACE_CTRL after writing 0xFFFFFFFE");
    reg_write(TRACE_CTRL, 32'h0);
    reg_expect(TRACE_STATUS, 32'h0, "TRACE_STATUS after the TRACE_CTRL writes");
    reg_expect(WRITE_ADDR, 32'h0, "WRITE_ADDR after the TRACE_CTRL writes");
  endtask

  // four sources at the wrap, the bit off and on, enable and restart on a wrapped trace
  task automatic freeze_full_rate();
    logic [31:0] v;
    logic [31:0] address;
    logic [31:0] earlier [4];
    logic [31:0] later [4];
    logic [31:0] sum;
    logic [31:0] sum_after;

    reset_all();
    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, '0);
    clear_states();
    start_pattern(1, '1, $realtime + 2.0, 1.0e9);
    #(16.0 * slowest_period);
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART | TRACE_FREEZE_AT_WRAP);
    wait_frozen(800, "four sources: freeze at the wrap", v);
    check_wrap_freeze("four sources at the wrap", '1, 0);
    for (int c = 0; c < 4; c++)
      reg_expect(compressor_register(c, 0), 32'h0, $sformatf("LOST of compressor %0d", c));

    // the bit off, and a restart that meets the freeze
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART);
    reg_read(WRITE_ADDR, address);
    if (address[16] || address[10:0] > 256)
      fail($sformatf("WRITE_ADDR 0x%08h after a restart of the frozen trace", address));
    #(900.0 * slowest_period);
    reg_write(TRACE_CTRL, 32'h0);
    reg_expect(TRACE_STATUS, 32'h0, "bit off: TRACE_STATUS after two wraps");
    reg_read(WRITE_ADDR, address);
    trace_sums(earlier, sum);
    expect_value("bit off: wrapped", address[16], 1);
    if (sum < 2 * TRACE_DEPTH)
      fail($sformatf("bit off: %0d records written, expected two passes or more", sum));
    expect_value("bit off: WRITE_ADDR against the records written", address[10:0], sum[10:0]);
    #(16.0 * slowest_period);
    reg_expect(WRITE_ADDR, address, "WRITE_ADDR held while disabled");

    // enable and the bit without a restart: the trace takes one cycle of records and freezes
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_FREEZE_AT_WRAP);
    reg_expect(TRACE_STATUS, 32'h1, "enable on a wrapped trace: TRACE_STATUS");
    trace_sums(later, sum_after);
    for (int s = 0; s < 3; s++)
      if (later[s] - earlier[s] > 1)
        fail($sformatf("enable on a wrapped trace: WRITTEN[%0d] rose by %0d, more than one cycle's record", s,
                       later[s] - earlier[s]));
    expect_value("enable on a wrapped trace: WRITTEN[3] rise", later[3] - earlier[3], 1);
    reg_expect(WRITE_ADDR, {15'd0, 1'b1, 5'd0, 11'(address[10:0] + sum_after - sum)},
               "enable on a wrapped trace: WRITE_ADDR");

    // a restart with the bit set starts a new capture, which freezes at its own wrap
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART | TRACE_FREEZE_AT_WRAP);
    reg_expect(TRACE_STATUS, 32'h0, "restart of a frozen, wrapped trace: TRACE_STATUS");
    reg_read(WRITE_ADDR, address);
    if (address[16] || address[10:0] > 256)
      fail($sformatf("WRITE_ADDR 0x%08h after a restart with the bit set", address));
    wait_frozen(800, "capture after a restart with the bit set", v);
    check_wrap_freeze("capture after a restart with the bit set", '1, 64);

    // the bit set on a running trace that has wrapped
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART);
    #(700.0 * slowest_period);
    reg_read(WRITE_ADDR, address);
    expect_value("bit set on a wrapped trace: wrapped before the write", address[16], 1);
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_FREEZE_AT_WRAP);
    check_wrap_freeze_late("bit set on a wrapped trace");

    // the bit set on a disabled, wrapped trace
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART);
    #(700.0 * slowest_period);
    reg_write(TRACE_CTRL, 32'h0);
    reg_read(WRITE_ADDR, address);
    trace_sums(earlier, sum);
    expect_value("bit set while disabled: wrapped before the write", address[16], 1);
    reg_write(TRACE_CTRL, TRACE_FREEZE_AT_WRAP);
    reg_expect(TRACE_STATUS, 32'h1, "bit set while disabled: TRACE_STATUS");
    reg_write(TRACE_READ_ADDR, address[10:0]);
    reg_read(TRACE_READ_LO, v, "bit set while disabled: trace read");
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_FREEZE_AT_WRAP);
    #(16.0 * slowest_period);
    reg_expect(TRACE_STATUS, 32'h1, "bit set while disabled, then enabled: TRACE_STATUS");
    reg_expect(WRITE_ADDR, address, "bit set while disabled: WRITE_ADDR");
    trace_sums(later, sum_after);
    expect_value("bit set while disabled: records written", sum_after, sum);
    reg_write(TRACE_CTRL, 32'h0);
    pattern_period = 0;
  endtask

  // frozen at an unknown point of its pass: the address against the records written, and the read-back
  task automatic check_wrap_freeze_late(string label);
    logic [31:0] address;
    logic [31:0] written [4];
    logic [31:0] sum;
    reg_expect(TRACE_STATUS, 32'h1, {label, ": TRACE_STATUS"});
    reg_read(WRITE_ADDR, address);
    expect_value({label, ": wrapped"}, address[16], 1);
    trace_sums(written, sum);
    expect_value({label, ": WRITE_ADDR against the records written"}, address[10:0], sum[10:0]);
    read_paused(64);
    check_trace(label, '1, '0);
  endtask

  // one domain's reset in mid-traffic: only an mclk reset clears the bit
  task automatic freeze_bit_through_reset(int d);
    logic [31:0] v;
    logic [31:0] rdata;
    int status;
    string label;
    label = {"freeze at wrap through the reset of ", domain_name(d)};

    reset_all();
    setup_ports('1, CONTROL_MONITOR | CONTROL_TRACE, '0);
    clear_states();
    start_pattern(2, '1, $realtime + 2.0, 1.0e9);
    reg_write(TRACE_CTRL, TRACE_ENABLE | TRACE_RESTART | TRACE_FREEZE_AT_WRAP);
    #(40.0 * slowest_period);
    drop_reset(d);
    #(9.6 * slowest_period + random_ns(4.8 * slowest_period));
    raise_reset(d);
    wait_release_edge(d);
    @(fclk_tick);

    // first cycle after the reset
    if (d == DOMAIN_M) begin
      ahb_access(TRACE_CTRL, 1'b1, 3'd2, TRACE_ENABLE | TRACE_FREEZE_AT_WRAP, rdata, status, 1'b1);
      expect_value({label, ": write in the first cycle after, status"}, status, 1);
    end else begin
      ahb_access(TRACE_CTRL, 1'b0, 3'd2, 32'h0, rdata, status, 1'b1);
      expect_value({label, ": read in the first cycle after, status"}, status, d == DOMAIN_C ? 0 : 1);
      if (d == DOMAIN_C)
        expect_value({label, ": read in the first cycle after"}, rdata, TRACE_ENABLE | TRACE_FREEZE_AT_WRAP);
    end
    poll_register(DOMAIN_STATUS, 32'h3, 32'h0, 80, {label, ": crossings open"}, v);
    check_config({"the reset of ", domain_name(d), " with the bit set"});

    if (d == DOMAIN_M) begin
      reg_expect(TRACE_CTRL, 32'h0, {label, ": TRACE_CTRL"});
      reg_expect(WRITE_ADDR, 32'h0, {label, ": WRITE_ADDR"});
      reg_expect(TRACE_STATUS, 32'h0, {label, ": TRACE_STATUS"});

      // enabled without the bit, the trace keeps wrapping
      setup_ports(16'hF000, CONTROL_MONITOR | CONTROL_TRACE, '0);
      reg_write(TRACE_CTRL, TRACE_ENABLE);
      #(1300.0 * slowest_period);
      reg_read(WRITE_ADDR, v);
      expect_value({label, ": wrapped after the reset"}, v[16], 1);
      reg_expect(TRACE_STATUS, 32'h0, {label, ": not frozen at the wrap after the reset"});
    end else begin
      reg_expect(TRACE_CTRL, TRACE_ENABLE | TRACE_FREEZE_AT_WRAP, {label, ": TRACE_CTRL"});
      setup_ports(domain_ports(d), CONTROL_MONITOR | CONTROL_TRACE, '0);
      wait_frozen(1600, {label, ": freeze at the wrap after the reset"}, v);
      for (int p = 0; p < PORTS; p++)
        seq_floor[p] = 0;
      check_wrap_freeze(label, ~domain_ports(d), 64);
    end
    pattern_period = 0;
  endtask

  task automatic test_freeze_cases();
    freeze_control_bits();
    run_case("freeze_wrap");
    run_case("wrap_stop");
    run_case("wrap_stop_late");
    run_case("wrap_trace_stop");
    run_case("wrap_count");
    run_case("wrap_count_cut");
    run_case("wrap_early");
  endtask

  task automatic test_freeze_at_wrap();
    freeze_full_rate();
    freeze_bit_through_reset(DOMAIN_M);
    freeze_bit_through_reset(DOMAIN_C);
    freeze_bit_through_reset(DOMAIN_F);
  endtask

  // one process per test; a run names one test or several, separated by commas, taken in turn
  string test_step = "";
  event step_start;
  bit step_done = 1'b0;

  function automatic bit test_known(string name);
    string names [22];
    names = '{"workload", "latency", "sequence", "replay", "reset_m", "reset_c", "reset_f", "wrap_freeze",
              "post_count", "order", "ahb_errors", "stop_step", "timestamp", "lost_count", "count", "memory_queue",
              "freeze_cases", "freeze_at_wrap", "stop_dip", "stop_pulse", "event_overrun", "record_fifo"};
    foreach (names[i])
      if (name == names[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void split_tests(string list, ref string tests [$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial forever begin
    @(step_start);
    if (test_step == "workload") begin
      test_workload();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "latency") begin
      test_latency();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "sequence") begin
      test_sequence();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "replay") begin
      test_replay();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "wrap_freeze") begin
      test_wrap_freeze();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "post_count") begin
      test_post_count();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "order") begin
      test_order();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "ahb_errors") begin
      test_ahb_errors();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "count") begin
      test_count();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "stop_step") begin
      test_stop_step();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "freeze_cases") begin
      test_freeze_cases();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "freeze_at_wrap") begin
      test_freeze_at_wrap();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "stop_dip") begin
      test_stop_dip();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "stop_pulse") begin
      test_stop_pulse();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "event_overrun") begin
      test_event_overrun();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "record_fifo") begin
      test_record_fifo();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "memory_queue") begin
      test_memory_queue();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "timestamp") begin
      test_timestamp();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "lost_count") begin
      test_lost_count();
      step_done = 1'b1;
    end
  end

  initial forever begin
    @(step_start);
    if (test_step == "reset_m" || test_step == "reset_c" || test_step == "reset_f") begin
      test_reset(test_step == "reset_m" ? DOMAIN_M : (test_step == "reset_c" ? DOMAIN_C : DOMAIN_F));
      step_done = 1'b1;
    end
  end

  // watchdog
  initial begin
    #0.1;
    if (test_name == "timestamp" || test_name == "lost_count")
      #(LONG_WATCHDOG_CYCLES * cclk_period);
    else
      #(WATCHDOG_CYCLES * slowest_period);
    $display("BENCH FAIL: watchdog at %s in run %s", now_text(), test_name);
    $error("watchdog");
    $finish;
  end

  initial begin
    string tests [$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'd747796405 + 32'd2891336453;
    if (random_state == 0)
      random_state = 1;
    $display("run %s seed %0d", test_name, seed);

    split_tests(test_name, tests);

    #0.2;
    reset_all();
    bench_ready = 1'b1;
    if (COMPARATORS < 2)
      fail("the bench marks trigger handshakes with comparator 1 and needs COMPARATORS >= 2");
    else
      foreach (tests[i]) begin
        if (!test_known(tests[i])) begin
          fail($sformatf("unknown test %s", tests[i]));
          break;
        end
        test_step = tests[i];
        step_done = 1'b0;
        -> step_start;
        wait (step_done == 1'b1);
        #(16.0 * slowest_period);
      end

    #(16.0 * slowest_period);
    if (resets_before_config > 0)
      fail($sformatf("%0d resets at the end of the run without a CONFIG read after them", resets_before_config));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
