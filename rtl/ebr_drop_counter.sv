module ebr_drop_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  input  logic        snapshot,
  output logic [15:0] held
);

  logic [15:0] live;

  // an increment in the snapshot cycle starts the new count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      held <= '0;
    end else if (snapshot) begin
      live <= {15'd0, increment};
      held <= live;
    end else if (increment && live != 16'hffff) begin
      live <= live + 16'd1;
    end
  end

endmodule
