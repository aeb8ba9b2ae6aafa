module ebr_muon_store
  import ebr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // c3 assignment
  input  logic [63:0]                      muon_object,
  input  logic [REGIONS-1:0]               muon_mask,
  input  logic                             object_boundary,
  output logic [REGIONS-1:0]               drop,

  // muon lanes
  output logic [PARTITIONS-1:0][63:0]      lane_data,
  output logic [PARTITIONS-1:0]            lane_valid
);

  // the boundary is here in c3 and reaches the partition input register in c5, where the banks are
  // read from c5 + READ_START. A list is loaded at the end of c7, picks an entry in c8 and holds its
  // read address in c9, one cycle after the banks because the partition has a compaction stage, so
  // the muon lane register lines up with the partition lane register in c11.
  localparam int FIRST_LOAD = READ_START + 1;
  localparam int SECOND_LOAD = FIRST_LOAD + SLOT_CYCLES;

  logic [63:0] write_data;
  logic        write_half;
  logic [6:0]  readout_count;
  logic        load_first;
  logic        load_second;

  // c4 write data
  always_ff @(posedge clk) begin
    write_data <= muon_object;
  end

  // half in use, swapped with the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
    end else if (object_boundary) begin
      write_half <= ~write_half;
    end
  end

  // readout schedule, counting from the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_count <= '0;
    end else if (object_boundary) begin
      readout_count <= 7'd1;
    end else if (load_second) begin
      readout_count <= '0;
    end else if (readout_count != '0) begin
      readout_count <= readout_count + 7'd1;
    end
  end

  assign load_first = readout_count == 7'(FIRST_LOAD);
  assign load_second = readout_count == 7'(SECOND_LOAD);

  // lists
  ebr_muon_list u_list0 (
    .clk(clk),
    .rst_n(rst_n),
    .match(muon_mask[1:0]),
    .boundary(object_boundary),
    .write_half(write_half),
    .drop(drop[1:0]),
    .write_data(write_data),
    .load_first(load_first),
    .load_second(load_second),
    .lane_data(lane_data[0]),
    .lane_valid(lane_valid[0])
  );

  ebr_muon_list u_list1 (
    .clk(clk),
    .rst_n(rst_n),
    .match(muon_mask[3:2]),
    .boundary(object_boundary),
    .write_half(write_half),
    .drop(drop[3:2]),
    .write_data(write_data),
    .load_first(load_first),
    .load_second(load_second),
    .lane_data(lane_data[1]),
    .lane_valid(lane_valid[1])
  );

  ebr_muon_list u_list2 (
    .clk(clk),
    .rst_n(rst_n),
    .match(muon_mask[5:4]),
    .boundary(object_boundary),
    .write_half(write_half),
    .drop(drop[5:4]),
    .write_data(write_data),
    .load_first(load_first),
    .load_second(load_second),
    .lane_data(lane_data[2]),
    .lane_valid(lane_valid[2])
  );

  ebr_muon_list u_list3 (
    .clk(clk),
    .rst_n(rst_n),
    .match(muon_mask[7:6]),
    .boundary(object_boundary),
    .write_half(write_half),
    .drop(drop[7:6]),
    .write_data(write_data),
    .load_first(load_first),
    .load_second(load_second),
    .lane_data(lane_data[3]),
    .lane_valid(lane_valid[3])
  );

endmodule
