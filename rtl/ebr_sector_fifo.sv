module ebr_sector_fifo
  import ebr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // push side
  input  logic        push,
  input  logic        push_parity,
  input  logic [63:0] push_data,
  output logic        full_drop,

  // head
  input  logic        pop,
  output logic        head_valid,
  output logic        head_parity,
  output logic        head_draining,
  output logic [63:0] head_data
);

  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  logic [COUNT_BITS-1:0]       occupancy;
  logic [FIFO_DEPTH-1:0]       write_pointer;
  logic [FIFO_DEPTH-1:0]       read_pointer;
  logic [FIFO_DEPTH-1:0]       next_pointer;
  logic                        full;
  logic                        push_accepted;
  logic                        more_than_one;
  logic                        head_kept;
  logic [FIFO_DEPTH-1:0]       entry_load;
  logic [FIFO_DEPTH-1:0][63:0] entry_selected;
  logic [FIFO_DEPTH-1:0]       next_parity_selected;
  logic                        next_parity;

  // a full fifo drops the object even if its head leaves in this cycle
  assign full = occupancy == COUNT_BITS'(FIFO_DEPTH);
  assign push_accepted = push && !full;
  assign full_drop = push && full;

  // pointers and occupancy
  assign next_pointer = {read_pointer[FIFO_DEPTH-2:0], read_pointer[FIFO_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      write_pointer <= FIFO_DEPTH'(1);
      read_pointer <= FIFO_DEPTH'(1);
    end else begin
      occupancy <= occupancy + COUNT_BITS'(push_accepted) - COUNT_BITS'(pop);
      if (push_accepted) begin
        write_pointer <= {write_pointer[FIFO_DEPTH-2:0], write_pointer[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
    end
  end

  assign entry_load = write_pointer & {FIFO_DEPTH{push_accepted}};

  // entries, one clock gate each
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    ebr_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_parity, push_data};
    end

    assign entry_selected[i] = stored[63:0] & {64{read_pointer[i]}};
    assign next_parity_selected[i] = stored[64] && next_pointer[i];
  end

  // head word through the one-hot pointer
  always_comb begin
    head_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head_data = head_data | entry_selected[i];
    end
  end

  // Head valid, parity and draining are registered so that the bank arbiter
  // starts from flops. push_parity is also the write parity of the next cycle,
  // so a head that arrives through an empty fifo is never draining.
  assign more_than_one = occupancy > COUNT_BITS'(1);
  assign head_kept = head_valid && !pop;
  assign next_parity = next_parity_selected != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_draining <= 1'b0;
    end else begin
      head_valid <= head_kept || more_than_one || push_accepted;
      if (head_kept) begin
        head_draining <= head_parity ^ push_parity;
      end else if (more_than_one) begin
        head_draining <= next_parity ^ push_parity;
      end else begin
        head_draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_kept) begin
      head_parity <= more_than_one ? next_parity : push_parity;
    end
  end

endmodule
