// AXI4 read master shared by the band fill and the window allocator.
// Requests from the two ports are taken in turn into one holding register and issued as INCR
// bursts of 64-bit beats, split where a request crosses a 4 KB boundary. Read data is registered
// at the port and goes to the band fill for RID 4 and to the allocator for RID 0 to 3, in the
// order the memory returns it.
module psw_axi_rd #(
  parameter int MAX_BURSTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        bist_run,
  output logic        axi_idle,

  input  logic        band_req_valid,
  output logic        band_req_ready,
  input  logic [38:0] band_req_data,
  output logic        band_beat_valid,
  output logic [63:0] band_beat_data,

  input  logic        window_req_valid,
  output logic        window_req_ready,
  input  logic [36:0] window_req_data,
  output logic        window_beat_valid,
  output logic [1:0]  window_beat_id,
  output logic [63:0] window_beat_data,

  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [2:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  input  logic [2:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic        m_axi_rlast
);

  localparam logic [2:0] BAND_ID = 3'd4;
  localparam int COUNT_W = $clog2(MAX_BURSTS + 1);

  logic               running;
  logic               pending_valid;
  logic [2:0]         pending_id;
  logic [31:0]        pending_addr;
  logic [6:0]         pending_words;
  logic               band_granted_last;
  logic               grant_band;
  logic               grant_window;
  logic [9:0]         page_room;
  logic               page_split;
  logic [6:0]         burst_words;
  logic               ar_ready;
  logic               ar_load;
  logic [COUNT_W-1:0] outstanding;
  logic               r_valid;
  logic [2:0]         r_id;
  logic [63:0]        r_data;
  logic               r_last;
  logic               burst_done;

  // Round robin between the two ports
  always_comb begin
    grant_band = 1'b0;
    grant_window = 1'b0;
    if (running && !pending_valid) begin
      if (band_req_valid && (!window_req_valid || !band_granted_last)) begin
        grant_band = 1'b1;
      end else if (window_req_valid) begin
        grant_window = 1'b1;
      end
    end
  end

  assign band_req_ready = grant_band;
  assign window_req_ready = grant_window;

  // 4 KB split
  assign page_room = 10'd512 - {1'b0, pending_addr[11:3]};
  assign page_split = {3'b000, pending_words} > page_room;
  assign burst_words = page_split ? page_room[6:0] : pending_words;

  assign ar_load = pending_valid && ar_ready && !bist_run && outstanding != COUNT_W'(MAX_BURSTS);

  // Pending request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pending_valid <= 1'b0;
      band_granted_last <= 1'b0;
    end else begin
      running <= 1'b1;
      if (grant_band || grant_window) begin
        pending_valid <= 1'b1;
        band_granted_last <= grant_band;
      end else if (ar_load && !page_split) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_band) begin
      pending_id <= BAND_ID;
    end else if (grant_window) begin
      pending_id <= {1'b0, window_req_data[36:35]};
    end
  end

  // Address and length load on every burst, split or not. After the last
  // burst of a request pending_valid falls, and the next grant loads them
  // before they are read again.
  logic pending_clk;

  psw_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (grant_band || grant_window || ar_load),
    .test_en (test_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (grant_band) begin
      pending_addr <= band_req_data[38:7];
      pending_words <= band_req_data[6:0];
    end else if (grant_window) begin
      pending_addr <= window_req_data[34:3];
      pending_words <= {4'b0000, window_req_data[2:0]};
    end else begin
      pending_addr <= {pending_addr[31:12] + 20'd1, 12'h000};
      pending_words <= pending_words - burst_words;
    end
  end

  // Address channel, through a skid buffer so that ARREADY drives no more than its flops
  assign m_axi_arsize = 3'd3;
  assign m_axi_arburst = 2'b01;

  psw_pipe_reg #(
    .WIDTH (43)
  ) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (ar_load),
    .in_ready  (ar_ready),
    .in_data   ({pending_id, pending_addr, 1'b0, burst_words - 7'd1}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  ({m_axi_arid, m_axi_araddr, m_axi_arlen})
  );

  // Read data port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid <= m_axi_rvalid && m_axi_rready;
    end
  end

  // The beat registers are read only with r_valid, so they load on a beat alone
  logic beat_clk;

  psw_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (m_axi_rvalid && m_axi_rready),
    .test_en (test_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    r_id <= m_axi_rid;
    r_data <= m_axi_rdata;
    r_last <= m_axi_rlast;
  end

  assign band_beat_valid = r_valid && r_id == BAND_ID;
  assign band_beat_data = r_data;
  assign window_beat_valid = r_valid && !r_id[2];
  assign window_beat_id = r_id[1:0];
  assign window_beat_data = r_data;

  // Bursts counted from the skid buffer to the last beat
  assign burst_done = r_valid && r_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (ar_load && !burst_done) begin
      outstanding <= outstanding + COUNT_W'(1);
    end else if (burst_done && !ar_load) begin
      outstanding <= outstanding - COUNT_W'(1);
    end
  end

  assign axi_idle = !band_req_valid && !window_req_valid && !pending_valid && !m_axi_arvalid
                    && outstanding == '0 && !r_valid;

endmodule
