module ebr_bank
  import ebr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             parity,
  input  logic             swap,

  // fifo pair
  input  logic [1:0]       head_valid,
  input  logic [1:0]       head_parity,
  input  logic [1:0]       head_draining,
  input  logic [1:0][63:0] head_data,
  output logic [1:0]       pop,
  output logic             overflow_drop,

  // reader
  input  logic             read_slot,
  input  logic [5:0]       read_entry,
  output logic             read_valid,
  output logic [63:0]      read_data
);

  localparam int FILL_BITS = $clog2(HALF_ENTRIES) + 1;

  logic [1:0]                grant;
  logic [1:0][FILL_BITS-1:0] fill_count;
  logic [1:0]                half_full;
  logic [1:0]                head_dropped;
  logic [1:0][6:0]           head_address;
  logic [1:0][1:0]           head_counts;
  logic [1:0]                fill_increment;
  logic                      write_accepted;
  logic                      write_enable_q;
  logic [6:0]                write_address_q;
  logic [63:0]               write_data_q;
  logic                      read_half;
  logic [6:0]                read_address;
  logic                      draining_head;

  ebr_bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_draining(head_draining),
    .grant(grant)
  );

  assign pop = grant;

  // A count never exceeds HALF_ENTRIES (64), so its top bit marks a full half.
  // Everything a head needs is formed from flops before the grant, to keep the
  // grant-pop-fill loop to a few gates after the arbiter.
  assign half_full[0] = fill_count[0][FILL_BITS-1];
  assign half_full[1] = fill_count[1][FILL_BITS-1];

  for (genvar i = 0; i < 2; i++) begin : g_head
    assign head_dropped[i] = head_parity[i] ? half_full[1] : half_full[0];
    assign head_address[i][6] = head_parity[i];
    assign head_address[i][5:0] = head_parity[i] ? fill_count[1][5:0] : fill_count[0][5:0];
    assign head_counts[i][0] = !head_dropped[i] && !head_parity[i];
    assign head_counts[i][1] = !head_dropped[i] && head_parity[i];
  end

  // granted head
  assign overflow_drop = (grant[0] && head_dropped[0]) || (grant[1] && head_dropped[1]);
  assign write_accepted = (grant[0] && !head_dropped[0]) || (grant[1] && !head_dropped[1]);
  assign fill_increment[0] = (grant[0] && head_counts[0][0]) || (grant[1] && head_counts[1][0]);
  assign fill_increment[1] = (grant[0] && head_counts[0][1]) || (grant[1] && head_counts[1][1]);

  // fill count per half, the new half clears at the swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (swap && h[0] != parity) begin
          fill_count[h] <= '0;
        end else if (fill_increment[h]) begin
          fill_count[h] <= fill_count[h] + FILL_BITS'(1);
        end
      end
    end
  end

  // write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_accepted;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= grant[1] ? head_address[1] : head_address[0];
    write_data_q <= grant[1] ? head_data[1] : head_data[0];
  end

  // reader, old half
  assign read_half = !parity;
  assign read_address = {read_half, read_entry};
  assign read_valid = read_slot && ({1'b0, read_entry} < fill_count[read_half]);

  ebr_bank_ram u_ram (
    .clk(clk),
    .write_enable(write_enable_q),
    .write_address(write_address_q),
    .write_data(write_data_q),
    .read_enable(read_valid),
    .read_address(read_address),
    .read_data(read_data)
  );

  // reader and writer ordering
  assign draining_head = head_draining != 2'b00;

`ifndef SYNTHESIS
  // The checks wait for a first reset, because the state before it is unknown
  // and rst_n can be high from the start where it comes from a synchronizer.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // an entry below the slot that is still waiting in a fifo would never be sent
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(read_slot && !read_valid && draining_head))
        else $error("bank reader reached an entry at or beyond the fill count while its half was still filling");
      assert (!(read_valid && write_enable_q && read_address == write_address_q))
        else $error("bank reads the entry written in the same cycle");
      assert (!(write_enable_q && write_address_q[6] == parity && draining_head))
        else $error("draining head waits while its bank writes a new-event entry");
    end
  end
`endif

endmodule
