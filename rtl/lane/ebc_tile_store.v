module ebc_tile_store (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        tile_valid,
  input  wire [63:0] tile_data,
  input  wire        tile_last,
  input  wire [3:0]  cfg_plane_limit,
  output wire        load_free,

  output wire        block_ready,
  output wire [14:0] block_magnitude_or,
  output wire [3:0]  block_plane_limit,
  input  wire        block_release,

  input  wire        read_enable,
  input  wire [7:0]  read_address,
  output wire [63:0] read_data
);

  reg        load_buffer;
  reg        loading;
  reg [7:0]  load_address;
  reg        read_buffer;
  reg [1:0]  full;
  reg [14:0] magnitude_or [0:1];
  reg [3:0]  plane_limit [0:1];

  wire [63:0] buffer_read_data [0:1];

  // magnitudes of the beat
  wire [14:0] beat_or = tile_data[14:0] | tile_data[30:16] | tile_data[46:32] | tile_data[62:48];

  // load side
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_buffer <= 1'b0;
      loading <= 1'b0;
      load_address <= 8'd0;
    end else if (tile_valid) begin
      loading <= !tile_last;
      load_address <= tile_last ? 8'd0 : load_address + 8'd1;
      if (tile_last) begin
        load_buffer <= !load_buffer;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      magnitude_or[0] <= 15'd0;
      magnitude_or[1] <= 15'd0;
      plane_limit[0] <= 4'd0;
      plane_limit[1] <= 4'd0;
    end else if (tile_valid) begin
      magnitude_or[load_buffer] <= (loading ? magnitude_or[load_buffer] : 15'd0) | beat_or;
      if (!loading) begin
        plane_limit[load_buffer] <= cfg_plane_limit;
      end
    end
  end

  // buffer ownership
  wire load_done = tile_valid & tile_last;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      full <= 2'b00;
      read_buffer <= 1'b0;
    end else begin
      if (load_done) begin
        full[load_buffer] <= 1'b1;
      end
      if (block_release) begin
        full[read_buffer] <= 1'b0;
        read_buffer <= !read_buffer;
      end
    end
  end

  assign load_free = !full[load_buffer] & !loading & !tile_valid;
  assign block_ready = full[read_buffer];
  assign block_magnitude_or = magnitude_or[read_buffer];
  assign block_plane_limit = plane_limit[read_buffer];

  // tile buffers
  wire [1:0] buffer_enable;
  wire [1:0] buffer_write;

  assign buffer_write[0] = tile_valid & !load_buffer;
  assign buffer_write[1] = tile_valid & load_buffer;
  assign buffer_enable[0] = buffer_write[0] | (read_enable & !read_buffer);
  assign buffer_enable[1] = buffer_write[1] | (read_enable & read_buffer);

  ebc_ram_256x64 u_buffer0 (
    .clk        (core_clk),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_write[0] ? load_address : read_address),
    .write_data (tile_data),
    .read_data  (buffer_read_data[0])
  );

  ebc_ram_256x64 u_buffer1 (
    .clk        (core_clk),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_write[1] ? load_address : read_address),
    .write_data (tile_data),
    .read_data  (buffer_read_data[1])
  );

  // read data follow the buffer of the read
  reg read_buffer_delayed;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_buffer_delayed <= 1'b0;
    end else begin
      read_buffer_delayed <= read_buffer;
    end
  end

  assign read_data = read_buffer_delayed ? buffer_read_data[1] : buffer_read_data[0];

endmodule
