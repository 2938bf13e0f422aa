// Interrupt presentation controller: notification intake to thread exception lines.
module ipc
  import ipc_pkg::*;
#(
  parameter int NUM_THREADS = 64
) (
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   tck,
  input  logic                   rst_n,
  input  logic                   presetn,
  input  logic                   trst_n,

  // THREAD MANAGEMENT PORT
  input  logic                   tm_req_valid,
  output logic                   tm_req_ready,
  input  logic [63:0]            tm_req_data,
  output logic                   tm_rsp_valid,
  input  logic                   tm_rsp_ready,
  output logic [63:0]            tm_rsp_data,

  // EXCEPTION LINES
  output logic [NUM_THREADS-1:0] exc_hv,
  output logic [NUM_THREADS-1:0] exc_os,
  output logic [NUM_THREADS-1:0] exc_usr,

  // NOTIFICATION PORT
  input  logic                   ntf_valid,
  output logic                   ntf_ready,
  input  logic [63:0]            ntf_data,

  // MEMORY PORT
  output logic                   mem_req_valid,
  input  logic                   mem_req_ready,
  output logic [127:0]           mem_req_data,
  input  logic                   mem_rsp_valid,
  output logic                   mem_rsp_ready,
  input  logic [127:0]           mem_rsp_data,

  // APB
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // TEST ACCESS PORT
  input  logic                   tap_tms,
  input  logic                   tap_tdi,
  output logic                   tap_tdo,

  // SCAN
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out,
  input  logic                   test_mode
);

  // Chains are stitched after placement; the ports stand here so that every view has them.
  assign scan_out = '0;

endmodule
