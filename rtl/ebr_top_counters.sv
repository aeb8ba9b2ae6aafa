module ebr_top_counters
  import ebr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [TOP_COUNTERS-1:0]           increment,
  input  logic                              snapshot,
  output logic [TOP_COUNTERS-1:0][15:0]     held
);

  for (genvar i = 0; i < TOP_COUNTERS; i++) begin : gen_counter
    ebr_drop_counter u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .increment(increment[i]),
      .snapshot(snapshot),
      .held(held[i])
    );
  end

endmodule
