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

  logic                 reset_n_q;
  logic [383:0]         brd_data_q;
  logic [11:0]          brd_region_q;
  logic                 brd_event_q;
  logic                 parity;
  logic                 push_parity;
  logic [11:0]          fifo_head_valid;
  logic [11:0]          fifo_head_parity;
  logic [11:0]          fifo_head_draining;
  logic [11:0][63:0]    fifo_head_data;
  logic [11:0]          fifo_full_drop;
  logic [5:0][1:0]      bank_pop;
  logic [5:0]           bank_overflow_drop;
  logic [ebr_pkg::PART_COUNTERS-1:0] drop;
  logic [1:0]           read_slot;
  logic [5:0]           read_entry;
  logic [1:0][2:0]      read_valid;
  logic [1:0][2:0][63:0] read_data;

  // pin registers
  always_ff @(posedge clk_core) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n_q) begin
      brd_region_q <= '0;
      brd_event_q <= 1'b0;
    end else begin
      brd_region_q <= brd_region;
      brd_event_q <= brd_event;
    end
  end

  always_ff @(posedge clk_core) begin
    brd_data_q <= brd_data;
  end

  // write parity, objects of the boundary cycle already take the new one
  always_ff @(posedge clk_core) begin
    if (!reset_n_q) begin
      parity <= 1'b0;
    end else if (brd_event_q) begin
      parity <= !parity;
    end
  end

  assign push_parity = parity ^ brd_event_q;

  // sector fifos, index 2s+l
  for (genvar s = 0; s < ebr_pkg::SECTORS; s++) begin : g_sector
    for (genvar l = 0; l < ebr_pkg::LOCAL_REGIONS; l++) begin : g_local
      ebr_sector_fifo u_fifo (
        .clk(clk_core),
        .rst_n(reset_n_q),
        .scan_en(scan_en),
        .push(brd_region_q[2*s+l]),
        .push_parity(push_parity),
        .push_data(brd_data_q[64*s+:64]),
        .full_drop(fifo_full_drop[2*s+l]),
        .pop(bank_pop[2*(s/2)+l][s%2]),
        .head_valid(fifo_head_valid[2*s+l]),
        .head_parity(fifo_head_parity[2*s+l]),
        .head_draining(fifo_head_draining[2*s+l]),
        .head_data(fifo_head_data[2*s+l])
      );
    end
  end

  // banks, index 2k+l, fed by fifos (2k, l) and (2k+1, l)
  for (genvar k = 0; k < ebr_pkg::BANKS_PER_REGION; k++) begin : g_pair
    for (genvar l = 0; l < ebr_pkg::LOCAL_REGIONS; l++) begin : g_local
      ebr_bank u_bank (
        .clk(clk_core),
        .rst_n(reset_n_q),
        .parity(parity),
        .swap(brd_event_q),
        .head_valid({fifo_head_valid[4*k+2+l], fifo_head_valid[4*k+l]}),
        .head_parity({fifo_head_parity[4*k+2+l], fifo_head_parity[4*k+l]}),
        .head_draining({fifo_head_draining[4*k+2+l], fifo_head_draining[4*k+l]}),
        .head_data({fifo_head_data[4*k+2+l], fifo_head_data[4*k+l]}),
        .pop(bank_pop[2*k+l]),
        .overflow_drop(bank_overflow_drop[2*k+l]),
        .read_slot(read_slot[l]),
        .read_entry(read_entry),
        .read_valid(read_valid[l][k]),
        .read_data(read_data[l][k])
      );
    end
  end

  ebr_readout u_readout (
    .clk(clk_core),
    .rst_n(reset_n_q),
    .swap(brd_event_q),
    .read_slot(read_slot),
    .read_entry(read_entry),
    .read_valid(read_valid),
    .read_data(read_data),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .lane_select(lane_select)
  );

  // counter index 2s+l for fifo drops, BANK_COUNTER_BASE+2k+l for bank overflows
  assign drop[ebr_pkg::BANK_COUNTER_BASE-1:0] = fifo_full_drop;
  assign drop[ebr_pkg::BANK_COUNTER_BASE+:6] = bank_overflow_drop;

  ebr_part_regs u_regs (
    .clk(clk_core),
    .rst_n(reset_n_q),
    .drop(drop),
    .reg_addr(reg_addr),
    .reg_read(reg_read),
    .reg_snapshot(reg_snapshot),
    .reg_rdata(reg_rdata)
  );

  // scan chains are stitched in the netlist
  assign scan_out = '0;

endmodule
