module ebr_arbiter_patch (
  input  logic       rst_n,
  input  logic [1:0] head_valid,
  input  logic [1:0] head_draining,
  input  logic       grant_0,
  input  logic [1:0] three_quarter_n,
  input  logic       rr_next_n,
  input  logic       owed_n,
  output logic       favoured_n,
  output logic       rr_next_d,
  output logic       owed_d
);

  logic [1:0] valid;
  logic [1:0] draining;
  logic [1:0] fill_n;
  logic       owed;
  logic       held_n;
  logic       kept_n;
  logic       both_heads;
  logic       same_kind;
  logic       drain_decides;
  logic       fill_decides;
  logic       enable;

  // Favoured feeds the frozen grant gates in place of rr_next. The occupancy
  // flops behind it stand in the fifos and come late, so it is built by hand
  // from their inverted outputs, which pass at most two inverting gates. The
  // grant gates read rr_next inverted, so favoured leaves inverted too.
  INVx1_ASAP7_75t_L u_owed (.A(owed_n), .Y(owed));
  OAI21x1_ASAP7_75t_L u_held (.A1(owed), .A2(three_quarter_n[1]), .B(rr_next_n), .Y(held_n));
  AOI21x1_ASAP7_75t_L u_kept (.A1(three_quarter_n[1]), .A2(owed_n), .B(rr_next_n), .Y(kept_n));
  OAI21x1_ASAP7_75t_L u_favoured (.A1(three_quarter_n[0]), .A2(kept_n), .B(held_n), .Y(favoured_n));

  // The heads and the occupancy flops reach the grant gates too, so the
  // update below reads them through a buffer each, one small load on each net.
  BUFx2_ASAP7_75t_R u_fill_0 (.A(three_quarter_n[0]), .Y(fill_n[0]));
  BUFx2_ASAP7_75t_R u_fill_1 (.A(three_quarter_n[1]), .Y(fill_n[1]));
  BUFx2_ASAP7_75t_R u_valid_0 (.A(head_valid[0]), .Y(valid[0]));
  BUFx2_ASAP7_75t_R u_valid_1 (.A(head_valid[1]), .Y(valid[1]));
  BUFx2_ASAP7_75t_R u_draining_0 (.A(head_draining[0]), .Y(draining[0]));
  BUFx2_ASAP7_75t_R u_draining_1 (.A(head_draining[1]), .Y(draining[1]));

  // owed and rr_next as the revised arbiter updates them
  assign fill_decides = owed_n && (fill_n[0] != fill_n[1]);
  assign both_heads = &valid;
  assign same_kind = both_heads && (draining[0] == draining[1]);
  assign drain_decides = both_heads && (draining[0] != draining[1]);
  assign enable = (valid != 2'b00) && !(!owed_n && drain_decides);

  assign rr_next_d = rst_n && (enable ? grant_0 : !rr_next_n);
  assign owed_d = rst_n && (enable ? (same_kind && fill_decides) : !owed_n);

endmodule
