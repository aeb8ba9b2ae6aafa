module ebr_bounds
  import ebr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         shadow_write,
  input  logic [3:0]                   shadow_index,
  input  logic [9:0]                   shadow_low,
  input  logic [9:0]                   shadow_high,
  input  logic                         load,

  output logic [REGIONS-1:0][9:0]      shadow_eta_lo,
  output logic [REGIONS-1:0][9:0]      shadow_eta_hi,
  output logic [REGIONS-1:0][9:0]      shadow_phi_lo,
  output logic [REGIONS-1:0][9:0]      shadow_phi_hi,

  output logic [REGIONS-1:0][9:0]      active_eta_lo,
  output logic [REGIONS-1:0][9:0]      active_eta_hi,
  output logic [REGIONS-1:0][9:0]      active_phi_lo,
  output logic [REGIONS-1:0][9:0]      active_phi_hi,
  output logic [REGIONS-1:0]           active_phi_wrap
);

  // shadow set, written by the register block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_eta_lo <= '0;
      shadow_eta_hi <= '0;
      shadow_phi_lo <= '0;
      shadow_phi_hi <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        if (shadow_write && shadow_index == 4'(2 * r)) begin
          shadow_eta_lo[r] <= shadow_low;
          shadow_eta_hi[r] <= shadow_high;
        end
        if (shadow_write && shadow_index == 4'(2 * r + 1)) begin
          shadow_phi_lo[r] <= shadow_low;
          shadow_phi_hi[r] <= shadow_high;
        end
      end
    end
  end

  // active set, taken whole at an accepted boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_eta_lo <= '0;
      active_eta_hi <= '0;
      active_phi_lo <= '0;
      active_phi_hi <= '0;
    end else if (load) begin
      active_eta_lo <= shadow_eta_lo;
      active_eta_hi <= shadow_eta_hi;
      active_phi_lo <= shadow_phi_lo;
      active_phi_hi <= shadow_phi_hi;
    end
  end

  // phi window through zero
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      active_phi_wrap[r] = active_phi_lo[r] > active_phi_hi[r];
    end
  end

endmodule
