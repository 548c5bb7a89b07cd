// byte stage against the BYTEOUT and FLUSH procedures of T.800, applied once a shift
module tb_byte_out;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 clk = ~clk;

  // decisions of one step
  reg [15:0] interval;
  reg        two;
  reg [5:0]  index1;
  reg        bit1;
  reg        mps1;
  reg [5:0]  index2;
  reg        bit2;
  reg        mps2;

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
  wire [3:0]  s2 = two ? shift2 : 4'd0;

  // design under check
  reg         op_valid = 1'b0;
  reg  [40:0] op_data = 41'd0;
  wire        op_pop;
  wire        out_valid;
  wire [2:0]  out_count;
  wire [31:0] out_bytes;
  wire        out_end;
  reg         out_ready = 1'b1;
  wire        pass_valid;
  wire        pass_last;
  wire [3:0]  pass_plane;
  wire [11:0] pass_weight;
  wire [11:0] pass_bytes;
  wire [11:0] flush_length;
  wire        active;

  ebc_mq_byte_out u_dut (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .op_valid     (op_valid),
    .op_data      (op_data),
    .op_pop       (op_pop),
    .out_valid    (out_valid),
    .out_count    (out_count),
    .out_bytes    (out_bytes),
    .out_end      (out_end),
    .out_ready    (out_ready),
    .pass_valid   (pass_valid),
    .pass_last    (pass_last),
    .pass_plane   (pass_plane),
    .pass_weight  (pass_weight),
    .pass_bytes   (pass_bytes),
    .flush_length (flush_length),
    .active       (active)
  );

  // reference coder state and the stream it expects
  reg [47:0] c;
  reg [4:0]  ct;
  reg [7:0]  b;
  reg        first_call;
  reg [7:0]  expected [0:4095];
  integer    expected_count;
  integer    i;

  task emit(input [7:0] value);
    begin
      if (!first_call) begin
        expected[expected_count] = value;
        expected_count = expected_count + 1;
      end
      first_call = 1'b0;
    end
  endtask

  task byteout;
    begin
      if (b == 8'hFF) begin
        emit(b);
        b = c[27:20];
        c = c & 48'hFFFFF;
        ct = 5'd7;
      end else if (c >= 48'h8000000) begin
        b = b + 8'd1;
        if (b == 8'hFF) begin
          emit(b);
          c = c & 48'h7FFFFFF;
          b = c[27:20];
          c = c & 48'hFFFFF;
          ct = 5'd7;
        end else begin
          emit(b);
          b = c[26:19];
          c = c & 48'h7FFFF;
          ct = 5'd8;
        end
      end else begin
        emit(b);
        b = c[26:19];
        c = c & 48'h7FFFF;
        ct = 5'd8;
      end
    end
  endtask

  task reference_step(input [15:0] add_first, input [3:0] shifts_first, input [15:0] add_second,
                      input [3:0] shifts_second);
    begin
      c = c + {32'd0, add_first};
      for (i = 0; i <= shifts_first + shifts_second; i = i + 1) begin
        if (i == shifts_first) begin
          c = c + {32'd0, add_second};
        end
        if (i < shifts_first + shifts_second) begin
          c = c << 1;
          ct = ct - 5'd1;
          if (ct == 5'd0) begin
            byteout;
          end
        end
      end
    end
  endtask

  task reference_flush(input [15:0] a);
    reg [47:0] bound;
    begin
      bound = c + {32'd0, a};
      c = c | 48'hFFFF;
      if (c >= bound) begin
        c = c - 48'h8000;
      end
      c = c << ct;
      byteout;
      c = c << ct;
      byteout;
      if (b != 8'hFF) begin
        expected[expected_count] = b;
        expected_count = expected_count + 1;
      end
    end
  endtask

  task reference_start;
    begin
      c = 48'd0;
      ct = 5'd12;
      b = 8'd0;
      first_call = 1'b1;
      expected_count = 0;
    end
  endtask

  // bytes as the ring takes them
  reg [7:0] received [0:4095];
  integer   received_count = 0;
  integer   ends_seen = 0;
  integer   k;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (out_end) begin
        ends_seen <= ends_seen + 1;
      end else begin
        for (k = 0; k < out_count; k = k + 1) begin
          received[received_count + k] = out_bytes[8*k +: 8];
        end
        received_count <= received_count + out_count;
      end
    end
  end

  always @(posedge clk) begin
    out_ready <= ($urandom % 8) != 0;
  end

  // coverage of the two-call path
  integer pairs = 0;
  integer pairs_seven = 0;
  integer pairs_carry = 0;
  integer pairs_ff = 0;
  integer carried_first = 0;
  integer held = 0;

  always @(posedge clk) begin
    if (rst_n && u_dut.step && u_dut.op_run && u_dut.byte_out) begin
      if (u_dut.two) begin
        pairs <= pairs + 1;
        if (u_dut.seven1 | u_dut.seven2) pairs_seven <= pairs_seven + 1;
        if (u_dut.carry2) pairs_carry <= pairs_carry + 1;
        if (u_dut.ff1) pairs_ff <= pairs_ff + 1;
      end
      if (u_dut.carry1) carried_first <= carried_first + 1;
      if (!u_dut.single) held <= held + 1;
    end
  end

  // an operation is offered from a falling edge until the stage pops it
  task send(input [40:0] data);
    begin
      @(negedge clk);
      op_data = data;
      op_valid = 1'b1;
      #1;
      while (!op_pop) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
      #1;
      op_valid = 1'b0;
    end
  endtask

  // A decision of the even state, which makes random bytes, of a context near the top of the table, mostly LPS so
  // that the step shifts far, or of any state
  task draw_decision(output [5:0] index, output bit_value, output mps);
    begin
      mps = $urandom;
      case ($urandom % 3)
        0: begin
          index = 6'd46;
          bit_value = $urandom;
        end
        1: begin
          index = 6'd36 + $urandom % 11;
          bit_value = (($urandom % 4) != 0) ? ~mps : mps;
        end
        default: begin
          index = $urandom % 47;
          bit_value = $urandom;
        end
      endcase
    end
  endtask

  task draw;
    begin
      two = ($urandom % 8) != 0;
      draw_decision(index1, bit1, mps1);
      draw_decision(index2, bit2, mps2);
    end
  endtask

  // One step from a random state that the coder can reach, set into the stage's registers: ones spread over the
  // code so that 0xFF and 0xFE bytes and carries are common. A state is reachable when the interval, in the frame
  // of the next BYTEOUT, ends below 2^27 + 2^24.
  reg [27:0] ones;
  reg [27:0] start_code;
  reg [3:0]  start_count;
  reg [7:0]  start_byte;
  reg [47:0] upper;
  integer    states = 0;
  integer    state_errors = 0;

  task check_state;
    begin
      ones = $urandom | $urandom | $urandom;
      case ($urandom % 5)
        0: start_code = $urandom;
        1: start_code = ones;
        2: start_code = ~($urandom & $urandom & $urandom);
        3: start_code = ones & ~(28'd1 << ($urandom % 28));
        default: start_code = ~28'd0 ^ ($urandom & 28'h000FFFF);
      endcase
      start_count = 4'd1 + $urandom % 8;
      if (($urandom % 64) == 0) begin
        start_count = 4'd12;
      end
      start_code = start_code >> ($urandom % 8 + start_count);
      interval = 16'h8000 | $urandom;
      case ($urandom % 4)
        0: start_byte = 8'hFF;
        1: start_byte = 8'hFE;
        default: start_byte = $urandom;
      endcase
      draw;
      #1;
      upper = ({20'd0, start_code} + {32'd0, interval}) << start_count;
      if ((start_count <= 4'd8 || start_code < 28'h10000) && upper < 48'h9000000) begin
        states = states + 1;
        c = {20'd0, start_code};
        ct = {1'b0, start_count};
        b = start_byte;
        first_call = 1'b0;
        expected_count = 0;
        reference_step(q1, shift1, q2, s2);

        @(negedge clk);
        u_dut.code = start_code;
        u_dut.count = start_count;
        u_dut.byte_value = start_byte;
        u_dut.byte_ff = start_byte == 8'hFF;
        u_dut.byte_fe = start_byte == 8'hFE;
        u_dut.started = 1'b1;
        u_dut.byteouts = 12'd0;
        received_count = 0;
        send({1'b0, q1, shift1, q2, s2});
        while (u_dut.work_valid || u_dut.out_valid) begin
          @(posedge clk);
          #1;
        end
        if (received_count != expected_count || u_dut.code != c[27:0] || {1'b0, u_dut.count} != ct
            || u_dut.byte_value != b) begin
          state_errors = state_errors + 1;
          if (state_errors <= 10) begin
            $display("mismatch: code %07x count %0d byte %02x q1 %04x s1 %0d q2 %04x s2 %0d", start_code, start_count,
                     start_byte, q1, shift1, q2, s2);
            $display("  bytes %0d/%0d code %07x/%07x count %0d/%0d byte %02x/%02x", received_count, expected_count,
                     u_dut.code, c[27:0], u_dut.count, ct, u_dut.byte_value, b);
          end
        end else begin
          for (k = 0; k < expected_count; k = k + 1) begin
            if (received[k] != expected[k]) begin
              state_errors = state_errors + 1;
              if (state_errors <= 10) begin
                $display("mismatch: code %07x count %0d byte %02x q1 %04x s1 %0d q2 %04x s2 %0d, byte %0d %02x/%02x",
                         start_code, start_count, start_byte, q1, shift1, q2, s2, k, received[k], expected[k]);
              end
            end
          end
        end
      end
    end
  endtask

  integer blocks;
  integer trials;
  integer block;
  integer step;
  integer steps;
  integer steps_total = 0;
  integer errors = 0;
  integer waited;
  integer longest = 0;

  initial begin
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 200;
    end
    if (!$value$plusargs("states=%d", trials)) begin
      trials = 100000;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (block = 0; block < blocks; block = block + 1) begin
      reference_start;
      interval = 16'h8000;
      steps = 200 + $urandom % 1200;
      for (step = 0; step < steps; step = step + 1) begin
        draw;
        #1;
        reference_step(q1, shift1, q2, s2);
        send({1'b0, q1, shift1, q2, s2});
        interval = interval_next;
        if (($urandom % 300) == 0 && expected_count < 1500) begin
          send({1'b1, 7'd0, 1'b0, 4'd8, 12'd1, interval});
        end
      end
      reference_flush(interval);
      send({1'b1, 7'd0, 1'b1, 4'd0, 12'd1, interval});
      steps_total = steps_total + steps;
      if (expected_count > longest) begin
        longest = expected_count;
      end

      waited = 0;
      while (ends_seen <= block && waited < 1000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      @(posedge clk);
      if (received_count != expected_count) begin
        errors = errors + 1;
        $display("mismatch: block %0d has %0d bytes, %0d expected", block, received_count, expected_count);
      end else begin
        for (k = 0; k < expected_count; k = k + 1) begin
          if (received[k] != expected[k]) begin
            errors = errors + 1;
            if (errors <= 10) begin
              $display("mismatch: block %0d byte %0d is %02x, %02x expected", block, k, received[k], expected[k]);
            end
          end
        end
      end
      received_count = 0;
    end

    // single steps from random reachable states, after the blocks since they leave the stage in any state
    while (states < trials) begin
      check_state;
    end

    $display("FIGURE blocks %0d steps %0d longest %0d bytes", blocks, steps_total, longest);
    $display("FIGURE states %0d mismatches %0d", states, state_errors);
    $display("FIGURE pairs %0d after_ff_or_fe %0d carried_second %0d ff_first %0d carried_first %0d held %0d", pairs,
             pairs_seven, pairs_carry, pairs_ff, carried_first, held);
    if (errors == 0 && state_errors == 0 && ends_seen == blocks) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d mismatches in blocks and %0d in states, %0d block ends of %0d", errors, state_errors,
               ends_seen, blocks);
    end
    $finish;
  end

endmodule
