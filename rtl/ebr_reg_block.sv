module ebr_reg_block
  import ebr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // from the clk_cfg side, held stable while request is high
  input  logic                              request,
  input  logic                              request_write,
  input  logic [9:0]                        request_address,
  input  logic [9:0]                        request_low,
  input  logic [9:0]                        request_high,
  output logic                              acknowledge,
  output logic                              response_error,
  output logic [31:0]                       response_data,
  output logic                              core_ready,

  // bounds and commit
  input  logic [REGIONS-1:0][9:0]           shadow_eta_lo,
  input  logic [REGIONS-1:0][9:0]           shadow_eta_hi,
  input  logic [REGIONS-1:0][9:0]           shadow_phi_lo,
  input  logic [REGIONS-1:0][9:0]           shadow_phi_hi,
  input  logic                              pending,
  input  logic                              loaded,
  output logic                              shadow_write,
  output logic [3:0]                        shadow_index,
  output logic [9:0]                        shadow_low,
  output logic [9:0]                        shadow_high,
  output logic                              commit,

  // top counters
  input  logic [TOP_COUNTERS-1:0][15:0]     counter_held,
  output logic                              counter_snapshot,

  // partition register bus
  output logic [4:0]                        reg_addr,
  output logic                              reg_read,
  output logic                              reg_snapshot,
  input  logic [PARTITIONS-1:0][15:0]       reg_rdata
);

  localparam logic [9:0] COMMIT_ADDRESS = 10'h020;
  localparam logic [9:0] SNAPSHOT_ADDRESS = 10'h021;
  localparam logic [4:0] COUNTER_PAGE = 5'b00010;
  localparam logic [2:0] PARTITION_PAGE = 3'b010;

  logic        request_sync;
  logic        request_last;
  logic        start;
  logic        is_bound;
  logic        is_commit;
  logic        is_snapshot;
  logic        is_counter;
  logic        is_partition;
  logic [2:0]  region;
  logic [9:0]  bound_low;
  logic [9:0]  bound_high;
  logic        local_error;
  logic [31:0] local_data;
  logic        local_done;
  logic        partition_read;
  logic [1:0]  partition_select;
  logic [1:0]  read_wait;

  // request crossing
  ebr_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // a request already high when reset ends must be seen low first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_sync;
    end
  end

  assign start = request_sync & ~request_last;

  // address decode
  assign is_bound = request_address[9:4] == 6'd0;
  assign is_commit = request_address == COMMIT_ADDRESS;
  assign is_snapshot = request_address == SNAPSHOT_ADDRESS;
  assign is_counter = request_address[9:5] == COUNTER_PAGE && request_address[4:0] < 5'(TOP_COUNTERS);
  assign is_partition = request_address[9:7] == PARTITION_PAGE;

  // shadow bound read
  assign region = request_address[3:1];
  assign bound_low = request_address[0] ? shadow_phi_lo[region] : shadow_eta_lo[region];
  assign bound_high = request_address[0] ? shadow_phi_hi[region] : shadow_eta_hi[region];

  // answer of the accesses completed in the start cycle
  always_comb begin
    local_error = 1'b0;
    local_data = '0;
    if (request_write) begin
      if (is_bound) begin
        local_error = pending;
      end else if (!is_commit && !is_snapshot) begin
        local_error = 1'b1;
      end
    end else begin
      if (is_bound) begin
        local_data = {6'd0, bound_high, 6'd0, bound_low};
      end else if (is_commit) begin
        local_data = {30'd0, loaded, pending};
      end else if (is_counter) begin
        local_data = {16'd0, counter_held[request_address[4:0]]};
      end else if (!is_snapshot && !is_partition) begin
        local_error = 1'b1;
      end
    end
  end

  // actions
  assign partition_read = start & ~request_write & is_partition;
  assign local_done = start & ~partition_read;
  assign shadow_write = start & request_write & is_bound & ~pending;
  assign shadow_index = request_address[3:0];
  assign shadow_low = request_low;
  assign shadow_high = request_high;
  assign commit = start & request_write & is_commit & request_low[0];

  // the top counters snapshot one cycle after reg_snapshot, in the same cycle as the partitions,
  // which register it at their pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_read <= 1'b0;
      reg_snapshot <= 1'b0;
      counter_snapshot <= 1'b0;
      read_wait <= '0;
    end else begin
      reg_read <= partition_read;
      reg_snapshot <= start & request_write & is_snapshot;
      counter_snapshot <= reg_snapshot;
      read_wait <= {read_wait[0], reg_read};
    end
  end

  always_ff @(posedge clk) begin
    if (partition_read) begin
      reg_addr <= request_address[4:0];
      partition_select <= request_address[6:5];
    end
  end

  // response held while acknowledge is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (local_done || read_wait[1]) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (local_done) begin
      response_error <= local_error;
      response_data <= local_data;
    end else if (read_wait[1]) begin
      response_error <= 1'b0;
      response_data <= {16'd0, reg_rdata[partition_select]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

endmodule
