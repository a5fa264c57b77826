// Shared state, stimulus and frame content of the top-level testbench
package psw_tb_pkg;
  import psw_model_pkg::*;

  // Run settings
  int axi_latency_min = 64;
  int axi_latency_max = 64;
  int arready_percent = 100;
  int res_ready_percent = 100;
  int src_gap_percent = 0;
  bit port_checks_on = 0;

  // Frame memory by word address
  logic [63:0] memory_words[int unsigned];

  // Frames whose planes may be read: open from the src_sof transfer until the last result has left
  psw_config_t frame_configs[int];
  bit readable_frames[int];

  typedef struct {
    logic [63:0] data;
    bit sof;
    int frame;
  } psw_beat_t;

  typedef struct {
    logic [47:0] word;
    int frame;
    psw_result_t result;
  } psw_expected_t;

  typedef struct {
    logic [19:0] bist_fail;
    logic bist_done;
    logic request_pending;
    logic update_rejected;
    logic [15:0] bist_cycles;
  } psw_status_t;

  psw_beat_t source_beats[$];
  bit source_flush = 0;
  psw_expected_t expected_results[$];
  longint result_cycles[$];
  int results_seen = 0;
  int error_count = 0;
  longint core_cycle = 0;
  longint sof_accept_cycle = -1;
  int sof_accept_frame = -1;
  longint second_beat_cycle[int];
  longint frame_end_cycle[int];
  int axi_partial_bursts = 0;
  int axi_bursts_accepted = 0;
  int axi_interleaved_beats = 0;
  int axi_draining_reads = 0;
  int axi_peak_outstanding = 0;
  longint axi_first_read[int];

  // Core cycle of the last core reset assertion
  longint core_reset_cycle = 0;

  // Core resets that the slice monitors saw fall between two core_clk edges while that slice's
  // bist_fail was nonzero
  int resets_with_bist_fail = 0;

  // SRAM faults, applied by the macro models while sram_faults_on is set. A fault names the macro
  // by its fail-bit number: 0..3 band macros, 4+4s+k slice s (k = 0, 1 full banks, 2 half bank,
  // 3 source buffer). A bridge makes bit_index read the stored value of partner. A neighbourhood
  // fault makes bit_index read 0 while it and both bits beside it store 1. A coupling fault makes
  // bit_index of the word at address read 1 once a write has taken the same bit of the word at
  // partner from 1 to 0, until the word at address is written again.
  typedef enum int {
    FAULT_STUCK_AT_0,
    FAULT_STUCK_AT_1,
    FAULT_BRIDGE,
    FAULT_NEIGHBOURHOOD,
    FAULT_COUPLING
  } psw_fault_kind_t;

  typedef struct {
    int macro;
    int address;
    int bit_index;
    psw_fault_kind_t kind;
    int partner;
  } psw_sram_fault_t;

  localparam int MACROS = 20;

  bit sram_faults_on = 0;
  psw_sram_fault_t sram_faults[$];
  int sram_fault_reads[MACROS] = '{default: 0};
  int sram_models[MACROS] = '{default: 0};

  // Core cycle of the last rising A_BIST_EN at each macro
  longint bist_enable_cycle[MACROS] = '{default: -1};

  // Fail-bit number of a macro model from its instance path, or -1
  function automatic int text_end(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key)
        return i + key.len();
    return -1;
  endfunction

  function automatic int digit_after(string text, string key);
    int position;
    position = text_end(text, key);
    if (position < 0 || position >= text.len() || text[position] < "0" || text[position] > "9")
      return -1;
    return text[position] - "0";
  endfunction

  function automatic int macro_number(string path);
    int slice;
    int bank;
    if (digit_after(path, "g_macro[") >= 0)
      return digit_after(path, "g_macro[");
    slice = digit_after(path, "u_slice");
    if (slice < 0 || slice > 3)
      return -1;
    if (text_end(path, "u_source") >= 0)
      return 4 + 4 * slice + 3;
    bank = digit_after(path, "g_bank[");
    if (bank < 0 || bank > 2)
      return -1;
    return 4 + 4 * slice + bank;
  endfunction

  function automatic void report_error(string text);
    error_count++;
    $error("%s", text);
  endfunction

  // Stimulus generator (xorshift32), independent of the simulator's own
  int unsigned stimulus_state = 32'h1234_5678;

  function automatic void seed_stimulus(int unsigned seed);
    stimulus_state = (seed == 0) ? 32'h1234_5678 : (seed * 32'h9E37_79B1) ^ 32'h5bd1_e995;
    if (stimulus_state == 0)
      stimulus_state = 1;
  endfunction

  function automatic int unsigned next_random();
    stimulus_state ^= stimulus_state << 13;
    stimulus_state ^= stimulus_state >> 17;
    stimulus_state ^= stimulus_state << 5;
    return stimulus_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // Frame content
  typedef enum int {
    SCENE_TEXTURE,
    SCENE_PERIODIC,
    SCENE_FLAT
  } psw_scene_kind_t;

  // Motion is given per quadrant of the frame (0 top left, 1 top right, 2 bottom left, 3 bottom
  // right), as the expected vector: the source pixel at (x, y) shows the reference at (x+vx, y+vy).
  typedef struct {
    psw_scene_kind_t kind;
    int unsigned seed;
    int motion_x[4];
    int motion_y[4];
    int noise;
    int flat_value;
    int flat_source;
    int flat_x0;
    int flat_y0;
    int flat_x1;
    int flat_y1;
    int spot_value;
    int spot_x0;
    int spot_y0;
    int spot_x1;
    int spot_y1;
    int width;
    int height;
  } psw_scene_t;

  function automatic int unsigned hash(int x, int y, int unsigned seed);
    int unsigned h;
    h = (int'(x) * 32'h9E37_79B1) ^ (int'(y) * 32'h85EB_CA77) ^ seed;
    h ^= h >> 16;
    h *= 32'h7feb_352d;
    h ^= h >> 15;
    h *= 32'h846c_a68b;
    h ^= h >> 16;
    return h;
  endfunction

  // Bilinear value noise on a lattice of the given spacing, 0 to 255
  function automatic int value_noise(int x, int y, int spacing, int unsigned seed);
    int shifted_x;
    int shifted_y;
    int lattice_x;
    int lattice_y;
    int fraction_x;
    int fraction_y;
    int top;
    int bottom;
    shifted_x = x + 4096 * spacing;
    shifted_y = y + 4096 * spacing;
    lattice_x = shifted_x / spacing;
    lattice_y = shifted_y / spacing;
    fraction_x = shifted_x % spacing;
    fraction_y = shifted_y % spacing;
    top = int'(hash(lattice_x, lattice_y, seed) & 255) * (spacing - fraction_x) +
          int'(hash(lattice_x + 1, lattice_y, seed) & 255) * fraction_x;
    bottom = int'(hash(lattice_x, lattice_y + 1, seed) & 255) * (spacing - fraction_x) +
             int'(hash(lattice_x + 1, lattice_y + 1, seed) & 255) * fraction_x;
    return (top * (spacing - fraction_y) + bottom * fraction_y) / (spacing * spacing);
  endfunction

  function automatic int texture(int x, int y, int unsigned seed);
    return (5 * value_noise(x, y, 16, seed) + 3 * value_noise(x, y, 5, seed ^ 32'h2545_F491)) / 8;
  endfunction

  function automatic byte unsigned clamp_pixel(int value);
    if (value < 0)
      return 8'd0;
    if (value > 255)
      return 8'd255;
    return byte'(value);
  endfunction

  function automatic int wrap(int value, int period);
    int result;
    result = value % period;
    return (result < 0) ? result + period : result;
  endfunction

  function automatic bit in_flat_box(psw_scene_t scene, int x, int y);
    return (x >= scene.flat_x0) && (x < scene.flat_x1) && (y >= scene.flat_y0) && (y < scene.flat_y1);
  endfunction

  function automatic byte unsigned ref_pixel(psw_scene_t scene, int x, int y);
    if (x >= scene.spot_x0 && x < scene.spot_x1 && y >= scene.spot_y0 && y < scene.spot_y1)
      return byte'(scene.spot_value);
    if (scene.kind == SCENE_FLAT || in_flat_box(scene, x, y))
      return byte'(scene.flat_value);
    if (scene.kind == SCENE_PERIODIC)
      return byte'(texture(wrap(x, 256), y, scene.seed));
    return byte'(texture(x, y, scene.seed));
  endfunction

  function automatic byte unsigned src_pixel(psw_scene_t scene, int x, int y);
    int quadrant;
    int noise;
    if (scene.kind == SCENE_FLAT && scene.flat_source >= 0)
      return byte'(scene.flat_source);
    if (scene.kind == SCENE_FLAT || in_flat_box(scene, x, y))
      return byte'(scene.flat_value);
    noise = 0;
    if (scene.noise > 0)
      noise = int'(hash(x, y, scene.seed ^ 32'h68e3_1da4) % (2 * scene.noise + 1)) - scene.noise;
    if (scene.kind == SCENE_PERIODIC)
      return clamp_pixel(texture(wrap(x + 128, 256), y, scene.seed) + noise);
    quadrant = ((2 * y >= scene.height) ? 2 : 0) + ((2 * x >= scene.width) ? 1 : 0);
    return clamp_pixel(texture(x + scene.motion_x[quadrant], y + scene.motion_y[quadrant], scene.seed) + noise);
  endfunction

  function automatic psw_scene_t texture_scene(int unsigned seed, int motion_x, int motion_y, int noise);
    psw_scene_t scene;
    scene.kind = SCENE_TEXTURE;
    scene.seed = seed;
    for (int q = 0; q < 4; q++) begin
      scene.motion_x[q] = motion_x;
      scene.motion_y[q] = motion_y;
    end
    scene.noise = noise;
    scene.flat_value = 128;
    scene.flat_source = -1;
    scene.flat_x0 = 0;
    scene.flat_y0 = 0;
    scene.flat_x1 = 0;
    scene.flat_y1 = 0;
    scene.spot_value = 0;
    scene.spot_x0 = 0;
    scene.spot_y0 = 0;
    scene.spot_x1 = 0;
    scene.spot_y1 = 0;
    scene.width = 0;
    scene.height = 0;
    return scene;
  endfunction

  // Plane placement
  function automatic int unsigned round_up(int unsigned value, int unsigned step);
    return ((value + step - 1) / step) * step;
  endfunction

  // Bases sit in the last kilobyte before a 4 KB boundary so that rows and bursts straddle
  // boundaries. Their low bits change with the region, so every address bit is driven both ways.
  function automatic psw_config_t make_config(int width_blocks, int height_blocks, int unsigned region,
                                              bit hd_pitch);
    psw_config_t cfg;
    cfg.width_blocks = width_blocks;
    cfg.height_blocks = height_blocks;
    cfg.pitch_full = hd_pitch ? 1920 : round_up(16 * width_blocks + 8 * (region % 3), 8);
    cfg.pitch_half = hd_pitch ? 960 : round_up(8 * width_blocks + 16 * (region % 2), 8);
    cfg.pitch_quarter = hd_pitch ? 480 : round_up(4 * width_blocks, 8) + 8 * (region % 4);
    cfg.ref_full_base = 32'h1000_0000 + region * 32'h0040_0000 + 32'h0C00 + 8 * ((region * 37 + 5) % 128);
    cfg.ref_half_base = round_up(cfg.ref_full_base + cfg.pitch_full * 16 * height_blocks, 4096) + 32'h0C00 +
                        8 * ((region * 53 + 17) % 128);
    cfg.ref_quarter_base = round_up(cfg.ref_half_base + cfg.pitch_half * 8 * height_blocks, 4096) + 32'h0C00 +
                           8 * ((region * 29 + 41) % 128);
    return cfg;
  endfunction

  // Word at a byte address inside a plane row, with padding after the row's last pixel
  function automatic void store_plane(int unsigned base, int unsigned pitch, int width, int height,
                                      byte unsigned pixels[]);
    logic [63:0] word;
    int x;
    for (int y = 0; y < height; y++) begin
      for (int w = 0; w < (width + 7) / 8; w++) begin
        for (int i = 0; i < 8; i++) begin
          x = 8 * w + i;
          word[8*i +: 8] = (x < width) ? pixels[y * width + x] : 8'hE5;
        end
        memory_words[(base + y * pitch + 8 * w) >> 3] = word;
      end
    end
  endfunction

  // Word starts inside a plane row, whose readable end is the width rounded up to a word
  function automatic bit word_in_plane(int unsigned address, int unsigned base, int unsigned pitch,
                                       int width_bytes, int height);
    int unsigned offset;
    if (address < base)
      return 0;
    offset = address - base;
    if (offset >= pitch * height)
      return 0;
    return (offset % pitch) < width_bytes;
  endfunction

  // Oldest readable frame whose planes hold the word, or -1
  function automatic int plane_owner(int unsigned address);
    psw_config_t cfg;
    int w;
    int h;
    foreach (readable_frames[frame]) begin
      cfg = frame_configs[frame];
      w = int'(cfg.width_blocks);
      h = int'(cfg.height_blocks);
      if (word_in_plane(address, cfg.ref_full_base, cfg.pitch_full, 16 * w, 16 * h) ||
          word_in_plane(address, cfg.ref_half_base, cfg.pitch_half, 8 * w, 8 * h) ||
          word_in_plane(address, cfg.ref_quarter_base, cfg.pitch_quarter, 4 * w, 4 * h))
        return frame;
    end
    return -1;
  endfunction

  // Frame set-up: memory image, expected results and source beats
  int next_frame_number = 0;

  function automatic int queue_frame(psw_config_t cfg, psw_scene_t scene, bit keep_memory);
    psw_ref_model model;
    byte unsigned plane[];
    byte unsigned block[256];
    psw_result_t result;
    psw_expected_t expected;
    psw_beat_t beat;
    int frame;
    int width;
    int height;
    int blocks;
    int bx;
    int by;

    frame = next_frame_number;
    next_frame_number++;
    frame_configs[frame] = cfg;
    width = 16 * int'(cfg.width_blocks);
    height = 16 * int'(cfg.height_blocks);
    scene.width = width;
    scene.height = height;

    model = new(cfg);
    plane = new[width * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        plane[y * width + x] = ref_pixel(scene, x, y);
    model.set_reference(plane);

    if (!keep_memory)
      memory_words.delete();
    store_plane(cfg.ref_full_base, cfg.pitch_full, width, height, model.full_plane);
    store_plane(cfg.ref_half_base, cfg.pitch_half, width / 2, height / 2, model.half_plane);
    store_plane(cfg.ref_quarter_base, cfg.pitch_quarter, width / 4, height / 4, model.quarter_plane);

    blocks = int'(cfg.width_blocks * cfg.height_blocks);
    for (int n = 0; n < blocks; n++) begin
      bx = n % int'(cfg.width_blocks);
      by = n / int'(cfg.width_blocks);
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < 16; i++)
          block[j * 16 + i] = src_pixel(scene, 16 * bx + i, 16 * by + j);
      result = model.search(n, block);
      expected.word = result_word(result);
      expected.frame = frame;
      expected.result = result;
      expected_results.push_back(expected);
      for (int k = 0; k < 32; k++) begin
        for (int i = 0; i < 8; i++)
          beat.data[8*i +: 8] = block[(k >> 1) * 16 + 8 * (k & 1) + i];
        beat.sof = (n == 0) && (k == 0);
        beat.frame = frame;
        source_beats.push_back(beat);
      end
    end
    return frame;
  endfunction

  // Drop what an aborted frame still owes
  function automatic void flush_frames();
    source_beats.delete();
    source_flush = 1;
    expected_results.delete();
    readable_frames.delete();
  endfunction

  function automatic string candidate_text(psw_result_t result);
    return $sformatf("block (%0d, %0d) A (%0d, %0d) B (%0d, %0d) half (%0d, %0d)", result.block_x,
                     result.block_y, result.a_dx, result.a_dy, result.b_dx, result.b_dy, result.half_x,
                     result.half_y);
  endfunction

endpackage
