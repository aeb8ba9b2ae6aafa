module ebr_partition (
  input  logic         clk_core,
  input  logic         rst_n,

  // broadcast
  input  logic [383:0] brd_data,
  input  logic [11:0]  brd_region,
  input  logic         brd_event,

  // register bus
  input  logic [4:0]   reg_addr,
  input  logic         reg_read,
  input  logic         reg_snapshot,
  output logic [15:0]  reg_rdata,

  // lanes
  output logic [191:0] lane_data,
  output logic [2:0]   lane_valid,
  output logic         lane_start,
  output logic         lane_select,

  // test
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
