module ebr_part_regs
  import ebr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [PART_COUNTERS-1:0] drop,

  // register bus pins
  input  logic [4:0]               reg_addr,
  input  logic                     reg_read,
  input  logic                     reg_snapshot,
  output logic [15:0]              reg_rdata
);

  logic [4:0]                     reg_addr_q;
  logic                           reg_read_q;
  logic                           reg_snapshot_q;
  logic [PART_COUNTERS-1:0][15:0] held;
  logic [15:0]                    selected;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_read_q <= 1'b0;
      reg_snapshot_q <= 1'b0;
    end else begin
      reg_read_q <= reg_read;
      reg_snapshot_q <= reg_snapshot;
    end
  end

  always_ff @(posedge clk) begin
    reg_addr_q <= reg_addr;
  end

  // drop counters
  for (genvar i = 0; i < PART_COUNTERS; i++) begin : g_counter
    ebr_drop_counter u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .increment(drop[i]),
      .snapshot(reg_snapshot_q),
      .held(held[i])
    );
  end

  // read data, unused indices read zero
  always_comb begin
    selected = '0;
    for (int i = 0; i < PART_COUNTERS; i++) begin
      if (reg_addr_q == 5'(i)) begin
        selected = held[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_read_q) begin
      reg_rdata <= selected;
    end
  end

endmodule
