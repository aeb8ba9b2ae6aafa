module ebr_sector_input
  import ebr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [SECTORS-1:0][63:0]      sector_data,
  input  logic [SECTORS-1:0]            sector_valid,
  input  logic [SECTORS-1:0]            sector_event,
  input  logic [63:0]                   muon_data,
  input  logic                          muon_valid,
  input  logic                          muon_event,

  output logic [SECTORS-1:0][63:0]      sector_data_q,
  output logic [SECTORS-1:0]            sector_valid_q,
  output logic [SECTORS-1:0]            sector_event_q,
  output logic [63:0]                   muon_data_q,
  output logic                          muon_valid_q,
  output logic                          muon_event_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_valid_q <= '0;
      sector_event_q <= '0;
      muon_valid_q <= 1'b0;
      muon_event_q <= 1'b0;
    end else begin
      sector_valid_q <= sector_valid;
      sector_event_q <= sector_event;
      muon_valid_q <= muon_valid;
      muon_event_q <= muon_event;
    end
  end

  always_ff @(posedge clk) begin
    sector_data_q <= sector_data;
    muon_data_q <= muon_data;
  end

endmodule
