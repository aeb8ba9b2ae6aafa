module ebr_region_assign
  import ebr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // c1 input registers
  input  logic [SECTORS-1:0][63:0]          sector_data,
  input  logic [SECTORS-1:0]                sector_valid,
  input  logic [63:0]                       muon_data,
  input  logic                              muon_valid,

  // c2 event decision and bounds
  input  logic                              boundary,
  input  logic                              loaded,
  input  logic [REGIONS-1:0][9:0]           eta_lo,
  input  logic [REGIONS-1:0][9:0]           eta_hi,
  input  logic [REGIONS-1:0][9:0]           phi_lo,
  input  logic [REGIONS-1:0][9:0]           phi_hi,
  input  logic [REGIONS-1:0]                phi_wrap,

  // c3 region masks
  output logic [SECTORS-1:0][63:0]          object_data,
  output logic [SECTORS-1:0][REGIONS-1:0]   object_mask,
  output logic [63:0]                       muon_object,
  output logic [REGIONS-1:0]                muon_mask,
  output logic                              object_boundary,

  // c3 counter increments
  output logic [SECTORS-1:0]                sector_unmatched,
  output logic                              muon_unmatched
);

  localparam int STREAMS = SECTORS + 1;

  logic [STREAMS-1:0][63:0]        stage_data;
  logic [STREAMS-1:0]              stage_valid;
  logic [STREAMS-1:0][REGIONS-1:0] match;
  logic [STREAMS-1:0]              taken;
  logic [STREAMS-1:0]              unmatched;
  logic [STREAMS-1:0]              unmatched_q;

  // c2 delay, muon as the last stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {muon_valid, sector_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= {muon_data, sector_data};
  end

  // compare against the active bounds
  for (genvar i = 0; i < STREAMS; i++) begin : gen_match
    ebr_region_match u_match (
      .phi(stage_data[i][PHI_MSB:PHI_LSB]),
      .eta(stage_data[i][ETA_MSB:ETA_LSB]),
      .eta_lo(eta_lo),
      .eta_hi(eta_hi),
      .phi_lo(phi_lo),
      .phi_hi(phi_hi),
      .phi_wrap(phi_wrap),
      .match(match[i])
    );
  end

  // nothing is taken or counted before the first load
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      taken[i] = stage_valid[i] & loaded;
      unmatched[i] = taken[i] & ~|match[i];
    end
  end

  // c3 mask registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      object_mask <= '0;
      muon_mask <= '0;
      object_boundary <= 1'b0;
      unmatched_q <= '0;
    end else begin
      for (int s = 0; s < SECTORS; s++) begin
        object_mask[s] <= match[s] & {REGIONS{taken[s]}};
      end
      muon_mask <= match[SECTORS] & {REGIONS{taken[SECTORS]}};
      object_boundary <= boundary;
      unmatched_q <= unmatched;
    end
  end

  assign sector_unmatched = unmatched_q[SECTORS-1:0];
  assign muon_unmatched = unmatched_q[SECTORS];

  always_ff @(posedge clk) begin
    object_data <= stage_data[SECTORS-1:0];
    muon_object <= stage_data[SECTORS];
  end

endmodule
