// Record bridge from clk_core to a 245-style synchronous FIFO on clk_usb.
// Records are written into a core-side buffer and stay there until the usb
// side has seen their last word accepted, which it reports with a Gray count
// of completed records. Words cross through a small FIFO; the usb side keeps
// the words in flight and sends a rejected word again. A usb reset, or a word
// accepted after a rejected one, restarts the stream from the first record
// not yet completed.

module acq_usb_bridge #(
    parameter BUF_DEPTH = 1024,
    parameter BUF_ABITS = 10,
    parameter REC_DEPTH = 64,
    parameter REC_ABITS = 6
) (
    input         clk_core,
    input         rst_core_n,
    input         clk_usb,
    input         rst_usb_n,

    input         rec_valid,
    output        rec_ready,
    input  [15:0] rec_data,
    input         rec_last,
    output        resent,
    output        dropped,

    output [15:0] usb_d_o_d,
    output        usb_d_oe_d,
    output        usb_wr_n_d,
    input         usb_txe_n_q
);

  localparam CBITS = REC_ABITS + 1;

  // core side

  reg  [BUF_ABITS:0] wr_ptr;
  reg  [BUF_ABITS:0] send_ptr;
  reg  [BUF_ABITS:0] free_ptr;
  reg  [BUF_ABITS:0] ends [0:REC_DEPTH-1];
  reg  [REC_ABITS:0] ends_wr;
  reg  [REC_ABITS:0] ends_rd;
  reg  [CBITS-1:0]   acks_seen;
  reg  [2:0]         resent_seen;
  reg                hold_valid;
  reg                restart;

  wire [16:0] buf_rdata;
  wire        fifo_ready;
  wire        usb_up;
  wire        sending = usb_up && !restart;
  wire        push    = sending && hold_valid && fifo_ready;
  wire        buf_read = sending && (send_ptr != wr_ptr) && (!hold_valid || push);

  wire buf_full  = (wr_ptr - free_ptr) == BUF_DEPTH[BUF_ABITS:0];
  wire ends_full = (ends_wr - ends_rd) == REC_DEPTH[REC_ABITS:0];
  wire accept    = rec_valid && rec_ready;

  assign rec_ready = rst_core_n && !buf_full && !ends_full;
  assign dropped   = 1'b0;

  acq_sram_1r1w #(.WIDTH(17), .DEPTH(BUF_DEPTH), .ABITS(BUF_ABITS)) u_buf (
    .clk(clk_core), .rst_n(rst_core_n),
    .wen(accept), .waddr(wr_ptr[BUF_ABITS-1:0]), .wdata({rec_last, rec_data}),
    .ren(buf_read), .raddr(send_ptr[BUF_ABITS-1:0]), .rdata(buf_rdata));

  // usb stream state seen from the core: down while the usb domain or the
  // stream is in reset, synchronized twice so it can be sampled
  wire stream_rst_n;
  wire usb_up_async;
  acq_reset_sync u_up (.clk(clk_core), .rst_async_n(stream_rst_n & rst_core_n), .rst_n(usb_up_async));
  acq_sync2 u_up_sync (.clk(clk_core), .rst_n(rst_core_n), .d(usb_up_async), .q(usb_up));

  // completed and resent records from the usb side
  wire [CBITS-1:0] acks_gray;
  wire [CBITS-1:0] acks_gray_sync;
  wire [CBITS-1:0] acks_done;
  wire [2:0]       resent_gray;
  wire [2:0]       resent_gray_sync;
  wire [2:0]       resent_done;

  acq_sync2 #(.WIDTH(CBITS)) u_ack_sync (.clk(clk_core), .rst_n(rst_core_n), .d(acks_gray), .q(acks_gray_sync));
  acq_sync2 #(.WIDTH(3)) u_res_sync (.clk(clk_core), .rst_n(rst_core_n), .d(resent_gray), .q(resent_gray_sync));

  genvar k;
  generate
    for (k = 0; k < CBITS; k = k + 1) begin : g_ack_bin
      assign acks_done[k] = ^acks_gray_sync[CBITS-1:k];
    end
    for (k = 0; k < 3; k = k + 1) begin : g_res_bin
      assign resent_done[k] = ^resent_gray_sync[2:k];
    end
  endgenerate

  wire ack_pending = acks_done != acks_seen;
  wire free_step   = ack_pending && (ends_rd != ends_wr);

  assign resent = resent_done != resent_seen;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      wr_ptr      <= {(BUF_ABITS+1){1'b0}};
      send_ptr    <= {(BUF_ABITS+1){1'b0}};
      free_ptr    <= {(BUF_ABITS+1){1'b0}};
      ends_wr     <= {(REC_ABITS+1){1'b0}};
      ends_rd     <= {(REC_ABITS+1){1'b0}};
      acks_seen   <= {CBITS{1'b0}};
      resent_seen <= 3'd0;
      hold_valid  <= 1'b0;
      restart     <= 1'b0;
    end else begin
      if (accept)
        wr_ptr <= wr_ptr + 1'b1;
      if (accept && rec_last)
        ends_wr <= ends_wr + 1'b1;

      if (free_step) begin
        free_ptr  <= ends[ends_rd[REC_ABITS-1:0]];
        ends_rd   <= ends_rd + 1'b1;
        acks_seen <= acks_seen + 1'b1;
      end

      if (resent)
        resent_seen <= resent_seen + 3'd1;

      // Restart from the first record not completed, once the usb side is
      // back and every completion it reported has been taken.
      if (!usb_up) begin
        restart    <= 1'b1;
        hold_valid <= 1'b0;
      end else if (restart) begin
        if (!ack_pending) begin
          restart  <= 1'b0;
          send_ptr <= free_ptr;
        end
      end else begin
        if (buf_read)
          send_ptr <= send_ptr + 1'b1;
        if (buf_read)
          hold_valid <= 1'b1;
        else if (push)
          hold_valid <= 1'b0;
      end
    end

  always @(posedge clk_core)
    if (accept && rec_last)
      ends[ends_wr[REC_ABITS-1:0]] <= wr_ptr + 1'b1;

  // crossing

  wire        word_valid;
  wire        word_take;
  wire [16:0] word;

  /* verilator lint_off PINCONNECTEMPTY */
  acq_async_fifo #(.WIDTH(17), .DEPTH(16), .ABITS(4)) u_words (
    .wclk(clk_core), .wrst_n(rst_core_n),
    .w_valid(push), .w_ready(fifo_ready), .w_data(buf_rdata), .w_used(),
    .rclk(clk_usb), .rrst_n(stream_rst_n),
    .r_valid(word_valid), .r_ready(word_take), .r_data(word));
  /* verilator lint_on PINCONNECTEMPTY */

  // usb side

  // Completion counts survive a usb reset and are cleared only with the
  // core, so the core never sees them jump back.
  wire keep_rst_n;
  acq_reset_sync u_keep (.clk(clk_usb), .rst_async_n(rst_core_n), .rst_n(keep_rst_n));

  reg restart_pulse;
  assign stream_rst_n = rst_usb_n && !restart_pulse;

  wire rst_n;
  acq_reset_sync u_stream (.clk(clk_usb), .rst_async_n(stream_rst_n & rst_core_n), .rst_n(rst_n));

  wire stream_down;
  acq_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) u_down (.clk(clk_usb), .rst_n(keep_rst_n), .d(!rst_n), .q(stream_down));

  // words popped and not yet accepted
  reg [16:0] queue [0:3];
  reg [1:0]  head;
  reg [2:0]  count;
  reg [2:0]  sent;
  reg [1:0]  flight;
  reg        dirty;
  reg        broken;
  reg        careful;

  // After a word is accepted out of order the stream stops until the
  // restart resets it.
  wire       resolve  = flight[1] && !broken;
  wire       accepted = resolve && !usb_txe_n_q;
  wire       rejected = resolve && usb_txe_n_q;
  wire       bounce   = accepted && dirty;
  wire       issue    = (count > sent) && !usb_txe_n_q && !bounce && !broken &&
                        (!careful || flight == 2'd0);
  wire [1:0] issue_at = head + sent[1:0];
  wire [2:0] count_after = count - {2'd0, accepted};

  assign word_take = word_valid && (count_after < 3'd4);

  always @(posedge clk_usb)
    if (word_take)
      queue[head + count[1:0]] <= word;

  always @(posedge clk_usb or negedge rst_n)
    if (!rst_n) begin
      head   <= 2'd0;
      count  <= 3'd0;
      sent   <= 3'd0;
      flight <= 2'd0;
      dirty  <= 1'b0;
      broken <= 1'b0;
    end else begin
      flight <= {flight[0], issue};
      if (bounce)
        broken <= 1'b1;
      if (accepted && !bounce)
        head <= head + 2'd1;
      count <= count_after + {2'd0, word_take};

      // A rejected word is sent again; the one behind it is already on the
      // pins, and if that one is accepted the stream is out of order.
      if (rejected) begin
        sent  <= 3'd0;
        dirty <= flight[0];
      end else begin
        sent  <= sent - {2'd0, accepted} + {2'd0, issue};
        if (resolve)
          dirty <= 1'b0;
      end
    end

  assign usb_d_o_d  = queue[issue_at][15:0];
  assign usb_wr_n_d = !issue;
  assign usb_d_oe_d = rst_n;

  // completion and resend accounting
  reg [CBITS-1:0] acks_bin;
  reg [CBITS-1:0] acks_gray_q;
  reg [2:0]       resent_bin;
  reg [2:0]       resent_gray_q;
  reg             partial;

  wire accepted_word = accepted && !bounce;
  wire accepted_last = accepted_word && queue[head][16];

  always @(posedge clk_usb or negedge keep_rst_n)
    if (!keep_rst_n) begin
      acks_bin      <= {CBITS{1'b0}};
      acks_gray_q   <= {CBITS{1'b0}};
      resent_bin    <= 3'd0;
      resent_gray_q <= 3'd0;
      partial       <= 1'b0;
      restart_pulse <= 1'b0;
      careful       <= 1'b0;
    end else begin
      restart_pulse <= bounce;

      // After a bounce the record is sent again one word at a time, so a
      // TXE# that keeps toggling cannot stop it for ever.
      if (bounce)
        careful <= 1'b1;
      else if (accepted_last)
        careful <= 1'b0;

      if (accepted_last) begin
        acks_bin    <= acks_bin + 1'b1;
        acks_gray_q <= (acks_bin + 1'b1) ^ ((acks_bin + 1'b1) >> 1);
      end

      // a word out of order leaves a fragment at the host
      if (bounce)
        partial <= 1'b1;
      else if (accepted_word)
        partial <= !queue[head][16];
      else if (stream_down && partial) begin
        partial       <= 1'b0;
        resent_bin    <= resent_bin + 3'd1;
        resent_gray_q <= (resent_bin + 3'd1) ^ ((resent_bin + 3'd1) >> 1);
      end
    end

  assign acks_gray   = acks_gray_q;
  assign resent_gray = resent_gray_q;

endmodule
