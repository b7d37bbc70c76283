module ahb_slave #(
  parameter int COMPARATORS = hawea_dbg_pkg::COMPARATORS
) (
  input  logic        clock,
  input  logic        reset,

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

  input  logic        memory_isolated,
  input  logic        cluster_isolated,

  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,

  output logic        fabric_req,
  input  logic        fabric_ack,
  input  logic [31:0] fabric_rdata,
  input  logic        fabric_error,

  output logic        cluster_req,
  input  logic        cluster_ack,
  input  logic [31:0] cluster_rdata,
  input  logic        cluster_error,

  output logic        memory_req,
  input  logic        memory_ack,
  input  logic [31:0] memory_rdata,
  input  logic        memory_error
);

  // address phase
  // These flops have no reset, so that a transfer sampled in the last cycles of
  // reset is kept and served once the reset is released.
  logic        transfer;
  logic [15:0] address;
  logic        write;
  logic [2:0]  size;
  logic [31:0] write_data;
  logic        selected;

  assign selected = ahb_hsel & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));

  always_ff @(posedge clock)
    if (ahb_hready)
      transfer <= selected;

  always_ff @(posedge clock)
    if (ahb_hready & selected) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end

  assign reg_write = write;
  assign reg_addr = address;
  assign reg_wdata = write_data;

  // transfers that wait in reset
  // A transfer that waits through two reset edges comes from a master that
  // ignores frst_n, or is left over from power-up, and ends with ERROR.
  logic reset_wait;
  logic reset_error;
  logic reset_error_end;

  always_ff @(posedge clock)
    if (ahb_hready) begin
      reset_wait <= 1'b0;
      reset_error <= 1'b0;
      reset_error_end <= 1'b0;
    end else begin
      reset_wait <= reset;
      reset_error <= reset & reset_wait;
      reset_error_end <= reset_error;
    end

  // decode
  logic aligned;
  logic global_block;
  logic fabric_block;
  logic cluster_block;
  logic memory_block;
  logic [3:0] block_index;

  assign aligned = (size == 3'd2) && (address[1:0] == 2'b00);
  assign block_index = address[11:8];

  always_comb begin
    global_block = 1'b0;
    fabric_block = 1'b0;
    cluster_block = 1'b0;
    memory_block = 1'b0;
    case (address[15:12])
      4'h0: global_block = 1'b1;
      4'h1: begin
        cluster_block = block_index < 4'd8;
        fabric_block = (block_index >= 4'd8) && (block_index < 4'd12);
        memory_block = block_index >= 4'd12;
      end
      4'h2: begin
        cluster_block = block_index < 4'd2;
        fabric_block = block_index == 4'd2;
        memory_block = block_index == 4'd3;
      end
      4'h3: memory_block = 1'b1;
      4'h4: memory_block = 1'b1;
      default: ;
    endcase
  end

  // release number
  localparam logic [15:0] RELEASE = {hawea_dbg_pkg::RELEASE_MAJOR, hawea_dbg_pkg::RELEASE_MINOR};

  logic [15:0] release_bits;

  for (genvar index = 0; index < 16; index++) begin : g_release
    revision_bit #(
      .VALUE(RELEASE[index])
    ) u_bit (
      .value(release_bits[index])
    );
  end

  // global registers
  logic        global_hit;
  logic [31:0] global_data;

  always_comb begin
    global_hit = 1'b1;
    global_data = '0;
    case (address[11:0])
      12'h000: global_data = hawea_dbg_pkg::HUB_ID;
      12'h004: begin
        global_data[2:0] = 3'(COMPARATORS);
        global_data[15:8] = 8'(hawea_dbg_pkg::SCAN_CHAINS);
        global_data[31:16] = release_bits;
      end
      12'h008: global_data[1:0] = {cluster_isolated, memory_isolated};
      default: global_hit = 1'b0;
    endcase
  end

  // data phase
  logic started;
  logic waiting;
  logic done;
  logic error_first;
  logic error_second;
  logic responding;
  logic start;
  logic local_ok;
  logic refused;
  logic acknowledge;
  logic [31:0] read_data;
  logic read_error;

  assign responding = done | error_first | error_second | reset_error | reset_error_end;
  assign start = transfer & ~started & ~responding & ~reset;
  assign local_ok = aligned & global_block & global_hit;
  assign refused = ~aligned | (global_block & ~global_hit)
                 | ~(global_block | fabric_block | cluster_block | memory_block);

  assign acknowledge = waiting & (fabric_ack | cluster_ack | memory_ack);
  assign read_data = fabric_rdata & {32{fabric_ack}}
                   | cluster_rdata & {32{cluster_ack}}
                   | memory_rdata & {32{memory_ack}};
  assign read_error = fabric_ack & fabric_error
                    | cluster_ack & cluster_error
                    | memory_ack & memory_error;

  always_ff @(posedge clock)
    if (reset) begin
      started <= 1'b0;
      waiting <= 1'b0;
      done <= 1'b0;
      error_first <= 1'b0;
      fabric_req <= 1'b0;
      cluster_req <= 1'b0;
      memory_req <= 1'b0;
    end else begin
      started <= start | (started & ~ahb_hready);
      waiting <= (start & ~refused & ~global_block) | (waiting & ~acknowledge);
      done <= (start & local_ok) | (acknowledge & ~read_error);
      error_first <= (start & refused) | (acknowledge & read_error);
      fabric_req <= start & aligned & fabric_block;
      cluster_req <= start & aligned & cluster_block;
      memory_req <= start & aligned & memory_block;
    end

  // the second error cycle completes even if reset arrives in the first
  always_ff @(posedge clock)
    error_second <= error_first;

  // The bridges read the write data in other clocks, so it loads in the request
  // cycle, whose flops already carry the reset. HWDATA is still valid then,
  // because the response waits for the block.
  always_ff @(posedge clock)
    if (fabric_req | cluster_req | memory_req)
      write_data <= ahb_hwdata;

  always_ff @(posedge clock)
    if (reset)
      ahb_hrdata <= '0;
    else if (start)
      ahb_hrdata <= local_ok ? global_data : '0;
    else if (acknowledge)
      ahb_hrdata <= read_error ? '0 : read_data;

  // response
  assign ahb_hreadyout = ~transfer | done | error_second | reset_error_end;
  assign ahb_hresp = error_first | error_second | (transfer & (reset_error | reset_error_end));

endmodule
