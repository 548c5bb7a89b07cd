module ebc_budget_cdc (
  input  wire        link_clk,
  input  wire        link_live_n,
  input  wire [15:0] budget_bytes,
  input  wire        budget_valid,
  output reg         budget_ready,

  input  wire        core_clk,
  input  wire        core_live_n,
  input  wire        pop,
  output wire        head_valid,
  output wire [15:0] head_bytes
);

  function [2:0] to_gray;
    input [2:0] value;
    begin
      to_gray = value ^ (value >> 1);
    end
  endfunction

  function [2:0] to_binary;
    input [2:0] gray;
    begin
      to_binary[2] = gray[2];
      to_binary[1] = gray[2] ^ gray[1];
      to_binary[0] = gray[2] ^ gray[1] ^ gray[0];
    end
  endfunction

  reg  [15:0] entries [0:3];
  reg  [2:0]  write_pointer;
  reg  [2:0]  write_gray;
  reg  [2:0]  read_pointer;
  reg  [2:0]  read_gray;
  wire [2:0]  read_gray_link;
  wire [2:0]  write_gray_core;

  // write side, link clock
  wire       push               = budget_valid && budget_ready;
  wire [2:0] write_pointer_next = write_pointer + {2'd0, push};
  wire [2:0] held_next          = write_pointer_next - to_binary(read_gray_link);

  always @(posedge link_clk) begin
    if (!link_live_n) begin
      write_pointer <= 3'd0;
      write_gray    <= 3'd0;
      budget_ready  <= 1'b0;
    end else begin
      if (push) begin
        entries[write_pointer[1:0]] <= budget_bytes;
      end
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
      budget_ready  <= (held_next != 3'd4);
    end
  end

  ebc_sync #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (link_clk),
    .rst_n (link_live_n),
    .d     (read_gray),
    .q     (read_gray_link)
  );

  // read side, core clock
  wire [2:0] read_pointer_next = read_pointer + 3'd1;

  // the rate controller is not cleared by a link reset, so no budget is offered while this side is in reset
  assign head_valid = core_live_n && (read_gray != write_gray_core);
  assign head_bytes = entries[read_pointer[1:0]];

  always @(posedge core_clk) begin
    if (!core_live_n) begin
      read_pointer <= 3'd0;
      read_gray    <= 3'd0;
    end else if (pop && head_valid) begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
    end
  end

  ebc_sync #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_live_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

endmodule
