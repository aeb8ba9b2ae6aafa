module ebr_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] head_valid,
  input  logic [1:0] head_draining,
  output logic [1:0] grant
);

  logic [1:0] candidate;
  logic       rr_next;

  // draining heads first, head_draining implies head_valid
  assign candidate = (head_draining != 2'b00) ? head_draining : head_valid;

  // round-robin between heads of the same kind
  assign grant[0] = candidate[0] && (!candidate[1] || !rr_next);
  assign grant[1] = candidate[1] && (!candidate[0] || rr_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_next <= 1'b0;
    end else if (grant[0]) begin
      rr_next <= 1'b1;
    end else if (grant[1]) begin
      rr_next <= 1'b0;
    end
  end

endmodule
