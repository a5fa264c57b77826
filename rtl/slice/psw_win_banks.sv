// Two column-interleaved full-resolution window banks and the half-resolution bank

module psw_win_banks (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 test_mode,

  input  logic                 fill_valid,
  input  logic [1:0]           fill_sel,
  input  logic [7:0]           fill_addr,
  input  logic [63:0]          write_data,

  input  logic                 half_read,
  input  logic [7:0]           half_addr,
  input  logic                 full_read,
  input  logic [7:0]           even_addr,
  input  logic [7:0]           odd_addr,
  output logic [63:0]          half_data,
  output logic [63:0]          even_data,
  output logic [63:0]          odd_data,

  input  psw_pkg::bist_cmd_t   bist_cmd,
  output logic [2:0]           bist_fail
);

  logic [2:0]  write_bank;
  logic [2:0]  read_bank;
  logic [7:0]  read_addr [3];
  logic [2:0]  mem_en;
  logic [2:0]  mem_write;
  logic [2:0]  mem_read;
  logic [7:0]  mem_addr [3];
  logic [63:0] mem_data [3];

  // Bank 0 holds even words, bank 1 odd words, bank 2 the half-resolution window
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      write_bank[b] = fill_valid && (fill_sel == 2'(b));
    end
  end

  assign read_bank = {half_read, full_read, full_read};
  assign read_addr[0] = even_addr;
  assign read_addr[1] = odd_addr;
  assign read_addr[2] = half_addr;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_en <= '0;
      mem_write <= '0;
      mem_read <= '0;
    end else begin
      mem_en <= write_bank | read_bank;
      mem_write <= write_bank;
      mem_read <= read_bank & ~write_bank;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 3; b++) begin
      if (write_bank[b]) begin
        mem_addr[b] <= fill_addr;
      end else if (read_bank[b]) begin
        mem_addr[b] <= read_addr[b];
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic       collar_en;
    logic       collar_men;
    logic       collar_wen;
    logic       collar_ren;
    logic [7:0] collar_addr;
    logic [63:0] collar_din;

    psw_sram_256x64 u_mem (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .men       (mem_en[b]),
      .wen       (mem_write[b]),
      .ren       (mem_read[b]),
      .addr      (mem_addr[b]),
      .din       (write_data),
      .rdata     (mem_data[b]),
      .bist_en   (collar_en),
      .bist_men  (collar_men),
      .bist_wen  (collar_wen),
      .bist_ren  (collar_ren),
      .bist_addr (collar_addr),
      .bist_din  (collar_din)
    );

    psw_bist_collar #(.ADDR_W(8), .DEPTH(256)) u_collar (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .test_en   (test_mode),
      .cmd       (bist_cmd),
      .rdata     (mem_data[b]),
      .bist_en   (collar_en),
      .bist_men  (collar_men),
      .bist_wen  (collar_wen),
      .bist_ren  (collar_ren),
      .bist_addr (collar_addr),
      .bist_din  (collar_din),
      .fail      (bist_fail[b])
    );
  end

  assign even_data = mem_data[0];
  assign odd_data = mem_data[1];
  assign half_data = mem_data[2];

endmodule
