module ebr_muon_list
  import ebr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // c3 assignment
  input  logic [LOCAL_REGIONS-1:0] match,
  input  logic                     boundary,
  input  logic                     write_half,
  output logic [LOCAL_REGIONS-1:0] drop,

  // c4 write data, shared by the four lists
  input  logic [63:0]              write_data,

  // readout
  input  logic                     load_first,
  input  logic                     load_second,
  output logic [63:0]              lane_data,
  output logic                     lane_valid
);

  localparam int ENTRIES = 32;

  logic [LOCAL_REGIONS-1:0][4:0]          count;
  logic [LOCAL_REGIONS-1:0][4:0]          count_now;
  logic [LOCAL_REGIONS-1:0]               full;
  logic [LOCAL_REGIONS-1:0]               take;
  logic [4:0]                             pointer;
  logic [4:0]                             pointer_now;
  logic                                   half_now;
  logic                                   write;
  logic [5:0]                             entry_now;
  logic [LOCAL_REGIONS-1:0][2*ENTRIES-1:0] entry_mask;

  logic                                   write_enable_q;
  logic [5:0]                             write_address_q;

  logic [ENTRIES-1:0]                     first_old;
  logic [ENTRIES-1:0]                     second_old;
  logic [ENTRIES-1:0]                     remaining;
  logic [ENTRIES-1:0]                     lowest;
  logic [4:0]                             lowest_index;
  logic                                   read_enable_q;
  logic [5:0]                             read_address_q;
  logic                                   read_valid_q;
  logic [63:0]                            read_data;

  // the boundary muon already goes to the new half, whose counts start from zero
  assign half_now = write_half ^ boundary;
  assign pointer_now = boundary ? 5'd0 : pointer;
  assign entry_now = {half_now, pointer_now};

  always_comb begin
    for (int l = 0; l < LOCAL_REGIONS; l++) begin
      count_now[l] = boundary ? 5'd0 : count[l];
      full[l] = count_now[l] == 5'(MUON_REGION_LIMIT);
      take[l] = match[l] & ~full[l];
      drop[l] = match[l] & full[l];
    end
  end

  assign write = |take;

  // per-region counts and write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pointer <= '0;
    end else begin
      for (int l = 0; l < LOCAL_REGIONS; l++) begin
        count[l] <= count_now[l] + 5'(take[l]);
      end
      pointer <= pointer_now + 5'(write);
    end
  end

  // region mask per entry, new half cleared at the swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_mask <= '0;
    end else begin
      for (int l = 0; l < LOCAL_REGIONS; l++) begin
        for (int e = 0; e < 2 * ENTRIES; e++) begin
          if (take[l] && entry_now == 6'(e)) begin
            entry_mask[l][e] <= 1'b1;
          end else if (boundary && (e >= ENTRIES) == half_now) begin
            entry_mask[l][e] <= 1'b0;
          end
        end
      end
    end
  end

  // c4 write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= entry_now;
  end

  ebr_muon_ram u_ram (
    .clk(clk),
    .write_enable(write_enable_q),
    .write_address(write_address_q),
    .write_data(write_data),
    .read_enable(read_enable_q),
    .read_address(read_address_q),
    .read_data(read_data)
  );

  // entries of the finished half, by region
  assign first_old = write_half ? entry_mask[0][ENTRIES-1:0] : entry_mask[0][2*ENTRIES-1:ENTRIES];
  assign second_old = write_half ? entry_mask[1][ENTRIES-1:0] : entry_mask[1][2*ENTRIES-1:ENTRIES];

  // lowest remaining entry, one a cycle
  assign lowest = remaining & (~remaining + 1'b1);

  always_comb begin
    lowest_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      lowest_index = lowest_index | ({5{lowest[e]}} & 5'(e));
    end
  end

  // a region holds at most 16 entries, so its list is empty well before the next load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (load_first) begin
      remaining <= first_old;
    end else if (load_second) begin
      remaining <= second_old;
    end else begin
      remaining <= remaining & (remaining - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_valid_q <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      read_enable_q <= |remaining;
      read_valid_q <= read_enable_q;
      lane_valid <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= {~write_half, lowest_index};
  end

  // lane register beside the pins, cleared in reset like its valid flag
  always_ff @(posedge clk) begin
    lane_data <= read_data & {64{read_valid_q & rst_n}};
  end

endmodule
