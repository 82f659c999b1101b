// Stand-in for acq_core with its ports: the SRAM controller and USB bridge
// with simple traffic sources, so the top level can be built and simulated

module acq_core (
    input         clk_core,
    input         clk_sram,
    input         clk_adc,
    input         clk_usb,
    input         rst_async_n,
    input         rst_pin_n,
    input         pll_lock,
    output [18:0] sram_a_d,
    output        sram_we_n_d,
    output        sram_ce_n_d,
    output        sram_adv_d,
    output [3:0]  sram_bw_n_d,
    output        sram_oe_n_d,
    output [35:0] sram_dq_o_d,
    output        sram_dq_oe_d,
    input  [35:0] sram_dq_i_q,
    input  [7:0]  adc_i_q,
    input  [7:0]  adc_q_q,
    input  [1:0]  adc_ovr_q,
    output [15:0] usb_d_o_d,
    output        usb_d_oe_d,
    output        usb_wr_n_d,
    input         usb_txe_n_f,
    input         usb_rxf_n_q,
    input         spi_sck,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        spi_miso_oe,
    output        irq_n
);

  // domain resets
  wire rst_core_n, rst_sram_n, rst_adc_n, rst_usb_n;
  acq_reset_sync u_rc (.clk(clk_core), .rst_async_n(rst_async_n), .rst_n(rst_core_n));
  acq_reset_sync u_rs (.clk(clk_sram), .rst_async_n(rst_async_n), .rst_n(rst_sram_n));
  acq_reset_sync u_ra (.clk(clk_adc),  .rst_async_n(rst_async_n), .rst_n(rst_adc_n));
  acq_reset_sync u_ru (.clk(clk_usb),  .rst_async_n(rst_async_n), .rst_n(rst_usb_n));

  // ADC samples to the core, two per capture word
  wire        sample_valid;
  wire [35:0] cap_word;
  wire        cw_ready;
  reg         adc_phase;
  reg  [17:0] adc_first;
  always @(posedge clk_adc or negedge rst_adc_n)
    if (!rst_adc_n) begin
      adc_phase <= 1'b0;
      adc_first <= 18'd0;
    end else begin
      adc_phase <= ~adc_phase;
      adc_first <= {adc_ovr_q, adc_q_q, adc_i_q};
    end

  /* verilator lint_off PINCONNECTEMPTY */
  acq_async_fifo #(.WIDTH(36), .DEPTH(8), .ABITS(3)) u_adc (
    .wclk(clk_adc), .wrst_n(rst_adc_n), .w_valid(adc_phase), .w_ready(),
    .w_data({adc_first, adc_ovr_q, adc_q_q, adc_i_q}), .w_used(),
    .rclk(clk_core), .rrst_n(rst_core_n),
    .r_valid(sample_valid), .r_ready(cw_ready), .r_data(cap_word));
  /* verilator lint_on PINCONNECTEMPTY */

  reg  [18:0] cap_addr;
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      cap_addr <= 19'h40000;
    else if (sample_valid && cw_ready)
      cap_addr <= cap_addr + 19'd1;

  // lanes: 1024-word requests, data checked against the address pattern
  reg  [1:0]  rq_valid;
  wire [1:0]  rq_ready;
  reg  [37:0] rq_word;
  wire [1:0]  rd_valid;
  reg  [1:0]  rd_ready;
  wire [71:0] rd_data;
  reg  [18:0] next_addr [0:1];
  reg  [18:0] expect_addr [0:1];
  reg  [15:0] errors;
  reg  [31:0] words;

  // every 256th capture word is marked last, which only exercises the report
  /* verilator lint_off UNUSEDSIGNAL */
  wire        cap_last_done;
  /* verilator lint_on UNUSEDSIGNAL */

  acq_sram_ctrl u_sram (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_sram(clk_sram), .rst_sram_n(rst_sram_n),
    .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_word(rq_word),
    .rq_len({11'd1024, 11'd1024}),
    .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
    .cw_valid(sample_valid), .cw_ready(cw_ready), .cw_word(cap_addr), .cw_data(cap_word),
    .cw_last(cap_addr[7:0] == 8'hFF), .cw_last_done(cap_last_done),
    .sram_a_d(sram_a_d), .sram_we_n_d(sram_we_n_d), .sram_ce_n_d(sram_ce_n_d),
    .sram_adv_d(sram_adv_d), .sram_bw_n_d(sram_bw_n_d), .sram_oe_n_d(sram_oe_n_d),
    .sram_dq_o_d(sram_dq_o_d), .sram_dq_oe_d(sram_dq_oe_d), .sram_dq_i_q(sram_dq_i_q));

  function [35:0] pattern(input [18:0] a);
    pattern = {a[16:0] ^ 17'h15a5a, a};
  endfunction

  integer l;
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      rq_valid <= 2'b00;
      rq_word  <= 38'd0;
      rd_ready <= 2'b00;
      errors   <= 16'd0;
      for (l = 0; l < 2; l = l + 1) begin
        next_addr[l]   <= 19'd4096 * l[18:0];
        expect_addr[l] <= 19'd4096 * l[18:0];
      end
    end else
      for (l = 0; l < 2; l = l + 1) begin
        rd_ready[l] <= ~rd_ready[l];
        if (!rq_valid[l] || rq_ready[l]) begin
          rq_valid[l]          <= 1'b1;
          rq_word[19*l +: 19]  <= next_addr[l];
          next_addr[l]         <= (next_addr[l] + 19'd1024) & 19'h3ffff;
        end
        if (rd_valid[l] && rd_ready[l]) begin
          expect_addr[l] <= (expect_addr[l] + 19'd1) & 19'h3ffff;
          if (rd_data[36*l +: 36] != pattern(expect_addr[l]) && errors != 16'hffff)
            errors <= errors + 16'd1;
        end
      end

  wire [1:0] popped = rd_valid & rd_ready;
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      words <= 32'd0;
    else
      words <= words + {31'd0, popped[0]} + {31'd0, popped[1]};

  // records to the USB bridge: 12 words, a counter and a zero sum
  reg  [3:0]  rec_pos;
  reg  [15:0] rec_seq;
  reg  [15:0] rec_sum;
  wire        rec_ready;
  wire [15:0] rec_word = (rec_pos == 4'd0)  ? 16'ha5c1 :
                         (rec_pos == 4'd1)  ? rec_seq :
                         (rec_pos == 4'd11) ? -rec_sum : words[15:0] ^ {12'd0, rec_pos};
  wire        resent, dropped;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      rec_pos <= 4'd0;
      rec_seq <= 16'd0;
      rec_sum <= 16'd0;
    end else if (rec_ready) begin
      rec_pos <= (rec_pos == 4'd11) ? 4'd0 : rec_pos + 4'd1;
      rec_sum <= (rec_pos == 4'd11) ? 16'd0 : rec_sum + rec_word;
      if (rec_pos == 4'd11)
        rec_seq <= rec_seq + 16'd1;
    end

  // no trace records
  /* verilator lint_off UNUSEDSIGNAL */
  wire tr_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  acq_usb_bridge u_usb (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_usb(clk_usb), .rst_usb_n(rst_usb_n), .rst_pin_n(rst_pin_n),
    .rec_valid(1'b1), .rec_ready(rec_ready), .rec_data(rec_word),
    .rec_last(rec_pos == 4'd11), .resent(resent), .dropped(dropped),
    .tr_valid(1'b0), .tr_ready(tr_ready), .tr_data(16'd0), .tr_last(1'b0),
    .usb_d_o_d(usb_d_o_d), .usb_d_oe_d(usb_d_oe_d), .usb_wr_n_d(usb_wr_n_d),
    .usb_txe_n_f(usb_txe_n_f));

  // the bridge never reads from the USB FIFO
  wire unused_rxf = usb_rxf_n_q;

  // no RESET_CAUSE register here
  wire unused_lock = pll_lock;

  // SPI loop-back
  wire [2:0] spi_s;
  acq_sync2 #(.WIDTH(3)) u_spi (.clk(clk_core), .rst_n(rst_core_n),
    .d({spi_sck, spi_cs_n, spi_mosi}), .q(spi_s));
  assign spi_miso    = spi_s[0] ^ spi_s[2];
  assign spi_miso_oe = !spi_s[1];
  assign irq_n       = !(errors != 16'd0 || resent || dropped);

endmodule
