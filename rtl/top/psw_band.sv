// The coarse band holds 32 quarter rows in four 512x64 macros.
// Row r lives in macro r mod 4 at word address ((r div 4) mod 8) * 60 + word,
// so one read returns the same word of four consecutive rows. A fill write
// takes the port from a search read, and the search repeats the read.
module psw_band (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  logic               wr_valid,
  input  logic [1:0]         wr_macro,
  input  logic [8:0]         wr_addr,
  input  logic [63:0]        wr_data,

  input  logic               rd_valid,
  output logic               rd_ready,
  input  logic               rd_access,
  input  logic [5:0]         rd_word,
  input  logic [11:0]        rd_slot,
  input  logic [23:0]        rd_tag,
  output logic               rd_return_valid,
  output logic [23:0]        rd_return_tag,
  output logic [255:0]       rd_data,

  input  psw_pkg::bist_cmd_t bist_cmd,
  output logic [3:0]         bist_fail
);

  logic read_go;

  assign rd_ready = !wr_valid;
  assign read_go = rd_valid && rd_access && !wr_valid;

  // Read tag, delayed to line up with the read-data registers
  logic        tag_valid [3];
  // The tags are packed, because an array written on three clocks would read as a memory
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0][23:0] tag;
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
    end else begin
      tag_valid[0] <= rd_valid && rd_ready;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  // Each stage on its own gate
  logic        tag_load [3];
  logic [23:0] tag_next [3];

  assign tag_load[0] = rd_valid && rd_ready;
  assign tag_load[1] = tag_valid[0];
  assign tag_load[2] = tag_valid[1];
  assign tag_next[0] = rd_tag;
  assign tag_next[1] = tag[0];
  assign tag_next[2] = tag[1];

  for (genvar i = 0; i < 3; i++) begin : g_tag
    logic tag_clk;

    psw_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (tag_load[i]),
      .test_en (test_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag[i] <= tag_next[i];
    end
  end

  assign rd_return_valid = tag_valid[2];
  assign rd_return_tag = tag[2];

  // One macro per row phase
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        write_hit;
    logic [8:0]  read_addr;
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] din;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;

    assign write_hit = wr_valid && wr_macro == 2'(m);
    assign read_addr = 9'(rd_slot[3*m +: 3]) * 9'd60 + 9'(rd_word);

    // Macro input registers, no logic after them
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
      end else begin
        men <= write_hit || read_go;
        wen <= write_hit;
        ren <= read_go;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit) begin
        addr <= wr_addr;
        din <= wr_data;
      end else if (read_go) begin
        addr <= read_addr;
      end
    end

    psw_sram_512x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (din),
      .rdata     (rd_data[64*m +: 64]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    psw_bist_collar #(
      .ADDR_W (9),
      .DEPTH  (512)
    ) u_collar (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .cmd       (bist_cmd),
      .rdata     (rd_data[64*m +: 64]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .fail      (bist_fail[m])
    );
  end

endmodule
