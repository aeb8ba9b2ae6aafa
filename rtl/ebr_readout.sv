module ebr_readout
  import ebr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   swap,

  // banks, indexed [local region][bank]
  output logic [1:0]             read_slot,
  output logic [5:0]             read_entry,
  input  logic [1:0][2:0]        read_valid,
  input  logic [1:0][2:0][63:0]  read_data,

  // lanes
  output logic [191:0]           lane_data,
  output logic [2:0]             lane_valid,
  output logic                   lane_start,
  output logic                   lane_select
);

  logic [READ_START-2:0] swap_delay;
  logic                  slot_active;
  logic [6:0]            slot_count;
  logic                  slot_start;
  logic [1:0][2:0]       data_valid_q;
  logic                  data_start_q;
  logic                  data_select_q;
  logic [2:0][63:0]      word;
  logic [2:0]            word_valid;
  logic [2:0][63:0]      merged;
  logic [2:0]            merged_valid;
  logic [191:0]          compact_data_q;
  logic [2:0]            compact_valid_q;
  logic                  compact_start_q;
  logic                  compact_select_q;

  // slot sequencer, slot cycle 0 is READ_START cycles after the swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_delay <= '0;
    end else begin
      swap_delay <= {swap_delay[READ_START-3:0], swap};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
    end else if (swap_delay[READ_START-2]) begin
      slot_active <= 1'b1;
    end else if (slot_count == 7'd127) begin
      slot_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (swap_delay[READ_START-2]) begin
      slot_count <= '0;
    end else if (slot_active) begin
      slot_count <= slot_count + 7'd1;
    end
  end

  assign read_slot[0] = slot_active && !slot_count[6];
  assign read_slot[1] = slot_active && slot_count[6];
  assign read_entry = slot_count[5:0];
  assign slot_start = slot_active && slot_count[5:0] == 6'd0;

  // read data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= '0;
      data_start_q <= 1'b0;
      data_select_q <= 1'b0;
    end else begin
      data_valid_q <= read_valid;
      data_start_q <= slot_start;
      data_select_q <= read_slot[1];
    end
  end

  // only one region reads in a cycle, so its words are taken by their valid bits
  for (genvar k = 0; k < BANKS_PER_REGION; k++) begin : g_word
    assign word[k] = (read_data[0][k] & {64{data_valid_q[0][k]}}) | (read_data[1][k] & {64{data_valid_q[1][k]}});
    assign word_valid[k] = data_valid_q[0][k] || data_valid_q[1][k];
  end

  ebr_merge u_merge (
    .word(word),
    .word_valid(word_valid),
    .lane(merged),
    .lane_valid(merged_valid)
  );

  // compaction register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_valid_q <= '0;
      compact_start_q <= 1'b0;
      compact_select_q <= 1'b0;
    end else begin
      compact_valid_q <= merged_valid;
      compact_start_q <= data_start_q;
      compact_select_q <= data_select_q;
    end
  end

  always_ff @(posedge clk) begin
    compact_data_q <= merged;
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_start <= 1'b0;
      lane_select <= 1'b0;
    end else begin
      lane_valid <= compact_valid_q;
      lane_start <= compact_start_q;
      lane_select <= compact_select_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_data <= '0;
    else
      lane_data <= compact_data_q;
  end

endmodule
