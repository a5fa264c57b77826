// Reference model of the three-level search, bit exact to the specification
package psw_model_pkg;

  localparam int COARSE_RANGE_X = 32;
  localparam int COARSE_RANGE_Y = 12;
  localparam int REFINE_RANGE = 4;
  localparam int RING_LENGTH = 161;

  typedef struct {
    int unsigned width_blocks;
    int unsigned height_blocks;
    int unsigned ref_full_base;
    int unsigned ref_half_base;
    int unsigned ref_quarter_base;
    int unsigned pitch_full;
    int unsigned pitch_half;
    int unsigned pitch_quarter;
  } psw_config_t;

  typedef struct {
    int index;
    int block_x;
    int block_y;
    int a_dx;
    int a_dy;
    int b_dx;
    int b_dy;
    int half_x;
    int half_y;
    int vx;
    int vy;
    int sad;
  } psw_result_t;

  // Ring image of an update
  function automatic logic [RING_LENGTH-1:0] ring_image(psw_config_t cfg, bit bist_start);
    logic [RING_LENGTH-1:0] image;
    image = '0;
    image[7:0] = cfg.width_blocks[7:0];
    image[15:8] = cfg.height_blocks[7:0];
    image[47:16] = cfg.ref_full_base;
    image[79:48] = cfg.ref_half_base;
    image[111:80] = cfg.ref_quarter_base;
    image[127:112] = cfg.pitch_full[15:0];
    image[143:128] = cfg.pitch_half[15:0];
    image[159:144] = cfg.pitch_quarter[15:0];
    image[160] = bist_start;
    return image;
  endfunction

  // res_data word
  function automatic logic [47:0] result_word(psw_result_t result);
    logic [13:0] index;
    logic [15:0] sad;
    logic [7:0] vy;
    logic [9:0] vx;
    index = result.index[13:0];
    sad = result.sad[15:0];
    vy = result.vy[7:0];
    vx = result.vx[9:0];
    return {index, sad, vy, vx};
  endfunction

  function automatic string result_text(logic [47:0] word);
    int vx;
    int vy;
    vx = int'(signed'(word[9:0]));
    vy = int'(signed'(word[17:10]));
    return $sformatf("index %0d vector (%0d, %0d) sad %0d", word[47:34], vx, vy, word[33:18]);
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  class psw_ref_model;
    psw_config_t cfg;
    int full_width;
    int full_height;
    byte unsigned full_plane[];
    byte unsigned half_plane[];
    byte unsigned quarter_plane[];

    function new(psw_config_t cfg);
      this.cfg = cfg;
      full_width = 16 * int'(cfg.width_blocks);
      full_height = 16 * int'(cfg.height_blocks);
      full_plane = new[full_width * full_height];
      half_plane = new[(full_width / 2) * (full_height / 2)];
      quarter_plane = new[(full_width / 4) * (full_height / 4)];
    endfunction

    // Reference pyramid
    function void set_reference(byte unsigned plane[]);
      int half_width;
      int quarter_width;
      int sum;
      full_plane = plane;
      half_width = full_width / 2;
      quarter_width = full_width / 4;

      for (int y = 0; y < full_height / 2; y++) begin
        for (int x = 0; x < half_width; x++) begin
          sum = 2;
          for (int v = 0; v < 2; v++)
            for (int u = 0; u < 2; u++)
              sum += int'(full_plane[(2 * y + v) * full_width + 2 * x + u]);
          half_plane[y * half_width + x] = byte'(sum >> 2);
        end
      end

      for (int y = 0; y < full_height / 4; y++) begin
        for (int x = 0; x < quarter_width; x++) begin
          sum = 8;
          for (int v = 0; v < 4; v++)
            for (int u = 0; u < 4; u++)
              sum += int'(full_plane[(4 * y + v) * full_width + 4 * x + u]);
          quarter_plane[y * quarter_width + x] = byte'(sum >> 4);
        end
      end
    endfunction

    function byte unsigned full_pixel(int x, int y);
      return full_plane[y * full_width + x];
    endfunction

    function byte unsigned half_pixel(int x, int y);
      return half_plane[y * (full_width / 2) + x];
    endfunction

    function byte unsigned quarter_pixel(int x, int y);
      return quarter_plane[y * (full_width / 4) + x];
    endfunction

    // Block at (x, y) of a plane lies inside it
    static function bit inside_plane(int x, int y, int size, int plane_width, int plane_height);
      return (x >= 0) && (x + size - 1 <= plane_width - 1) && (y >= 0) && (y + size - 1 <= plane_height - 1);
    endfunction

    // Search of one block; source holds the 16x16 pixels row by row
    function psw_result_t search(int index, byte unsigned source[256]);
      psw_result_t result;
      int block_x;
      int block_y;
      int quarter_block[4][4];
      int half_block[8][8];
      int coarse_sad[2*COARSE_RANGE_Y+1][2*COARSE_RANGE_X+1];
      bit coarse_valid[2*COARSE_RANGE_Y+1][2*COARSE_RANGE_X+1];
      int best;
      int sad;
      int sum;
      int found;
      int centre_x;
      int centre_y;
      int px;
      int py;

      block_x = index % int'(cfg.width_blocks);
      block_y = index / int'(cfg.width_blocks);
      result.index = index;
      result.block_x = block_x;
      result.block_y = block_y;

      // Source decimation
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          sum = 8;
          for (int v = 0; v < 4; v++)
            for (int u = 0; u < 4; u++)
              sum += int'(source[(4 * j + v) * 16 + 4 * i + u]);
          quarter_block[j][i] = sum >> 4;
        end
      end
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          sum = 2;
          for (int v = 0; v < 2; v++)
            for (int u = 0; u < 2; u++)
              sum += int'(source[(2 * j + v) * 16 + 2 * i + u]);
          half_block[j][i] = sum >> 2;
        end
      end

      // Coarse search
      for (int dy = -COARSE_RANGE_Y; dy <= COARSE_RANGE_Y; dy++) begin
        for (int dx = -COARSE_RANGE_X; dx <= COARSE_RANGE_X; dx++) begin
          px = 4 * block_x + dx;
          py = 4 * block_y + dy;
          coarse_valid[dy+COARSE_RANGE_Y][dx+COARSE_RANGE_X] =
              inside_plane(px, py, 4, 4 * int'(cfg.width_blocks), 4 * int'(cfg.height_blocks));
          sad = 0;
          if (coarse_valid[dy+COARSE_RANGE_Y][dx+COARSE_RANGE_X])
            for (int j = 0; j < 4; j++)
              for (int i = 0; i < 4; i++)
                sad += absolute(quarter_block[j][i] - int'(quarter_pixel(px + i, py + j)));
          coarse_sad[dy+COARSE_RANGE_Y][dx+COARSE_RANGE_X] = sad;
        end
      end

      // Candidates A and B
      best = 1 << 30;
      for (int dy = -COARSE_RANGE_Y; dy <= COARSE_RANGE_Y; dy++) begin
        for (int dx = -COARSE_RANGE_X; dx <= COARSE_RANGE_X; dx++) begin
          if (coarse_valid[dy+COARSE_RANGE_Y][dx+COARSE_RANGE_X] &&
              coarse_sad[dy+COARSE_RANGE_Y][dx+COARSE_RANGE_X] < best) begin
            best = coarse_sad[dy+COARSE_RANGE_Y][dx+COARSE_RANGE_X];
            result.a_dx = dx;
            result.a_dy = dy;
          end
        end
      end
      best = 1 << 30;
      found = 0;
      for (int dy = -COARSE_RANGE_Y; dy <= COARSE_RANGE_Y; dy++) begin
        for (int dx = -COARSE_RANGE_X; dx <= COARSE_RANGE_X; dx++) begin
          if (dx == result.a_dx && dy == result.a_dy)
            continue;
          if (coarse_valid[dy+COARSE_RANGE_Y][dx+COARSE_RANGE_X] &&
              coarse_sad[dy+COARSE_RANGE_Y][dx+COARSE_RANGE_X] < best) begin
            best = coarse_sad[dy+COARSE_RANGE_Y][dx+COARSE_RANGE_X];
            result.b_dx = dx;
            result.b_dy = dy;
            found = 1;
          end
        end
      end
      if (found == 0) begin
        result.b_dx = result.a_dx;
        result.b_dy = result.a_dy;
      end

      // Half refinement, A's positions first
      best = 1 << 30;
      for (int candidate = 0; candidate < 2; candidate++) begin
        centre_x = 2 * ((candidate == 0) ? result.a_dx : result.b_dx);
        centre_y = 2 * ((candidate == 0) ? result.a_dy : result.b_dy);
        for (int ey = -REFINE_RANGE; ey <= REFINE_RANGE; ey++) begin
          for (int ex = -REFINE_RANGE; ex <= REFINE_RANGE; ex++) begin
            px = 8 * block_x + centre_x + ex;
            py = 8 * block_y + centre_y + ey;
            if (!inside_plane(px, py, 8, 8 * int'(cfg.width_blocks), 8 * int'(cfg.height_blocks)))
              continue;
            sad = 0;
            for (int j = 0; j < 8; j++)
              for (int i = 0; i < 8; i++)
                sad += absolute(half_block[j][i] - int'(half_pixel(px + i, py + j)));
            if (sad < best) begin
              best = sad;
              result.half_x = centre_x + ex;
              result.half_y = centre_y + ey;
            end
          end
        end
      end

      // Full refinement
      best = 1 << 30;
      centre_x = 2 * result.half_x;
      centre_y = 2 * result.half_y;
      for (int fy = -REFINE_RANGE; fy <= REFINE_RANGE; fy++) begin
        for (int fx = -REFINE_RANGE; fx <= REFINE_RANGE; fx++) begin
          px = 16 * block_x + centre_x + fx;
          py = 16 * block_y + centre_y + fy;
          if (!inside_plane(px, py, 16, full_width, full_height))
            continue;
          sad = 0;
          for (int j = 0; j < 16; j++)
            for (int i = 0; i < 16; i++)
              sad += absolute(int'(source[j * 16 + i]) - int'(full_pixel(px + i, py + j)));
          if (sad < best) begin
            best = sad;
            result.vx = centre_x + fx;
            result.vy = centre_y + fy;
          end
        end
      end
      result.sad = best;
      return result;
    endfunction
  endclass

endpackage
