module ebc_step_fifo (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire [2:0]  push_count,
  input  wire [71:0] push_data,
  output reg  [5:0]  count,

  output reg         step_valid,
  output reg  [17:0] step_data,
  input  wire        step_ready
);

  // a modeler that stops for room leaves at least 18 entries, more than the dead cycles of several
  // pass turnarounds in a row; 16 entries cost the worst blocks about six cycles more
  localparam DEPTH = 32;

  reg [17:0]      entry [0:DEPTH-1];
  reg [DEPTH-1:0] write_select;
  reg [4:0]       read_pointer;

  wire load_output = (count != 6'd0) & (!step_valid | step_ready);

  // storage; the write position is kept one-hot, so each entry sees its slot without an adder
  wire [DEPTH-1:0] select_rotated [0:4];

  assign select_rotated[0] = write_select;

  genvar shift;
  generate
    for (shift = 1; shift < 5; shift = shift + 1) begin : rotate
      assign select_rotated[shift] = {select_rotated[shift-1][DEPTH-2:0], select_rotated[shift-1][DEPTH-1]};
    end
  endgenerate

  integer index;
  integer slot;

  always @(posedge core_clk) begin
    for (index = 0; index < DEPTH; index = index + 1) begin
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (select_rotated[slot][index] & (slot < push_count)) begin
          entry[index] <= push_data[18*slot +: 18];
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_pointer <= 5'd0;
      count <= 6'd0;
    end else begin
      write_select <= (push_count == 3'd0) ? write_select :
                      (push_count == 3'd1) ? select_rotated[1] :
                      (push_count == 3'd2) ? select_rotated[2] :
                      (push_count == 3'd3) ? select_rotated[3] : select_rotated[4];
      read_pointer <= read_pointer + {4'd0, load_output};
      count <= count + {3'd0, push_count} - {5'd0, load_output};
    end
  end

  // output register
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_valid <= 1'b0;
      step_data <= 18'd0;
    end else if (load_output) begin
      step_valid <= 1'b1;
      step_data <= entry[read_pointer];
    end else if (step_ready) begin
      step_valid <= 1'b0;
    end
  end

endmodule
