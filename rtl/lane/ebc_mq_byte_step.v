module ebc_mq_byte_step (
  input  wire [27:0] code,
  input  wire [3:0]  count,
  input  wire [7:0]  byte_value,
  input  wire        byte_ff,
  input  wire        byte_fe,
  input  wire [15:0] q1,
  input  wire [3:0]  s1,
  input  wire [15:0] q2,
  input  wire [3:0]  s2,
  input  wire [4:0]  shifts,

  output reg  [2:0]  byte_outs,
  output wire [27:0] code_next,
  output wire [3:0]  count_next,
  output reg  [7:0]  byte_last,
  output reg         ff_last,
  output reg         fe_last,
  output wire [31:0] sent
);

  // all shifts of the operation, for the bits below the last byte out
  wire [27:0] whole = (code << shifts) + ({12'd0, q1} << shifts) + ({12'd0, q2} << s2);

  // Code register at the first byte out, with five more bits below it. Every later byte out of the operation is read
  // from it at a fixed position, counted in shifts after the first one.
  wire [32:0] base = ({code, 5'd0} << count) + ({12'd0, q1, 5'd0} << count);
  wire [5:0]  q2_offset = {2'd0, count} + 6'd14 - {2'd0, s1};
  wire [50:0] q2_wide = {35'd0, q2} << q2_offset;
  wire [32:0] added = base + q2_wide[41:9];
  wire [32:0] carried = base ^ added;

  // shifts after the first byte out, and the position of the second addend
  wire signed [6:0] after_first = $signed({2'd0, shifts}) - $signed({3'd0, count});
  wire signed [6:0] before_q2 = $signed({3'd0, s1}) - $signed({3'd0, count});

  // byte outs at positions past the second addend read the code with it
  wire        with_q2_0 = before_q2 < 0;
  wire        with_q2_7 = before_q2 < 7;
  wire        with_q2_8 = before_q2 < 8;
  wire        with_q2_15 = before_q2 < 15;
  wire        with_q2_16 = before_q2 < 16;
  wire        with_q2_22 = before_q2 < 22;
  wire        with_q2_23 = before_q2 < 23;
  wire        with_q2_24 = before_q2 < 24;

  wire [32:0] read_0 = with_q2_0 ? added : base;
  wire [32:0] read_7 = with_q2_7 ? added : base;
  wire [32:0] read_8 = with_q2_8 ? added : base;
  wire [32:0] read_15 = with_q2_15 ? added : base;
  wire [32:0] read_16 = with_q2_16 ? added : base;
  wire [32:0] read_22 = with_q2_22 ? added : base;
  wire [32:0] read_23 = with_q2_23 ? added : base;
  wire [32:0] read_24 = with_q2_24 ? added : base;

  wire [7:0]  read8_0 = read_0[31:24];
  wire [7:0]  read8_7 = read_7[24:17];
  wire [7:0]  read8_8 = read_8[23:16];
  wire [7:0]  read8_15 = read_15[16:9];
  wire [7:0]  read8_16 = read_16[15:8];
  wire [7:0]  read8_22 = read_22[9:2];
  wire [7:0]  read8_23 = read_23[8:1];
  wire [7:0]  read8_24 = read_24[7:0];
  wire [6:0]  read7_0 = read_0[31:25];
  wire [6:0]  read7_8 = read_8[23:17];
  wire [6:0]  read7_15 = read_15[16:10];
  wire [6:0]  read7_16 = read_16[15:9];
  wire [6:0]  read7_23 = read_23[8:2];
  wire [6:0]  read7_24 = read_24[7:1];

  // carry from the second addend into a byte out, where the addend came after the byte out before it
  wire carry_0_7 = ~with_q2_0 & with_q2_7 & carried[25];
  wire carry_0_8 = ~with_q2_0 & with_q2_8 & carried[24];
  wire carry_7_15 = ~with_q2_7 & with_q2_15 & carried[17];
  wire carry_8_15 = ~with_q2_8 & with_q2_15 & carried[17];
  wire carry_8_16 = ~with_q2_8 & with_q2_16 & carried[16];
  wire carry_15_22 = ~with_q2_15 & with_q2_22 & carried[10];
  wire carry_15_23 = ~with_q2_15 & with_q2_23 & carried[9];
  wire carry_16_23 = ~with_q2_16 & with_q2_23 & carried[9];
  wire carry_16_24 = ~with_q2_16 & with_q2_24 & carried[8];

  // A byte taken after an 0xFF is at most 0x8F, so only the eight-bit reads are tested for 0xFF and 0xFE, and
  // two reloads of 7 never follow each other. Positions are therefore 0, 7 or 8, 15 or 16, 22 to 24.
  wire ff_0 = &read8_0;
  wire ff_7 = &read8_7;
  wire ff_8 = &read8_8;
  wire ff_15 = &read8_15;
  wire ff_16 = &read8_16;
  wire ff_22 = &read8_22;
  wire ff_23 = &read8_23;
  wire ff_24 = &read8_24;
  wire fe_0 = read8_0 == 8'hFE;
  wire fe_7 = read8_7 == 8'hFE;
  wire fe_8 = read8_8 == 8'hFE;
  wire fe_15 = read8_15 == 8'hFE;
  wire fe_16 = read8_16 == 8'hFE;
  wire fe_22 = read8_22 == 8'hFE;
  wire fe_23 = read8_23 == 8'hFE;
  wire fe_24 = read8_24 == 8'hFE;

  // first byte out
  wire       reach1 = (after_first >= 0);
  wire       carry1 = read_0[32];
  wire       seven1 = byte_ff | (carry1 & byte_fe);
  wire [7:0] emit1 = byte_ff ? byte_value : byte_value + {7'd0, carry1};
  wire [7:0] held1 = seven1 ? {byte_ff & carry1, read7_0} : read8_0;
  wire       ff1 = ~seven1 & ff_0;
  wire       fe1 = ~seven1 & fe_0;

  // second, at 7 or 8
  wire       reach2 = seven1 ? (after_first >= 7) : (after_first >= 8);
  wire       carry2 = seven1 ? carry_0_7 : carry_0_8;
  wire       seven2 = ff1 | (carry2 & fe1);
  wire [7:0] emit2 = ff1 ? held1 : held1 + {7'd0, carry2};
  wire [7:0] held2 = seven2 ? {ff1 & carry2, read7_8} : seven1 ? read8_7 : read8_8;
  wire       ff2 = seven1 ? ff_7 : ~seven2 & ff_8;
  wire       fe2 = seven1 ? fe_7 : ~seven2 & fe_8;

  // third, at 15 or 16
  wire       at15 = seven1 | seven2;
  wire       reach3 = at15 ? (after_first >= 15) : (after_first >= 16);
  wire       carry3 = seven1 ? carry_7_15 : seven2 ? carry_8_15 : carry_8_16;
  wire       seven3 = ff2 | (carry3 & fe2);
  wire [7:0] emit3 = ff2 ? held2 : held2 + {7'd0, carry3};
  wire [7:0] held3 = seven3 ? {ff2 & carry3, seven1 ? read7_15 : read7_16} : at15 ? read8_15 : read8_16;
  wire       ff3 = ~seven3 & (at15 ? ff_15 : ff_16);
  wire       fe3 = ~seven3 & (at15 ? fe_15 : fe_16);

  // fourth, at 22 to 24
  wire       at22 = seven1 & seven3;
  wire       at24 = ~at15 & ~seven3;
  wire       reach4 = at22 ? (after_first >= 22) : at24 ? (after_first >= 24) : (after_first >= 23);
  wire       carry4 = at22 ? carry_15_22 : at24 ? carry_16_24 :
                      at15 ? carry_15_23 : carry_16_23;
  wire       seven4 = ff3 | (carry4 & fe3);
  wire [7:0] emit4 = ff3 ? held3 : held3 + {7'd0, carry4};
  wire [7:0] held4 = seven4 ? {ff3 & carry4, at24 ? read7_24 : read7_23} :
                     at22 ? read8_22 : at24 ? read8_24 : read8_23;
  wire       ff4 = ~seven4 & (at22 ? ff_22 : at24 ? ff_24 : ff_23);
  wire       fe4 = ~seven4 & (at22 ? fe_22 : at24 ? fe_24 : fe_23);

  // position of the next byte out: 7 or 8 after the last one of this operation
  wire [4:0] next2 = seven1 ? 5'd7 : 5'd8;
  wire [4:0] next3 = at15 ? 5'd15 : 5'd16;
  wire [4:0] next4 = at22 ? 5'd22 : at24 ? 5'd24 : 5'd23;
  wire [5:0] next5 = {1'b0, next4} + (seven4 ? 6'd7 : 6'd8);

  // the second addend, when it comes after the last byte out, can carry once into the new byte boundary
  wire late1 = ~with_q2_0;
  wire late2 = seven1 ? ~with_q2_7 : ~with_q2_8;
  wire late3 = at15 ? ~with_q2_15 : ~with_q2_16;
  wire late4 = at22 ? ~with_q2_22 : at24 ? ~with_q2_24 : ~with_q2_23;

  reg  [5:0] next_position;
  reg        boundary_carry;

  always @* begin
    byte_outs = 3'd0;
    next_position = 6'd0;
    boundary_carry = 1'b0;
    byte_last = byte_value;
    ff_last = byte_ff;
    fe_last = byte_fe;
    if (reach4) begin
      byte_outs = 3'd4;
      next_position = next5;
      boundary_carry = late4 & carried[6'd32 - next5];
      byte_last = held4;
      ff_last = ff4;
      fe_last = fe4;
    end else if (reach3) begin
      byte_outs = 3'd3;
      next_position = {1'b0, next4};
      boundary_carry = late3 & carried[6'd32 - {1'b0, next4}];
      byte_last = held3;
      ff_last = ff3;
      fe_last = fe3;
    end else if (reach2) begin
      byte_outs = 3'd2;
      next_position = {1'b0, next3};
      boundary_carry = late2 & carried[6'd32 - {1'b0, next3}];
      byte_last = held2;
      ff_last = ff2;
      fe_last = fe2;
    end else if (reach1) begin
      byte_outs = 3'd1;
      next_position = {1'b0, next2};
      boundary_carry = late1 & carried[6'd32 - {1'b0, next2}];
      byte_last = held1;
      ff_last = ff1;
      fe_last = fe1;
    end
  end

  // shifts left before the next byte out, and the code register kept below that byte
  wire [3:0]  count_kept = next_position[3:0] - after_first[3:0];
  wire [4:0]  boundary = 5'd27 - {1'b0, count_kept};
  wire [27:0] boundary_bit = 28'd1 << boundary;
  wire [27:0] code_kept = (whole & (boundary_bit - 28'd1)) | (boundary_carry ? boundary_bit : 28'd0);

  assign code_next = (byte_outs == 3'd0) ? whole : code_kept;
  assign count_next = (byte_outs == 3'd0) ? count - shifts[3:0] : count_kept;
  assign sent = {emit4, emit3, emit2, emit1};

endmodule
