module ebr_merge (
  input  logic [2:0][63:0] word,
  input  logic [2:0]       word_valid,
  output logic [2:0][63:0] lane,
  output logic [2:0]       lane_valid
);

  logic [63:0] word0;
  logic [63:0] word1;
  logic [63:0] word2;
  logic        lane0_from_word1;
  logic        lane0_from_word2;
  logic        lane1_from_word1;
  logic        lane1_from_word2;
  logic        lane2_from_word2;

  // invalid words are forced to zero
  assign word0 = word[0] & {64{word_valid[0]}};
  assign word1 = word[1] & {64{word_valid[1]}};
  assign word2 = word[2] & {64{word_valid[2]}};

  // lane selects, lower banks first
  assign lane0_from_word1 = !word_valid[0] && word_valid[1];
  assign lane0_from_word2 = !word_valid[0] && !word_valid[1];
  assign lane1_from_word1 = word_valid[0] && word_valid[1];
  assign lane1_from_word2 = word_valid[0] ^ word_valid[1];
  assign lane2_from_word2 = word_valid[0] && word_valid[1];

  assign lane[0] = word0 | (word1 & {64{lane0_from_word1}}) | (word2 & {64{lane0_from_word2}});
  assign lane[1] = (word1 & {64{lane1_from_word1}}) | (word2 & {64{lane1_from_word2}});
  assign lane[2] = word2 & {64{lane2_from_word2}};

  assign lane_valid[0] = word_valid != 3'b000;
  assign lane_valid[1] = (word_valid[0] && word_valid[1]) || (word_valid[2] && (word_valid[0] || word_valid[1]));
  assign lane_valid[2] = word_valid == 3'b111;

endmodule
