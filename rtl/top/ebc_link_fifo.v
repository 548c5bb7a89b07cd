module ebc_link_fifo (
  input  wire        core_clk,
  input  wire        core_live_n,
  input  wire        write,
  input  wire [73:0] write_data,
  output wire        full,
  output wire        core_empty,

  input  wire        link_clk,
  input  wire        link_rst_n,
  input  wire        link_live_n,
  output reg  [63:0] pkt_tdata,
  output reg  [7:0]  pkt_tkeep,
  output reg         pkt_tlast,
  output reg         pkt_tuser,
  output reg         pkt_tvalid,
  input  wire        pkt_tready
);

  function [4:0] to_gray;
    input [4:0] value;
    begin
      to_gray = value ^ (value >> 1);
    end
  endfunction

  reg [73:0] entries [0:15];
  reg [4:0]  read_pointer;
  reg [4:0]  read_gray;

  // write side, core clock
  reg  [4:0] write_pointer;
  reg  [4:0] write_gray;
  wire [4:0] read_gray_core;

  wire [4:0] write_pointer_next = write_pointer + 5'd1;

  // the assembler, rate controller and status are not cleared by a link reset, so this side reads as empty in reset
  assign full       = core_live_n && (write_gray == {~read_gray_core[4:3], read_gray_core[2:0]});
  assign core_empty = !core_live_n || (write_gray == read_gray_core);

  always @(posedge core_clk) begin
    if (!core_live_n) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end else if (write && !full) begin
      entries[write_pointer[3:0]] <= write_data;
      write_pointer               <= write_pointer_next;
      write_gray                  <= to_gray(write_pointer_next);
    end
  end

  ebc_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk   (core_clk),
    .rst_n (core_live_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  // read side and output slice, link clock
  reg        packet_open;
  reg        stream_reset;
  wire [4:0] write_gray_link;

  wire [4:0]  read_pointer_next = read_pointer + 5'd1;
  wire        link_empty = (read_gray == write_gray_link);
  wire [73:0] head       = entries[read_pointer[3:0]];
  wire        accepted   = pkt_tvalid && pkt_tready;
  wire        slot_free  = !pkt_tvalid || pkt_tready;
  wire        open_after = accepted ? !pkt_tlast : packet_open;
  wire        ending     = stream_reset || !link_live_n;
  wire        abort      = ending && open_after;
  wire        load       = link_live_n && !stream_reset && !link_empty;

  ebc_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk   (link_clk),
    .rst_n (link_live_n),
    .d     (write_gray),
    .q     (write_gray_link)
  );

  always @(posedge link_clk) begin
    if (!link_live_n) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end else if (slot_free && load) begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
    end
  end

  // a core reset closes a packet already started on the port with one marked beat; a beat on the port that has
  // not been taken yet stays as it is until it is taken, and the reset is remembered until then, since it may
  // have ended long before
  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      stream_reset <= 1'b0;
    end else if (!link_live_n) begin
      stream_reset <= 1'b1;
    end else if (slot_free) begin
      stream_reset <= 1'b0;
    end
  end

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      pkt_tvalid  <= 1'b0;
      pkt_tdata   <= 64'd0;
      pkt_tkeep   <= 8'd0;
      pkt_tlast   <= 1'b0;
      pkt_tuser   <= 1'b0;
      packet_open <= 1'b0;
    end else if (slot_free) begin
      if (abort) begin
        pkt_tvalid  <= 1'b1;
        pkt_tdata   <= 64'd0;
        pkt_tkeep   <= 8'h01;
        pkt_tlast   <= 1'b1;
        pkt_tuser   <= 1'b1;
        packet_open <= 1'b0;
      end else if (load) begin
        pkt_tvalid  <= 1'b1;
        pkt_tdata   <= head[63:0];
        pkt_tkeep   <= head[71:64];
        pkt_tlast   <= head[72];
        pkt_tuser   <= head[73];
        packet_open <= open_after;
      end else begin
        pkt_tvalid  <= 1'b0;
        packet_open <= open_after;
      end
    end
  end

endmodule
