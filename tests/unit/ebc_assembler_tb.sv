module ebc_assembler_tb;

  localparam LANES = `LANES_UNDER_TEST;
  localparam NORTH = LANES / 2;
  localparam HEADER = 8 + 3 * LANES;
  localparam PACKETS = 300;

  reg clk = 1'b0;
  always #1 clk = ~clk;

  reg                 rst_n = 1'b0;
  reg                 start = 0;
  reg                 start_fill = 0;
  reg  [15:0]         start_budget = 0;
  reg  [15:0]         start_frame = 0;
  reg  [7:0]          start_round = 0;
  reg                 start_flushed = 0;
  reg                 fields_valid = 0;
  reg  [LANES*12-1:0] field_len = 0;
  reg  [LANES*5-1:0]  field_passes = 0;
  reg  [LANES*4-1:0]  field_plane = 0;
  reg  [63:0]         stage [0:LANES-1];
  reg  [LANES-1:0]    stage_valid = 0;
  reg  [LANES-1:0]    request_seen = 0;
  wire [LANES-1:0]    drain_load;
  wire [LANES-1:0]    drain_req;
  reg                 fifo_full = 0;
  wire                fifo_write;
  wire [73:0]         fifo_data;
  wire                idle;
  wire                first_beat_written;

  ebc_assembler #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n), .write_live(1'b1),
    .start(start), .start_fill(start_fill), .start_budget(start_budget), .start_frame(start_frame),
    .start_round(start_round), .start_flushed(start_flushed), .fields_valid(fields_valid),
    .field_len(field_len), .field_passes(field_passes), .field_plane(field_plane),
    .north_valid(stage_valid[NORTH-1]), .north_data(stage[NORTH-1]),
    .south_valid(stage_valid[LANES-1]), .south_data(stage[LANES-1]),
    .drain_load(drain_load), .drain_req(drain_req),
    .fifo_full(fifo_full), .fifo_write(fifo_write), .fifo_data(fifo_data),
    .idle(idle), .first_beat_written(first_beat_written)
  );

  function automatic [7:0] block_byte(input integer packet, input integer lane, input integer offset);
    block_byte = 8'(((packet * 131 + lane * 17 + offset * 7) ^ (offset >> 3)) + 1);
  endfunction

  integer cycle = 0;
  integer errors = 0;
  integer packet = 0;
  integer phase = 0;
  integer wait_cycles = 0;
  integer received = 0;
  integer budget = 0;
  integer fill_only = 0;
  integer lengths [0:LANES-1];
  reg [4:0] passes [0:LANES-1];
  reg [3:0] planes [0:LANES-1];
  reg [15:0] frame;
  reg flushed;
  integer words_sent [0:LANES-1];
  integer beats = 0;
  integer full_cycles = 0;
  integer k;
  integer b;
  integer offset;
  integer position;
  reg [7:0] expect_byte;
  reg [7:0] packet_bytes [0:65535];
  reg [63:0] word;

  task automatic build_packet;
    integer lane;
    integer n;
    integer field;
    begin
      position = 0;
      for (n = 0; n < 65536; n = n + 1) packet_bytes[n] = 8'd0;
      if (!fill_only) begin
        packet_bytes[0] = frame[7:0];
        packet_bytes[1] = frame[15:8];
        packet_bytes[2] = budget[7:0];
        packet_bytes[3] = budget[15:8];
        packet_bytes[4] = LANES;
        packet_bytes[5] = packet[7:0];
        packet_bytes[6] = {7'd0, flushed};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          field = {planes[lane], passes[lane], lengths[lane][11:0]};
          packet_bytes[8 + 3*lane] = field[7:0];
          packet_bytes[9 + 3*lane] = field[15:8];
          packet_bytes[10 + 3*lane] = field[23:16];
        end
        position = HEADER;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          for (n = 0; n < lengths[lane]; n = n + 1) begin
            packet_bytes[position] = block_byte(packet, lane, n);
            position = position + 1;
          end
        end
      end
    end
  endtask

  initial begin
    for (k = 0; k < LANES; k = k + 1) stage[k] = 64'd0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  end

  // lanes: a request is answered two cycles later on the lane's own stage, and every stage passes its upstream on
  always @(posedge clk) begin
    request_seen <= drain_req;
    for (k = 0; k < LANES; k = k + 1) begin
      word = 64'd0;
      if (request_seen[k]) begin
        for (b = 0; b < 8; b = b + 1) begin
          offset = words_sent[k] * 8 + b;
          word[b*8 +: 8] = (offset < lengths[k]) ? block_byte(packet, k, offset) : 8'hA5;
        end
        if (words_sent[k] * 8 >= lengths[k]) begin
          $display("ERROR cycle %0d: lane %0d drained past its %0d bytes", cycle, k, lengths[k]);
          errors = errors + 1;
        end
        words_sent[k] = words_sent[k] + 1;
      end
      if ((k != 0) && (k != NORTH) && stage_valid[k-1] && request_seen[k]) begin
        $display("ERROR cycle %0d: drain bus collision at lane %0d", cycle, k);
        errors = errors + 1;
      end
      if ((k == 0) || (k == NORTH)) begin
        stage[k] <= word;
        stage_valid[k] <= request_seen[k];
      end else begin
        stage[k] <= stage[k-1] | word;
        stage_valid[k] <= stage_valid[k-1] | request_seen[k];
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    start <= 1'b0;
    fields_valid <= 1'b0;
    fifo_full <= ($urandom % 4 == 0);
    if (fifo_full) full_cycles = full_cycles + 1;
    if (rst_n) begin
      case (phase)
        0: begin
          if (idle && (wait_cycles == 0)) begin
            fill_only = ($urandom % 6 == 0);
            for (k = 0; k < LANES; k = k + 1) begin
              lengths[k] = ($urandom % 4 == 0) ? 0 : (($urandom % 3 == 0) ? $urandom % 2049 : $urandom % 40);
              words_sent[k] = 0;
              passes[k] = $urandom;
              planes[k] = $urandom;
            end
            frame = $urandom;
            flushed = $urandom;
            if (fill_only) begin
              budget = 1 + $urandom % (HEADER - 1);
            end else begin
              budget = HEADER;
              for (k = 0; k < LANES; k = k + 1) budget = budget + lengths[k];
              budget = budget + (($urandom % 2) ? 0 : $urandom % 100);
            end
            start <= 1'b1;
            start_fill <= fill_only;
            start_budget <= budget;
            start_frame <= frame;
            start_round <= packet;
            start_flushed <= flushed;
            received = 0;
            build_packet();
            phase = fill_only ? 2 : 1;
            wait_cycles = 2 + $urandom % 10;
          end else if (wait_cycles != 0) begin
            wait_cycles = wait_cycles - 1;
          end
        end
        1: begin
          if (wait_cycles != 0) begin
            wait_cycles = wait_cycles - 1;
          end else begin
            for (k = 0; k < LANES; k = k + 1) begin
              field_len[k*12 +: 12] <= lengths[k];
              field_passes[k*5 +: 5] <= passes[k];
              field_plane[k*4 +: 4] <= planes[k];
            end
            fields_valid <= 1'b1;
            phase = 2;
          end
        end
        2: begin
          if (received >= budget && idle) begin
            for (k = 0; k < LANES; k = k + 1) begin
              if (!fill_only && (words_sent[k] != (lengths[k] + 7) / 8)) begin
                $display("ERROR packet %0d: lane %0d drained %0d words for %0d bytes", packet, k, words_sent[k],
                         lengths[k]);
                errors = errors + 1;
              end
            end
            packet = packet + 1;
            phase = 0;
            wait_cycles = $urandom % 3;
            if (packet == PACKETS) begin
              $display("packets %0d, beats %0d, cycles %0d", packet, beats, cycle);
              if (errors == 0) $display("PASS");
              else $display("FAIL %0d errors", errors);
              $finish;
            end
          end
        end
        default: phase = 0;
      endcase

      if (fifo_write) begin
        beats = beats + 1;
        if (fifo_full) begin
          $display("ERROR cycle %0d: write while full", cycle);
          errors = errors + 1;
        end
        for (b = 0; b < 8; b = b + 1) begin
          if (fifo_data[64 + b]) begin
            expect_byte = packet_bytes[received];
            if (fifo_data[b*8 +: 8] != expect_byte) begin
              if (errors < 20) $display("ERROR packet %0d byte %0d: %02x, expected %02x", packet, received,
                                        fifo_data[b*8 +: 8], expect_byte);
              errors = errors + 1;
            end
            received = received + 1;
          end
        end
        if (((fifo_data[71:64] + 8'd1) & fifo_data[71:64]) != 8'd0) begin
          $display("ERROR cycle %0d: keep %02x not contiguous", cycle, fifo_data[71:64]);
          errors = errors + 1;
        end
        if (fifo_data[72] != (received == budget)) begin
          $display("ERROR packet %0d: last %0d at byte %0d of %0d", packet, fifo_data[72], received, budget);
          errors = errors + 1;
        end
        if ((fifo_data[71:64] != 8'hff) && !fifo_data[72]) begin
          $display("ERROR packet %0d: partial beat before the last", packet);
          errors = errors + 1;
        end
      end

      if (cycle > 5000000) begin
        $display("FAIL timeout at packet %0d phase %0d", packet, phase);
        $finish;
      end
    end
  end

endmodule
