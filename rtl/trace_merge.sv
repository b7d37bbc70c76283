module trace_merge (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [3:0]           source_valid,
  input  logic [3:0][63:0]     source_record,
  input  logic [2:0][6:0]      source_dropped,
  input  logic                 cluster_isolated,
  input  logic                 fabric_isolated,

  input  logic                 stop_cmd,
  input  logic                 trace_stop_cmd,

  input  logic                 reg_req,
  input  logic                 reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error
);

  logic                  enable;
  logic                  freeze_at_wrap;
  logic                  restart;
  logic [11:0]           post_count;
  logic [10:0]           read_address;
  logic                  read_advance;
  logic [31:0]           read_high;

  logic [10:0]           write_address;
  logic                  wrapped;
  logic                  frozen;
  logic                  early_freeze;
  logic                  stop_seen;
  logic                  trace_stop_seen;
  logic                  stop_cmd_seen;
  logic                  trace_stop_cmd_seen;
  logic [3:0]            stop_markers;
  logic [3:0]            drained_markers;
  logic [11:0]           post_records;
  logic [3:0][31:0]      written;
  logic [2:0][31:0]      reset_lost;

  logic [10:0]           base_address;
  logic                  base_wrapped;
  logic                  base_frozen;
  logic                  base_early_freeze;
  logic                  base_stop_seen;
  logic                  base_trace_stop_seen;
  logic [3:0]            base_stop_markers;
  logic [3:0]            base_drained_markers;
  logic [11:0]           base_post_records;

  logic                  stop_rise;
  logic                  trace_stop_rise;
  logic                  stop_active;
  logic                  trace_stop_active;
  logic [3:0]            delivered;
  logic                  counting;
  logic [11:0]           post_limit;
  logic signed [12:0]    remaining;
  logic [3:0]            offered;
  logic [3:0][1:0]       rank;
  logic [3:0]            accepted;
  logic [2:0]            accepted_count;
  logic [3:0]            stop_written;
  logic [3:0]            drained_written;
  logic [3:0]            stop_markers_next;
  logic [3:0]            drained_markers_next;
  logic                  count_reached;
  logic                  all_drained;
  logic [11:0]           address_sum;

  logic [7:0][3:0]       bank_select;
  logic [7:0]            bank_write_next;
  logic [7:0][7:0]       bank_row_next;
  logic [7:0][63:0]      bank_data_next;
  logic [7:0]            bank_read_next;
  logic [7:0]            bank_enable;
  logic [7:0]            bank_write;
  logic [7:0][7:0]       bank_address;
  logic [7:0][63:0]      bank_write_data;
  logic [7:0][63:0]      bank_read_data;

  logic                  select_control;
  logic                  select_post_count;
  logic                  select_status;
  logic                  select_write_address;
  logic                  select_post_records;
  logic                  select_written;
  logic                  select_reset_lost;
  logic                  select_read_address;
  logic                  select_read_low;
  logic                  select_read_high;
  logic                  mapped;
  logic                  trace_read;
  logic                  bank_read_issue;
  logic                  high_read_issue;
  logic                  bank_read_wait;
  logic                  bank_read_done;
  logic [63:0]           bank_read_word;
  logic [31:0]           register_value;

  // restart clears the trace state, and the records of its cycle start the new trace
  assign base_address = restart ? '0 : write_address;
  assign base_wrapped = wrapped & ~restart;
  assign base_frozen = frozen & ~restart;
  assign base_early_freeze = early_freeze & ~restart;
  assign base_stop_seen = stop_seen & ~restart;
  assign base_trace_stop_seen = trace_stop_seen & ~restart;
  assign base_stop_markers = restart ? '0 : stop_markers;
  assign base_drained_markers = restart ? '0 : drained_markers;
  assign base_post_records = restart ? '0 : post_records;

  // stop tracking
  assign stop_rise = stop_cmd & ~stop_cmd_seen & ~base_frozen;
  assign trace_stop_rise = trace_stop_cmd & ~trace_stop_cmd_seen & ~base_frozen;
  assign stop_active = base_stop_seen | stop_rise;
  assign trace_stop_active = base_trace_stop_seen | trace_stop_rise;

  // a domain held in reset during a stop delivers no markers, so it is taken as delivered
  assign delivered = stop_active ? {1'b0, fabric_isolated, cluster_isolated, cluster_isolated} : 4'd0;

  // the post count starts in the cycle after the last stop marker, or after the trace stop cycle
  assign counting = (base_stop_seen & (&base_stop_markers)) | base_trace_stop_seen;
  assign post_limit = post_count[11] ? 12'h800 : post_count;
  assign remaining = $signed({1'b0, post_limit}) - $signed({1'b0, base_post_records});

  // acceptance, in source order
  always_comb begin
    for (int source = 0; source < 4; source++)
      offered[source] = source_valid[source] & enable & ~base_frozen;
    for (int source = 0; source < 4; source++) begin
      rank[source] = 2'd0;
      for (int earlier = 0; earlier < source; earlier++)
        rank[source] = rank[source] + {1'b0, offered[earlier]};
    end
    accepted_count = '0;
    for (int source = 0; source < 4; source++) begin
      accepted[source] = offered[source] & (~counting | ($signed({11'd0, rank[source]}) < remaining));
      accepted_count = accepted_count + {2'd0, accepted[source]};
    end
  end

  // markers written
  always_comb begin
    for (int source = 0; source < 4; source++) begin
      stop_written[source] = stop_active & accepted[source] & (source_record[source][63:62] == hawea_dbg_pkg::RECORD_STOP);
      drained_written[source] = stop_active & accepted[source] & (source_record[source][63:62] == hawea_dbg_pkg::RECORD_DRAINED);
    end
  end

  assign stop_markers_next = base_stop_markers | stop_written | delivered;
  assign drained_markers_next = base_drained_markers | drained_written | delivered;
  assign count_reached = counting & (remaining <= $signed({10'd0, accepted_count}));
  assign all_drained = stop_active & (&drained_markers_next);
  assign address_sum = {1'b0, base_address} + {9'd0, accepted_count};

  // trace state
  always_ff @(posedge clock) begin
    if (reset) begin
      write_address <= '0;
      wrapped <= 1'b0;
      frozen <= 1'b0;
      early_freeze <= 1'b0;
      stop_seen <= 1'b0;
      trace_stop_seen <= 1'b0;
      stop_cmd_seen <= 1'b0;
      trace_stop_cmd_seen <= 1'b0;
      stop_markers <= '0;
      drained_markers <= '0;
      post_records <= '0;
    end
    else begin
      write_address <= address_sum[10:0];
      wrapped <= base_wrapped | address_sum[11];
      frozen <= base_frozen | (freeze_at_wrap & base_wrapped) | count_reached | all_drained;
      early_freeze <= base_early_freeze | (~base_frozen & ~count_reached & all_drained);
      stop_seen <= stop_active;
      trace_stop_seen <= trace_stop_active;
      stop_cmd_seen <= stop_cmd;
      trace_stop_cmd_seen <= trace_stop_cmd;
      stop_markers <= stop_markers_next;
      drained_markers <= drained_markers_next;
      if (counting)
        post_records <= base_post_records + {9'd0, accepted_count};
      else
        post_records <= base_post_records;
    end
  end

  // counters
  always_ff @(posedge clock) begin
    for (int source = 0; source < 4; source++) begin
      if (reset)
        written[source] <= '0;
      else
        written[source] <= (written[source] & {32{~restart}}) + {31'd0, accepted[source]};
    end
  end

  for (genvar source = 0; source < 3; source++) begin : g_reset_lost
    logic lost_enable;
    logic lost_clock;

    assign lost_enable = reset | restart | (|source_dropped[source]);

    clock_gate u_lost_gate (
      .clk       (clock),
      .enable    (lost_enable),
      .scan_en   (scan_en),
      .gated_clk (lost_clock)
    );

    always_ff @(posedge lost_clock) begin
      if (reset)
        reset_lost[source] <= '0;
      else
        reset_lost[source] <= (reset_lost[source] & {32{~restart}}) + {25'd0, source_dropped[source]};
    end
  end

  // bank crossbar, record at address a goes to bank a mod 8, row a div 8
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int source = 0; source < 4; source++)
        bank_select[bank][source] = accepted[source] & ((3'(bank) - base_address[2:0]) == {1'b0, rank[source]});
      bank_write_next[bank] = |bank_select[bank];
      bank_row_next[bank] = base_address[10:3] + {7'd0, 3'(bank) < base_address[2:0]};
      bank_data_next[bank] = '0;
      for (int source = 0; source < 4; source++)
        bank_data_next[bank] = bank_data_next[bank] | (source_record[source] & {64{bank_select[bank][source]}});
      bank_read_next[bank] = bank_read_issue & (read_address[2:0] == 3'(bank));
    end
  end

  // bank inputs are registered, so the macro pins see flops only
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
    end
    else begin
      bank_enable <= bank_write_next | bank_read_next;
      bank_write <= bank_write_next;
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_write_next[bank]) begin
        bank_address[bank] <= bank_row_next[bank];
        bank_write_data[bank] <= bank_data_next[bank];
      end
      else if (bank_read_next[bank])
        bank_address[bank] <= read_address[10:3];
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    trace_bank memory (
      .clock      (clock),
      .scan_en    (scan_en),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // register decode
  assign select_control = reg_addr[11:2] == 10'h000;
  assign select_post_count = reg_addr[11:2] == 10'h001;
  assign select_status = reg_addr[11:2] == 10'h002;
  assign select_write_address = reg_addr[11:2] == 10'h003;
  assign select_post_records = reg_addr[11:2] == 10'h004;
  assign select_written = reg_addr[11:4] == 8'h02;
  assign select_reset_lost = (reg_addr[11:4] == 8'h03) & (reg_addr[3:2] != 2'd3);
  assign select_read_address = reg_addr[11:2] == 10'h010;
  assign select_read_low = reg_addr[11:2] == 10'h011;
  assign select_read_high = reg_addr[11:2] == 10'h012;
  assign mapped = select_control | select_post_count | select_status | select_write_address | select_post_records | select_written | select_reset_lost | select_read_address | select_read_low | select_read_high;

  // trace reads are refused until the trace is frozen
  assign trace_read = reg_req & ~reg_write & (select_read_low | select_read_high);
  assign bank_read_issue = reg_req & ~reg_write & select_read_low & frozen;
  assign high_read_issue = reg_req & ~reg_write & select_read_high & frozen;

  always_comb begin
    register_value = '0;
    if (select_control)
      register_value = {29'd0, freeze_at_wrap, 1'b0, enable};
    if (select_post_count)
      register_value = {20'd0, post_count};
    if (select_status)
      register_value = {19'd0, early_freeze, drained_markers, stop_markers, 2'd0, stop_seen | trace_stop_seen, frozen};
    if (select_write_address)
      register_value = {15'd0, wrapped, 5'd0, write_address};
    if (select_post_records)
      register_value = {20'd0, post_records};
    if (select_written)
      register_value = written[reg_addr[3:2]];
    if (select_reset_lost) begin
      case (reg_addr[3:2])
        2'd0: register_value = reset_lost[0];
        2'd1: register_value = reset_lost[1];
        default: register_value = reset_lost[2];
      endcase
    end
    if (select_read_address)
      register_value = {21'd0, read_address};
    if (select_read_high & frozen)
      register_value = read_high;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      enable <= 1'b0;
      freeze_at_wrap <= 1'b0;
      restart <= 1'b0;
      read_advance <= 1'b0;
      post_count <= '0;
      read_address <= '0;
    end
    else begin
      restart <= reg_req & reg_write & select_control & reg_wdata[1];
      if (reg_req & reg_write & select_control) begin
        enable <= reg_wdata[0];
        freeze_at_wrap <= reg_wdata[2];
      end
      if (reg_req & reg_write & select_post_count)
        post_count <= reg_wdata[11:0];
      read_advance <= high_read_issue;
      if (reg_req & reg_write & select_read_address)
        read_address <= reg_wdata[10:0];
      else if (read_advance)
        read_address <= read_address + 11'd1;
    end
  end

  // bank read, data two cycles after the request
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_read_wait <= 1'b0;
      bank_read_done <= 1'b0;
    end
    else begin
      bank_read_wait <= bank_read_issue;
      bank_read_done <= bank_read_wait;
    end
  end

  assign bank_read_word = bank_read_data[read_address[2:0]];

  // the high word is acknowledged in the cycle the read address steps, so the next read sees the new address
  always_ff @(posedge clock) begin
    if (reset) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end
    else begin
      reg_ack <= (reg_req & ~bank_read_issue & ~high_read_issue) | bank_read_done | read_advance;
      reg_error <= reg_req & (~mapped | (trace_read & ~frozen));
    end
  end

  // read data
  logic rdata_enable;
  logic rdata_clock;
  logic high_enable;
  logic high_clock;

  assign rdata_enable = bank_read_done | reg_req;
  assign high_enable = reset | bank_read_done;

  clock_gate u_rdata_gate (
    .clk       (clock),
    .enable    (rdata_enable),
    .scan_en   (scan_en),
    .gated_clk (rdata_clock)
  );

  clock_gate u_high_gate (
    .clk       (clock),
    .enable    (high_enable),
    .scan_en   (scan_en),
    .gated_clk (high_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (bank_read_done)
      reg_rdata <= bank_read_word[31:0];
    else if (reg_req)
      reg_rdata <= reg_write ? 32'd0 : register_value;
  end

  always_ff @(posedge high_clock) begin
    if (reset)
      read_high <= '0;
    else if (bank_read_done)
      read_high <= bank_read_word[63:32];
  end

endmodule
