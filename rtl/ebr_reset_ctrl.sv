module ebr_reset_ctrl
  import ebr_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_cfg,
  input  logic                  rst_core_n,
  input  logic                  rst_cfg_n,
  output logic                  core_reset_n,
  output logic [PARTITIONS-1:0] partition_reset_n,
  output logic                  cfg_reset_n
);

  logic core_sync_n;
  logic cfg_sync_n;

  // each partition gets its own reset register, so synthesis must not merge these four
  logic                  core_reset_n_q;
  logic [PARTITIONS-1:0] partition_reset_n_q;

  // core domain
  ebr_sync u_core_sync (
    .clk(clk_core),
    .d(rst_core_n),
    .q(core_sync_n)
  );

  always_ff @(posedge clk_core) begin
    core_reset_n_q <= core_sync_n;
    partition_reset_n_q <= {PARTITIONS{core_sync_n}};
  end

  assign core_reset_n = core_reset_n_q;
  assign partition_reset_n = partition_reset_n_q;

  // cfg domain
  ebr_sync u_cfg_sync (
    .clk(clk_cfg),
    .d(rst_cfg_n),
    .q(cfg_sync_n)
  );

  always_ff @(posedge clk_cfg) begin
    cfg_reset_n <= cfg_sync_n;
  end

endmodule
