module ebc_context (
  input  wire [1:0]  pass_kind,
  input  wire [3:0]  plane,
  input  wire [15:0] column_state,
  input  wire [63:0] tile_column,
  input  wire [3:0]  left_sigma,
  input  wire [3:0]  left_sign,
  input  wire [3:0]  right_sigma,
  input  wire [3:0]  right_sign,
  input  wire [2:0]  above_sigma,
  input  wire        above_sign,

  output wire [15:0] new_state,
  output wire [4:0]  slot_valid,
  output wire [84:0] slot_data,
  output wire [2:0]  new_significant,
  output wire [2:0]  refinements
);

  localparam SIGNIFICANCE = 2'd0;
  localparam REFINEMENT = 2'd1;
  localparam CLEANUP = 2'd2;

  localparam CONTEXT_RL = 5'd17;
  localparam CONTEXT_UNI = 5'd18;

  wire significance = pass_kind == SIGNIFICANCE;
  wire refinement = pass_kind == REFINEMENT;
  wire cleanup = pass_kind == CLEANUP;

  // state and magnitude bits of the column
  wire [3:0] sigma;
  wire [3:0] sign_state;
  wire [3:0] coded;
  wire [3:0] refined;
  wire [3:0] bit_value;
  wire [3:0] tile_sign;

  genvar row;
  generate
    for (row = 0; row < 4; row = row + 1) begin : unpack
      wire [14:0] magnitude = tile_column[16*row+14:16*row];
      assign sigma[row] = column_state[4*row];
      assign sign_state[row] = column_state[4*row+1];
      assign coded[row] = column_state[4*row+2];
      assign refined[row] = column_state[4*row+3];
      assign bit_value[row] = magnitude[plane];
      assign tile_sign[row] = tile_column[16*row+15];
    end
  endgenerate

  // run mode and the first one of the run
  wire run_mode = cleanup & (&(~sigma & ~coded)) & ~|left_sigma & ~|right_sigma & ~|above_sigma;
  wire run_break = run_mode & |bit_value;
  wire [1:0] first_one = bit_value[0] ? 2'd0 : bit_value[1] ? 2'd1 : bit_value[2] ? 2'd2 : 2'd3;

  // causal chain down the column
  wire [3:0] new_sigma;
  wire [3:0] new_sign;
  wire [3:0] member;
  wire [3:0] by_run;
  wire [3:0] up_sigma;
  wire [3:0] up_sign;

  assign up_sigma[0] = above_sigma[1];
  assign up_sign[0] = above_sign;

  wire [3:0] zero_context [0:3];
  wire [3:0] sign_context [0:3];
  wire [3:0] sign_xor;
  wire [3:0] any_neighbour;

  generate
    for (row = 0; row < 4; row = row + 1) begin : chain
      wire up = up_sigma[row];
      wire down = (row == 3) ? 1'b0 : sigma[(row == 3) ? 3 : row + 1];
      wire down_sign = (row == 3) ? 1'b0 : sign_state[(row == 3) ? 3 : row + 1];
      wire up_left = (row == 0) ? above_sigma[0] : left_sigma[(row == 0) ? 0 : row - 1];
      wire up_right = (row == 0) ? above_sigma[2] : right_sigma[(row == 0) ? 0 : row - 1];
      wire down_left = (row == 3) ? 1'b0 : left_sigma[(row == 3) ? 3 : row + 1];
      wire down_right = (row == 3) ? 1'b0 : right_sigma[(row == 3) ? 3 : row + 1];

      wire [1:0] horizontal = {1'b0, left_sigma[row]} + {1'b0, right_sigma[row]};
      wire [1:0] vertical = {1'b0, up} + {1'b0, down};
      wire [2:0] diagonal = {2'b00, up_left} + {2'b00, up_right} + {2'b00, down_left} + {2'b00, down_right};

      // zero coding labels of the LL and LH bands
      assign zero_context[row] =
        (horizontal == 2'd2) ? 4'd8 :
        (horizontal == 2'd1) ? ((vertical != 2'd0) ? 4'd7 : (diagonal != 3'd0) ? 4'd6 : 4'd5) :
        (vertical == 2'd2) ? 4'd4 :
        (vertical == 2'd1) ? 4'd3 :
        (diagonal >= 3'd2) ? 4'd2 :
        (diagonal == 3'd1) ? 4'd1 : 4'd0;

      assign any_neighbour[row] = (horizontal != 2'd0) | (vertical != 2'd0) | (diagonal != 3'd0);

      // sign coding
      wire left_positive = left_sigma[row] & !left_sign[row];
      wire left_negative = left_sigma[row] & left_sign[row];
      wire right_positive = right_sigma[row] & !right_sign[row];
      wire right_negative = right_sigma[row] & right_sign[row];
      wire up_positive = up & !up_sign[row];
      wire up_negative = up & up_sign[row];
      wire down_positive = down & !down_sign;
      wire down_negative = down & down_sign;

      wire horizontal_plus = (left_positive | right_positive) & !(left_negative | right_negative) |
                             (left_positive & right_positive);
      wire horizontal_minus = (left_negative | right_negative) & !(left_positive | right_positive) |
                              (left_negative & right_negative);
      wire vertical_plus = (up_positive | down_positive) & !(up_negative | down_negative) |
                           (up_positive & down_positive);
      wire vertical_minus = (up_negative | down_negative) & !(up_positive | down_positive) |
                            (up_negative & down_negative);

      assign sign_context[row] =
        (horizontal_plus | horizontal_minus) ?
          ((vertical_plus | vertical_minus) ? ((horizontal_plus ^ vertical_minus) ? 4'd13 : 4'd11) : 4'd12) :
          ((vertical_plus | vertical_minus) ? 4'd10 : 4'd9);
      assign sign_xor[row] = horizontal_minus | (!horizontal_plus & vertical_minus);

      // membership
      wire run_row = run_break & (first_one == row);
      wire run_skip = run_mode & (!run_break | (first_one > row));
      assign by_run[row] = run_row;
      assign member[row] =
        significance ? (!sigma[row] & (zero_context[row] != 4'd0)) :
        refinement ? (sigma[row] & !coded[row]) :
        cleanup & !sigma[row] & !coded[row] & !run_skip;

      wire becomes = !sigma[row] & member[row] & (bit_value[row] | run_row);
      assign new_sigma[row] = sigma[row] | becomes;
      assign new_sign[row] = becomes ? tile_sign[row] : sign_state[row];
      if (row < 3) begin : pass_down
        assign up_sigma[row+1] = new_sigma[row];
        assign up_sign[row+1] = new_sign[row];
      end
    end
  endgenerate

  // new state
  wire [3:0] new_coded = coded | (significance ? member : 4'b0000);
  wire [3:0] new_refined = refined | (refinement ? member : 4'b0000);

  assign new_state = {new_refined[3], new_coded[3], new_sign[3], new_sigma[3],
                      new_refined[2], new_coded[2], new_sign[2], new_sigma[2],
                      new_refined[1], new_coded[1], new_sign[1], new_sigma[1],
                      new_refined[0], new_coded[0], new_sign[0], new_sigma[0]};

  // steps: slot 0 holds the run-length decision, slots 1 to 4 the rows
  wire [16:0] slot [0:4];
  wire [3:0]  row_valid;

  assign slot[0] = run_break ? {1'b1, CONTEXT_RL, 1'b1, CONTEXT_UNI, first_one[1], 4'd0} :
                               {1'b0, CONTEXT_RL, 1'b0, 5'd0, 1'b0, 4'd0};

  generate
    for (row = 0; row < 4; row = row + 1) begin : steps
      wire sign_bit = tile_sign[row] ^ sign_xor[row];
      wire [4:0] refine_context = refined[row] ? 5'd16 : any_neighbour[row] ? 5'd15 : 5'd14;
      assign row_valid[row] = member[row];
      assign slot[row+1] =
        refinement ? {1'b0, refine_context, bit_value[row], 5'd0, 1'b0, 4'd0} :
        by_run[row] ? {1'b1, CONTEXT_UNI, first_one[0], 1'b0, sign_context[row], sign_bit, 4'd0} :
        bit_value[row] ? {1'b1, 1'b0, zero_context[row], 1'b1, 1'b0, sign_context[row], sign_bit, 4'd0} :
                         {1'b0, 1'b0, zero_context[row], 1'b0, 10'd0};
    end
  endgenerate

  assign slot_valid = {row_valid, run_mode};
  assign slot_data = {slot[4], slot[3], slot[2], slot[1], slot[0]};

  // counts for the pass weight
  wire [3:0] became = new_sigma & ~sigma;
  wire [3:0] refined_now = refinement ? member : 4'b0000;

  assign new_significant = {2'b00, became[0]} + {2'b00, became[1]} + {2'b00, became[2]} + {2'b00, became[3]};
  assign refinements = {2'b00, refined_now[0]} + {2'b00, refined_now[1]} + {2'b00, refined_now[2]} + {2'b00, refined_now[3]};

endmodule
