module ebc_lane_ctrl (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        load_done,
  input  wire        block_ready,
  input  wire [14:0] block_magnitude_or,
  input  wire [3:0]  block_plane_limit,
  output reg         block_release,

  output reg         block_start,
  output reg         block_zero,

  output reg         pass_start,
  output reg  [1:0]  pass_kind,
  output reg  [3:0]  pass_plane,
  output reg         pass_last,
  output reg         pass_first,
  output reg  [63:0] word_mask,
  output reg  [63:0] coded_tag,
  input  wire        pass_done,

  input  wire        state_write,
  input  wire [5:0]  state_write_address,
  input  wire [63:0] state_write_data,

  input  wire        modeler_busy,
  input  wire        modeler_blocked,
  input  wire        backend_stalled,
  input  wire        block_end,
  input  wire        backend_empty,
  input  wire        cut_valid,
  input  wire [11:0] cut_bytes,
  input  wire        drain_req,
  input  wire        ring_active,

  output reg         status_active,
  output reg         status_coding
);

  localparam SIGNIFICANCE = 2'd0;
  localparam REFINEMENT = 2'd1;
  localparam CLEANUP = 2'd2;

  localparam IDLE = 3'd0;
  localparam SETUP = 3'd1;
  localparam PASS_SETUP = 3'd2;
  localparam PASS_WAIT = 3'd3;
  localparam FINISH = 3'd4;

  reg [2:0] state;
  reg [3:0] top_plane;
  reg [3:0] planes_left;
  reg [1:0] uncut;
  reg       end_seen;

  // a block ended at 2,048 bytes sends its end record while its passes still run
  always @(posedge core_clk) begin
    if (!core_rst_n | block_start) begin
      end_seen <= 1'b0;
    end else if (block_end) begin
      end_seen <= 1'b1;
    end
  end

  wire finished = (end_seen | block_end) & backend_empty;

  // cuts and drain requests are counted a cycle after the port, which leaves the port only a
  // register; status_active wakes the clock for that cycle
  reg        cut_taken;
  reg [11:0] cut_length;
  reg        drain_taken;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cut_taken <= 1'b0;
      cut_length <= 12'd0;
      drain_taken <= 1'b0;
    end else begin
      cut_taken <= cut_valid;
      cut_length <= cut_bytes;
      drain_taken <= drain_req;
    end
  end

  // blocks started and not yet cut, and rows of the cut block still to drain
  reg  [8:0] drain_rows;
  wire [1:0] uncut_next = uncut + {1'b0, block_start} - {1'b0, cut_taken};
  wire [8:0] cut_rows = cut_length[11:3] + {8'd0, |cut_length[2:0]};
  wire [8:0] drain_rows_less = drain_rows - 9'd1;
  wire [8:0] drain_rows_next = cut_taken ? cut_rows :
                               (drain_taken & (drain_rows != 9'd0)) ? drain_rows_less : drain_rows;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      uncut <= 2'd0;
      drain_rows <= 9'd0;
    end else begin
      uncut <= uncut_next;
      drain_rows <= drain_rows_next;
    end
  end

  // a block starts once the ring is empty, so that no ring wait falls inside its coding time
  wire ring_clear = (uncut == 2'd0) & (drain_rows == 9'd0);
  wire drains_done_next = cut_taken ? (cut_length == 12'd0) :
                          ((drain_rows == 9'd0) | ((drain_rows == 9'd1) & drain_taken));
  wire ring_clear_next = (uncut_next == 2'd0) & drains_done_next;
  wire may_start = block_ready & ring_clear;

  // top plane and plane count of a new block
  wire [3:0] magnitude_top =
    block_magnitude_or[14] ? 4'd14 : block_magnitude_or[13] ? 4'd13 : block_magnitude_or[12] ? 4'd12 :
    block_magnitude_or[11] ? 4'd11 : block_magnitude_or[10] ? 4'd10 : block_magnitude_or[9] ? 4'd9 :
    block_magnitude_or[8] ? 4'd8 : block_magnitude_or[7] ? 4'd7 : block_magnitude_or[6] ? 4'd6 :
    block_magnitude_or[5] ? 4'd5 : block_magnitude_or[4] ? 4'd4 : block_magnitude_or[3] ? 4'd3 :
    block_magnitude_or[2] ? 4'd2 : block_magnitude_or[1] ? 4'd1 : 4'd0;
  wire [4:0] plane_count = {1'b0, magnitude_top} + 5'd1;
  wire [3:0] planes = (plane_count < {1'b0, block_plane_limit}) ? plane_count[3:0] : block_plane_limit;

  // summary flags of the pass-state words
  reg [63:0] any_significant;
  reg [63:0] any_insignificant;
  reg [63:0] any_insignificant_uncoded;
  reg [63:0] any_significant_uncoded;

  wire [15:0] written_sigma;
  wire [15:0] written_coded;

  genvar position;
  generate
    for (position = 0; position < 16; position = position + 1) begin : written
      assign written_sigma[position] = state_write_data[4*position];
      assign written_coded[position] = state_write_data[4*position+2];
    end
  endgenerate

  wire next_is_significance = (state == PASS_WAIT) & pass_done & (pass_kind == CLEANUP);

  always @(posedge core_clk) begin
    if (!core_rst_n | block_start) begin
      any_significant <= 64'd0;
      any_insignificant <= {64{1'b1}};
      any_insignificant_uncoded <= {64{1'b1}};
      any_significant_uncoded <= 64'd0;
    end else if (state_write) begin
      any_significant[state_write_address] <= |written_sigma;
      any_insignificant[state_write_address] <= |(~written_sigma);
      any_insignificant_uncoded[state_write_address] <= |(~written_sigma & ~written_coded);
      any_significant_uncoded[state_write_address] <= |(written_sigma & ~written_coded);
    end
  end

  // coded bits count only for words written in this plane's significance pass
  always @(posedge core_clk) begin
    if (!core_rst_n | block_start | next_is_significance) begin
      coded_tag <= 64'd0;
    end else if (state_write & (pass_kind == SIGNIFICANCE)) begin
      coded_tag[state_write_address] <= 1'b1;
    end
  end

  // words that can hold members of the pass
  wire [63:0] cleanup_flag = (coded_tag & any_insignificant_uncoded) | (~coded_tag & any_insignificant);
  wire [63:0] refinement_flag = (coded_tag & any_significant_uncoded) | (~coded_tag & any_significant);
  wire [7:0]  significant_stripes;
  wire [7:0]  insignificant_stripes;
  wire [8:0]  significance_chain;
  wire [63:0] significance_flag;

  assign significance_chain[0] = 1'b0;

  generate
    for (position = 0; position < 8; position = position + 1) begin : stripes
      assign significant_stripes[position] = |any_significant[8*position +: 8];
      assign insignificant_stripes[position] = |any_insignificant[8*position +: 8];
      // a stripe gains members from its own significant coefficients or from the stripe above
      assign significance_chain[position+1] = insignificant_stripes[position] &
        (significant_stripes[position] | significance_chain[position] |
         ((position == 0) ? 1'b0 : significant_stripes[(position == 0) ? 0 : position - 1]));
      assign significance_flag[8*position +: 8] = any_insignificant[8*position +: 8] &
                                                  {8{significance_chain[position+1]}};
    end
  endgenerate

  wire [63:0] mask =
    (pass_kind == CLEANUP) ? cleanup_flag :
    (pass_kind == REFINEMENT) ? refinement_flag :
    significance_flag;

  // the mask is data for the modeler, which reads it only with pass_start
  always @(posedge core_clk) begin
    if (state == PASS_SETUP) begin
      word_mask <= mask;
    end
  end

  // block and pass sequence
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      block_start <= 1'b0;
      block_zero <= 1'b0;
      block_release <= 1'b0;
      top_plane <= 4'd0;
      planes_left <= 4'd0;
      pass_start <= 1'b0;
      pass_kind <= CLEANUP;
      pass_plane <= 4'd0;
      pass_last <= 1'b0;
      pass_first <= 1'b0;
    end else begin
      block_start <= 1'b0;
      block_zero <= 1'b0;
      block_release <= 1'b0;
      pass_start <= 1'b0;
      case (state)
        IDLE: begin
          if (may_start & !block_start) begin
            state <= SETUP;
            block_start <= 1'b1;
            top_plane <= (block_magnitude_or == 15'd0) ? 4'd0 : magnitude_top;
            planes_left <= (block_magnitude_or == 15'd0) ? 4'd0 : planes;
          end
        end
        SETUP: begin
          if (planes_left == 4'd0) begin
            block_zero <= 1'b1;
            block_release <= 1'b1;
            state <= FINISH;
          end else begin
            pass_kind <= CLEANUP;
            pass_plane <= top_plane;
            pass_last <= planes_left == 4'd1;
            pass_first <= 1'b1;
            state <= PASS_SETUP;
          end
        end
        PASS_SETUP: begin
          pass_start <= 1'b1;
          state <= PASS_WAIT;
        end
        PASS_WAIT: begin
          if (pass_done) begin
            pass_first <= 1'b0;
            if (pass_last) begin
              block_release <= 1'b1;
              state <= FINISH;
            end else begin
              state <= PASS_SETUP;
              if (pass_kind == CLEANUP) begin
                pass_kind <= SIGNIFICANCE;
                pass_plane <= pass_plane - 4'd1;
                planes_left <= planes_left - 4'd1;
              end else if (pass_kind == SIGNIFICANCE) begin
                pass_kind <= REFINEMENT;
              end else begin
                pass_kind <= CLEANUP;
                pass_last <= planes_left == 4'd1;
              end
            end
          end
        end
        default: begin
          if (finished) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // status
  wire starting = (state == IDLE) & !block_start & (block_ready | load_done) & ring_clear_next;
  wire stuck = backend_stalled & (!modeler_busy | modeler_blocked);
  wire working = (state != IDLE) & !stuck & !((state == FINISH) & finished);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_active <= 1'b0;
      status_coding <= 1'b0;
    end else begin
      status_active <= starting | working | ring_active | cut_valid | drain_req | cut_taken | drain_taken;
      if (((state == PASS_SETUP) & pass_first) | ((state == SETUP) & (planes_left == 4'd0))) begin
        status_coding <= 1'b1;
      end else if ((state == FINISH) & finished) begin
        status_coding <= 1'b0;
      end
    end
  end

endmodule
