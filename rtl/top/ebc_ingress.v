module ebc_ingress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [63:0] coef_tdata,
  input  wire        coef_tvalid,
  output reg         coef_tready,
  input  wire        coef_tlast,
  input  wire        coef_tuser,
  input  wire        start_ok,
  output wire        block_accept,
  output reg         beat_valid,
  output reg         beat_config,
  output reg         beat_first,
  output reg         beat_last,
  output reg  [63:0] beat_data,
  output reg         frame_error,
  output wire        idle
);

  localparam MODE_IDLE   = 3'd0;
  localparam MODE_BLOCK  = 3'd1;
  localparam MODE_CONFIG = 3'd2;
  localparam MODE_DROP   = 3'd3;
  localparam MODE_PAD    = 3'd4;

  reg [2:0] mode;
  reg [7:0] position;

  reg [2:0]  mode_next;
  reg [7:0]  position_next;
  reg        valid_next;
  reg        config_next;
  reg        first_next;
  reg        last_next;
  reg [63:0] data_next;
  reg        error_next;
  reg        config_end;

  wire accept = coef_tvalid && coef_tready;

  assign block_accept = accept && (mode == MODE_IDLE) && !coef_tuser;
  assign idle         = (mode == MODE_IDLE) && !beat_valid;

  // beat checks
  always @(*) begin
    mode_next     = mode;
    position_next = position;
    valid_next    = 1'b0;
    config_next   = 1'b0;
    first_next    = 1'b0;
    last_next     = 1'b0;
    data_next     = coef_tdata;
    error_next    = 1'b0;
    config_end    = 1'b0;

    case (mode)
      MODE_IDLE: begin
        if (accept && coef_tuser) begin
          valid_next  = 1'b1;
          config_next = 1'b1;
          config_end  = coef_tlast;
          if (!coef_tlast) begin
            mode_next = MODE_CONFIG;
          end
        end else if (accept) begin
          valid_next    = 1'b1;
          first_next    = 1'b1;
          position_next = 8'd1;
          if (coef_tlast) begin
            error_next = 1'b1;
            mode_next  = MODE_PAD;
          end else begin
            mode_next = MODE_BLOCK;
          end
        end
      end

      MODE_BLOCK: begin
        if (accept) begin
          valid_next    = 1'b1;
          position_next = position + 8'd1;
          if (position == 8'd255) begin
            last_next = 1'b1;
            if (coef_tlast) begin
              mode_next = MODE_IDLE;
            end else begin
              error_next = 1'b1;
              mode_next  = MODE_DROP;
            end
          end else if (coef_tlast) begin
            error_next = 1'b1;
            mode_next  = MODE_PAD;
          end
        end
      end

      MODE_PAD: begin
        valid_next    = 1'b1;
        data_next     = 64'd0;
        position_next = position + 8'd1;
        if (position == 8'd255) begin
          last_next = 1'b1;
          mode_next = MODE_IDLE;
        end
      end

      MODE_DROP: begin
        if (accept && coef_tlast) begin
          mode_next = MODE_IDLE;
        end
      end

      MODE_CONFIG: begin
        if (accept) begin
          valid_next  = 1'b1;
          config_next = 1'b1;
          if (coef_tlast) begin
            config_end = 1'b1;
            mode_next  = MODE_IDLE;
          end
        end
      end

      default: begin
        mode_next = MODE_IDLE;
      end
    endcase
  end

  // ready one cycle ahead; after a configuration packet it stays low for a cycle so that a FLUSH in its last
  // word has moved the dealing state before the next block is checked against it
  wire ready_next = (mode_next == MODE_BLOCK) || (mode_next == MODE_CONFIG) || (mode_next == MODE_DROP) ||
                    ((mode_next == MODE_IDLE) && start_ok && !config_end);

  always @(posedge clk) begin
    if (!rst_n) begin
      mode        <= MODE_IDLE;
      position    <= 8'd0;
      coef_tready <= 1'b0;
      beat_valid  <= 1'b0;
      beat_config <= 1'b0;
      beat_first  <= 1'b0;
      beat_last   <= 1'b0;
      beat_data   <= 64'd0;
      frame_error <= 1'b0;
    end else begin
      mode        <= mode_next;
      position    <= position_next;
      coef_tready <= ready_next;
      beat_valid  <= valid_next;
      beat_config <= config_next;
      beat_first  <= first_next;
      beat_last   <= last_next;
      frame_error <= error_next;
      if (valid_next) begin
        beat_data <= data_next;
      end
    end
  end

endmodule
