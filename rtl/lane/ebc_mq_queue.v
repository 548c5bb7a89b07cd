module ebc_mq_queue #(
  parameter WIDTH = 41
) (
  input  wire             core_clk,
  input  wire             core_rst_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output wire             empty,
  output wire             full
);

  reg [WIDTH-1:0] entry [0:3];
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [2:0]       count;

  assign head = entry[read_pointer];
  assign empty = count == 3'd0;
  assign full = count == 3'd4;

  always @(posedge core_clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

endmodule
