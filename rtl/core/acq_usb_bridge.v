// Record bridge from clk_core to a 245-style synchronous FIFO on clk_usb.
// Candidate and job-end records wait in a core-side buffer until the usb side
// reports their last word taken. Trace records come straight from the trace
// unit. The usb side gathers each record whole in a 32-word buffer before it
// drives its first word, and drives one word per usb_clk edge: it knows at
// each edge whether the chip takes the word on the pins there (usb_txe_n as
// the falling-edge input register holds it), and drives a refused word
// again, so the chip takes the words in order at up to one per edge. A
// record of which the chip may have taken a word is finished from that
// buffer whatever reset comes, except the pin reset, which also resets the
// bridge chip, so the host never receives a fragment followed by other
// words.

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
    input         rst_pin_n,      // pin reset alone, asynchronous

    input         rec_valid,
    output        rec_ready,
    input  [15:0] rec_data,
    input         rec_last,

    input         tr_valid,
    output        tr_ready,
    input  [15:0] tr_data,
    input         tr_last,

    output        resent,
    output        dropped,

    output [15:0] usb_d_o_d,
    output        usb_d_oe_d,
    output        usb_wr_n_d,
    input         usb_txe_n_f     // usb_txe_n for this edge, from the falling-edge register
);

  localparam CBITS = REC_ABITS + 1;

  // core side

  reg  [BUF_ABITS:0] wr_ptr;
  reg  [BUF_ABITS:0] rec_end;
  reg  [BUF_ABITS:0] send_ptr;
  reg  [BUF_ABITS:0] free_ptr;
  reg  [BUF_ABITS:0] ends [0:REC_DEPTH-1];
  reg  [REC_ABITS:0] ends_wr;
  reg  [REC_ABITS:0] ends_rd;
  reg  [CBITS-1:0]   acks_seen;
  reg  [2:0]         resent_seen;
  reg                hold_valid;
  reg                restart;
  reg                in_trace;
  reg                trace_cut;
  reg  [3:0]         trace_pushed;
  reg  [4:0]         lost_left;
  reg                fifo_enable;

  wire [16:0] buf_rdata;
  wire        buf_read;
  reg         fifo_ready;
  wire        fifo_w_ready;
  wire [4:0]  fifo_used;
  wire        usb_up;
  wire        sending = usb_up && !restart;

  wire buf_full  = (wr_ptr - free_ptr) == BUF_DEPTH[BUF_ABITS:0];
  wire ends_full = (ends_wr - ends_rd) == REC_DEPTH[REC_ABITS:0];
  wire accept    = rec_valid && rec_ready;

  assign rec_ready = rst_core_n && !buf_full && !ends_full;

  acq_sram_1r1w #(.WIDTH(17), .DEPTH(BUF_DEPTH), .ABITS(BUF_ABITS)) u_buf (
    .clk(clk_core), .rst_n(rst_core_n),
    .wen(accept), .waddr(wr_ptr[BUF_ABITS-1:0]), .wdata({rec_last, rec_data}),
    .ren(buf_read), .raddr(send_ptr[BUF_ABITS-1:0]), .rdata(buf_rdata));

  // usb stream state seen from the core: down while the usb side's stream
  // is down, synchronized twice so it can be sampled
  wire stream_live;
  wire usb_up_async;
  acq_reset_sync u_up (.clk(clk_core), .rst_async_n(stream_live & rst_core_n), .rst_n(usb_up_async));
  acq_sync2 u_up_sync (.clk(clk_core), .rst_n(rst_core_n), .d(usb_up_async), .q(usb_up));

  // completed candidate records, completed trace records and finished cut
  // records from the usb side
  wire [CBITS-1:0] acks_gray;
  wire [CBITS-1:0] acks_gray_sync;
  wire [CBITS-1:0] acks_done;
  wire [3:0]       traces_gray;
  wire [3:0]       traces_gray_sync;
  wire [3:0]       traces_done;
  wire [2:0]       resent_gray;
  wire [2:0]       resent_gray_sync;
  wire [2:0]       resent_done;

  acq_sync2 #(.WIDTH(CBITS)) u_ack_sync (.clk(clk_core), .rst_n(rst_core_n), .d(acks_gray), .q(acks_gray_sync));
  acq_sync2 #(.WIDTH(4)) u_trace_sync (.clk(clk_core), .rst_n(rst_core_n), .d(traces_gray), .q(traces_gray_sync));
  acq_sync2 #(.WIDTH(3)) u_res_sync (.clk(clk_core), .rst_n(rst_core_n), .d(resent_gray), .q(resent_gray_sync));

  genvar k;
  generate
    for (k = 0; k < CBITS; k = k + 1) begin : g_ack_bin
      assign acks_done[k] = ^acks_gray_sync[CBITS-1:k];
    end
    for (k = 0; k < 4; k = k + 1) begin : g_trace_bin
      assign traces_done[k] = ^traces_gray_sync[3:k];
    end
    for (k = 0; k < 3; k = k + 1) begin : g_res_bin
      assign resent_done[k] = ^resent_gray_sync[2:k];
    end
  endgenerate

  wire ack_pending = acks_done != acks_seen;
  wire free_step   = ack_pending && (ends_rd != ends_wr);

  assign resent  = resent_done != resent_seen;
  assign dropped = lost_left != 5'd0;

  // Record choice. A candidate record goes whenever one waits. A trace
  // record starts only at a boundary with none waiting, while fewer than
  // eight trace records are incomplete, so the 4-bit count never wraps.
  wire [3:0] traces_open = trace_pushed - traces_done;
  wire       trace_room  = traces_open < 4'd8;
  wire       boundary    = !in_trace && !hold_valid && (send_ptr == rec_end);
  wire       trace_start = boundary && tr_valid && sending && fifo_ready && trace_room;
  wire       trace_push  = in_trace && !trace_cut && sending && fifo_ready;
  wire       trace_drop  = in_trace && (trace_cut || !sending);

  assign tr_ready = trace_start || trace_push || trace_drop;

  wire push_cand  = sending && hold_valid && fifo_ready && !in_trace;
  wire push_trace = tr_valid && (trace_start || trace_push);
  wire push       = push_cand || push_trace;
  assign buf_read = sending && (send_ptr != rec_end) && (!hold_valid || push_cand);
  wire trace_take = tr_valid && tr_ready;
  wire trace_end  = trace_take && tr_last;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      wr_ptr       <= {(BUF_ABITS+1){1'b0}};
      rec_end      <= {(BUF_ABITS+1){1'b0}};
      send_ptr     <= {(BUF_ABITS+1){1'b0}};
      free_ptr     <= {(BUF_ABITS+1){1'b0}};
      ends_wr      <= {(REC_ABITS+1){1'b0}};
      ends_rd      <= {(REC_ABITS+1){1'b0}};
      acks_seen    <= {CBITS{1'b0}};
      resent_seen  <= 3'd0;
      hold_valid   <= 1'b0;
      restart      <= 1'b0;
      in_trace     <= 1'b0;
      trace_cut    <= 1'b0;
      trace_pushed <= 4'd0;
      lost_left    <= 5'd0;
      fifo_enable  <= 1'b0;
      fifo_ready   <= 1'b0;
    end else begin
      fifo_enable <= sending;
      fifo_ready  <= fifo_w_ready && (fifo_used <= 5'd14);

      if (accept)
        wr_ptr <= wr_ptr + 1'b1;
      if (accept && rec_last) begin
        rec_end <= wr_ptr + 1'b1;
        ends_wr <= ends_wr + 1'b1;
      end

      if (free_step) begin
        free_ptr  <= ends[ends_rd[REC_ABITS-1:0]];
        ends_rd   <= ends_rd + 1'b1;
        acks_seen <= acks_seen + 1'b1;
      end

      if (resent)
        resent_seen <= resent_seen + 3'd1;

      // A trace record counts as pushed with its first word. One cut on its
      // way into the word FIFO by the stream going down is still taken from
      // the trace unit to its end, and lost.
      if (trace_start && !tr_last)
        in_trace <= 1'b1;
      else if (trace_end)
        in_trace <= 1'b0;
      if (trace_end)
        trace_cut <= 1'b0;
      else if (in_trace && !sending)
        trace_cut <= 1'b1;

      // Restart from the first candidate record not completed, once the usb
      // side is back and every completion it reported has been taken. The
      // usb side brings its stream back only once the record on the pins is
      // finished, so its counts are final before usb_up rises here. The
      // trace records pushed and not completed are lost.
      if (!usb_up) begin
        restart    <= 1'b1;
        hold_valid <= 1'b0;
      end else if (restart) begin
        if (!ack_pending) begin
          restart      <= 1'b0;
          send_ptr     <= free_ptr;
          trace_pushed <= traces_done;
        end
      end else begin
        if (buf_read)
          send_ptr <= send_ptr + 1'b1;
        if (buf_read)
          hold_valid <= 1'b1;
        else if (push_cand)
          hold_valid <= 1'b0;
        if (trace_start)
          trace_pushed <= trace_pushed + 4'd1;
      end

      if (usb_up && restart && !ack_pending)
        lost_left <= lost_left - {4'd0, dropped} + {1'b0, trace_pushed - traces_done};
      else if (dropped)
        lost_left <= lost_left - 5'd1;
    end

  always @(posedge clk_core)
    if (accept && rec_last)
      ends[ends_wr[REC_ABITS-1:0]] <= wr_ptr + 1'b1;

  // crossing, each word with its trace and last bits

  wire        word_valid;
  wire        word_take;
  wire [17:0] word;
  wire [17:0] push_word = push_cand ? {1'b0, buf_rdata} : {1'b1, tr_last, tr_data};

  // The write side is held in reset until the core has seen the stream go
  // down and restarted, so no word of a record cut by the reset gets in.
  // The usb side resets the FIFO at any time, so its ready can fall between
  // two clk_core edges. The bridge and the trace unit act on a registered
  // copy instead (room for two words), and a word pushed as the FIFO goes
  // into reset belongs to a record that the reset cuts anyway.
  acq_async_fifo #(.WIDTH(18), .DEPTH(16), .ABITS(4)) u_words (
    .wclk(clk_core), .wrst_n(rst_core_n && fifo_enable), .w_valid(push), .w_ready(fifo_w_ready), .w_data(push_word),
    .w_used(fifo_used),
    .rclk(clk_usb), .rrst_n(stream_live),
    .r_valid(word_valid), .r_ready(word_take), .r_data(word));

  // usb side

  // Three resets. The finisher (the record buffer and the word on the pins)
  // is cleared by the pin reset alone, which also resets the bridge chip.
  // The completion counts are cleared with the core. The stream (the word
  // FIFO's read side) goes down at once with a usb or core reset, a loss of
  // lock or the pin, and comes back only once the finisher is idle.
  wire fin_rst_n;
  acq_reset_sync u_fin (.clk(clk_usb), .rst_async_n(rst_pin_n), .rst_n(fin_rst_n));

  wire keep_rst_n;
  acq_reset_sync u_keep (.clk(clk_usb), .rst_async_n(rst_core_n), .rst_n(keep_rst_n));

  wire rst_n;
  acq_reset_sync u_stream (.clk(clk_usb), .rst_async_n(rst_usb_n & rst_core_n), .rst_n(rst_n));

  // Record buffer of 32 words, {trace, last, data}. Words [rp, ep) belong to
  // records whose last word is in the buffer, and only those are driven;
  // [ep, wp) is the start of a record still arriving.
  reg [17:0] wbuf [0:31];
  reg [5:0]  wp;
  reg [5:0]  ep;
  reg [5:0]  rp;

  // on_pins: a word is on the pins with usb_wr_n low, the word at rp.
  // mid: the chip has taken some words of the record at rp, not its last.
  reg        on_pins;
  reg        mid;
  reg        cur_last;
  reg        cur_trace;
  reg [15:0] out_q;
  reg        live;
  reg [5:0]  ep_d1;
  reg [5:0]  ep_d2;

  // The stream goes down asynchronously, so the I/O registers and on_pins
  // could see it at different edges. The drive decision takes it through
  // two flops instead (up), and a record may start only two edges after its
  // last word came in (ep_d2), so a word popped as the word FIFO was reset
  // is never driven. A record in progress needs no end pointer.
  wire       up;
  acq_sync2 u_live_sync (.clk(clk_usb), .rst_n(fin_rst_n), .d(live), .q(up));

  // At each edge the chip takes the word on the pins unless usb_txe_n was
  // high; a refused word stays on the pins. Otherwise the next word is the
  // one after it, or the word at rp when none was on the pins. While the
  // stream is down only a record that the chip has started is driven on.
  wire        hold     = on_pins && usb_txe_n_f;
  wire        acc      = on_pins && !usb_txe_n_f;
  wire [5:0]  nxt_idx  = rp + {5'd0, on_pins};
  wire [17:0] nxt      = wbuf[nxt_idx[4:0]];
  wire        nxt_mid  = on_pins ? !cur_last : mid;
  wire        nxt_go   = nxt_mid || (up && (ep_d2 != nxt_idx));
  wire        drive    = hold ? (up || mid) : nxt_go;

  // the stream may come back once no record is in progress and the buffer
  // is empty
  wire        idle     = !mid && !on_pins && (wp == rp) && (ep == rp);
  wire        room     = (wp - rp) != 6'd32;

  assign word_take = live && up && word_valid && room;

  always @(posedge clk_usb)
    if (word_take)
      wbuf[wp[4:0]] <= word;

  always @(posedge clk_usb or negedge rst_n)
    if (!rst_n)
      live <= 1'b0;
    else if (idle)
      live <= 1'b1;

  assign stream_live = live;

  reg acc_last_q, acc_trace_q;

  always @(posedge clk_usb or negedge fin_rst_n)
    if (!fin_rst_n) begin
      wp          <= 6'd0;
      ep          <= 6'd0;
      rp          <= 6'd0;
      on_pins     <= 1'b0;
      mid         <= 1'b0;
      cur_last    <= 1'b0;
      cur_trace   <= 1'b0;
      out_q       <= 16'd0;
      ep_d1       <= 6'd0;
      ep_d2       <= 6'd0;
      acc_last_q  <= 1'b0;
      acc_trace_q <= 1'b0;
    end else begin
      rp      <= rp + {5'd0, acc};
      on_pins <= drive;
      if (acc)
        mid <= !cur_last;
      if (!hold) begin
        out_q     <= nxt[15:0];
        cur_last  <= nxt[16];
        cur_trace <= nxt[17];
      end
      acc_last_q  <= acc && cur_last;
      acc_trace_q <= cur_trace;
      ep_d1       <= ep;
      ep_d2       <= ep_d1;

      // Words come in only while the stream is live. Once it is down and
      // no record is in progress, what is left in the buffer is dropped.
      if (!up && !mid && !on_pins) begin
        wp <= rp;
        ep <= rp;
      end else if (word_take) begin
        wp <= wp + 6'd1;
        if (word[16])
          ep <= wp + 6'd1;
      end
    end

  assign usb_d_o_d  = hold ? out_q : nxt[15:0];
  assign usb_wr_n_d = !drive;
  assign usb_d_oe_d = up || mid || on_pins;

  // Completion counts. A record in progress when the core was reset is
  // finished but not counted: counting starts once the finisher has been
  // seen between records after the count was cleared. A record that a usb
  // reset cut and that was finished while the stream was down counts as
  // resent (USB_RESENT).
  reg [CBITS-1:0] acks_bin;
  reg [CBITS-1:0] acks_gray_q;
  reg [3:0]       traces_bin;
  reg [3:0]       traces_gray_q;
  reg [2:0]       resent_bin;
  reg [2:0]       resent_gray_q;
  reg             armed;
  reg             partial;

  wire count_last = acc_last_q && armed;

  always @(posedge clk_usb or negedge keep_rst_n)
    if (!keep_rst_n) begin
      acks_bin      <= {CBITS{1'b0}};
      acks_gray_q   <= {CBITS{1'b0}};
      traces_bin    <= 4'd0;
      traces_gray_q <= 4'd0;
      resent_bin    <= 3'd0;
      resent_gray_q <= 3'd0;
      armed         <= 1'b0;
      partial       <= 1'b0;
    end else begin
      if (!mid && !on_pins)
        armed <= 1'b1;

      if (count_last && !acc_trace_q) begin
        acks_bin    <= acks_bin + 1'b1;
        acks_gray_q <= (acks_bin + 1'b1) ^ ((acks_bin + 1'b1) >> 1);
      end
      if (count_last && acc_trace_q) begin
        traces_bin    <= traces_bin + 4'd1;
        traces_gray_q <= (traces_bin + 4'd1) ^ ((traces_bin + 4'd1) >> 1);
      end

      if (count_last) begin
        partial <= 1'b0;
        if (partial) begin
          resent_bin    <= resent_bin + 3'd1;
          resent_gray_q <= (resent_bin + 3'd1) ^ ((resent_bin + 3'd1) >> 1);
        end
      end else if (armed && !up && mid) begin
        partial <= 1'b1;
      end
    end

  assign acks_gray   = acks_gray_q;
  assign traces_gray = traces_gray_q;
  assign resent_gray = resent_gray_q;

endmodule
