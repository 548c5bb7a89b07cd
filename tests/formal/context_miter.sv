module context_miter (
  input wire [1:0]  pass_kind,
  input wire [3:0]  plane,
  input wire [15:0] column_state,
  input wire [63:0] tile_column,
  input wire [3:0]  left_sigma,
  input wire [3:0]  left_sign,
  input wire [3:0]  right_sigma,
  input wire [3:0]  right_sign,
  input wire [2:0]  above_sigma,
  input wire        above_sign
);

  wire [15:0] original_state, mutant_state;
  wire [4:0]  original_valid, mutant_valid;
  wire [84:0] original_data, mutant_data;
  wire [2:0]  original_significant, mutant_significant;
  wire [2:0]  original_refinements, mutant_refinements;

  ebc_context original (
    .pass_kind (pass_kind), .plane (plane), .column_state (column_state), .tile_column (tile_column),
    .left_sigma (left_sigma), .left_sign (left_sign), .right_sigma (right_sigma), .right_sign (right_sign),
    .above_sigma (above_sigma), .above_sign (above_sign),
    .new_state (original_state), .slot_valid (original_valid), .slot_data (original_data),
    .new_significant (original_significant), .refinements (original_refinements)
  );

  ebc_context_mutant mutant (
    .pass_kind (pass_kind), .plane (plane), .column_state (column_state), .tile_column (tile_column),
    .left_sigma (left_sigma), .left_sign (left_sign), .right_sigma (right_sigma), .right_sign (right_sign),
    .above_sigma (above_sigma), .above_sign (above_sign),
    .new_state (mutant_state), .slot_valid (mutant_valid), .slot_data (mutant_data),
    .new_significant (mutant_significant), .refinements (mutant_refinements)
  );

  always @(*) begin
`ifndef NO_SIGN_RULE
    // a left neighbour holds a sign only once it is significant, proved in the modeler by modeler_sign
    assume (!left_sign[3] || left_sigma[3]);
`endif
    assert (original_state == mutant_state);
    assert (original_valid == mutant_valid);
    assert (original_data == mutant_data);
    assert (original_significant == mutant_significant);
    assert (original_refinements == mutant_refinements);
  end

endmodule
