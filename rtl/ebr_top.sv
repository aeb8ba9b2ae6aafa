module ebr_top (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // sector streams
  input  logic [63:0]  sec0_data,
  input  logic         sec0_valid,
  input  logic         sec0_event,
  input  logic [63:0]  sec1_data,
  input  logic         sec1_valid,
  input  logic         sec1_event,
  input  logic [63:0]  sec2_data,
  input  logic         sec2_valid,
  input  logic         sec2_event,
  input  logic [63:0]  sec3_data,
  input  logic         sec3_valid,
  input  logic         sec3_event,
  input  logic [63:0]  sec4_data,
  input  logic         sec4_valid,
  input  logic         sec4_event,
  input  logic [63:0]  sec5_data,
  input  logic         sec5_valid,
  input  logic         sec5_event,

  // muons
  input  logic [63:0]  mu_data,
  input  logic         mu_valid,
  input  logic         mu_event,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,

  // lanes
  output logic [255:0] lane0_data,
  output logic [3:0]   lane0_valid,
  output logic         lane0_start,
  output logic [2:0]   lane0_region,
  output logic [255:0] lane1_data,
  output logic [3:0]   lane1_valid,
  output logic         lane1_start,
  output logic [2:0]   lane1_region,
  output logic [255:0] lane2_data,
  output logic [3:0]   lane2_valid,
  output logic         lane2_start,
  output logic [2:0]   lane2_region,
  output logic [255:0] lane3_data,
  output logic [3:0]   lane3_valid,
  output logic         lane3_start,
  output logic [2:0]   lane3_region,

  // test
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

endmodule
