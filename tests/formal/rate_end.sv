module rate_end (
  input wire         core_clk,
  input wire         core_rst_n,

  input wire [7:0]   rec_valid,
  input wire [7:0]   rec_pass,
  input wire [7:0]   rec_end,
  input wire [95:0]  rec_length,
  input wire [31:0]  rec_level,
  input wire [39:0]  rec_passes,
  input wire [31:0]  rec_plane,
  input wire         idle_free,
  input wire [7:0]   idle_end,

  input wire [7:0]   deal,
  input wire [1:0]   deal_round,
  input wire         round_close,
  input wire [15:0]  round_frame,
  input wire [3:0]   round_blocks,
  input wire         round_flushed,
  input wire         budget_valid,
  input wire [15:0]  budget_bytes,
  input wire         asm_idle,
  input wire         first_beat_written,
  input wire         fifo_full,

  output wire [2:0]  rounds_decided,
  output wire        budget_pop,
  output wire [7:0]  cut_load,
  output wire [7:0]  cut_valid,
  output wire [95:0] cut_bytes,
  output wire        start,
  output wire        start_fill,
  output wire [15:0] start_budget,
  output wire [15:0] start_frame,
  output wire [7:0]  start_round,
  output wire        start_flushed,
  output wire        fields_valid,
  output wire [39:0] field_passes,
  output wire [31:0] field_plane,
  output wire        overflow_error,
  output wire        busy
);

  // with idle_free, a lane without a record drives a free rec_end
`ifdef FREE_END
  wire [7:0] idle_taken = idle_end;
`else
  wire [7:0] idle_taken = (rec_valid & rec_end) | (~rec_valid & idle_end);
`endif
  wire [7:0] end_taken = idle_free ? idle_taken : rec_end;

  ebc_rate_ctrl #(.LANES (8)) rate (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (1'b0),
    .rec_valid (rec_valid), .rec_pass (rec_pass), .rec_end (end_taken), .rec_length (rec_length),
    .rec_level (rec_level), .rec_passes (rec_passes), .rec_plane (rec_plane),
    .deal (deal), .deal_round (deal_round), .round_close (round_close), .round_frame (round_frame),
    .round_blocks (round_blocks), .round_flushed (round_flushed), .rounds_decided (rounds_decided),
    .budget_valid (budget_valid), .budget_bytes (budget_bytes), .budget_pop (budget_pop),
    .cut_load (cut_load), .cut_valid (cut_valid), .cut_bytes (cut_bytes),
    .start (start), .start_fill (start_fill), .start_budget (start_budget), .start_frame (start_frame),
    .start_round (start_round), .start_flushed (start_flushed),
    .fields_valid (fields_valid), .field_passes (field_passes), .field_plane (field_plane),
    .asm_idle (asm_idle), .first_beat_written (first_beat_written), .fifo_full (fifo_full),
    .overflow_error (overflow_error), .busy (busy)
  );

endmodule
