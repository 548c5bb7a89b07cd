// one operation of the byte stage against T.800's BYTEOUT, applied once a shift as the reference model does, from
// random states that the coder can reach
module tb_byte_step;

  reg [27:0] code;
  reg [3:0]  count;
  reg [7:0]  byte_value;
  reg [15:0] interval;
  reg        two;
  reg [5:0]  index1;
  reg        bit1;
  reg        mps1;
  reg [5:0]  index2;
  reg        bit2;
  reg        mps2;

  // both decisions of a step, as the coder forms them
  wire [15:0] qe1;
  wire [15:0] qe1_shifted;
  wire [3:0]  qe1_shift;
  wire [15:0] qe2;
  wire [15:0] qe2_shifted;
  wire [3:0]  qe2_shift;
  wire [5:0]  unused1_mps;
  wire [5:0]  unused1_lps;
  wire        unused1_switch;
  wire [5:0]  unused2_mps;
  wire [5:0]  unused2_lps;
  wire        unused2_switch;

  ebc_mq_state_rom u_rom1 (
    .index      (index1),
    .qe         (qe1),
    .qe_shifted (qe1_shifted),
    .shift      (qe1_shift),
    .next_mps   (unused1_mps),
    .next_lps   (unused1_lps),
    .switch_mps (unused1_switch)
  );

  ebc_mq_state_rom u_rom2 (
    .index      (index2),
    .qe         (qe2),
    .qe_shifted (qe2_shifted),
    .shift      (qe2_shift),
    .next_mps   (unused2_mps),
    .next_lps   (unused2_lps),
    .switch_mps (unused2_switch)
  );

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
    .two           (two),
    .bit1          (bit1),
    .mps1          (mps1),
    .qe1           (qe1),
    .qe1_shifted   (qe1_shifted),
    .qe1_shift     (qe1_shift),
    .bit2          (bit2),
    .mps2          (mps2),
    .qe2           (qe2),
    .qe2_shifted   (qe2_shifted),
    .qe2_shift     (qe2_shift),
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

  wire [15:0] q1 = add1 ? qe1 : 16'd0;
  wire [15:0] q2 = (two & add2) ? qe2 : 16'd0;
  wire [3:0]  s1 = shift1;
  wire [3:0]  s2 = two ? shift2 : 4'd0;

  // design under check
  wire [2:0]  byte_outs;
  wire [27:0] code_next;
  wire [3:0]  count_next;
  wire [7:0]  byte_last;
  wire        ff_last;
  wire        fe_last;
  wire [31:0] sent;

  ebc_mq_byte_step u_step (
    .code       (code),
    .count      (count),
    .byte_value (byte_value),
    .byte_ff    (byte_value == 8'hFF),
    .byte_fe    (byte_value == 8'hFE),
    .q1         (q1),
    .s1         (s1),
    .q2         (q2),
    .s2         (s2),
    .shifts     ({1'b0, s1} + {1'b0, s2}),
    .byte_outs  (byte_outs),
    .code_next  (code_next),
    .count_next (count_next),
    .byte_last  (byte_last),
    .ff_last    (ff_last),
    .fe_last    (fe_last),
    .sent       (sent)
  );

  // reference: one shift at a time, with the BYTEOUT procedure of T.800 Annex C
  reg [47:0] c;
  reg [4:0]  ct;
  reg [7:0]  b;
  reg [7:0]  raised;
  reg [3:0]  calls;
  reg [63:0] out;
  reg [3:0]  sent_seven;
  reg [3:0]  carry_seen;
  integer    i;

  always @* begin
    c = {20'd0, code} + {32'd0, q1};
    ct = {1'b0, count};
    b = byte_value;
    calls = 4'd0;
    out = 64'd0;
    sent_seven = 4'd0;
    carry_seen = 4'd0;
    for (i = 0; i < 30; i = i + 1) begin
      if (i == s1) begin
        c = c + {32'd0, q2};
      end
      if (i < s1 + s2) begin
        c = c << 1;
        ct = ct - 5'd1;
        if (ct == 5'd0) begin
          if (calls < 4'd4) begin
            sent_seven[calls[1:0]] = b == 8'hFF || (b == 8'hFE && c >= 48'h8000000);
            carry_seen[calls[1:0]] = c >= 48'h8000000;
          end
          if (b == 8'hFF) begin
            out = out | ({56'd0, b} << (8 * calls));
            b = c[27:20];
            c = c & 48'hFFFFF;
            ct = 5'd7;
          end else if (c >= 48'h8000000) begin
            raised = b + 8'd1;
            out = out | ({56'd0, raised} << (8 * calls));
            if (raised == 8'hFF) begin
              c = c & 48'h7FFFFFF;
              b = c[27:20];
              c = c & 48'hFFFFF;
              ct = 5'd7;
            end else begin
              b = c[26:19];
              c = c & 48'h7FFFF;
              ct = 5'd8;
            end
          end else begin
            out = out | ({56'd0, b} << (8 * calls));
            b = c[26:19];
            c = c & 48'h7FFFF;
            ct = 5'd8;
          end
          calls = calls + 4'd1;
        end
      end
    end
  end

  // reachable states: a renormalized interval, a counter the coder loads, and the bound that nesting keeps: in
  // the frame of the next BYTEOUT the interval ends below 2^27 + 2^24
  wire [47:0] upper = ({20'd0, code} + {32'd0, interval}) << count;
  wire        reachable = (count <= 4'd8 || code < 28'h10000) && upper < 48'h9000000;

  integer trials;
  integer checked = 0;
  integer attempts;
  integer errors = 0;
  integer calls_seen [0:4];
  integer sent_ff [0:3];
  integer carried_in [0:3];
  integer k;
  reg [27:0] ones;

  // a state: ones spread over the code so that 0xFF and 0xFE bytes and carries are common, and contexts near the
  // top of the table so that steps shift far
  task draw;
    begin
      ones = $urandom | $urandom | $urandom;
      case ($urandom % 5)
        0: code = $urandom;
        1: code = ones;
        2: code = ~($urandom & $urandom & $urandom);
        3: code = ones & ~(28'd1 << ($urandom % 28));
        default: code = ~28'd0 ^ ($urandom & 28'h000FFFF);
      endcase
      count = 4'd1 + $urandom % 8;
      if ($urandom % 64 == 0) begin
        count = 4'd12;
      end
      code = code >> ($urandom % 8 + count);
      interval = 16'h8000 | $urandom;
      case ($urandom % 4)
        0: byte_value = 8'hFF;
        1: byte_value = 8'hFE;
        default: byte_value = $urandom;
      endcase
      two = $urandom % 8 != 0;
      case ($urandom % 3)
        0: index1 = 6'd36 + $urandom % 10;
        1: index1 = 6'd43 + $urandom % 3;
        default: index1 = $urandom % 47;
      endcase
      index2 = ($urandom % 2) ? 6'd36 + $urandom % 10 : $urandom % 47;
      mps1 = $urandom;
      mps2 = $urandom;
      bit1 = ($urandom % 4 != 0) ? ~mps1 : mps1;
      bit2 = ($urandom % 4 != 0) ? ~mps2 : mps2;
    end
  endtask

  initial begin
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 1000000;
    end
    for (k = 0; k < 5; k = k + 1) begin
      calls_seen[k] = 0;
    end
    for (k = 0; k < 4; k = k + 1) begin
      sent_ff[k] = 0;
      carried_in[k] = 0;
    end
    attempts = 0;
    while (checked < trials && attempts < 20 * trials) begin
      attempts = attempts + 1;
      draw;
      #1;
      if (reachable) begin
        checked = checked + 1;
        if (calls > 4'd4 || {1'b0, byte_outs} != calls || {20'd0, code_next} != c || {1'b0, count_next} != ct
            || byte_last != b || ff_last != (b == 8'hFF) || fe_last != (b == 8'hFE)
            || (calls > 0 && sent[7:0] != out[7:0]) || (calls > 1 && sent[15:8] != out[15:8])
            || (calls > 2 && sent[23:16] != out[23:16]) || (calls > 3 && sent[31:24] != out[31:24])) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("mismatch: code %07x count %0d byte %02x q1 %04x s1 %0d q2 %04x s2 %0d", code, count, byte_value,
                     q1, s1, q2, s2);
            $display("  calls %0d/%0d code %07x/%07x count %0d/%0d byte %02x/%02x sent %08x/%08x", byte_outs, calls,
                     code_next, c[27:0], count_next, ct, byte_last, b, sent, out[31:0]);
          end
        end
        if (calls <= 4'd4) begin
          calls_seen[calls] = calls_seen[calls] + 1;
        end
        for (k = 0; k < 4; k = k + 1) begin
          if (k < calls && sent_seven[k]) sent_ff[k] = sent_ff[k] + 1;
          if (k < calls && carry_seen[k]) carried_in[k] = carried_in[k] + 1;
        end
      end
    end
    $display("FIGURE steps_checked %0d of %0d drawn", checked, attempts);
    $display("FIGURE byteouts_0_to_4 %0d %0d %0d %0d %0d", calls_seen[0], calls_seen[1], calls_seen[2], calls_seen[3],
             calls_seen[4]);
    $display("FIGURE ff_sent_by_call %0d %0d %0d %0d", sent_ff[0], sent_ff[1], sent_ff[2], sent_ff[3]);
    $display("FIGURE carry_by_call %0d %0d %0d %0d", carried_in[0], carried_in[1], carried_in[2], carried_in[3]);
    if (errors == 0 && checked == trials) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d mismatches in %0d steps", errors, checked);
    end
    $finish;
  end

endmodule
