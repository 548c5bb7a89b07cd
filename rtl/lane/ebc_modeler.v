module ebc_modeler (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        block_start,
  input  wire        pass_start,
  input  wire [1:0]  pass_kind,
  input  wire [3:0]  pass_plane,
  input  wire        pass_last,
  input  wire        pass_first,
  input  wire [63:0] word_mask,
  input  wire [63:0] coded_tag,
  output wire        pass_done,
  output wire        busy,
  output wire        blocked,

  output wire        state_read,
  output wire [5:0]  state_read_address,
  input  wire [63:0] state_read_data,
  output wire        state_write,
  output wire [5:0]  state_write_address,
  output wire [63:0] state_write_data,

  output wire        tile_read_enable,
  output wire [7:0]  tile_read_address,
  input  wire [63:0] tile_read_data,

  output wire [2:0]  push_count,
  output wire [71:0] push_data,
  input  wire [5:0]  fifo_count
);

  localparam FIFO_DEPTH = 6'd32;

  reg       pass_running;
  reg [1:0] kind;
  reg [3:0] plane;
  reg       last;
  reg       first;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      kind <= 2'd0;
      plane <= 4'd0;
      last <= 1'b0;
      first <= 1'b0;
    end else if (pass_start) begin
      kind <= pass_kind;
      plane <= pass_plane;
      last <= pass_last;
      first <= pass_first;
    end
  end

  // word stream over the words that can hold members
  reg  [63:0] remaining;
  reg         in_flight;
  reg  [5:0]  in_flight_word;

  wire [2:0]  queue_count;
  wire [63:0] to_read = pass_start ? word_mask : remaining;
  wire        stream_active = pass_running & (remaining != 64'd0);
  wire        issue = (to_read != 64'd0) & ({1'b0, queue_count} + {3'd0, in_flight} <= 4'd3);

  reg [5:0] stream_word;
  integer   bit_index;

  always @(*) begin
    stream_word = 6'd0;
    for (bit_index = 63; bit_index >= 0; bit_index = bit_index - 1) begin
      if (to_read[bit_index]) begin
        stream_word = bit_index[5:0];
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      remaining <= 64'd0;
      in_flight <= 1'b0;
      in_flight_word <= 6'd0;
    end else begin
      in_flight <= issue;
      in_flight_word <= stream_word;
      remaining <= issue ? (to_read & ~(64'd1 << stream_word)) : to_read;
    end
  end

  assign state_read = issue;
  assign state_read_address = stream_word;

  // window over the current word
  wire         cur_valid;
  wire [5:0]   cur_word;
  wire         next_valid;
  wire [5:0]   next_word;
  wire [143:0] cur_neighbourhood;
  wire [143:0] next_neighbourhood;
  wire         advance;
  wire         retire;
  wire         processing;
  wire [15:0]  new_state;
  reg  [1:0]   selected_column;
  wire         write_back;

  ebc_window u_window (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .block_start        (block_start),
    .read_valid         (in_flight),
    .read_word          (in_flight_word),
    .read_data          (state_read_data),
    .read_zero          (first),
    .read_coded_valid   (coded_tag[in_flight_word]),
    .queue_count        (queue_count),
    .advance            (advance),
    .retire             (retire),
    .update             (processing),
    .update_column      (selected_column),
    .update_state       (new_state),
    .cur_valid          (cur_valid),
    .cur_word           (cur_word),
    .next_valid         (next_valid),
    .next_word          (next_word),
    .cur_neighbourhood  (cur_neighbourhood),
    .next_neighbourhood (next_neighbourhood),
    .write_back         (write_back),
    .write_back_word    (state_write_address),
    .write_back_data    (state_write_data)
  );

  assign state_write = write_back;

  // process stage: one stripe column of the current word a cycle
  reg        selected;
  reg        bubble;
  reg [4:0]  slot_valid;
  reg [89:0] slot_data;

  wire [2:0] slot_count = {2'b00, slot_valid[0]} + {2'b00, slot_valid[1]} + {2'b00, slot_valid[2]} +
                          {2'b00, slot_valid[3]} + {2'b00, slot_valid[4]};
  // room is registered, so it assumes no pop, four entries in the push register and a full step
  // stage: the column in evaluation must still find room for its five entries
  reg room;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      room <= 1'b1;
    end else begin
      room <= {1'b0, fifo_count} + {4'd0, push_count} + 7'd14 <= {1'b0, FIFO_DEPTH};
    end
  end

  wire       hold = bubble | !room;

  assign processing = selected & !hold;

  // neighbourhood of the selected column, taken when it is selected; a column right of the one in
  // evaluation takes its left neighbour's new state from a register of its own
  reg  [35:0] selected_taken;
  reg  [7:0]  selected_left;
  reg         selected_follows;

  wire [35:0] selected_neighbourhood = {selected_taken[35:20],
                                        selected_follows ? selected_left : selected_taken[19:12],
                                        selected_taken[11:0]};
  wire [4:0]  column_slot_valid;
  wire [84:0] column_slot_data;
  wire [2:0]  new_significant;
  wire [2:0]  refinements;

  ebc_context u_context (
    .pass_kind       (kind),
    .plane           (plane),
    .column_state    (selected_neighbourhood[35:20]),
    .tile_column     (tile_read_data),
    .left_sigma      (selected_neighbourhood[15:12]),
    .left_sign       (selected_neighbourhood[19:16]),
    .right_sigma     (selected_neighbourhood[7:4]),
    .right_sign      (selected_neighbourhood[11:8]),
    .above_sigma     (selected_neighbourhood[2:0]),
    .above_sign      (selected_neighbourhood[3]),
    .new_state       (new_state),
    .slot_valid      (column_slot_valid),
    .slot_data       (column_slot_data),
    .new_significant (new_significant),
    .refinements     (refinements)
  );

  // a run that breaks in row 0 gives five entries, pushed four and one, so the next column waits a cycle
  wire five = &column_slot_valid;

  // members of the columns still to visit
  function [7:0] sigma_sign;
    input [15:0] state;
    begin
      sigma_sign = {state[13], state[9], state[5], state[1], state[12], state[8], state[4], state[0]};
    end
  endfunction

  wire [3:0] cur_static;
  wire [3:0] next_static;

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : members
      ebc_member u_cur (
        .pass_kind     (kind),
        .neighbourhood (cur_neighbourhood[36*column +: 36]),
        .member        (cur_static[column])
      );

      ebc_member u_next (
        .pass_kind     (kind),
        .neighbourhood (next_neighbourhood[36*column +: 36]),
        .member        (next_static[column])
      );
    end
  endgenerate

  // the column right of the processed one sees its new state
  wire [1:0]  right_column = selected_column + 2'd1;
  wire [35:0] right_neighbourhood = cur_neighbourhood[36*right_column +: 36];
  wire [35:0] right_updated = {right_neighbourhood[35:20], sigma_sign(new_state), right_neighbourhood[11:0]};
  wire        right_member;

  ebc_member u_right (
    .pass_kind     (kind),
    .neighbourhood (right_updated),
    .member        (right_member)
  );

  wire [3:0] after_selected = (4'b1110 << selected_column);
  wire [3:0] cur_candidates = selected ? (after_selected & cur_static & ~(4'b0001 << right_column)) |
                                         ((selected_column != 2'd3) & right_member ? (4'b0001 << right_column) : 4'b0000) :
                                         4'b0000;
  wire [3:0] next_candidates = next_static;

  wire       stay = |cur_candidates;
  wire       next_ready = next_valid;
  wire       stream_empty = !stream_active & !in_flight & (queue_count == 3'd0);

  assign advance = !hold & !stay & next_ready;
  assign retire = !hold & !stay & !next_ready & cur_valid & stream_empty;

  function [1:0] first_of;
    input [3:0] candidates;
    begin
      first_of = candidates[0] ? 2'd0 : candidates[1] ? 2'd1 : candidates[2] ? 2'd2 : 2'd3;
    end
  endfunction

  wire       select_next = stay | (advance & |next_candidates);
  wire [1:0] next_column = stay ? first_of(cur_candidates) : first_of(next_candidates);
  wire [5:0] next_column_word = stay ? cur_word : next_word;

  assign tile_read_enable = !hold & select_next;
  assign tile_read_address = {next_column_word, next_column};

  wire [35:0] next_selection = stay ? cur_neighbourhood[36*next_column +: 36] : next_neighbourhood[36*next_column +: 36];

  always @(posedge core_clk) begin
    if (!core_rst_n | pass_start) begin
      selected <= 1'b0;
      selected_column <= 2'd0;
      selected_taken <= 36'd0;
      selected_left <= 8'd0;
      selected_follows <= 1'b0;
      bubble <= 1'b0;
    end else begin
      bubble <= processing & five;
      if (!hold) begin
        selected <= select_next;
        selected_column <= next_column;
        selected_taken <= next_selection;
        selected_left <= sigma_sign(new_state);
        selected_follows <= stay & (next_column == right_column);
      end
    end
  end

  // pass weight, added a cycle late to keep the adder off the column path
  reg [11:0] weight;
  reg [4:0]  weight_step;

  wire [4:0]  column_weight = {1'b0, new_significant, 1'b0} + {2'b00, new_significant} + {2'b00, refinements};
  wire [11:0] pass_weight = weight + {7'd0, weight_step};

  always @(posedge core_clk) begin
    if (!core_rst_n | pass_start) begin
      weight <= 12'd0;
      weight_step <= 5'd0;
    end else begin
      weight <= pass_weight;
      weight_step <= processing ? column_weight : 5'd0;
    end
  end

  // pass end once the last word has left the window
  wire pass_complete = pass_running & !pass_start & stream_empty & !cur_valid & !selected & !bubble & room;

  assign pass_done = pass_complete;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pass_running <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_running <= 1'b1;
      end else if (pass_complete) begin
        pass_running <= 1'b0;
      end
    end
  end

  // step stage: slots of one column, or a pass end
  wire [17:0] pass_end_entry = {1'b1, last, plane, pass_weight};

  integer slot;
  integer position;
  reg [71:0] steps_out;
  reg [2:0]  step_count;

  always @(*) begin
    steps_out = 72'd0;
    step_count = 3'd0;
    for (slot = 0; slot < 5; slot = slot + 1) begin
      if (slot_valid[slot] & (step_count != 3'd4)) begin
        for (position = 0; position < 4; position = position + 1) begin
          if (step_count == position[2:0]) begin
            steps_out[18*position +: 18] = slot_data[18*slot +: 18];
          end
        end
        step_count = step_count + 3'd1;
      end
    end
  end

  // packed entries are registered before the FIFO, to keep the packing off the FIFO's write path
  reg [2:0]  pushed_count;
  reg [71:0] pushed_data;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pushed_count <= 3'd0;
      pushed_data <= 72'd0;
    end else begin
      pushed_count <= step_count;
      pushed_data <= steps_out;
    end
  end

  assign push_count = pushed_count;
  assign push_data = pushed_data;

  integer index;
  reg [89:0] column_slots;

  always @(*) begin
    for (index = 0; index < 5; index = index + 1) begin
      column_slots[18*index +: 18] = {1'b0, column_slot_data[17*index +: 17]};
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= 5'd0;
      slot_data <= 90'd0;
    end else if (processing) begin
      slot_valid <= column_slot_valid;
      slot_data <= column_slots;
    end else if (pass_complete) begin
      slot_valid <= 5'b00001;
      slot_data <= {72'd0, pass_end_entry};
    end else begin
      slot_valid <= (slot_count == 3'd5) ? 5'b10000 : 5'b00000;
    end
  end

  assign busy = pass_running | (slot_valid != 5'd0) | (pushed_count != 3'd0);
  assign blocked = !room;

endmodule
