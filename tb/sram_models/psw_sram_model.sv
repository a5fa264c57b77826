// Single-port SRAM array behind the BIST multiplexer of the kit's macros
module psw_sram_model #(
  parameter int ADDR_W = 9
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [63:0]       A_DIN,
  input  logic [63:0]       A_BM,
  input  logic              A_DLY,
  output logic [63:0]       A_DOUT,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [ADDR_W-1:0] A_BIST_ADDR,
  input  logic [63:0]       A_BIST_DIN,
  input  logic [63:0]       A_BIST_BM
);

  localparam int WORDS = 1 << ADDR_W;

  logic [63:0] words [WORDS];
  int macro_number;

  initial begin
    macro_number = psw_tb_pkg::macro_number($sformatf("%m"));
    if (macro_number < 0)
      $error("SRAM model: no fail-bit number for instance %m");
    else
      psw_tb_pkg::sram_models[macro_number]++;
  end

  // Port selected by A_BIST_EN
  wire              clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire              enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire              write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire              read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDR_W-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0]       data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0]       mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Coupling faults whose aggressor has fired since the victim word was last written, by fault index
  bit coupled[int];
  bit faults_were_on = 0;

  function automatic void track_coupling(int unsigned index, logic [63:0] old_word, logic [63:0] new_word);
    foreach (psw_tb_pkg::sram_faults[i]) begin
      psw_tb_pkg::psw_sram_fault_t fault;
      fault = psw_tb_pkg::sram_faults[i];
      if (fault.kind == psw_tb_pkg::FAULT_COUPLING && fault.macro == macro_number) begin
        if (fault.address == int'(index))
          coupled[i] = 1'b0;
        else if (fault.partner == int'(index) && old_word[fault.bit_index] === 1'b1
                 && new_word[fault.bit_index] === 1'b0)
          coupled[i] = 1'b1;
      end
    end
  endfunction

  // Injected faults change what a read returns, never what is stored
  function automatic logic [63:0] faulty_read(logic [63:0] word, int unsigned index);
    logic [63:0] value;
    value = word;
    foreach (psw_tb_pkg::sram_faults[i]) begin
      psw_tb_pkg::psw_sram_fault_t fault;
      fault = psw_tb_pkg::sram_faults[i];
      if (psw_tb_pkg::sram_faults_on && fault.macro == macro_number && fault.address == int'(index)) begin
        case (fault.kind)
          psw_tb_pkg::FAULT_STUCK_AT_0: value[fault.bit_index] = 1'b0;
          psw_tb_pkg::FAULT_STUCK_AT_1: value[fault.bit_index] = 1'b1;
          psw_tb_pkg::FAULT_NEIGHBOURHOOD: value[fault.bit_index] = !(&word[fault.bit_index-1 +: 3]) && word[fault.bit_index];
          psw_tb_pkg::FAULT_COUPLING: if (coupled.exists(i) && coupled[i]) value[fault.bit_index] = 1'b1;
          default: value[fault.bit_index] = word[fault.partner];
        endcase
      end
    end
    if (value !== word)
      psw_tb_pkg::sram_fault_reads[macro_number]++;
    return value;
  endfunction

  // Read, write and write-through
  always @(posedge clock) begin
    logic [63:0] merged;
    if (psw_tb_pkg::sram_faults_on != faults_were_on) begin
      coupled.delete();
      faults_were_on = psw_tb_pkg::sram_faults_on;
    end
    if (enable && write) begin
      merged = (words[address] & ~mask) | (data & mask);
      if (psw_tb_pkg::sram_faults_on)
        track_coupling(address, words[address], merged);
      words[address] <= merged;
      if (read)
        A_DOUT <= merged;
    end else if (enable && read) begin
      A_DOUT <= faulty_read(words[address], address);
    end
  end

  // No access in the cycle before and after A_BIST_EN changes. A core reset
  // clears the collars' pins at once, so the first cycles after it are skipped.
  logic bist_en_before = 1'b0;
  logic access_before = 1'b0;
  logic switch_before = 1'b0;

  always @(posedge A_CLK) begin
    logic access_now;
    logic switch_now;
    access_now = A_MEN || A_BIST_MEN;
    switch_now = A_BIST_EN !== bist_en_before;
    if (psw_tb_pkg::port_checks_on && psw_tb_pkg::core_cycle > psw_tb_pkg::core_reset_cycle + 2) begin
      if (switch_now && (access_now || access_before))
        $error("SRAM model %m: access next to an A_BIST_EN change");
      else if (switch_before && access_now)
        $error("SRAM model %m: access in the cycle after an A_BIST_EN change");
    end
    if (A_BIST_EN === 1'b1 && bist_en_before !== 1'b1 && macro_number >= 0)
      psw_tb_pkg::bist_enable_cycle[macro_number] = psw_tb_pkg::core_cycle;
    bist_en_before = A_BIST_EN;
    access_before = access_now;
    switch_before = switch_now;
  end

endmodule
