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

  // a modeler that stops for room leaves at least 22 entries, more than the dead cycles of several
  // pass turnarounds in a row; 16 entries cost the worst blocks about six cycles more
  localparam DEPTH = 32;

  reg [17:0] entry [0:DEPTH-1];
  reg [4:0]  write_pointer;
  reg [4:0]  read_pointer;

  wire load_output = (count != 6'd0) & (!step_valid | step_ready);

  // storage
  integer index;

  always @(posedge core_clk) begin
    for (index = 0; index < 4; index = index + 1) begin
      if (index < push_count) begin
        entry[write_pointer + index[4:0]] <= push_data[18*index +: 18];
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
    end else begin
      write_pointer <= write_pointer + {2'b00, push_count};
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
