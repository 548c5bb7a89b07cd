module ebc_mq_byte_out (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        op_valid,
  input  wire [40:0] op_data,
  output wire        op_pop,

  output reg         out_valid,
  output reg  [2:0]  out_count,
  output wire [31:0] out_bytes,
  output reg         out_end,
  input  wire        out_ready,

  output reg         pass_valid,
  output reg         pass_last,
  output reg  [3:0]  pass_plane,
  output reg  [11:0] pass_weight,
  output reg  [11:0] pass_bytes,
  output reg  [11:0] flush_length,

  output wire        active
);

  // operation in progress
  reg        work_valid;
  reg        work_kind;
  reg [15:0] work_q1;
  reg [4:0]  work_s1;
  reg [15:0] work_q2;
  reg [3:0]  work_s2;
  reg [4:0]  work_total;

  // code register and pending byte
  reg [27:0] code;
  reg [3:0]  count;
  reg [7:0]  byte_value;
  reg        byte_ff;
  reg        byte_fe;
  reg        started;
  reg [11:0] byteouts;
  reg [11:0] pass_byteouts;
  reg [27:0] bound;
  reg [2:0]  phase;
  reg        discard;

  // the two byte outs of a flush (phases 2 and 3), registered to keep the phase decode off the code register path
  reg        flush_shift;
  reg [15:0] out_pair;

  assign out_bytes = {16'd0, out_pair};

  // a pass end's fields are read from the step registers they load into, which only a held step rewrites
  wire        work_last = work_q1[8];
  wire [3:0]  work_plane = work_q1[7:4];
  wire [11:0] work_weight = {work_q1[3:0], work_s1[3:0], work_q2[15:12]};
  wire [15:0] work_interval = {work_q2[11:0], work_s2};

  wire emit_ready = ~out_valid | out_ready;
  wire step = work_valid & emit_ready;

  // flush at the block end, or where the pass would end past the ring
  wire flush_needed = work_last | (byteouts > 12'd2044);

  wire [15:0] op_q1 = flush_shift ? 16'd0 : work_q1;
  wire [15:0] op_q2 = flush_shift ? 16'd0 : work_q2;
  wire [4:0]  op_s1 = flush_shift ? {1'b0, count} : work_s1;
  wire [3:0]  op_s2 = flush_shift ? 4'd0 : work_s2;
  wire [4:0]  op_total = flush_shift ? {1'b0, count} : work_total;
  wire        op_run = (~work_kind & ~discard) | flush_shift;

  // value after the whole operation
  wire [27:0] whole = (code << op_total) + ({12'd0, op_q1} << op_total) + ({12'd0, op_q2} << op_s2);

  // code register at the first byte out, with five more bits below it
  wire        byte_out = {1'b0, count} <= op_total;
  wire [4:0]  remaining = op_total - {1'b0, count};
  wire [32:0] base = ({code, 5'd0} << count) + ({12'd0, op_q1, 5'd0} << count);

  // the second addend in the same frame, where it comes before the second byte out at the latest
  wire [4:0]  q2_lead = {1'b0, count} + 5'd7 - op_s1;
  wire        q2_first = op_s1 < {1'b0, count};
  wire        q2_by7 = op_s1 < {1'b0, count} + 5'd7;
  wire        q2_by8 = op_s1 < {1'b0, count} + 5'd8;
  wire [34:0] q2_wide = q2_by8 ? ({19'd0, op_q2} << q2_lead) : 35'd0;
  wire [32:0] added = base + q2_wide[34:2];
  wire [32:0] carried = base ^ added;

  // first byte out
  wire [32:0] read1 = q2_first ? added : base;
  wire        carry1 = read1[32];
  wire        seven1 = byte_ff | (carry1 & byte_fe);
  wire [7:0]  emit1 = byte_ff ? byte_value : byte_value + {7'd0, carry1};
  wire [7:0]  held1 = seven1 ? {byte_ff & carry1, read1[31:25]} : read1[31:24];
  wire        ff1 = &held1;
  wire        fe1 = held1 == 8'hFE;

  // second byte out, 7 or 8 shifts later
  wire        q2_second = seven1 ? q2_by7 : q2_by8;
  wire [32:0] read2 = q2_second ? added : base;
  wire        carry2 = ~q2_first & q2_second & (seven1 ? carried[25] : carried[24]);
  wire        seven2 = ff1 | (carry2 & fe1);
  wire [7:0]  emit2 = ff1 ? held1 : held1 + {7'd0, carry2};
  wire [7:0]  read2_byte = seven1 ? read2[24:17] : read2[23:16];
  wire [6:0]  read2_seven = seven1 ? read2[24:18] : read2[23:17];
  wire [7:0]  held2 = seven2 ? {ff1 & carry2, read2_seven} : read2_byte;

  // A third byte out comes 15 or 16 shifts after the first, since the byte after 0xFF is at most 0x8F. An operation
  // ends in this cycle if fewer than 15 shifts follow its first byte out, so the carries stay out of the pop.
  wire        single = remaining < 5'd15;
  wire        reach2 = (remaining > 5'd7) | ((remaining == 5'd7) & seven1);
  wire        two = single & reach2;
  wire [4:0]  next_offset = two ? ((seven1 | seven2) ? 5'd15 : 5'd16) : (seven1 ? 5'd7 : 5'd8);
  wire [7:0]  byte_next = two ? held2 : held1;

  // the second addend can carry across the new byte boundary by at most one, which shows as a change in its lowest bit
  wire [3:0]  count_after = next_offset[3:0] - remaining[3:0];
  wire [4:0]  boundary = 5'd27 - {1'b0, count_after};
  wire        boundary_before = two ? ((seven1 | seven2) ? read2[17] : read2[16]) : (seven1 ? read1[25] : read1[24]);
  wire [27:0] boundary_bit = 28'd1 << boundary;
  wire        boundary_carry = whole[boundary] ^ boundary_before;
  wire [27:0] code_after_byte = (whole & (boundary_bit - 28'd1)) | (boundary_carry ? boundary_bit : 28'd0);
  wire [27:0] code_kept = seven1 ? {8'd0, read1[24:5]} : {9'd0, read1[23:5]};

  // bytes that leave: the first byte out of a block has none before it
  wire [1:0]  byte_outs = two ? 2'd2 : 2'd1;
  wire [1:0]  sent = byte_outs - {1'b0, ~started};
  wire [15:0] sent_bytes = started ? {emit2, emit1} : {8'd0, emit2};

  wire pass_done = (phase == 3'd0 && !flush_needed) || phase == 3'd6;
  wire operation_done = ~byte_out | single;
  wire work_done = step & (discard | (work_kind ? pass_done : operation_done));

  assign op_pop = op_valid & (~work_valid | work_done);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      work_valid <= 1'b0;
    end else if (op_pop) begin
      work_valid <= 1'b1;
    end else if (work_done) begin
      work_valid <= 1'b0;
    end
  end

  // load, or what remains after a byte out that is not the last of the operation
  always @(posedge core_clk) begin
    if (op_pop) begin
      work_kind <= op_data[40];
      work_q1 <= op_data[39:24];
      work_s1 <= {1'b0, op_data[23:20]};
      work_q2 <= op_data[19:4];
      work_s2 <= op_data[3:0];
      work_total <= {1'b0, op_data[23:20]} + {1'b0, op_data[3:0]};
    end else if (step && op_run && byte_out && !single) begin
      work_q1 <= 16'd0;
      work_total <= remaining;
      if (work_s1 >= {1'b0, count}) begin
        work_s1 <= work_s1 - {1'b0, count};
      end else begin
        work_s1 <= remaining;
        work_q2 <= 16'd0;
        work_s2 <= 4'd0;
      end
    end
  end

  // code register
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      code <= 28'd0;
      count <= 4'd12;
      byte_value <= 8'd0;
      byte_ff <= 1'b0;
      byte_fe <= 1'b0;
      started <= 1'b0;
      byteouts <= 12'd0;
      pass_byteouts <= 12'd0;
      bound <= 28'd0;
      phase <= 3'd0;
      discard <= 1'b0;
      flush_shift <= 1'b0;
    end else if (step) begin
      flush_shift <= work_kind & ~discard & ((phase == 3'd1) | (phase == 3'd2));
      if (op_run) begin
        if (!byte_out) begin
          code <= whole[27:0];
          count <= count - op_total[3:0];
        end else begin
          if (single) begin
            code <= code_after_byte;
            count <= count_after;
          end else begin
            code <= code_kept;
            count <= seven1 ? 4'd7 : 4'd8;
          end
          byte_value <= byte_next;
          byte_ff <= &byte_next;
          byte_fe <= byte_next == 8'hFE;
          started <= 1'b1;
          if (byteouts < 12'hFFE) begin
            byteouts <= byteouts + {10'd0, byte_outs};
          end else begin
            byteouts <= 12'hFFF;
          end
        end
      end
      if (work_kind) begin
        if (discard) begin
          discard <= ~work_last;
        end else if (phase == 3'd0) begin
          if (flush_needed) begin
            bound <= code + {12'd0, work_interval};
            code <= code | 28'h000FFFF;
            pass_byteouts <= byteouts;
            phase <= 3'd1;
          end
        end else if (phase == 3'd1) begin
          if (code >= bound) begin
            code <= code - 28'h0008000;
          end
          phase <= 3'd2;
        end else if (phase == 3'd6) begin
          code <= 28'd0;
          count <= 4'd12;
          byte_value <= 8'd0;
          byte_ff <= 1'b0;
          byte_fe <= 1'b0;
          started <= 1'b0;
          byteouts <= 12'd0;
          phase <= 3'd0;
          discard <= ~work_last;
        end else begin
          phase <= phase + 3'd1;
        end
      end
    end
  end

  // bytes to the ring
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_count <= 3'd0;
      out_end <= 1'b0;
      out_pair <= 16'd0;
    end else if (step && op_run && byte_out && sent != 2'd0) begin
      out_valid <= 1'b1;
      out_count <= {1'b0, sent};
      out_end <= 1'b0;
      out_pair <= sent_bytes;
    end else if (step && work_kind && !discard && phase == 3'd4 && !byte_ff) begin
      out_valid <= 1'b1;
      out_count <= 3'd1;
      out_end <= 1'b0;
      out_pair <= {8'd0, byte_value};
    end else if (step && work_kind && !discard && phase == 3'd5) begin
      out_valid <= 1'b1;
      out_count <= 3'd0;
      out_end <= 1'b1;
      out_pair <= 16'd0;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // pass ends to the recorder
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pass_valid <= 1'b0;
      pass_last <= 1'b0;
      pass_plane <= 4'd0;
      pass_weight <= 12'd0;
      pass_bytes <= 12'd0;
      flush_length <= 12'd0;
    end else begin
      pass_valid <= step & work_kind & ~discard & pass_done;
      pass_last <= work_last;
      pass_plane <= work_plane;
      pass_weight <= work_weight;
      pass_bytes <= (phase == 3'd6) ? pass_byteouts : byteouts;
      flush_length <= byteouts - {11'd0, byte_ff};
    end
  end

  assign active = work_valid | out_valid;

endmodule
