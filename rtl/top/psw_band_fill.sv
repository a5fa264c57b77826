// The band fill fetches quarter rows in order and writes them into the band.
// At a frame start rows 0 to 19 are fetched, and while block row R is searched
// the rows up to 4R+19 follow. Because rows are requested and returned in
// order, the valid rows are those below the write pointer and at most 32 back.
module psw_band_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        frame_start,
  input  logic        bist_run,

  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic [31:0] cfg_quarter_base,
  input  logic [15:0] cfg_quarter_pitch,

  input  logic [7:0]  search_by,
  output logic        band_ready,
  output logic        fill_busy,

  output logic        band_req_valid,
  input  logic        band_req_ready,
  output logic [38:0] band_req_data,

  input  logic        band_beat_valid,
  input  logic [63:0] band_beat_data,

  output logic        wr_valid,
  output logic [1:0]  wr_macro,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data
);

  logic        frame_active;
  logic [8:0]  request_row;
  logic [24:0] request_offset;
  logic [8:0]  write_row;
  logic [5:0]  write_word;
  logic [8:0]  plane_rows;
  logic [6:0]  row_words;
  logic        request_more;
  logic        request_load;
  logic        beat_take;

  assign plane_rows = 9'({cfg_height, 2'b00});

  // With an odd frame width the last word of a quarter row carries 4 pixels past
  // the plane. They lie inside the row's pitch, and no valid position reads them.
  assign row_words = 7'((9'(cfg_width) + 9'd1) >> 1);

  // Rows up to 4 * search_by + 19, clipped to the plane
  assign request_more = frame_active && !bist_run && request_row < plane_rows && 9'(request_row[8:2]) < 9'(search_by) + 9'd5;
  assign request_load = request_more && (!band_req_valid || band_req_ready);
  assign beat_take = band_beat_valid && frame_active && !bist_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_active <= 1'b0;
    else if (bist_run)
      frame_active <= 1'b0;
    else if (frame_start)
      frame_active <= 1'b1;
  end

  // Row requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_req_valid <= 1'b0;
      request_row <= '0;
      request_offset <= '0;
    end else if (frame_start || bist_run) begin
      band_req_valid <= 1'b0;
      request_row <= '0;
      request_offset <= '0;
    end else begin
      if (request_load) begin
        band_req_valid <= 1'b1;
        request_row <= request_row + 9'd1;
        request_offset <= request_offset + 25'(cfg_quarter_pitch);
      end else if (band_req_ready) begin
        band_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load)
      band_req_data <= {cfg_quarter_base + 32'(request_offset), row_words};
  end

  // Returning beats, in request order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      write_word <= '0;
      wr_valid <= 1'b0;
    end else if (frame_start || bist_run) begin
      write_row <= '0;
      write_word <= '0;
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= beat_take;
      if (beat_take) begin
        if (7'(write_word) == row_words - 7'd1) begin
          write_word <= '0;
          write_row <= write_row + 9'd1;
        end else begin
          write_word <= write_word + 6'd1;
        end
      end
    end
  end

  logic write_clk;

  psw_clock_gate u_write_gate (
    .clk     (clk),
    .en      (beat_take),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_macro <= write_row[1:0];
    wr_addr <= 9'(write_row[4:2]) * 9'd60 + 9'(write_word);
    wr_data <= band_beat_data;
  end

  // Rows 4R-12 to 4R+15 present for block row R
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_ready <= 1'b0;
      fill_busy <= 1'b0;
    end else begin
      band_ready <= frame_active && !frame_start && (write_row >= plane_rows || 9'(write_row[8:2]) >= 9'(search_by) + 9'd4);
      fill_busy <= band_req_valid || request_more || write_row != request_row;
    end
  end

endmodule
