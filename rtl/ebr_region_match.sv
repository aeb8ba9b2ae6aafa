module ebr_region_match
  import ebr_pkg::*;
(
  input  logic [9:0]                   phi,
  input  logic signed [9:0]            eta,
  input  logic [REGIONS-1:0][9:0]      eta_lo,
  input  logic [REGIONS-1:0][9:0]      eta_hi,
  input  logic [REGIONS-1:0][9:0]      phi_lo,
  input  logic [REGIONS-1:0][9:0]      phi_hi,
  input  logic [REGIONS-1:0]           phi_wrap,
  output logic [REGIONS-1:0]           match
);

  logic [REGIONS-1:0] eta_inside;
  logic [REGIONS-1:0] phi_above_lo;
  logic [REGIONS-1:0] phi_below_hi;
  logic [REGIONS-1:0] phi_inside;

  // eta signed, phi unsigned and wrapping through zero when lo > hi
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      eta_inside[r] = ($signed(eta_lo[r]) <= eta) && (eta <= $signed(eta_hi[r]));
      phi_above_lo[r] = phi >= phi_lo[r];
      phi_below_hi[r] = phi <= phi_hi[r];
      phi_inside[r] = phi_wrap[r] ? (phi_above_lo[r] | phi_below_hi[r]) : (phi_above_lo[r] & phi_below_hi[r]);
      match[r] = eta_inside[r] & phi_inside[r];
    end
  end

endmodule
