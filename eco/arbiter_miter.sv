module arbiter_miter #(
  parameter bit UNEVEN = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] head_valid,
  input  logic [1:0] head_draining,
  input  logic [3:0] occupancy,
  output logic [1:0] grant_frozen,
  output logic [1:0] grant_revised
);

  logic [1:0] draining;
  logic [3:0] other_occupancy;

  // the fifos never mark a missing head as draining
  assign draining = head_draining & head_valid;

  // Both fifos hold the same count, so neither is at three quarters alone. UNEVEN
  // holds the second at 8 instead, which must break the proof.
  assign other_occupancy = UNEVEN ? 4'd8 : occupancy;

  frozen_bank_arbiter u_frozen (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_draining(draining),
    .grant(grant_frozen)
  );

  ebr_bank_arbiter u_revised (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_draining(draining),
    .head_occupancy({other_occupancy, occupancy}),
    .grant(grant_revised)
  );

endmodule
