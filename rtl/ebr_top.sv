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

  import ebr_pkg::*;

  logic                                   core_reset_n;
  logic [PARTITIONS-1:0]                  partition_reset_n;
  logic                                   cfg_reset_n;

  logic [SECTORS-1:0][63:0]               sector_data_q;
  logic [SECTORS-1:0]                     sector_valid_q;
  logic [SECTORS-1:0]                     sector_event_q;
  logic [63:0]                            muon_data_q;
  logic                                   muon_valid_q;
  logic                                   muon_event_q;

  logic                                   commit;
  logic                                   load;
  logic                                   boundary;
  logic                                   pending;
  logic                                   loaded;
  logic                                   marker_mismatch;
  logic                                   marker_early;

  logic                                   shadow_write;
  logic [3:0]                             shadow_index;
  logic [9:0]                             shadow_low;
  logic [9:0]                             shadow_high;
  logic [REGIONS-1:0][9:0]                shadow_eta_lo;
  logic [REGIONS-1:0][9:0]                shadow_eta_hi;
  logic [REGIONS-1:0][9:0]                shadow_phi_lo;
  logic [REGIONS-1:0][9:0]                shadow_phi_hi;
  logic [REGIONS-1:0][9:0]                active_eta_lo;
  logic [REGIONS-1:0][9:0]                active_eta_hi;
  logic [REGIONS-1:0][9:0]                active_phi_lo;
  logic [REGIONS-1:0][9:0]                active_phi_hi;
  logic [REGIONS-1:0]                     active_phi_wrap;

  logic [SECTORS-1:0][63:0]               object_data;
  logic [SECTORS-1:0][REGIONS-1:0]        object_mask;
  logic [63:0]                            muon_object;
  logic [REGIONS-1:0]                     muon_mask;
  logic                                   object_boundary;
  logic [SECTORS-1:0]                     sector_unmatched;
  logic                                   muon_unmatched;
  logic [REGIONS-1:0]                     muon_drop;

  logic [SECTORS*64-1:0]                  brd_data;
  logic [PARTITIONS-1:0][SECTORS*LOCAL_REGIONS-1:0] brd_region;
  logic                                   brd_event;

  logic [PARTITIONS-1:0][63:0]            muon_lane_data;
  logic [PARTITIONS-1:0]                  muon_lane_valid;

  logic [TOP_COUNTERS-1:0][15:0]          counter_held;
  logic                                   counter_snapshot;

  logic                                   request;
  logic                                   request_write;
  logic [9:0]                             request_address;
  logic [9:0]                             request_low;
  logic [9:0]                             request_high;
  logic                                   acknowledge;
  logic                                   response_error;
  logic [31:0]                            response_data;
  logic                                   core_ready;

  logic [4:0]                             reg_addr;
  logic                                   reg_read;
  logic                                   reg_snapshot;
  logic [PARTITIONS-1:0][15:0]            reg_rdata;

  logic [PARTITIONS-1:0][191:0]           part_lane_data;
  logic [PARTITIONS-1:0][2:0]             part_lane_valid;
  logic [PARTITIONS-1:0]                  part_lane_start;
  logic [PARTITIONS-1:0]                  part_lane_select;

  // resets
  ebr_reset_ctrl u_reset_ctrl (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .core_reset_n(core_reset_n),
    .partition_reset_n(partition_reset_n),
    .cfg_reset_n(cfg_reset_n)
  );

  // c1 input registers
  ebr_sector_input u_sector_input (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .sector_data({sec5_data, sec4_data, sec3_data, sec2_data, sec1_data, sec0_data}),
    .sector_valid({sec5_valid, sec4_valid, sec3_valid, sec2_valid, sec1_valid, sec0_valid}),
    .sector_event({sec5_event, sec4_event, sec3_event, sec2_event, sec1_event, sec0_event}),
    .muon_data(mu_data),
    .muon_valid(mu_valid),
    .muon_event(mu_event),
    .sector_data_q(sector_data_q),
    .sector_valid_q(sector_valid_q),
    .sector_event_q(sector_event_q),
    .muon_data_q(muon_data_q),
    .muon_valid_q(muon_valid_q),
    .muon_event_q(muon_event_q)
  );

  // c2 event decision
  ebr_event_ctrl u_event_ctrl (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .sector_event(sector_event_q),
    .muon_event(muon_event_q),
    .commit(commit),
    .load(load),
    .boundary(boundary),
    .pending(pending),
    .loaded(loaded),
    .mismatch(marker_mismatch),
    .early(marker_early)
  );

  ebr_bounds u_bounds (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .shadow_write(shadow_write),
    .shadow_index(shadow_index),
    .shadow_low(shadow_low),
    .shadow_high(shadow_high),
    .load(load),
    .shadow_eta_lo(shadow_eta_lo),
    .shadow_eta_hi(shadow_eta_hi),
    .shadow_phi_lo(shadow_phi_lo),
    .shadow_phi_hi(shadow_phi_hi),
    .active_eta_lo(active_eta_lo),
    .active_eta_hi(active_eta_hi),
    .active_phi_lo(active_phi_lo),
    .active_phi_hi(active_phi_hi),
    .active_phi_wrap(active_phi_wrap)
  );

  // c3 region masks
  ebr_region_assign u_region_assign (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .sector_data(sector_data_q),
    .sector_valid(sector_valid_q),
    .muon_data(muon_data_q),
    .muon_valid(muon_valid_q),
    .boundary(boundary),
    .loaded(loaded),
    .eta_lo(active_eta_lo),
    .eta_hi(active_eta_hi),
    .phi_lo(active_phi_lo),
    .phi_hi(active_phi_hi),
    .phi_wrap(active_phi_wrap),
    .object_data(object_data),
    .object_mask(object_mask),
    .muon_object(muon_object),
    .muon_mask(muon_mask),
    .object_boundary(object_boundary),
    .sector_unmatched(sector_unmatched),
    .muon_unmatched(muon_unmatched)
  );

  // c4 broadcast launch
  ebr_broadcast u_broadcast (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .object_data(object_data),
    .object_mask(object_mask),
    .object_boundary(object_boundary),
    .brd_data(brd_data),
    .brd_region(brd_region),
    .brd_event(brd_event)
  );

  // muon lists
  ebr_muon_store u_muon_store (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .muon_object(muon_object),
    .muon_mask(muon_mask),
    .object_boundary(object_boundary),
    .drop(muon_drop),
    .lane_data(muon_lane_data),
    .lane_valid(muon_lane_valid)
  );

  // counters in register map order
  ebr_top_counters u_counters (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .increment({marker_early, marker_mismatch, muon_drop, muon_unmatched, sector_unmatched}),
    .snapshot(counter_snapshot),
    .held(counter_held)
  );

  // register port
  ebr_cfg_port u_cfg_port (
    .clk(clk_cfg),
    .rst_n(cfg_reset_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_low(request_low),
    .request_high(request_high),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data),
    .core_ready(core_ready)
  );

  ebr_reg_block u_reg_block (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_low(request_low),
    .request_high(request_high),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data),
    .core_ready(core_ready),
    .shadow_eta_lo(shadow_eta_lo),
    .shadow_eta_hi(shadow_eta_hi),
    .shadow_phi_lo(shadow_phi_lo),
    .shadow_phi_hi(shadow_phi_hi),
    .pending(pending),
    .loaded(loaded),
    .shadow_write(shadow_write),
    .shadow_index(shadow_index),
    .shadow_low(shadow_low),
    .shadow_high(shadow_high),
    .commit(commit),
    .counter_held(counter_held),
    .counter_snapshot(counter_snapshot),
    .reg_addr(reg_addr),
    .reg_read(reg_read),
    .reg_snapshot(reg_snapshot),
    .reg_rdata(reg_rdata)
  );

  // partition 0
  ebr_partition u_part0 (
    .clk_core(clk_core),
    .rst_n(partition_reset_n[0]),
    .brd_data(brd_data),
    .brd_region(brd_region[0]),
    .brd_event(brd_event),
    .reg_addr(reg_addr),
    .reg_read(reg_read),
    .reg_snapshot(reg_snapshot),
    .reg_rdata(reg_rdata[0]),
    .lane_data(part_lane_data[0]),
    .lane_valid(part_lane_valid[0]),
    .lane_start(part_lane_start[0]),
    .lane_select(part_lane_select[0]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out()
  );

  // partition 1
  ebr_partition u_part1 (
    .clk_core(clk_core),
    .rst_n(partition_reset_n[1]),
    .brd_data(brd_data),
    .brd_region(brd_region[1]),
    .brd_event(brd_event),
    .reg_addr(reg_addr),
    .reg_read(reg_read),
    .reg_snapshot(reg_snapshot),
    .reg_rdata(reg_rdata[1]),
    .lane_data(part_lane_data[1]),
    .lane_valid(part_lane_valid[1]),
    .lane_start(part_lane_start[1]),
    .lane_select(part_lane_select[1]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out()
  );

  // partition 2
  ebr_partition u_part2 (
    .clk_core(clk_core),
    .rst_n(partition_reset_n[2]),
    .brd_data(brd_data),
    .brd_region(brd_region[2]),
    .brd_event(brd_event),
    .reg_addr(reg_addr),
    .reg_read(reg_read),
    .reg_snapshot(reg_snapshot),
    .reg_rdata(reg_rdata[2]),
    .lane_data(part_lane_data[2]),
    .lane_valid(part_lane_valid[2]),
    .lane_start(part_lane_start[2]),
    .lane_select(part_lane_select[2]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out()
  );

  // partition 3
  ebr_partition u_part3 (
    .clk_core(clk_core),
    .rst_n(partition_reset_n[3]),
    .brd_data(brd_data),
    .brd_region(brd_region[3]),
    .brd_event(brd_event),
    .reg_addr(reg_addr),
    .reg_read(reg_read),
    .reg_snapshot(reg_snapshot),
    .reg_rdata(reg_rdata[3]),
    .lane_data(part_lane_data[3]),
    .lane_valid(part_lane_valid[3]),
    .lane_start(part_lane_start[3]),
    .lane_select(part_lane_select[3]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out()
  );

  // lanes
  assign lane0_data = {muon_lane_data[0], part_lane_data[0]};
  assign lane0_valid = {muon_lane_valid[0], part_lane_valid[0]};
  assign lane0_start = part_lane_start[0];
  assign lane0_region = {2'd0, part_lane_select[0]};

  assign lane1_data = {muon_lane_data[1], part_lane_data[1]};
  assign lane1_valid = {muon_lane_valid[1], part_lane_valid[1]};
  assign lane1_start = part_lane_start[1];
  assign lane1_region = {2'd1, part_lane_select[1]};

  assign lane2_data = {muon_lane_data[2], part_lane_data[2]};
  assign lane2_valid = {muon_lane_valid[2], part_lane_valid[2]};
  assign lane2_start = part_lane_start[2];
  assign lane2_region = {2'd2, part_lane_select[2]};

  assign lane3_data = {muon_lane_data[3], part_lane_data[3]};
  assign lane3_valid = {muon_lane_valid[3], part_lane_valid[3]};
  assign lane3_start = part_lane_start[3];
  assign lane3_region = {2'd3, part_lane_select[3]};

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
