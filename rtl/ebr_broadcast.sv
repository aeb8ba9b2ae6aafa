module ebr_broadcast
  import ebr_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic [SECTORS-1:0][63:0]                    object_data,
  input  logic [SECTORS-1:0][REGIONS-1:0]             object_mask,
  input  logic                                        object_boundary,

  output logic [SECTORS*64-1:0]                       brd_data,
  output logic [PARTITIONS-1:0][SECTORS*LOCAL_REGIONS-1:0] brd_region,
  output logic                                        brd_event
);

  // one launch copy of the data for all partitions
  always_ff @(posedge clk) begin
    brd_data <= object_data;
  end

  // partition p takes global regions 2p and 2p+1 of every sector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brd_region <= '0;
      brd_event <= 1'b0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int s = 0; s < SECTORS; s++) begin
          for (int l = 0; l < LOCAL_REGIONS; l++) begin
            brd_region[p][LOCAL_REGIONS * s + l] <= object_mask[s][LOCAL_REGIONS * p + l];
          end
        end
      end
      brd_event <= object_boundary;
    end
  end

endmodule
