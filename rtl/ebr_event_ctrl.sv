module ebr_event_ctrl
  import ebr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SECTORS-1:0] sector_event,
  input  logic               muon_event,
  input  logic               commit,
  output logic               load,
  output logic               boundary,
  output logic               pending,
  output logic               loaded,
  output logic               mismatch,
  output logic               early
);

  logic       marker;
  logic       accept;
  logic       gap_done;
  logic [7:0] gap_count;

  // marker decision
  assign marker = |sector_event;
  assign accept = marker & gap_done;
  assign early = marker & ~gap_done;
  assign mismatch = ~((&sector_event & muon_event) | (~|sector_event & ~muon_event));
  assign load = accept & pending;

  // registered 150-cycle flag, set after reset so that the first marker is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_done <= 1'b1;
    end else if (accept) begin
      gap_done <= 1'b0;
    end else if (gap_count == 8'(EVENT_MIN_CYCLES - 1)) begin
      gap_done <= 1'b1;
    end
  end

  // cycles since the accepted boundary, used only while gap_done is low
  always_ff @(posedge clk) begin
    if (accept) begin
      gap_count <= 8'd1;
    end else if (!gap_done) begin
      gap_count <= gap_count + 8'd1;
    end
  end

  // commit, load and boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      loaded <= 1'b0;
      boundary <= 1'b0;
    end else begin
      pending <= commit | (pending & ~accept);
      loaded <= loaded | load;
      boundary <= accept;
    end
  end

endmodule
