module event_core #(
  parameter int COMPARATORS = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic                       reg_error,
  input  logic [8*COMPARATORS-1:0]   cluster_match,
  input  logic [4*COMPARATORS-1:0]   fabric_match,
  input  logic [4*COMPARATORS-1:0]   memory_match,
  input  logic                       cluster_isolated,
  input  logic                       fabric_isolated,
  output logic                       stop_cmd,
  output logic                       trace_stop_cmd,
  output logic                       cluster_step_request,
  output logic [2:0]                 cluster_step_port,
  input  logic                       cluster_step_done,
  input  logic                       cluster_step_skipped,
  input  logic [7:0]                 cluster_stopped,
  output logic                       fabric_step_request,
  output logic [1:0]                 fabric_step_port,
  input  logic                       fabric_step_done,
  input  logic                       fabric_step_skipped,
  input  logic [3:0]                 fabric_stopped,
  output logic [3:0]                 memory_step_request,
  input  logic [3:0]                 memory_step_done,
  input  logic [3:0]                 memory_step_skipped,
  input  logic [3:0]                 memory_stopped
);

  localparam int C = COMPARATORS;
  localparam logic [1:0] STEP_WAIT_STOPPED = 2'd0;
  localparam logic [1:0] STEP_REQUEST = 2'd1;
  localparam logic [1:0] STEP_RETURN = 2'd2;
  localparam int COMMAND_HOLD_CYCLES = 4;

  logic [11:0]           offset;
  logic                  write;
  logic                  read;
  logic                  mapped;
  logic [31:0]           read_value;
  logic [3:0][16*C-1:0]  mask;
  logic [3:0][15:0]      target;
  logic [3:0][1:0]       action;
  logic [15:0][3:0]      step_list;
  logic [4:0]            step_length;
  logic                  arm;
  logic                  disarm;
  logic                  software_stop;
  logic                  resume;
  logic                  step_command;
  logic [1:0]            state;
  logic                  armed;
  logic                  fired;
  logic [15:0]           count;
  logic                  stop_request;
  logic                  trace_stop_request;
  logic                  stop_state;
  logic                  trace_stop_state;
  logic                  stop_next;
  logic                  trace_stop_next;
  logic                  stop_command_next;
  logic                  trace_stop_command_next;
  logic                  command_change;
  logic                  command_free;
  logic [1:0]            command_hold;
  logic [15:0]           stopped;
  logic                  all_stopped;
  logic [4*C-1:0]        memory_entry;
  logic [4*C-1:0]        memory_delay_first;
  logic [4*C-1:0]        memory_delay_second;
  logic [4*C-1:0]        memory_read;
  logic [16*C-1:0]       match;
  logic                  step_busy;
  logic [1:0]            step_phase;
  logic [3:0]            step_port;
  logic [4:0]            step_index;
  logic                  step_skipped;
  logic                  step_discard;
  logic                  list_done;
  logic                  list_done_status;
  logic [3:0]            next_port;
  logic                  port_isolated;
  logic                  port_stopped;
  logic                  response_done;
  logic                  response_skipped;

  // register access
  assign offset = reg_addr[11:0];
  assign write = reg_req & reg_write;
  assign read = reg_req & !reg_write;

  // DISARM overrides ARM and RESUME overrides STOP in one write
  assign arm = write && offset == 12'h000 && reg_wdata[0] && !reg_wdata[1];
  assign disarm = write && offset == 12'h000 && reg_wdata[1];
  assign software_stop = write && offset == 12'h000 && reg_wdata[2] && !reg_wdata[3];
  assign resume = write && offset == 12'h000 && reg_wdata[3];
  assign step_command = write && offset == 12'h05c && reg_wdata[0];

  // sequencer settings
  logic settings_enable;
  logic settings_clock;

  assign settings_enable = reset | write;

  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_enable),
    .scan_en   (scan_en),
    .gated_clk (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (reset) begin
      mask <= '0;
      target <= '0;
      action <= '0;
      step_list <= '0;
      step_length <= 5'd0;
    end else if (write) begin
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 8; p++) begin
          if (offset == 12'h010 + 12'(16 * s)) begin
            mask[s][p*C +: C] <= reg_wdata[4*p +: C];
          end
          if (offset == 12'h014 + 12'(16 * s)) begin
            mask[s][(p+8)*C +: C] <= reg_wdata[4*p +: C];
          end
        end
        if (offset == 12'h018 + 12'(16 * s)) begin
          target[s] <= reg_wdata[15:0];
        end
        if (offset == 12'h01c + 12'(16 * s)) begin
          action[s] <= reg_wdata[1:0];
        end
      end
      if (offset == 12'h050) begin
        step_list[7:0] <= reg_wdata;
      end
      if (offset == 12'h054) begin
        step_list[15:8] <= reg_wdata;
      end
      if (offset == 12'h058) begin
        step_length <= reg_wdata[4:0];
      end
    end
  end

  // memory ports pass the same number of stages as the event FIFOs
  always_ff @(posedge clk) begin
    memory_entry <= memory_match;
    memory_delay_first <= memory_entry;
    memory_delay_second <= memory_delay_first;
    memory_read <= memory_delay_second;
  end

  assign match = {memory_read, fabric_match, cluster_match};

  trigger_sequencer #(.COMPARATORS(C)) sequencer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .arm(arm),
    .disarm(disarm),
    .mask(mask),
    .target(target),
    .action(action),
    .match(match),
    .state(state),
    .armed(armed),
    .fired(fired),
    .count(count),
    .stop_request(stop_request),
    .trace_stop_request(trace_stop_request)
  );

  // stop commands
  assign stop_next = (stop_state & !resume) | software_stop | stop_request;
  assign trace_stop_next = (trace_stop_state & !resume & !arm) | trace_stop_request;

  // A command that rises or falls keeps its new level for COMMAND_HOLD_CYCLES, so that the
  // two-flop synchronizers of cclk and fclk see every change that the trace merge sees. A stop,
  // trace stop or RESUME that comes in that time is kept in the state flops and moves the
  // commands when the hold ends.
  assign command_free = command_hold == 2'd0;
  assign stop_command_next = command_free ? stop_next : stop_cmd;
  assign trace_stop_command_next = command_free ? trace_stop_next : trace_stop_cmd;
  assign command_change = (stop_command_next ^ stop_cmd) | (trace_stop_command_next ^ trace_stop_cmd);

  always_ff @(posedge clk) begin
    if (reset) begin
      stop_state <= 1'b0;
      trace_stop_state <= 1'b0;
      stop_cmd <= 1'b0;
      trace_stop_cmd <= 1'b0;
      command_hold <= 2'd0;
    end else begin
      stop_state <= stop_next;
      trace_stop_state <= trace_stop_next;
      stop_cmd <= stop_command_next;
      trace_stop_cmd <= trace_stop_command_next;
      if (command_change) begin
        command_hold <= 2'(COMMAND_HOLD_CYCLES - 1);
      end else if (!command_free) begin
        command_hold <= command_hold - 2'd1;
      end
    end
  end

  // stopped reports, a domain in reset counts as stopped
  assign stopped = {memory_stopped, fabric_stopped, cluster_stopped};
  assign all_stopped = &(stopped | {4'd0, {4{fabric_isolated}}, {8{cluster_isolated}}});

  // guided replay
  assign list_done = step_index[4] || step_index >= step_length;
  assign next_port = step_list[step_index[3:0]];
  assign port_isolated = step_port[3] ? (!step_port[2] & fabric_isolated) : cluster_isolated;
  assign port_stopped = stopped[step_port];

  // an empty list ignores STEP_CMD but does not read as done, so that STEP_STATUS resets to 0
  assign list_done_status = list_done && step_length != 5'd0;

  always_comb begin
    case (step_port[3:2])
      2'd2: begin
        response_done = fabric_step_done;
        response_skipped = fabric_step_skipped;
      end
      2'd3: begin
        response_done = |memory_step_done;
        response_skipped = |memory_step_skipped;
      end
      default: begin
        response_done = cluster_step_done;
        response_skipped = cluster_step_skipped;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_busy <= 1'b0;
      step_phase <= STEP_WAIT_STOPPED;
      step_port <= 4'd0;
      step_index <= 5'd0;
      step_skipped <= 1'b0;
      step_discard <= 1'b0;
      cluster_step_request <= 1'b0;
      fabric_step_request <= 1'b0;
      memory_step_request <= 4'd0;
    end else if (!step_busy) begin
      if (resume) begin
        step_index <= 5'd0;
        step_skipped <= 1'b0;
      end else if (step_command && stop_cmd && stop_state && !list_done) begin
        step_busy <= 1'b1;
        step_phase <= STEP_WAIT_STOPPED;
        step_port <= next_port;
      end
    end else begin
      case (step_phase)
        STEP_WAIT_STOPPED: begin
          if (resume) begin
            step_busy <= 1'b0;
            step_index <= 5'd0;
            step_skipped <= 1'b0;
          end else if (port_isolated) begin
            step_busy <= 1'b0;
            step_skipped <= 1'b1;
            step_index <= step_index + 5'd1;
          end else if (port_stopped) begin
            step_phase <= STEP_REQUEST;
            cluster_step_request <= !step_port[3];
            fabric_step_request <= step_port[3:2] == 2'd2;
            for (int i = 0; i < 4; i++) begin
              memory_step_request[i] <= step_port == 4'(12 + i);
            end
          end
        end
        STEP_REQUEST: begin
          if (resume) begin
            step_index <= 5'd0;
            step_discard <= 1'b1;
          end
          if (port_isolated || response_done || response_skipped) begin
            step_phase <= STEP_RETURN;
            step_skipped <= port_isolated | !response_done;
            cluster_step_request <= 1'b0;
            fabric_step_request <= 1'b0;
            memory_step_request <= 4'd0;
          end
        end
        default: begin
          if (resume) begin
            step_index <= 5'd0;
            step_discard <= 1'b1;
          end
          if (port_isolated || !(response_done || response_skipped)) begin
            step_busy <= 1'b0;
            step_discard <= 1'b0;
            if (!step_discard && !resume) begin
              step_index <= step_index + 5'd1;
            end
          end
        end
      endcase
    end
  end

  assign cluster_step_port = step_port[2:0];
  assign fabric_step_port = step_port[1:0];

  // register read
  always_comb begin
    read_value = 32'd0;
    mapped = 1'b1;
    case (offset)
      12'h000: read_value = 32'd0;
      12'h004: read_value = {8'd0, count, 2'd0, all_stopped, stop_cmd, fired, armed, state};
      12'h050: read_value = step_list[7:0];
      12'h054: read_value = step_list[15:8];
      12'h058: read_value = {27'd0, step_length};
      12'h05c: read_value = 32'd0;
      12'h060: read_value = {21'd0, list_done_status, step_skipped, step_busy, 3'd0, step_index};
      12'h064: read_value = {16'd0, stopped};
      default: begin
        mapped = 1'b0;
        for (int s = 0; s < 4; s++) begin
          for (int p = 0; p < 8; p++) begin
            if (offset == 12'h010 + 12'(16 * s)) begin
              mapped = 1'b1;
              read_value[4*p +: C] = mask[s][p*C +: C];
            end
            if (offset == 12'h014 + 12'(16 * s)) begin
              mapped = 1'b1;
              read_value[4*p +: C] = mask[s][(p+8)*C +: C];
            end
          end
          if (offset == 12'h018 + 12'(16 * s)) begin
            mapped = 1'b1;
            read_value = {16'd0, target[s]};
          end
          if (offset == 12'h01c + 12'(16 * s)) begin
            mapped = 1'b1;
            read_value = {30'd0, action[s]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= reg_req;
      reg_error <= reg_req & !mapped;
    end
  end

  // read data returns to zero after each read
  logic rdata_enable;
  logic rdata_clock;

  assign rdata_enable = read | (|reg_rdata);

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_enable),
    .scan_en   (scan_en),
    .gated_clk (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    reg_rdata <= read ? read_value : 32'd0;
  end

endmodule
