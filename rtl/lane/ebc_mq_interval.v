module ebc_mq_interval (
  input  wire [15:0] interval,
  input  wire        two,
  input  wire        bit1,
  input  wire        mps1,
  input  wire [15:0] qe1,
  input  wire [15:0] qe1_shifted,
  input  wire [3:0]  qe1_shift,
  input  wire        bit2,
  input  wire        mps2,
  input  wire [15:0] qe2,
  input  wire [15:0] qe2_shifted,
  input  wire [3:0]  qe2_shift,
  output wire [15:0] interval_next,
  output wire        add1,
  output wire [3:0]  shift1,
  output wire        renormalize1,
  output wire        lps1,
  output wire        add2,
  output wire [3:0]  shift2,
  output wire        renormalize2,
  output wire        lps2
);

  // first decision
  wire [15:0] difference1 = interval - qe1;
  wire        below1 = {1'b0, interval} < {qe1, 1'b0};
  wire [15:0] interval1;

  assign lps1 = bit1 != mps1;
  assign lps2 = bit2 != mps2;
  assign renormalize1 = lps1 | ~difference1[15];

  ebc_mq_outcome u_first (
    .difference    (difference1),
    .below         (below1),
    .lps           (lps1),
    .qe_shifted    (qe1_shifted),
    .qe_shift      (qe1_shift),
    .interval_next (interval1),
    .add_qe        (add1),
    .shift         (shift1)
  );

  // the second decision is worked out for each interval the first can leave (the difference unchanged, shifted
  // once or twice, or the first state's renormalized qe), so no subtraction waits for the first decision;
  // three-operand sums are carry-save, and a + b + 1 is written as a - ~b so that it maps to one adder
  wire [17:0] wide = {2'b00, interval};
  wire [17:0] wide_qe1 = {2'b00, qe1};
  wire [17:0] wide_qe2 = {2'b00, qe2};

  wire [17:0] kept_a = wide;
  wire [17:0] kept_b = ~wide_qe1;
  wire [17:0] kept_c = ~wide_qe2;
  wire [17:0] kept_sum = kept_a ^ kept_b ^ kept_c;
  wire [17:0] kept_carry = (kept_a & kept_b) | (kept_a & kept_c) | (kept_b & kept_c);
  wire [17:0] kept = kept_sum - ~{kept_carry[16:0], 1'b1};

  wire [17:0] kept_twice_c = ~{wide_qe2[16:0], 1'b0};
  wire [17:0] kept_twice_sum = kept_a ^ kept_b ^ kept_twice_c;
  wire [17:0] kept_twice_carry = (kept_a & kept_b) | (kept_a & kept_twice_c) | (kept_b & kept_twice_c);
  wire [17:0] kept_twice = kept_twice_sum - ~{kept_twice_carry[16:0], 1'b1};

  wire [17:0] once_a = {wide[16:0], 1'b0};
  wire [17:0] once_b = ~{wide_qe1[16:0], 1'b0};
  wire [17:0] once_sum = once_a ^ once_b ^ kept_c;
  wire [17:0] once_carry = (once_a & once_b) | (once_a & kept_c) | (once_b & kept_c);
  wire [17:0] once = once_sum - ~{once_carry[16:0], 1'b1};

  wire [15:0] twice_a = {interval[13:0], 2'b00};
  wire [15:0] twice_b = ~{qe1[13:0], 2'b00};
  wire [15:0] twice_c = ~qe2;
  wire [15:0] twice_sum = twice_a ^ twice_b ^ twice_c;
  wire [15:0] twice_carry = (twice_a & twice_b) | (twice_a & twice_c) | (twice_b & twice_c);
  wire [15:0] twice = twice_sum - ~{twice_carry[14:0], 1'b1};

  wire [15:0] exchanged = qe1_shifted - qe2;
  wire        exchanged_below = qe1_shifted < {qe2[14:0], 1'b0};

  wire [15:0] interval_kept;
  wire [15:0] interval_once;
  wire [15:0] interval_twice;
  wire [15:0] interval_exchanged;
  wire        add_kept;
  wire        add_once;
  wire        add_twice;
  wire        add_exchanged;
  wire [3:0]  shift_kept;
  wire [3:0]  shift_once;
  wire [3:0]  shift_twice;
  wire [3:0]  shift_exchanged;

  ebc_mq_outcome u_kept (
    .difference    (kept[15:0]),
    .below         (kept_twice[17]),
    .lps           (lps2),
    .qe_shifted    (qe2_shifted),
    .qe_shift      (qe2_shift),
    .interval_next (interval_kept),
    .add_qe        (add_kept),
    .shift         (shift_kept)
  );

  ebc_mq_outcome u_once (
    .difference    (once[15:0]),
    .below         (kept[17]),
    .lps           (lps2),
    .qe_shifted    (qe2_shifted),
    .qe_shift      (qe2_shift),
    .interval_next (interval_once),
    .add_qe        (add_once),
    .shift         (shift_once)
  );

  ebc_mq_outcome u_twice (
    .difference    (twice),
    .below         (once[17]),
    .lps           (lps2),
    .qe_shifted    (qe2_shifted),
    .qe_shift      (qe2_shift),
    .interval_next (interval_twice),
    .add_qe        (add_twice),
    .shift         (shift_twice)
  );

  ebc_mq_outcome u_exchanged (
    .difference    (exchanged),
    .below         (exchanged_below),
    .lps           (lps2),
    .qe_shifted    (qe2_shifted),
    .qe_shift      (qe2_shift),
    .interval_next (interval_exchanged),
    .add_qe        (add_exchanged),
    .shift         (shift_exchanged)
  );

  // pick the second decision by the first one's outcome
  wire choose_kept = ~lps1 & difference1[15];
  wire choose_exchanged = ~choose_kept & (lps1 != below1);
  wire choose_once = ~choose_kept & ~choose_exchanged & difference1[14];

  reg [15:0] interval2;
  reg        add2_chosen;
  reg [3:0]  shift2_chosen;
  reg        difference2_top;

  always @(*) begin
    if (choose_kept) begin
      interval2 = interval_kept;
      add2_chosen = add_kept;
      shift2_chosen = shift_kept;
      difference2_top = kept[15];
    end else if (choose_exchanged) begin
      interval2 = interval_exchanged;
      add2_chosen = add_exchanged;
      shift2_chosen = shift_exchanged;
      difference2_top = exchanged[15];
    end else if (choose_once) begin
      interval2 = interval_once;
      add2_chosen = add_once;
      shift2_chosen = shift_once;
      difference2_top = once[15];
    end else begin
      interval2 = interval_twice;
      add2_chosen = add_twice;
      shift2_chosen = shift_twice;
      difference2_top = twice[15];
    end
  end

  assign interval_next = two ? interval2 : interval1;
  assign add2 = add2_chosen;
  assign shift2 = shift2_chosen;
  assign renormalize2 = lps2 | ~difference2_top;

endmodule
