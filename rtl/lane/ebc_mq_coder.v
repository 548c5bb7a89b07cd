module ebc_mq_coder (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        block_start,

  input  wire        step_valid,
  input  wire [17:0] step_data,
  output wire        step_ready,

  output wire        out_valid,
  output wire [2:0]  out_count,
  output wire [31:0] out_bytes,
  output wire        out_end,
  input  wire        out_ready,

  output wire        pass_valid,
  output wire        pass_last,
  output wire [3:0]  pass_plane,
  output wire [11:0] pass_weight,
  output wire [11:0] pass_bytes,
  output wire [11:0] flush_length,

  output wire        active
);

  localparam CONTEXTS = 19;

  integer i;

  // context states
  reg [5:0] context_index [0:CONTEXTS-1];
  reg       context_mps [0:CONTEXTS-1];

  // step held for the loop
  reg        loaded;
  reg        loaded_kind;
  reg        loaded_two;
  reg        loaded_bit1;
  reg        loaded_bit2;
  reg [4:0]  loaded_context1;
  reg [4:0]  loaded_context2;
  reg [16:0] loaded_payload;

  // decoded states read with the step
  reg        held1_mps;
  reg [5:0]  held1_index;
  reg [15:0] held1_qe;
  reg [15:0] held1_qe_shifted;
  reg [3:0]  held1_shift;
  reg [5:0]  held1_next_mps;
  reg [5:0]  held1_next_lps;
  reg        held1_switch;
  reg        held2_mps;
  reg [5:0]  held2_index;
  reg [15:0] held2_qe;
  reg [15:0] held2_qe_shifted;
  reg [3:0]  held2_shift;
  reg [5:0]  held2_next_mps;
  reg [5:0]  held2_next_lps;
  reg        held2_switch;

  // states written by the last step, for a step that reuses its contexts
  reg        written1_mps;
  reg [5:0]  written1_index;
  reg [15:0] written1_qe;
  reg [15:0] written1_qe_shifted;
  reg [3:0]  written1_shift;
  reg [5:0]  written1_next_mps;
  reg [5:0]  written1_next_lps;
  reg        written1_switch;
  reg        written2_mps;
  reg [5:0]  written2_index;
  reg [15:0] written2_qe;
  reg [15:0] written2_qe_shifted;
  reg [3:0]  written2_shift;
  reg [5:0]  written2_next_mps;
  reg [5:0]  written2_next_lps;
  reg        written2_switch;
  reg [4:0]  written1_context;
  reg [4:0]  written2_context;
  reg        pending1;
  reg        pending2;
  reg        forward11;
  reg        forward12;
  reg        forward21;
  reg        forward22;

  reg [15:0] interval;

  wire queue_full;
  wire queue_empty;
  wire fire = loaded & ~queue_full;
  wire fire_decisions = fire & ~loaded_kind;
  wire block_done = fire & loaded_kind & loaded_payload[16];
  wire initialize = block_done | block_start;

  // a block's first step waits one cycle so that it reads the initial contexts
  assign step_ready = ~block_start & (~loaded | (fire & ~block_done));
  wire load = step_valid & step_ready;

  // context read
  wire       step_kind = step_data[17];
  wire       step_two = step_data[16];
  wire [4:0] step_context1 = step_data[15:11];
  wire [4:0] step_context2 = step_data[9:5];

  wire [5:0]  read1_index = context_index[step_context1];
  wire        read1_mps = context_mps[step_context1];
  wire [5:0]  read2_index = context_index[step_context2];
  wire        read2_mps = context_mps[step_context2];
  wire [15:0] read1_qe;
  wire [15:0] read1_qe_shifted;
  wire [3:0]  read1_shift;
  wire [5:0]  read1_next_mps;
  wire [5:0]  read1_next_lps;
  wire        read1_switch;
  wire [15:0] read2_qe;
  wire [15:0] read2_qe_shifted;
  wire [3:0]  read2_shift;
  wire [5:0]  read2_next_mps;
  wire [5:0]  read2_next_lps;
  wire        read2_switch;

  ebc_mq_state_rom u_read1_rom (
    .index      (read1_index),
    .qe         (read1_qe),
    .qe_shifted (read1_qe_shifted),
    .shift      (read1_shift),
    .next_mps   (read1_next_mps),
    .next_lps   (read1_next_lps),
    .switch_mps (read1_switch)
  );

  ebc_mq_state_rom u_read2_rom (
    .index      (read2_index),
    .qe         (read2_qe),
    .qe_shifted (read2_qe_shifted),
    .shift      (read2_shift),
    .next_mps   (read2_next_mps),
    .next_lps   (read2_next_lps),
    .switch_mps (read2_switch)
  );

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end else if (fire) begin
      loaded <= 1'b0;
    end
  end

  // the context array is written a cycle after the step, from the written registers, so a step read in that
  // cycle takes its state from them
  wire bypass11 = pending1 & (step_context1 == written1_context);
  wire bypass12 = pending2 & (step_context1 == written2_context);
  wire bypass21 = pending1 & (step_context2 == written1_context);
  wire bypass22 = pending2 & (step_context2 == written2_context);

  always @(posedge core_clk) begin
    if (load) begin
      loaded_kind <= step_kind;
      loaded_two <= step_two & ~step_kind;
      loaded_bit1 <= step_data[10];
      loaded_bit2 <= step_data[4];
      loaded_context1 <= step_context1;
      loaded_context2 <= step_context2;
      loaded_payload <= step_data[16:0];
      if (bypass11) begin
        held1_mps <= written1_mps;
        held1_index <= written1_index;
        held1_qe <= written1_qe;
        held1_qe_shifted <= written1_qe_shifted;
        held1_shift <= written1_shift;
        held1_next_mps <= written1_next_mps;
        held1_next_lps <= written1_next_lps;
        held1_switch <= written1_switch;
      end else if (bypass12) begin
        held1_mps <= written2_mps;
        held1_index <= written2_index;
        held1_qe <= written2_qe;
        held1_qe_shifted <= written2_qe_shifted;
        held1_shift <= written2_shift;
        held1_next_mps <= written2_next_mps;
        held1_next_lps <= written2_next_lps;
        held1_switch <= written2_switch;
      end else begin
        held1_mps <= read1_mps;
        held1_index <= read1_index;
        held1_qe <= read1_qe;
        held1_qe_shifted <= read1_qe_shifted;
        held1_shift <= read1_shift;
        held1_next_mps <= read1_next_mps;
        held1_next_lps <= read1_next_lps;
        held1_switch <= read1_switch;
      end
      if (bypass21) begin
        held2_mps <= written1_mps;
        held2_index <= written1_index;
        held2_qe <= written1_qe;
        held2_qe_shifted <= written1_qe_shifted;
        held2_shift <= written1_shift;
        held2_next_mps <= written1_next_mps;
        held2_next_lps <= written1_next_lps;
        held2_switch <= written1_switch;
      end else if (bypass22) begin
        held2_mps <= written2_mps;
        held2_index <= written2_index;
        held2_qe <= written2_qe;
        held2_qe_shifted <= written2_qe_shifted;
        held2_shift <= written2_shift;
        held2_next_mps <= written2_next_mps;
        held2_next_lps <= written2_next_lps;
        held2_switch <= written2_switch;
      end else begin
        held2_mps <= read2_mps;
        held2_index <= read2_index;
        held2_qe <= read2_qe;
        held2_qe_shifted <= read2_qe_shifted;
        held2_shift <= read2_shift;
        held2_next_mps <= read2_next_mps;
        held2_next_lps <= read2_next_lps;
        held2_switch <= read2_switch;
      end
    end
  end

  // forwarding, decided when the step is read
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      forward11 <= 1'b0;
      forward12 <= 1'b0;
      forward21 <= 1'b0;
      forward22 <= 1'b0;
    end else if (load) begin
      forward11 <= fire_decisions & (step_context1 == loaded_context1);
      forward12 <= fire_decisions & loaded_two & (step_context1 == loaded_context2);
      forward21 <= fire_decisions & (step_context2 == loaded_context1);
      forward22 <= fire_decisions & loaded_two & (step_context2 == loaded_context2);
    end
  end

  // loop states
  wire        state1_mps = forward11 ? written1_mps : forward12 ? written2_mps : held1_mps;
  wire [5:0]  state1_index = forward11 ? written1_index : forward12 ? written2_index : held1_index;
  wire [15:0] state1_qe = forward11 ? written1_qe : forward12 ? written2_qe : held1_qe;
  wire [15:0] state1_qe_shifted = forward11 ? written1_qe_shifted : forward12 ? written2_qe_shifted : held1_qe_shifted;
  wire [3:0]  state1_shift = forward11 ? written1_shift : forward12 ? written2_shift : held1_shift;
  wire [5:0]  state1_next_mps = forward11 ? written1_next_mps : forward12 ? written2_next_mps : held1_next_mps;
  wire [5:0]  state1_next_lps = forward11 ? written1_next_lps : forward12 ? written2_next_lps : held1_next_lps;
  wire        state1_switch = forward11 ? written1_switch : forward12 ? written2_switch : held1_switch;

  wire        state2_mps = forward21 ? written1_mps : forward22 ? written2_mps : held2_mps;
  wire [5:0]  state2_index = forward21 ? written1_index : forward22 ? written2_index : held2_index;
  wire [15:0] state2_qe = forward21 ? written1_qe : forward22 ? written2_qe : held2_qe;
  wire [15:0] state2_qe_shifted = forward21 ? written1_qe_shifted : forward22 ? written2_qe_shifted : held2_qe_shifted;
  wire [3:0]  state2_shift = forward21 ? written1_shift : forward22 ? written2_shift : held2_shift;
  wire [5:0]  state2_next_mps = forward21 ? written1_next_mps : forward22 ? written2_next_mps : held2_next_mps;
  wire [5:0]  state2_next_lps = forward21 ? written1_next_lps : forward22 ? written2_next_lps : held2_next_lps;
  wire        state2_switch = forward21 ? written1_switch : forward22 ? written2_switch : held2_switch;

  // interval through both decisions
  wire [15:0] interval_next;
  wire        add1;
  wire [3:0]  shift1;
  wire        renormalize1;
  wire        lps1;
  wire        add2;
  wire [3:0]  shift2;
  wire        renormalize2;
  wire        lps2;

  ebc_mq_interval u_interval (
    .interval      (interval),
    .two           (loaded_two),
    .bit1          (loaded_bit1),
    .mps1          (state1_mps),
    .qe1           (state1_qe),
    .qe1_shifted   (state1_qe_shifted),
    .qe1_shift     (state1_shift),
    .bit2          (loaded_bit2),
    .mps2          (state2_mps),
    .qe2           (state2_qe),
    .qe2_shifted   (state2_qe_shifted),
    .qe2_shift     (state2_shift),
    .interval_next (interval_next),
    .add1          (add1),
    .shift1        (shift1),
    .renormalize1  (renormalize1),
    .lps1          (lps1),
    .add2          (add2),
    .shift2        (shift2),
    .renormalize2  (renormalize2),
    .lps2          (lps2)
  );

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      interval <= 16'h8000;
    end else if (initialize) begin
      interval <= 16'h8000;
    end else if (fire_decisions) begin
      interval <= interval_next;
    end
  end

  // next states, looked up beside the loop from the next indices already held
  wire [15:0] mps1_qe;
  wire [15:0] mps1_qe_shifted;
  wire [3:0]  mps1_shift;
  wire [5:0]  mps1_next_mps;
  wire [5:0]  mps1_next_lps;
  wire        mps1_switch;
  wire [15:0] lps1_qe;
  wire [15:0] lps1_qe_shifted;
  wire [3:0]  lps1_shift;
  wire [5:0]  lps1_next_mps;
  wire [5:0]  lps1_next_lps;
  wire        lps1_switch;
  wire [15:0] mps2_qe;
  wire [15:0] mps2_qe_shifted;
  wire [3:0]  mps2_shift;
  wire [5:0]  mps2_next_mps;
  wire [5:0]  mps2_next_lps;
  wire        mps2_switch;
  wire [15:0] lps2_qe;
  wire [15:0] lps2_qe_shifted;
  wire [3:0]  lps2_shift;
  wire [5:0]  lps2_next_mps;
  wire [5:0]  lps2_next_lps;
  wire        lps2_switch;

  ebc_mq_state_rom u_mps1_rom (
    .index      (state1_next_mps),
    .qe         (mps1_qe),
    .qe_shifted (mps1_qe_shifted),
    .shift      (mps1_shift),
    .next_mps   (mps1_next_mps),
    .next_lps   (mps1_next_lps),
    .switch_mps (mps1_switch)
  );

  ebc_mq_state_rom u_lps1_rom (
    .index      (state1_next_lps),
    .qe         (lps1_qe),
    .qe_shifted (lps1_qe_shifted),
    .shift      (lps1_shift),
    .next_mps   (lps1_next_mps),
    .next_lps   (lps1_next_lps),
    .switch_mps (lps1_switch)
  );

  ebc_mq_state_rom u_mps2_rom (
    .index      (state2_next_mps),
    .qe         (mps2_qe),
    .qe_shifted (mps2_qe_shifted),
    .shift      (mps2_shift),
    .next_mps   (mps2_next_mps),
    .next_lps   (mps2_next_lps),
    .switch_mps (mps2_switch)
  );

  ebc_mq_state_rom u_lps2_rom (
    .index      (state2_next_lps),
    .qe         (lps2_qe),
    .qe_shifted (lps2_qe_shifted),
    .shift      (lps2_shift),
    .next_mps   (lps2_next_mps),
    .next_lps   (lps2_next_lps),
    .switch_mps (lps2_switch)
  );

  wire new1_mps = state1_mps ^ (lps1 & state1_switch);
  wire new2_mps = state2_mps ^ (lps2 & state2_switch);

  always @(posedge core_clk) begin
    if (fire_decisions) begin
      written1_context <= loaded_context1;
      written1_mps <= new1_mps;
      if (!renormalize1) begin
        written1_index <= state1_index;
        written1_qe <= state1_qe;
        written1_qe_shifted <= state1_qe_shifted;
        written1_shift <= state1_shift;
        written1_next_mps <= state1_next_mps;
        written1_next_lps <= state1_next_lps;
        written1_switch <= state1_switch;
      end else if (lps1) begin
        written1_index <= state1_next_lps;
        written1_qe <= lps1_qe;
        written1_qe_shifted <= lps1_qe_shifted;
        written1_shift <= lps1_shift;
        written1_next_mps <= lps1_next_mps;
        written1_next_lps <= lps1_next_lps;
        written1_switch <= lps1_switch;
      end else begin
        written1_index <= state1_next_mps;
        written1_qe <= mps1_qe;
        written1_qe_shifted <= mps1_qe_shifted;
        written1_shift <= mps1_shift;
        written1_next_mps <= mps1_next_mps;
        written1_next_lps <= mps1_next_lps;
        written1_switch <= mps1_switch;
      end
    end
  end

  always @(posedge core_clk) begin
    if (fire_decisions && loaded_two) begin
      written2_context <= loaded_context2;
      written2_mps <= new2_mps;
      if (!renormalize2) begin
        written2_index <= state2_index;
        written2_qe <= state2_qe;
        written2_qe_shifted <= state2_qe_shifted;
        written2_shift <= state2_shift;
        written2_next_mps <= state2_next_mps;
        written2_next_lps <= state2_next_lps;
        written2_switch <= state2_switch;
      end else if (lps2) begin
        written2_index <= state2_next_lps;
        written2_qe <= lps2_qe;
        written2_qe_shifted <= lps2_qe_shifted;
        written2_shift <= lps2_shift;
        written2_next_mps <= lps2_next_mps;
        written2_next_lps <= lps2_next_lps;
        written2_switch <= lps2_switch;
      end else begin
        written2_index <= state2_next_mps;
        written2_qe <= mps2_qe;
        written2_qe_shifted <= mps2_qe_shifted;
        written2_shift <= mps2_shift;
        written2_next_mps <= mps2_next_mps;
        written2_next_lps <= mps2_next_lps;
        written2_switch <= mps2_switch;
      end
    end
  end

  // context write back, a cycle late
  always @(posedge core_clk) begin
    if (!core_rst_n || initialize) begin
      pending1 <= 1'b0;
      pending2 <= 1'b0;
    end else begin
      pending1 <= fire_decisions;
      pending2 <= fire_decisions & loaded_two;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n || initialize) begin
      for (i = 0; i < CONTEXTS; i = i + 1) begin
        context_index[i] <= 6'd0;
        context_mps[i] <= 1'b0;
      end
      context_index[0] <= 6'd4;
      context_index[17] <= 6'd3;
      context_index[18] <= 6'd46;
    end else begin
      if (pending1) begin
        context_index[written1_context] <= written1_index;
        context_mps[written1_context] <= written1_mps;
      end
      if (pending2) begin
        context_index[written2_context] <= written2_index;
        context_mps[written2_context] <= written2_mps;
      end
    end
  end

  // operations for the code register
  wire [15:0] add1_qe = add1 ? state1_qe : 16'd0;
  wire [15:0] add2_qe = (loaded_two & add2) ? state2_qe : 16'd0;
  wire [3:0]  last_shift = loaded_two ? shift2 : 4'd0;
  wire [40:0] operation = loaded_kind ? {1'b1, 7'd0, loaded_payload, interval} : {1'b0, add1_qe, shift1, add2_qe, last_shift};
  wire [40:0] operation_head;
  wire        operation_pop;

  ebc_mq_queue #(.WIDTH(41)) u_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .push       (fire),
    .push_data  (operation),
    .pop        (operation_pop),
    .head       (operation_head),
    .empty      (queue_empty),
    .full       (queue_full)
  );

  wire byte_out_active;

  ebc_mq_byte_out u_byte_out (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .op_valid       (~queue_empty),
    .op_data        (operation_head),
    .op_pop         (operation_pop),
    .out_valid      (out_valid),
    .out_count      (out_count),
    .out_bytes      (out_bytes),
    .out_end        (out_end),
    .out_ready      (out_ready),
    .pass_valid     (pass_valid),
    .pass_last      (pass_last),
    .pass_plane     (pass_plane),
    .pass_weight    (pass_weight),
    .pass_bytes     (pass_bytes),
    .flush_length   (flush_length),
    .active         (byte_out_active)
  );

  assign active = loaded | ~queue_empty | byte_out_active;

endmodule
