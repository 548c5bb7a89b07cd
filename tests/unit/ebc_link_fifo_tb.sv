module ebc_link_fifo_tb;

  reg core_clk = 1'b0;
  reg link_clk = 1'b0;
  always #5 core_clk = ~core_clk;
  always #8 link_clk = ~link_clk;

  reg core_rst_n = 1'b0;
  reg link_rst_n = 1'b0;
  reg test_mode  = 1'b0;

  // reset network as in the top
  wire core_reset_early_n;
  wire link_reset_early_n;
  reg  link_reset_n = 1'b0;
  wire core_reset_in_link_n;
  wire link_reset_in_core_n;
  reg  core_reset_n = 1'b0;

  ebc_reset_sync u_core_sync (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(test_mode),
                              .rst_n_out(core_reset_early_n));
  always @(posedge core_clk) core_reset_n <= core_reset_early_n;
  ebc_reset_sync u_link_sync (.clk(link_clk), .rst_n_in(link_rst_n), .test_mode(test_mode),
                              .rst_n_out(link_reset_early_n));
  always @(posedge link_clk) link_reset_n <= link_reset_early_n;
  ebc_sync u_core_in_link (.clk(link_clk), .rst_n(link_reset_early_n), .d(core_reset_early_n),
                           .q(core_reset_in_link_n));
  ebc_sync u_link_in_core (.clk(core_clk), .rst_n(core_reset_n), .d(link_reset_early_n), .q(link_reset_in_core_n));

  wire core_live_n = core_reset_n && link_reset_in_core_n;
  wire link_live_n = link_reset_n && core_reset_in_link_n;

  reg         write = 1'b0;
  reg  [73:0] write_data = 74'd0;
  wire        full;
  wire        core_empty;
  wire [63:0] pkt_tdata;
  wire [7:0]  pkt_tkeep;
  wire        pkt_tlast;
  wire        pkt_tuser;
  wire        pkt_tvalid;
  reg         pkt_tready = 1'b0;

  ebc_link_fifo dut (
    .core_clk(core_clk), .core_live_n(core_live_n), .write(write), .write_data(write_data), .full(full),
    .core_empty(core_empty), .link_clk(link_clk), .link_rst_n(link_reset_n), .link_live_n(link_live_n),
    .pkt_tdata(pkt_tdata), .pkt_tkeep(pkt_tkeep), .pkt_tlast(pkt_tlast), .pkt_tuser(pkt_tuser),
    .pkt_tvalid(pkt_tvalid), .pkt_tready(pkt_tready)
  );

  integer errors = 0;
  integer packet_id = 1;
  integer beat_index = 0;
  integer packet_len = 3;
  integer oldest_valid = 1;
  integer written = 0;
  integer received = 0;
  integer aborts = 0;
  integer cut_by_link = 0;
  integer core_resets = 0;
  integer link_resets = 0;
  integer current_id = 0;
  integer last_id = 0;
  integer next_index = 0;
  reg     in_packet = 1'b0;
  reg     was_stalled = 1'b0;
  reg [73:0] stalled_beat;
  integer id;
  integer len;
  integer index;

  // writer on the core clock: a reset of either side drops the packet being written
  always @(posedge core_clk) begin
    if (!core_live_n) begin
      write <= 1'b0;
      if (beat_index != 0) begin
        packet_id = packet_id + 1;
        beat_index = 0;
      end
      oldest_valid = packet_id;
    end else begin
      if (write && !full) begin
        written = written + 1;
        beat_index = beat_index + 1;
        if (beat_index == packet_len) begin
          packet_id = packet_id + 1;
          beat_index = 0;
          packet_len = 1 + $urandom % 12;
        end
      end
      write <= ($urandom % 4 != 0);
      write_data <= {1'b0, (beat_index == packet_len - 1), (beat_index == packet_len - 1) ? 8'h0f : 8'hff,
                     packet_id[23:0], packet_len[7:0], beat_index[31:0]};
    end
  end

  // reader on the link clock
  always @(posedge link_clk) begin
    pkt_tready <= ($urandom % 3 != 0);
    if (!link_reset_n) begin
      if (in_packet) cut_by_link = cut_by_link + 1;
      in_packet = 1'b0;
      was_stalled = 1'b0;
    end else begin
      if (was_stalled && (!pkt_tvalid || ({pkt_tuser, pkt_tlast, pkt_tkeep, pkt_tdata} != stalled_beat))) begin
        $display("ERROR %0t: beat changed before it was taken", $time);
        errors = errors + 1;
      end
      was_stalled = pkt_tvalid && !pkt_tready;
      stalled_beat = {pkt_tuser, pkt_tlast, pkt_tkeep, pkt_tdata};
      if (pkt_tvalid && pkt_tready) begin
        received = received + 1;
        if (pkt_tuser) begin
          aborts = aborts + 1;
          if (!in_packet || !pkt_tlast || (pkt_tkeep != 8'h01) || (pkt_tdata != 64'd0)) begin
            $display("ERROR %0t: bad closing beat (in packet %0d)", $time, in_packet);
            errors = errors + 1;
          end
          in_packet = 1'b0;
        end else begin
          id = pkt_tdata[63:40];
          len = pkt_tdata[39:32];
          index = pkt_tdata[31:0];
          if (!in_packet) begin
            if ((index != 0) || (id <= last_id)) begin
              $display("ERROR %0t: packet %0d starts at beat %0d after packet %0d", $time, id, index, last_id);
              errors = errors + 1;
            end
            current_id = id;
            last_id = id;
            next_index = 0;
            in_packet = 1'b1;
          end
          if ((id != current_id) || (index != next_index)) begin
            $display("ERROR %0t: beat %0d of packet %0d, expected beat %0d of %0d", $time, index, id, next_index,
                     current_id);
            errors = errors + 1;
          end
          if (pkt_tlast != (index == len - 1)) begin
            $display("ERROR %0t: last flag %0d on beat %0d of %0d", $time, pkt_tlast, index, len);
            errors = errors + 1;
          end
          next_index = next_index + 1;
          if (pkt_tlast) in_packet = 1'b0;
        end
      end
    end
  end

  // once the link side has seen a reset, no beat written before the reset may come out, except one that was
  // already on the port and is held there until taken
  integer boundary = 0;
  reg     held_old = 1'b0;

  always @(posedge link_clk) begin
    if (!link_live_n) begin
      boundary = oldest_valid;
      held_old = pkt_tvalid;
    end else if (pkt_tvalid && pkt_tready) begin
      if (!pkt_tuser && (pkt_tdata[63:40] < boundary) && !held_old) begin
        $display("ERROR %0t: stale packet %0d after a reset", $time, pkt_tdata[63:40]);
        errors = errors + 1;
      end
      held_old = 1'b0;
    end
  end

  integer round;
  integer delay;

  initial begin
    #100;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    for (round = 0; round < 400; round = round + 1) begin
      delay = 20 + $urandom % 400;
      #(delay);
      case ($urandom % 3)
        0: begin
          @(negedge core_clk);
          #($urandom % 10);
          core_rst_n = 1'b0;
          core_resets = core_resets + 1;
          #(16 * 10);
          core_rst_n = 1'b1;
        end
        1: begin
          @(negedge link_clk);
          #($urandom % 16);
          link_rst_n = 1'b0;
          link_resets = link_resets + 1;
          #(8 * 16);
          link_rst_n = 1'b1;
        end
        default: begin
          #100;
        end
      endcase
    end
    #2000;
    $display("beats written %0d, taken %0d, closing beats %0d, cut by link reset %0d, resets core %0d link %0d",
             written, received, aborts, cut_by_link, core_resets, link_resets);
    if (errors == 0 && aborts > 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
