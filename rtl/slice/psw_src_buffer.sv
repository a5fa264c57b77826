// Double-buffered source block: full resolution in the 64-word macro and the
// 8x8 half-resolution block in flops, decimated as the beats arrive. A source
// write wins over a search read, and the search sequencer holds its issue for
// that cycle (write_stall).

module psw_src_buffer (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 test_mode,

  input  logic                 beat_valid,
  input  logic                 beat_last,
  output logic                 beat_take,
  input  logic                 fill_busy,
  input  logic [63:0]          write_data,

  input  logic                 read_valid,
  input  logic [3:0]           read_row,
  input  logic                 read_word,
  output logic                 write_stall,
  output logic [63:0]          read_data,
  input  logic [2:0]           half_row_sel,
  output logic [63:0]          half_row,

  output logic                 block_ready,
  input  logic                 block_release,

  input  psw_pkg::bist_cmd_t   bist_cmd,
  output logic                 bist_fail
);

  logic       write_buf;
  logic [4:0] write_beat;
  logic       read_buf;
  logic [1:0] full;

  // Beat intake
  assign beat_take = beat_valid && !fill_busy && !full[write_buf];
  assign write_stall = beat_take;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_buf <= 1'b0;
      write_beat <= '0;
    end else if (beat_take) begin
      write_beat <= beat_last ? 5'd0 : write_beat + 5'd1;
      if (beat_last) begin
        write_buf <= !write_buf;
      end
    end
  end

  // Macro ports
  logic       mem_en;
  logic       mem_write;
  logic       mem_read;
  logic [5:0] mem_addr;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_en <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end else begin
      mem_en <= beat_take || read_valid;
      mem_write <= beat_take;
      mem_read <= !beat_take && read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_take) begin
      mem_addr <= {write_buf, write_beat};
    end else if (read_valid) begin
      mem_addr <= {read_buf, read_row, read_word};
    end
  end

  logic       collar_en;
  logic       collar_men;
  logic       collar_wen;
  logic       collar_ren;
  logic [5:0] collar_addr;
  logic [63:0] collar_din;

  psw_sram_64x64 u_mem (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .men       (mem_en),
    .wen       (mem_write),
    .ren       (mem_read),
    .addr      (mem_addr),
    .din       (write_data),
    .rdata     (read_data),
    .bist_en   (collar_en),
    .bist_men  (collar_men),
    .bist_wen  (collar_wen),
    .bist_ren  (collar_ren),
    .bist_addr (collar_addr),
    .bist_din  (collar_din)
  );

  psw_bist_collar #(.ADDR_W(6), .DEPTH(64)) u_collar (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_en   (test_mode),
    .cmd       (bist_cmd),
    .rdata     (read_data),
    .bist_en   (collar_en),
    .bist_men  (collar_men),
    .bist_wen  (collar_wen),
    .bist_ren  (collar_ren),
    .bist_addr (collar_addr),
    .bist_din  (collar_din),
    .fail      (bist_fail)
  );

  // Decimation to 8x8, a cycle behind the write
  logic       stage_valid;
  logic       stage_last;
  logic       stage_buf;
  logic [4:0] stage_beat;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= beat_take;
      stage_last <= beat_take && beat_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_take) begin
      stage_buf <= write_buf;
      stage_beat <= write_beat;
    end
  end

  // Horizontal pair sums of the even source row, per 8-pixel half
  logic [8:0] pair_now [4];
  logic [8:0] pair_even [2][4];
  logic [7:0] half_pixel [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_now[i] = {1'b0, write_data[16*i +: 8]} + {1'b0, write_data[16*i + 8 +: 8]};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      half_pixel[i] = 8'(({1'b0, pair_now[i]} + {1'b0, pair_even[stage_beat[0]][i]} + 10'd2) >> 2);
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_valid && !stage_beat[1]) begin
      pair_even[stage_beat[0]] <= pair_now;
    end
  end

  // Half-resolution block, 8 rows of 8 pixels per buffer half. Each group of
  // four pixels is written once a block and has a gated clock of its own.
  logic [63:0] half_rows [2][8];

  for (genvar b = 0; b < 2; b++) begin : g_half_buf
    for (genvar r = 0; r < 8; r++) begin : g_half_row
      for (genvar q = 0; q < 2; q++) begin : g_half_quad
        logic        quad_enable;
        logic        quad_clk;
        logic [31:0] quad;

        assign quad_enable = stage_valid && stage_beat[1] && (stage_buf == 1'(b))
                             && (stage_beat[4:2] == 3'(r)) && (stage_beat[0] == 1'(q));

        psw_clock_gate u_gate (
          .clk     (core_clk),
          .en      (quad_enable),
          .test_en (test_mode),
          .gclk    (quad_clk)
        );

        always_ff @(posedge quad_clk) begin
          quad <= {half_pixel[3], half_pixel[2], half_pixel[1], half_pixel[0]};
        end

        assign half_rows[b][r][32*q +: 32] = quad;
      end
    end
  end

  assign half_row = half_rows[read_buf][half_row_sel];

  // Buffer ownership
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      full <= '0;
      read_buf <= 1'b0;
    end else begin
      if (stage_last) begin
        full[stage_buf] <= 1'b1;
      end
      if (block_release) begin
        full[read_buf] <= 1'b0;
        read_buf <= !read_buf;
      end
    end
  end

  assign block_ready = full[read_buf];

endmodule
