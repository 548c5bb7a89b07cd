module ebc_rate_ctrl_tb;

  `include "counts.vh"

  localparam LANES = 8;
  localparam HEADER = 8 + 3 * LANES;

  reg clk = 1'b0;
  always #1 clk = ~clk;

  reg [7:0]  meta      [0:ROUNDS-1];
  reg [31:0] table_mem [0:ROUNDS*LANES-1];
  reg [31:0] records   [0:RECORDS-1];
  reg [15:0] budgets   [0:BUDGETS-1];
  reg [31:0] expected  [0:BUDGETS*(LANES+1)-1];

  reg                rst_n = 1'b0;
  reg [LANES-1:0]    rec_valid = 0;
  reg [LANES-1:0]    rec_pass = 0;
  reg [LANES-1:0]    rec_end = 0;
  reg [LANES*12-1:0] rec_length = 0;
  reg [LANES*4-1:0]  rec_level = 0;
  reg [LANES*5-1:0]  rec_passes = 0;
  reg [LANES*4-1:0]  rec_plane = 0;
  reg [LANES-1:0]    deal = 0;
  reg [1:0]          deal_round = 0;
  reg                round_close = 0;
  reg [15:0]         round_frame = 0;
  reg [3:0]          round_blocks = 0;
  reg                round_flushed = 0;
  wire [2:0]         rounds_decided;
  reg                budget_valid = 0;
  reg [15:0]         budget_bytes = 0;
  wire               budget_pop;
  wire [LANES-1:0]   cut_load;
  wire [LANES-1:0]   cut_valid;
  wire [LANES*12-1:0] cut_bytes;
  wire               start;
  wire               start_fill;
  wire [15:0]        start_budget;
  wire [15:0]        start_frame;
  wire [7:0]         start_round;
  wire               start_flushed;
  wire               fields_valid;
  wire [LANES*5-1:0] field_passes;
  wire [LANES*4-1:0] field_plane;
  reg                asm_idle = 1;
  reg                first_beat_written = 0;
  reg                fifo_full = 0;
  wire               overflow_error;
  wire               busy;

  ebc_rate_ctrl #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n),
    .rec_valid(rec_valid), .rec_pass(rec_pass), .rec_end(rec_end), .rec_length(rec_length),
    .rec_level(rec_level), .rec_passes(rec_passes), .rec_plane(rec_plane),
    .deal(deal), .deal_round(deal_round), .round_close(round_close), .round_frame(round_frame),
    .round_blocks(round_blocks), .round_flushed(round_flushed), .rounds_decided(rounds_decided),
    .budget_valid(budget_valid), .budget_bytes(budget_bytes), .budget_pop(budget_pop),
    .cut_load(cut_load), .cut_valid(cut_valid), .cut_bytes(cut_bytes),
    .start(start), .start_fill(start_fill), .start_budget(start_budget), .start_frame(start_frame),
    .start_round(start_round), .start_flushed(start_flushed), .fields_valid(fields_valid),
    .field_passes(field_passes), .field_plane(field_plane), .asm_idle(asm_idle),
    .first_beat_written(first_beat_written), .fifo_full(fifo_full),
    .overflow_error(overflow_error), .busy(busy)
  );

  integer cycle = 0;
  integer errors = 0;
  integer dealt = 0;
  integer decided = 0;
  integer budget_index = 0;
  integer budget_wait = 0;
  integer expect_index = 0;
  integer lane_round [0:LANES-1];
  integer lane_pos   [0:LANES-1];
  integer lane_wait  [0:LANES-1];
  integer final_record_cycle [0:1023];
  integer budget_seen_cycle = 0;
  integer idle_cycle = 0;
  integer start_cycle = 0;
  integer start_latency_max = 0;
  integer decide_latency_max = 0;
  integer asm_count = 0;
  integer first_beat_delay = 0;
  integer pending_round = -1;
  integer pending_expect = 0;
  integer fields_checked = 0;
  integer cuts_checked = 0;
  integer i;
  integer k;
  integer seed = 1;
  reg [31:0] word;
  reg [31:0] entry;
  string vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "./";
    if ($value$plusargs("seed=%d", seed)) k = $urandom(seed);
    $readmemh({vectors, "meta.hex"}, meta);
    $readmemh({vectors, "table.hex"}, table_mem);
    $readmemh({vectors, "records.hex"}, records);
    $readmemh({vectors, "budgets.hex"}, budgets);
    $readmemh({vectors, "expect.hex"}, expected);
    for (k = 0; k < LANES; k = k + 1) begin
      lane_round[k] = 0;
      lane_pos[k] = 0;
      lane_wait[k] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // rounds are dealt at most three ahead of the decisions
      deal <= 0;
      round_close <= 1'b0;
      if ((dealt < ROUNDS) && (dealt <= decided + 2) && ($urandom % 4 == 0)) begin
        for (k = 0; k < LANES; k = k + 1) deal[k] <= (k < meta[dealt]);
        deal_round <= dealt[1:0];
        round_close <= 1'b1;
        round_frame <= dealt[15:0];
        round_blocks <= meta[dealt][3:0];
        round_flushed <= (meta[dealt] != LANES);
        dealt <= dealt + 1;
      end

      // records: a lane starts a round only when the round two before is decided
      rec_valid <= 0;
      for (k = 0; k < LANES; k = k + 1) begin
        if ((lane_round[k] < dealt) && (lane_round[k] <= decided + 1)) begin
          entry = table_mem[lane_round[k] * LANES + k];
          if (lane_pos[k] >= entry[7:0]) begin
            lane_round[k] = lane_round[k] + 1;
            lane_pos[k] = 0;
          end else if (lane_wait[k] != 0) begin
            lane_wait[k] = lane_wait[k] - 1;
          end else begin
            word = records[entry[31:8] + lane_pos[k]];
            rec_valid[k] <= 1'b1;
            rec_pass[k] <= word[0];
            rec_end[k] <= word[1];
            rec_length[k*12 +: 12] <= word[13:2];
            rec_level[k*4 +: 4] <= word[17:14];
            rec_passes[k*5 +: 5] <= word[22:18];
            rec_plane[k*4 +: 4] <= word[26:23];
            if (word[1]) final_record_cycle[lane_round[k]] = cycle + 1;
            lane_pos[k] = lane_pos[k] + 1;
            lane_wait[k] = ($urandom % 3 == 0) ? $urandom % 6 : 0;
            if ($urandom % 50 == 0) lane_wait[k] = $urandom % 200;
          end
        end
      end

      // budgets
      if (budget_valid && budget_pop) begin
        entry = expected[expect_index * (LANES + 1)];
        if (budget_bytes == 16'd0) begin
          if (entry[17:16] != 2'd0) begin
            $display("ERROR cycle %0d: zero budget popped, expected kind %0d", cycle, entry[17:16]);
            errors = errors + 1;
          end
          expect_index = expect_index + 1;
        end
        budget_index = budget_index + 1;
        budget_valid <= 1'b0;
        budget_wait = ($urandom % 2) ? $urandom % 40 : 0;
      end else if (!budget_valid && (budget_index < BUDGETS)) begin
        if (budget_wait != 0) begin
          budget_wait = budget_wait - 1;
        end else begin
          budget_valid <= 1'b1;
          budget_bytes <= budgets[budget_index];
          budget_seen_cycle = cycle + 1;
        end
      end

      // packet starts
      first_beat_written <= 1'b0;
      if (first_beat_delay != 0) begin
        first_beat_delay = first_beat_delay - 1;
        if (first_beat_delay == 0) first_beat_written <= 1'b1;
      end
      if (start) begin
        entry = expected[expect_index * (LANES + 1)];
        asm_idle <= 1'b0;
        first_beat_delay = 1 + $urandom % 2;
        if (start_fill) begin
          if ((entry[17:16] != 2'd1) || (entry[15:0] != start_budget)) begin
            $display("ERROR cycle %0d: fill start with %0d, expected kind %0d budget %0d", cycle, start_budget,
                     entry[17:16], entry[15:0]);
            errors = errors + 1;
          end
          asm_count = 3 + $urandom % 10;
          expect_index = expect_index + 1;
        end else begin
          if ((entry[17:16] != 2'd2) || (entry[15:0] != start_budget) || (start_frame != decided)) begin
            $display("ERROR cycle %0d: round start budget %0d frame %0d, expected kind %0d budget %0d round %0d",
                     cycle, start_budget, start_frame, entry[17:16], entry[15:0], decided);
            errors = errors + 1;
          end
          i = final_record_cycle[decided];
          if (budget_seen_cycle > i) i = budget_seen_cycle;
          if (idle_cycle > i) i = idle_cycle;
          if (cycle - i > start_latency_max) start_latency_max = cycle - i;
          start_cycle = cycle;
          pending_round = decided;
          pending_expect = expect_index;
          expect_index = expect_index + 1;
          asm_count = 0;
        end
      end

      if (cut_valid != 0) begin
        for (k = 0; k < LANES; k = k + 1) begin
          entry = expected[pending_expect * (LANES + 1) + 1 + k];
          if (cut_valid[k] != (k < meta[pending_round])) begin
            $display("ERROR cycle %0d: round %0d lane %0d cut_valid %0d", cycle, pending_round, k, cut_valid[k]);
            errors = errors + 1;
          end
          if (cut_valid[k]) cuts_checked = cuts_checked + 1;
          if (cut_valid[k] && (cut_bytes[k*12 +: 12] != entry[11:0])) begin
            $display("ERROR cycle %0d: round %0d lane %0d cut %0d, expected %0d", cycle, pending_round, k,
                     cut_bytes[k*12 +: 12], entry[11:0]);
            errors = errors + 1;
          end
        end
      end

      if (fields_valid) begin
        for (k = 0; k < LANES; k = k + 1) begin
          entry = expected[pending_expect * (LANES + 1) + 1 + k];
          if ({field_plane[k*4 +: 4], field_passes[k*5 +: 5], cut_bytes[k*12 +: 12]} != entry[20:0]) begin
            $display("ERROR cycle %0d: round %0d lane %0d field %06x, expected %06x", cycle, pending_round, k,
                     {field_plane[k*4 +: 4], field_passes[k*5 +: 5], cut_bytes[k*12 +: 12]}, entry[20:0]);
            errors = errors + 1;
          end
        end
        fields_checked = fields_checked + LANES;
        if (cycle - start_cycle > decide_latency_max) decide_latency_max = cycle - start_cycle;
        decided = decided + 1;
        asm_count = 1 + $urandom % 30;
      end

      if (!asm_idle && (asm_count != 0)) begin
        asm_count = asm_count - 1;
        if (asm_count == 0) begin
          asm_idle <= 1'b1;
          idle_cycle = cycle + 1;
        end
      end

      fifo_full <= ($urandom % 8 == 0);

      if ((decided == ROUNDS) && (expect_index == BUDGETS) && asm_idle) begin
        $display("rounds %0d budgets %0d cycles %0d, fields %0d and cuts %0d checked", decided, BUDGETS, cycle,
                 fields_checked, cuts_checked);
        $display("round start after the last event at most %0d cycles, start to fields %0d cycles",
                 start_latency_max, decide_latency_max);
        if (errors == 0) $display("PASS");
        else $display("FAIL %0d errors", errors);
        $finish;
      end
      if (cycle > 2000000) begin
        $display("FAIL timeout: decided %0d of %0d, budgets %0d", decided, ROUNDS, expect_index);
        $finish;
      end
    end
  end

endmodule
