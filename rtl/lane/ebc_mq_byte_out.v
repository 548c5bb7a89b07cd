module ebc_mq_byte_out (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        op_valid,
  input  wire [40:0] op_data,
  output wire        op_pop,

  output reg         out_valid,
  output reg  [2:0]  out_count,
  output reg  [31:0] out_bytes,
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
  reg [3:0]  work_s1;
  reg [15:0] work_q2;
  reg [3:0]  work_s2;
  reg [4:0]  work_total;
  reg        work_last;
  reg [3:0]  work_plane;
  reg [11:0] work_weight;
  reg [15:0] work_interval;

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

  wire emit_ready = ~out_valid | out_ready;
  wire step = work_valid & emit_ready;

  // flush at the block end, or where the pass would end past the ring
  wire flush_needed = work_last | (byteouts > 12'd2044);

  wire [15:0] op_q1 = flush_shift ? 16'd0 : work_q1;
  wire [15:0] op_q2 = flush_shift ? 16'd0 : work_q2;
  wire [3:0]  op_s1 = flush_shift ? count : work_s1;
  wire [3:0]  op_s2 = flush_shift ? 4'd0 : work_s2;
  wire [4:0]  op_total = flush_shift ? {1'b0, count} : work_total;
  wire        op_run = (~work_kind & ~discard) | flush_shift;

  // BYTEOUT calls of the operation, all in this cycle
  wire [2:0]  byte_outs;
  wire [27:0] code_next;
  wire [3:0]  count_next;
  wire [7:0]  byte_last;
  wire        ff_last;
  wire        fe_last;
  wire [31:0] emitted;

  ebc_mq_byte_step u_step (
    .code       (code),
    .count      (count),
    .byte_value (byte_value),
    .byte_ff    (byte_ff),
    .byte_fe    (byte_fe),
    .q1         (op_q1),
    .s1         (op_s1),
    .q2         (op_q2),
    .s2         (op_s2),
    .shifts     (op_total),
    .byte_outs  (byte_outs),
    .code_next  (code_next),
    .count_next (count_next),
    .byte_last  (byte_last),
    .ff_last    (ff_last),
    .fe_last    (fe_last),
    .sent       (emitted)
  );

  // bytes sent: the first byte out of a block has nothing before it to send
  wire [2:0]  sent = byte_outs - {2'd0, ~started & (byte_outs != 3'd0)};
  wire [31:0] sent_bytes = started ? emitted : {8'd0, emitted[31:8]};
  wire [12:0] byteouts_sum = {1'b0, byteouts} + {10'd0, byte_outs};

  wire pass_done = (phase == 3'd0 && !flush_needed) || phase == 3'd6;
  wire work_done = step & (discard | ~work_kind | pass_done);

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

  // operation taken from the queue
  always @(posedge core_clk) begin
    if (op_pop) begin
      work_kind <= op_data[40];
      work_q1 <= op_data[39:24];
      work_s1 <= op_data[23:20];
      work_q2 <= op_data[19:4];
      work_s2 <= op_data[3:0];
      work_total <= {1'b0, op_data[23:20]} + {1'b0, op_data[3:0]};
      work_last <= op_data[32];
      work_plane <= op_data[31:28];
      work_weight <= op_data[27:16];
      work_interval <= op_data[15:0];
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
        code <= code_next;
        count <= count_next;
        if (byte_outs != 3'd0) begin
          started <= 1'b1;
          byteouts <= byteouts_sum[12] ? 12'hFFF : byteouts_sum[11:0];
        end
        byte_value <= byte_last;
        byte_ff <= ff_last;
        byte_fe <= fe_last;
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
      out_bytes <= 32'd0;
    end else if (step && op_run && sent != 3'd0) begin
      out_valid <= 1'b1;
      out_count <= sent;
      out_end <= 1'b0;
      out_bytes <= sent_bytes;
    end else if (step && work_kind && !discard && phase == 3'd4 && !byte_ff) begin
      out_valid <= 1'b1;
      out_count <= 3'd1;
      out_end <= 1'b0;
      out_bytes <= {24'd0, byte_value};
    end else if (step && work_kind && !discard && phase == 3'd5) begin
      out_valid <= 1'b1;
      out_count <= 3'd0;
      out_end <= 1'b1;
      out_bytes <= 32'd0;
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
