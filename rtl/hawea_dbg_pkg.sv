package hawea_dbg_pkg;

  // size
  localparam int COMPARATORS = 3;
  localparam int SCAN_CHAINS = 24;
  localparam int PORTS = 16;

  // record types
  localparam logic [1:0] RECORD_MATCH = 2'd0;
  localparam logic [1:0] RECORD_TIMESTAMP = 2'd1;
  localparam logic [1:0] RECORD_STOP = 2'd2;
  localparam logic [1:0] RECORD_DRAINED = 2'd3;

  // identification register
  localparam logic [31:0] HUB_ID = 32'h4844_4247;

  // CONFIG[31:16], set by the revision cells
  localparam logic [7:0] RELEASE_MAJOR = 8'h02;
  localparam logic [7:0] RELEASE_MINOR = 8'h04;

endpackage
