module hawea_dbg #(
  parameter int COMPARATORS = hawea_dbg_pkg::COMPARATORS
) (
  input  logic        mclk,
  input  logic        cclk,
  input  logic        fclk,
  input  logic        mrst_n,
  input  logic        crst_n,
  input  logic        frst_n,

  input  logic        mem0_valid,
  input  logic        mem0_ready,
  input  logic [63:0] mem0_header,
  output logic        mem0_stall,

  input  logic        mem1_valid,
  input  logic        mem1_ready,
  input  logic [63:0] mem1_header,
  output logic        mem1_stall,

  input  logic        mem2_valid,
  input  logic        mem2_ready,
  input  logic [63:0] mem2_header,
  output logic        mem2_stall,

  input  logic        mem3_valid,
  input  logic        mem3_ready,
  input  logic [63:0] mem3_header,
  output logic        mem3_stall,

  input  logic        cluster0_valid,
  input  logic        cluster0_ready,
  input  logic [63:0] cluster0_header,
  output logic        cluster0_stall,

  input  logic        cluster1_valid,
  input  logic        cluster1_ready,
  input  logic [63:0] cluster1_header,
  output logic        cluster1_stall,

  input  logic        cluster2_valid,
  input  logic        cluster2_ready,
  input  logic [63:0] cluster2_header,
  output logic        cluster2_stall,

  input  logic        cluster3_valid,
  input  logic        cluster3_ready,
  input  logic [63:0] cluster3_header,
  output logic        cluster3_stall,

  input  logic        cluster4_valid,
  input  logic        cluster4_ready,
  input  logic [63:0] cluster4_header,
  output logic        cluster4_stall,

  input  logic        cluster5_valid,
  input  logic        cluster5_ready,
  input  logic [63:0] cluster5_header,
  output logic        cluster5_stall,

  input  logic        cluster6_valid,
  input  logic        cluster6_ready,
  input  logic [63:0] cluster6_header,
  output logic        cluster6_stall,

  input  logic        cluster7_valid,
  input  logic        cluster7_ready,
  input  logic [63:0] cluster7_header,
  output logic        cluster7_stall,

  input  logic        fabric0_valid,
  input  logic        fabric0_ready,
  input  logic [63:0] fabric0_header,
  output logic        fabric0_stall,

  input  logic        fabric1_valid,
  input  logic        fabric1_ready,
  input  logic [63:0] fabric1_header,
  output logic        fabric1_stall,

  input  logic        fabric2_valid,
  input  logic        fabric2_ready,
  input  logic [63:0] fabric2_header,
  output logic        fabric2_stall,

  input  logic        fabric3_valid,
  input  logic        fabric3_ready,
  input  logic [63:0] fabric3_header,
  output logic        fabric3_stall,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic [hawea_dbg_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [hawea_dbg_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int PORTS = hawea_dbg_pkg::PORTS;
  localparam int C = COMPARATORS;

  // resets
  logic memory_reset;
  logic cluster_reset;
  logic fabric_reset;

  reset_sync u_memory_reset (
    .clk     (mclk),
    .reset_n (mrst_n),
    .reset   (memory_reset)
  );

  reset_sync u_cluster_reset (
    .clk     (cclk),
    .reset_n (crst_n),
    .reset   (cluster_reset)
  );

  reset_sync u_fabric_reset (
    .clk     (fclk),
    .reset_n (frst_n),
    .reset   (fabric_reset)
  );

  // registered copies, for state that another domain reads
  // The synchronizers set their outputs asynchronously, so where a reset enters
  // such state it is taken from these flops, and every bit sees one decision.
  logic memory_reset_registered;
  logic cluster_reset_registered;
  logic fabric_reset_registered;

  always_ff @(posedge mclk) memory_reset_registered <= memory_reset;
  always_ff @(posedge cclk) cluster_reset_registered <= cluster_reset;
  always_ff @(posedge fclk) fabric_reset_registered <= fabric_reset;

  // crossing guards
  logic cluster_memory_isolated;
  logic cluster_memory_clear;
  logic memory_cluster_isolated;
  logic memory_cluster_clear;
  logic fabric_memory_isolated;
  logic fabric_memory_clear;
  logic memory_fabric_isolated;
  logic memory_fabric_clear;
  logic fabric_cluster_isolated;
  logic cluster_fabric_isolated;

  crossing_guard u_cluster_memory_guard (
    .a_clk      (cclk),
    .a_reset    (cluster_reset),
    .a_isolated (cluster_memory_isolated),
    .a_clear    (cluster_memory_clear),
    .b_clk      (mclk),
    .b_reset    (memory_reset),
    .b_isolated (memory_cluster_isolated),
    .b_clear    (memory_cluster_clear)
  );

  crossing_guard u_fabric_memory_guard (
    .a_clk      (fclk),
    .a_reset    (fabric_reset),
    .a_isolated (fabric_memory_isolated),
    .a_clear    (fabric_memory_clear),
    .b_clk      (mclk),
    .b_reset    (memory_reset),
    .b_isolated (memory_fabric_isolated),
    .b_clear    (memory_fabric_clear)
  );

  crossing_guard u_fabric_cluster_guard (
    .a_clk      (fclk),
    .a_reset    (fabric_reset),
    .a_isolated (fabric_cluster_isolated),
    .a_clear    (),
    .b_clk      (cclk),
    .b_reset    (cluster_reset),
    .b_isolated (cluster_fabric_isolated),
    .b_clear    ()
  );

  // watched ports in register order
  logic [PORTS-1:0]       port_valid;
  logic [PORTS-1:0]       port_ready;
  logic [PORTS-1:0][63:0] port_header;
  logic [PORTS-1:0]       port_stall;

  assign port_valid[0] = cluster0_valid;
  assign port_ready[0] = cluster0_ready;
  assign port_header[0] = cluster0_header;
  assign cluster0_stall = port_stall[0];

  assign port_valid[1] = cluster1_valid;
  assign port_ready[1] = cluster1_ready;
  assign port_header[1] = cluster1_header;
  assign cluster1_stall = port_stall[1];

  assign port_valid[2] = cluster2_valid;
  assign port_ready[2] = cluster2_ready;
  assign port_header[2] = cluster2_header;
  assign cluster2_stall = port_stall[2];

  assign port_valid[3] = cluster3_valid;
  assign port_ready[3] = cluster3_ready;
  assign port_header[3] = cluster3_header;
  assign cluster3_stall = port_stall[3];

  assign port_valid[4] = cluster4_valid;
  assign port_ready[4] = cluster4_ready;
  assign port_header[4] = cluster4_header;
  assign cluster4_stall = port_stall[4];

  assign port_valid[5] = cluster5_valid;
  assign port_ready[5] = cluster5_ready;
  assign port_header[5] = cluster5_header;
  assign cluster5_stall = port_stall[5];

  assign port_valid[6] = cluster6_valid;
  assign port_ready[6] = cluster6_ready;
  assign port_header[6] = cluster6_header;
  assign cluster6_stall = port_stall[6];

  assign port_valid[7] = cluster7_valid;
  assign port_ready[7] = cluster7_ready;
  assign port_header[7] = cluster7_header;
  assign cluster7_stall = port_stall[7];

  assign port_valid[8] = fabric0_valid;
  assign port_ready[8] = fabric0_ready;
  assign port_header[8] = fabric0_header;
  assign fabric0_stall = port_stall[8];

  assign port_valid[9] = fabric1_valid;
  assign port_ready[9] = fabric1_ready;
  assign port_header[9] = fabric1_header;
  assign fabric1_stall = port_stall[9];

  assign port_valid[10] = fabric2_valid;
  assign port_ready[10] = fabric2_ready;
  assign port_header[10] = fabric2_header;
  assign fabric2_stall = port_stall[10];

  assign port_valid[11] = fabric3_valid;
  assign port_ready[11] = fabric3_ready;
  assign port_header[11] = fabric3_header;
  assign fabric3_stall = port_stall[11];

  assign port_valid[12] = mem0_valid;
  assign port_ready[12] = mem0_ready;
  assign port_header[12] = mem0_header;
  assign mem0_stall = port_stall[12];

  assign port_valid[13] = mem1_valid;
  assign port_ready[13] = mem1_ready;
  assign port_header[13] = mem1_header;
  assign mem1_stall = port_stall[13];

  assign port_valid[14] = mem2_valid;
  assign port_ready[14] = mem2_ready;
  assign port_header[14] = mem2_header;
  assign mem2_stall = port_stall[14];

  assign port_valid[15] = mem3_valid;
  assign port_ready[15] = mem3_ready;
  assign port_header[15] = mem3_header;
  assign mem3_stall = port_stall[15];
  // register buses
  logic        fabric_reg_req;
  logic        fabric_reg_write;
  logic [15:0] fabric_reg_addr;
  logic [31:0] fabric_reg_wdata;
  logic        fabric_reg_ack;
  logic [31:0] fabric_reg_rdata;
  logic        fabric_reg_error;

  logic        cluster_bridge_req;
  logic        cluster_bridge_ack;
  logic [31:0] cluster_bridge_rdata;
  logic        cluster_bridge_error;
  logic        cluster_reg_req;
  logic        cluster_reg_write;
  logic [15:0] cluster_reg_addr;
  logic [31:0] cluster_reg_wdata;
  logic        cluster_reg_ack;
  logic [31:0] cluster_reg_rdata;
  logic        cluster_reg_error;

  logic        memory_bridge_req;
  logic        memory_bridge_ack;
  logic [31:0] memory_bridge_rdata;
  logic        memory_bridge_error;
  logic        memory_reg_req;
  logic        memory_reg_write;
  logic [15:0] memory_reg_addr;
  logic [31:0] memory_reg_wdata;
  logic        memory_reg_ack;
  logic [31:0] memory_reg_rdata;
  logic        memory_reg_error;

  ahb_slave #(
    .COMPARATORS (C)
  ) u_ahb_slave (
    .clock            (fclk),
    .reset            (fabric_reset),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .memory_isolated  (fabric_memory_isolated),
    .cluster_isolated (fabric_cluster_isolated),
    .reg_write        (fabric_reg_write),
    .reg_addr         (fabric_reg_addr),
    .reg_wdata        (fabric_reg_wdata),
    .fabric_req       (fabric_reg_req),
    .fabric_ack       (fabric_reg_ack),
    .fabric_rdata     (fabric_reg_rdata),
    .fabric_error     (fabric_reg_error),
    .cluster_req      (cluster_bridge_req),
    .cluster_ack      (cluster_bridge_ack),
    .cluster_rdata    (cluster_bridge_rdata),
    .cluster_error    (cluster_bridge_error),
    .memory_req       (memory_bridge_req),
    .memory_ack       (memory_bridge_ack),
    .memory_rdata     (memory_bridge_rdata),
    .memory_error     (memory_bridge_error)
  );

  register_bridge u_cluster_bridge (
    .near_clock    (fclk),
    .near_reset    (fabric_reset_registered),
    .near_isolated (fabric_cluster_isolated),
    .request       (cluster_bridge_req),
    .write         (fabric_reg_write),
    .address       (fabric_reg_addr),
    .write_data    (fabric_reg_wdata),
    .acknowledge   (cluster_bridge_ack),
    .read_data     (cluster_bridge_rdata),
    .error         (cluster_bridge_error),
    .far_clock     (cclk),
    .far_reset     (cluster_reset_registered),
    .far_isolated  (cluster_fabric_isolated),
    .reg_req       (cluster_reg_req),
    .reg_write     (cluster_reg_write),
    .reg_addr      (cluster_reg_addr),
    .reg_wdata     (cluster_reg_wdata),
    .reg_ack       (cluster_reg_ack),
    .reg_rdata     (cluster_reg_rdata),
    .reg_error     (cluster_reg_error)
  );

  register_bridge u_memory_bridge (
    .near_clock    (fclk),
    .near_reset    (fabric_reset_registered),
    .near_isolated (fabric_memory_isolated),
    .request       (memory_bridge_req),
    .write         (fabric_reg_write),
    .address       (fabric_reg_addr),
    .write_data    (fabric_reg_wdata),
    .acknowledge   (memory_bridge_ack),
    .read_data     (memory_bridge_rdata),
    .error         (memory_bridge_error),
    .far_clock     (mclk),
    .far_reset     (memory_reset_registered),
    .far_isolated  (memory_fabric_isolated),
    .reg_req       (memory_reg_req),
    .reg_write     (memory_reg_write),
    .reg_addr      (memory_reg_addr),
    .reg_wdata     (memory_reg_wdata),
    .reg_ack       (memory_reg_ack),
    .reg_rdata     (memory_reg_rdata),
    .reg_error     (memory_reg_error)
  );

  // register decoders
  // Blocks of each domain in order: its ports, then its compressors, then the
  // event core and the trace on mclk.
  localparam logic [9:0][15:0] CLUSTER_BASE = {
    16'h2100, 16'h2000,
    16'h1700, 16'h1600, 16'h1500, 16'h1400, 16'h1300, 16'h1200, 16'h1100, 16'h1000
  };
  localparam logic [9:0][15:0] CLUSTER_MASK = {10{16'hFF00}};
  localparam logic [4:0][15:0] FABRIC_BASE = {16'h2200, 16'h1B00, 16'h1A00, 16'h1900, 16'h1800};
  localparam logic [4:0][15:0] FABRIC_MASK = {5{16'hFF00}};
  localparam logic [6:0][15:0] MEMORY_BASE = {
    16'h4000, 16'h3000, 16'h2300, 16'h1F00, 16'h1E00, 16'h1D00, 16'h1C00
  };
  localparam logic [6:0][15:0] MEMORY_MASK = {16'hF000, 16'hF000, {5{16'hFF00}}};

  logic [9:0]       cluster_block_req;
  logic [9:0]       cluster_block_ack;
  logic [9:0][31:0] cluster_block_rdata;
  logic [9:0]       cluster_block_error;
  logic [4:0]       fabric_block_req;
  logic [4:0]       fabric_block_ack;
  logic [4:0][31:0] fabric_block_rdata;
  logic [4:0]       fabric_block_error;
  logic [6:0]       memory_block_req;
  logic [6:0]       memory_block_ack;
  logic [6:0][31:0] memory_block_rdata;
  logic [6:0]       memory_block_error;

  register_decoder #(
    .BLOCKS     (10),
    .BLOCK_BASE (CLUSTER_BASE),
    .BLOCK_MASK (CLUSTER_MASK)
  ) u_cluster_decoder (
    .clock       (cclk),
    .reset       (cluster_reset),
    .reg_req     (cluster_reg_req),
    .reg_addr    (cluster_reg_addr),
    .reg_ack     (cluster_reg_ack),
    .reg_rdata   (cluster_reg_rdata),
    .reg_error   (cluster_reg_error),
    .block_req   (cluster_block_req),
    .block_ack   (cluster_block_ack),
    .block_rdata (cluster_block_rdata),
    .block_error (cluster_block_error)
  );

  register_decoder #(
    .BLOCKS     (5),
    .BLOCK_BASE (FABRIC_BASE),
    .BLOCK_MASK (FABRIC_MASK)
  ) u_fabric_decoder (
    .clock       (fclk),
    .reset       (fabric_reset),
    .reg_req     (fabric_reg_req),
    .reg_addr    (fabric_reg_addr),
    .reg_ack     (fabric_reg_ack),
    .reg_rdata   (fabric_reg_rdata),
    .reg_error   (fabric_reg_error),
    .block_req   (fabric_block_req),
    .block_ack   (fabric_block_ack),
    .block_rdata (fabric_block_rdata),
    .block_error (fabric_block_error)
  );

  register_decoder #(
    .BLOCKS     (7),
    .BLOCK_BASE (MEMORY_BASE),
    .BLOCK_MASK (MEMORY_MASK)
  ) u_memory_decoder (
    .clock       (mclk),
    .reset       (memory_reset),
    .reg_req     (memory_reg_req),
    .reg_addr    (memory_reg_addr),
    .reg_ack     (memory_reg_ack),
    .reg_rdata   (memory_reg_rdata),
    .reg_error   (memory_reg_error),
    .block_req   (memory_block_req),
    .block_ack   (memory_block_ack),
    .block_rdata (memory_block_rdata),
    .block_error (memory_block_error)
  );

  // stop and step commands
  logic       stop_cmd;
  logic       trace_stop_cmd;
  logic       cluster_stop;
  logic       cluster_trace_stop;
  logic       fabric_stop;
  logic       fabric_trace_stop;
  logic       cluster_step_request;
  logic [2:0] cluster_step_port;
  logic       cluster_step_done;
  logic       cluster_step_skipped;
  logic [7:0] cluster_stopped;
  logic       fabric_step_request;
  logic [1:0] fabric_step_port;
  logic       fabric_step_done;
  logic       fabric_step_skipped;
  logic [3:0] fabric_stopped;

  // per-port signals
  logic [PORTS-1:0]                port_stop;
  logic [PORTS-1:0]                port_step_request;
  logic [PORTS-1:0]                port_step_done;
  logic [PORTS-1:0]                port_step_skipped;
  logic [PORTS-1:0]                port_stopped;
  logic [PORTS-1:0][C-1:0]         port_event_match;
  logic [PORTS-1:0]                port_record_valid;
  logic [PORTS-1:0][C-1:0]         port_record_match;
  logic [PORTS-1:0][31:0]          port_record_field;
  logic [PORTS-1:0]                port_reg_req;
  logic [PORTS-1:0]                port_reg_ack;
  logic [PORTS-1:0][31:0]          port_reg_rdata;
  logic [PORTS-1:0]                port_reg_error;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        clock;
    logic        reset;
    logic        reset_registered;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;

    if (p < 8) begin : g_cluster
      assign clock = cclk;
      assign reset = cluster_reset;
      assign reset_registered = cluster_reset_registered;
      assign reg_write = cluster_reg_write;
      assign reg_addr = cluster_reg_addr[7:0];
      assign reg_wdata = cluster_reg_wdata;
      assign port_stop[p] = cluster_stop;
      assign port_reg_req[p] = cluster_block_req[p];
      assign cluster_block_ack[p] = port_reg_ack[p];
      assign cluster_block_rdata[p] = port_reg_rdata[p];
      assign cluster_block_error[p] = port_reg_error[p];
    end else if (p < 12) begin : g_fabric
      assign clock = fclk;
      assign reset = fabric_reset;
      assign reset_registered = fabric_reset_registered;
      assign reg_write = fabric_reg_write;
      assign reg_addr = fabric_reg_addr[7:0];
      assign reg_wdata = fabric_reg_wdata;
      assign port_stop[p] = fabric_stop;
      assign port_reg_req[p] = fabric_block_req[p - 8];
      assign fabric_block_ack[p - 8] = port_reg_ack[p];
      assign fabric_block_rdata[p - 8] = port_reg_rdata[p];
      assign fabric_block_error[p - 8] = port_reg_error[p];
    end else begin : g_memory
      assign clock = mclk;
      assign reset = memory_reset;
      assign reset_registered = memory_reset_registered;
      assign reg_write = memory_reg_write;
      assign reg_addr = memory_reg_addr[7:0];
      assign reg_wdata = memory_reg_wdata;
      assign port_stop[p] = stop_cmd;
      assign port_reg_req[p] = memory_block_req[p - 12];
      assign memory_block_ack[p - 12] = port_reg_ack[p];
      assign memory_block_rdata[p - 12] = port_reg_rdata[p];
      assign memory_block_error[p - 12] = port_reg_error[p];
    end

    logic                        monitor_enable;
    logic                        stop_enable;
    logic                        trace_enable;
    logic                        count_clear;
    logic                        count_write;
    logic                        saturated;
    logic [2:0]                  record_select;
    logic [C-1:0][2:0]           cmp_select;
    logic [C-1:0][31:0]          cmp_mask;
    logic [C-1:0][31:0]          cmp_value;
    logic [31:0]                 count;
    logic                        handshake;

    port_registers #(
      .COMPARATORS (C)
    ) u_registers (
      .clock          (clock),
      .reset          (reset),
      .scan_en        (scan_en),
      .reg_req        (port_reg_req[p]),
      .reg_write      (reg_write),
      .reg_addr       (reg_addr),
      .reg_wdata      (reg_wdata),
      .reg_ack        (port_reg_ack[p]),
      .reg_rdata      (port_reg_rdata[p]),
      .reg_error      (port_reg_error[p]),
      .monitor_enable (monitor_enable),
      .stop_enable    (stop_enable),
      .trace_enable   (trace_enable),
      .count_clear    (count_clear),
      .count_write    (count_write),
      .record_select  (record_select),
      .cmp_select     (cmp_select),
      .cmp_mask       (cmp_mask),
      .cmp_value      (cmp_value),
      .count          (count),
      .stall          (port_stall[p]),
      .stopped        (port_stopped[p]),
      .saturated      (saturated)
    );

    port_monitor #(
      .COMPARATORS (C)
    ) u_monitor (
      .clk            (clock),
      .scan_en        (scan_en),
      .reset          (reset),
      .pin_valid      (port_valid[p]),
      .pin_ready      (port_ready[p]),
      .pin_header     (port_header[p]),
      .stall          (port_stall[p]),
      .monitor_enable (monitor_enable),
      .trace_enable   (trace_enable),
      .count_clear    (count_clear),
      .count_write    (count_write),
      .count_data     (reg_wdata),
      .record_select  (record_select),
      .cmp_select     (cmp_select),
      .cmp_mask       (cmp_mask),
      .cmp_value      (cmp_value),
      .handshake      (handshake),
      .count          (count),
      .saturated      (saturated),
      .event_match    (port_event_match[p]),
      .record_valid   (port_record_valid[p]),
      .record_match   (port_record_match[p]),
      .record_field   (port_record_field[p])
    );

    stall_controller u_stall (
      .clk              (clock),
      .reset            (reset),
      .reset_registered (reset_registered),
      .stop             (port_stop[p]),
      .stop_enable      (stop_enable),
      .step_request     (port_step_request[p]),
      .pin_valid        (port_valid[p]),
      .pin_ready        (port_ready[p]),
      .handshake        (handshake),
      .stall            (port_stall[p]),
      .stopped          (port_stopped[p]),
      .step_done        (port_step_done[p]),
      .step_skipped     (port_step_skipped[p])
    );
  end

  command_sync #(
    .PORT_BITS (3)
  ) u_cluster_command (
    .mclk              (mclk),
    .stop_cmd          (stop_cmd),
    .trace_stop_cmd    (trace_stop_cmd),
    .step_request      (cluster_step_request),
    .step_port         (cluster_step_port),
    .step_done         (cluster_step_done),
    .step_skipped      (cluster_step_skipped),
    .stopped           (cluster_stopped),
    .clk               (cclk),
    .isolated          (cluster_memory_isolated),
    .stop              (cluster_stop),
    .trace_stop        (cluster_trace_stop),
    .port_step_request (port_step_request[7:0]),
    .port_step_done    (port_step_done[7:0]),
    .port_step_skipped (port_step_skipped[7:0]),
    .port_stopped      (port_stopped[7:0])
  );

  command_sync #(
    .PORT_BITS (2)
  ) u_fabric_command (
    .mclk              (mclk),
    .stop_cmd          (stop_cmd),
    .trace_stop_cmd    (trace_stop_cmd),
    .step_request      (fabric_step_request),
    .step_port         (fabric_step_port),
    .step_done         (fabric_step_done),
    .step_skipped      (fabric_step_skipped),
    .stopped           (fabric_stopped),
    .clk               (fclk),
    .isolated          (fabric_memory_isolated),
    .stop              (fabric_stop),
    .trace_stop        (fabric_trace_stop),
    .port_step_request (port_step_request[11:8]),
    .port_step_done    (port_step_done[11:8]),
    .port_step_skipped (port_step_skipped[11:8]),
    .port_stopped      (port_stopped[11:8])
  );

  // events into mclk
  logic [8*C-1:0] cluster_match;
  logic [4*C-1:0] fabric_match;

  event_fifo #(
    .WIDTH (8 * C),
    .DEPTH (7)
  ) u_cluster_events (
    .write_clk      (cclk),
    .write_isolated (cluster_memory_isolated),
    .write_clear    (cluster_memory_clear),
    .write_match    (port_event_match[7:0]),
    .read_clk       (mclk),
    .read_isolated  (memory_cluster_isolated),
    .read_clear     (memory_cluster_clear),
    .read_match     (cluster_match)
  );

  event_fifo #(
    .WIDTH (4 * C),
    .DEPTH (6)
  ) u_fabric_events (
    .write_clk      (fclk),
    .write_isolated (fabric_memory_isolated),
    .write_clear    (fabric_memory_clear),
    .write_match    (port_event_match[11:8]),
    .read_clk       (mclk),
    .read_isolated  (memory_fabric_isolated),
    .read_clear     (memory_fabric_clear),
    .read_match     (fabric_match)
  );

  event_core #(
    .COMPARATORS (C)
  ) u_event_core (
    .clk                  (mclk),
    .reset                (memory_reset_registered),
    .scan_en              (scan_en),
    .reg_req              (memory_block_req[5]),
    .reg_write            (memory_reg_write),
    .reg_addr             (memory_reg_addr),
    .reg_wdata            (memory_reg_wdata),
    .reg_ack              (memory_block_ack[5]),
    .reg_rdata            (memory_block_rdata[5]),
    .reg_error            (memory_block_error[5]),
    .cluster_match        (cluster_match),
    .fabric_match         (fabric_match),
    .memory_match         (port_event_match[15:12]),
    .cluster_isolated     (memory_cluster_isolated),
    .fabric_isolated      (memory_fabric_isolated),
    .stop_cmd             (stop_cmd),
    .trace_stop_cmd       (trace_stop_cmd),
    .cluster_step_request (cluster_step_request),
    .cluster_step_port    (cluster_step_port),
    .cluster_step_done    (cluster_step_done),
    .cluster_step_skipped (cluster_step_skipped),
    .cluster_stopped      (cluster_stopped),
    .fabric_step_request  (fabric_step_request),
    .fabric_step_port     (fabric_step_port),
    .fabric_step_done     (fabric_step_done),
    .fabric_step_skipped  (fabric_step_skipped),
    .fabric_stopped       (fabric_stopped),
    .memory_step_request  (port_step_request[15:12]),
    .memory_step_done     (port_step_done[15:12]),
    .memory_step_skipped  (port_step_skipped[15:12]),
    .memory_stopped       (port_stopped[15:12])
  );

  // compressors
  logic [3:0]       compressor_valid;
  logic [3:0][63:0] compressor_record;
  logic [2:0]       compressor_ready;
  logic [3:0]       compressor_reg_req;
  logic [3:0]       compressor_reg_ack;
  logic [3:0][31:0] compressor_reg_rdata;
  logic [3:0]       compressor_reg_error;

  assign compressor_reg_req = {memory_block_req[4], fabric_block_req[4], cluster_block_req[9:8]};
  assign cluster_block_ack[9:8] = compressor_reg_ack[1:0];
  assign cluster_block_rdata[9:8] = compressor_reg_rdata[1:0];
  assign cluster_block_error[9:8] = compressor_reg_error[1:0];
  assign fabric_block_ack[4] = compressor_reg_ack[2];
  assign fabric_block_rdata[4] = compressor_reg_rdata[2];
  assign fabric_block_error[4] = compressor_reg_error[2];
  assign memory_block_ack[4] = compressor_reg_ack[3];
  assign memory_block_rdata[4] = compressor_reg_rdata[3];
  assign memory_block_error[4] = compressor_reg_error[3];

  for (genvar c = 0; c < 4; c++) begin : g_compressor
    logic        clock;
    logic        reset;
    logic        stop;
    logic        trace_stop;
    logic        ready;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;

    if (c < 2) begin : g_cluster
      assign clock = cclk;
      assign reset = cluster_reset;
      assign stop = cluster_stop;
      assign trace_stop = cluster_trace_stop;
      assign ready = compressor_ready[c];
      assign reg_write = cluster_reg_write;
      assign reg_addr = cluster_reg_addr;
      assign reg_wdata = cluster_reg_wdata;
    end else if (c == 2) begin : g_fabric
      assign clock = fclk;
      assign reset = fabric_reset;
      assign stop = fabric_stop;
      assign trace_stop = fabric_trace_stop;
      assign ready = compressor_ready[c];
      assign reg_write = fabric_reg_write;
      assign reg_addr = fabric_reg_addr;
      assign reg_wdata = fabric_reg_wdata;
    end else begin : g_memory
      assign clock = mclk;
      assign reset = memory_reset;
      assign stop = stop_cmd;
      assign trace_stop = trace_stop_cmd;
      assign ready = 1'b1;
      assign reg_write = memory_reg_write;
      assign reg_addr = memory_reg_addr;
      assign reg_wdata = memory_reg_wdata;
    end

    trace_compressor #(
      .COMPRESSOR  (c),
      .COMPARATORS (C)
    ) u_compressor (
      .clock            (clock),
      .reset            (reset),
      .scan_en          (scan_en),
      .record_valid     (port_record_valid[4*c+3:4*c]),
      .record_match     (port_record_match[4*c+3:4*c]),
      .record_field     (port_record_field[4*c+3:4*c]),
      .stopped          (port_stopped[4*c+3:4*c]),
      .stop             (stop),
      .trace_stop       (trace_stop),
      .record_out_valid (compressor_valid[c]),
      .record_out       (compressor_record[c]),
      .record_out_ready (ready),
      .reg_req          (compressor_reg_req[c]),
      .reg_write        (reg_write),
      .reg_addr         (reg_addr),
      .reg_wdata        (reg_wdata),
      .reg_ack          (compressor_reg_ack[c]),
      .reg_rdata        (compressor_reg_rdata[c]),
      .reg_error        (compressor_reg_error[c])
    );
  end

  // record FIFOs into mclk
  logic [3:0]       source_valid;
  logic [3:0][63:0] source_record;
  logic [2:0][6:0]  source_dropped;

  for (genvar s = 0; s < 3; s++) begin : g_record_fifo
    logic write_clock;
    logic write_isolated;
    logic write_clear;
    logic read_isolated;
    logic read_clear;

    if (s < 2) begin : g_cluster
      assign write_clock = cclk;
      assign write_isolated = cluster_memory_isolated;
      assign write_clear = cluster_memory_clear;
      assign read_isolated = memory_cluster_isolated;
      assign read_clear = memory_cluster_clear;
    end else begin : g_fabric
      assign write_clock = fclk;
      assign write_isolated = fabric_memory_isolated;
      assign write_clear = fabric_memory_clear;
      assign read_isolated = memory_fabric_isolated;
      assign read_clear = memory_fabric_clear;
    end

    record_fifo u_fifo (
      .write_clock    (write_clock),
      .write_isolated (write_isolated),
      .write_clear    (write_clear),
      .write_valid    (compressor_valid[s]),
      .write_record   (compressor_record[s]),
      .write_ready    (compressor_ready[s]),
      .read_clock     (mclk),
      .read_reset     (memory_reset),
      .read_isolated  (read_isolated),
      .read_clear     (read_clear),
      .read_valid     (source_valid[s]),
      .read_record    (source_record[s]),
      .read_dropped   (source_dropped[s]),
      .scan_en        (scan_en)
    );
  end

  assign source_valid[3] = compressor_valid[3];
  assign source_record[3] = compressor_record[3];

  // merge and trace banks
  trace_merge u_trace_merge (
    .clock            (mclk),
    .reset            (memory_reset),
    .scan_en          (scan_en),
    .source_valid     (source_valid),
    .source_record    (source_record),
    .source_dropped   (source_dropped),
    .cluster_isolated (memory_cluster_isolated),
    .fabric_isolated  (memory_fabric_isolated),
    .stop_cmd         (stop_cmd),
    .trace_stop_cmd   (trace_stop_cmd),
    .reg_req          (memory_block_req[6]),
    .reg_write        (memory_reg_write),
    .reg_addr         (memory_reg_addr),
    .reg_wdata        (memory_reg_wdata),
    .reg_ack          (memory_block_ack[6]),
    .reg_rdata        (memory_block_rdata[6]),
    .reg_error        (memory_block_error[6])
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
