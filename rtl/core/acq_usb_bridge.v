// Record bridge from clk_core to a 245-style synchronous FIFO on clk_usb.
// Candidate and job-end records wait in a core-side buffer until the usb side
// reports their last word taken, and every trace record is copied into a
// small store as it is pushed. The usb side drives one word at a time, only
// once the word before it is resolved, so the chip can never take a word out
// of order and a refused word is simply driven again. A usb reset that cuts a
// record on the pins has the core push that record again first, and the usb
// side skips the words the chip had already taken, so the host sees it whole.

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

    input         tr_valid,
    output        tr_ready,
    input  [15:0] tr_data,
    input         tr_last,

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
  reg  [2:0]         store_slot;
  reg  [2:0]         store_word;
  reg                replay;
  reg  [2:0]         replay_slot;
  reg  [3:0]         replay_word;
  reg                replay_hold;

  wire [16:0] buf_rdata;
  wire [15:0] store_rdata;
  wire        buf_read;
  wire        fifo_ready;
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
  // is in reset, synchronized twice so it can be sampled
  wire stream_live;
  wire usb_up_async;
  acq_reset_sync u_up (.clk(clk_core), .rst_async_n(stream_live & rst_core_n), .rst_n(usb_up_async));
  acq_sync2 u_up_sync (.clk(clk_core), .rst_n(rst_core_n), .d(usb_up_async), .q(usb_up));

  // completed candidate records, completed trace records and resent records
  // from the usb side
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

  // cut record kind, settled before the stream is released and sampled only after usb_up rises
  wire taken_trace;
  wire cut_trace;
  acq_sync2 u_cut_sync (.clk(clk_core), .rst_n(rst_core_n), .d(taken_trace), .q(cut_trace));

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

  // Record choice. A cut trace record pushed again goes first, then a
  // candidate record whenever one waits. A trace record starts only at a
  // boundary with none waiting, while fewer than eight trace records are
  // incomplete, so the 4-bit count never wraps and no store slot is reused
  // before its record is complete.
  wire [3:0] traces_open = trace_pushed - traces_done;
  wire       trace_room  = traces_open < 4'd8;
  wire       boundary    = !in_trace && !hold_valid && !replay && (send_ptr == rec_end);
  wire       trace_start = boundary && tr_valid && sending && fifo_ready && trace_room;
  wire       trace_push  = in_trace && !trace_cut && sending && fifo_ready;
  wire       trace_drop  = in_trace && (trace_cut || !sending);

  assign tr_ready = trace_start || trace_push || trace_drop;

  // A cut trace record is replayed from the store once its last word is in
  // it, so the record being framed is taken to its end first.
  wire replay_go   = sending && replay && !in_trace;
  wire push_replay = replay_go && replay_hold && fifo_ready;
  wire store_read  = replay_go && !replay_word[3] && (!replay_hold || push_replay);

  wire push_cand  = sending && hold_valid && fifo_ready && !in_trace && !replay;
  wire push_trace = tr_valid && (trace_start || trace_push);
  wire push       = push_replay || push_cand || push_trace;
  assign buf_read = sending && (send_ptr != rec_end) && (!hold_valid || push_cand);
  wire trace_take = tr_valid && tr_ready;
  wire trace_end  = trace_take && tr_last;

  // Trace record store, one slot per record by push count. Trace records
  // are always eight words, so a replayed record ends at word 7.
  wire [5:0] store_waddr = trace_start ? {trace_pushed[2:0], 3'd0} : {store_slot, store_word};

  acq_sram_1r1w #(.WIDTH(16), .DEPTH(64), .ABITS(6)) u_store (
    .clk(clk_core), .rst_n(rst_core_n),
    .wen(trace_take), .waddr(store_waddr), .wdata(tr_data),
    .ren(store_read), .raddr({replay_slot, replay_word[2:0]}), .rdata(store_rdata));

  wire [3:0] restart_pushed = traces_done + {3'd0, cut_trace};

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
      store_slot   <= 3'd0;
      store_word   <= 3'd0;
      replay       <= 1'b0;
      replay_slot  <= 3'd0;
      replay_word  <= 4'd0;
      replay_hold  <= 1'b0;
    end else begin
      fifo_enable <= sending;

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

      // A trace record counts as pushed with its first word. One cut by a
      // usb reset is still taken from the trace unit to its end, and stored.
      if (trace_start && !tr_last)
        in_trace <= 1'b1;
      else if (trace_end)
        in_trace <= 1'b0;
      if (trace_end)
        trace_cut <= 1'b0;
      else if (in_trace && !sending)
        trace_cut <= 1'b1;

      if (trace_start) begin
        store_slot <= trace_pushed[2:0];
        store_word <= 3'd1;
      end else if (trace_take) begin
        store_word <= store_word + 3'd1;
      end

      // Restart from the first candidate record not completed, once the usb
      // side is back and every completion it reported has been taken. The
      // usb side releases its stream only after the word on the pins is
      // resolved, so its counts and its cut record are final before usb_up
      // rises here. A cut trace record is the oldest incomplete one, and the
      // other trace records pushed and not completed are lost.
      if (!usb_up) begin
        restart     <= 1'b1;
        hold_valid  <= 1'b0;
        replay      <= 1'b0;
        replay_hold <= 1'b0;
      end else if (restart) begin
        if (!ack_pending) begin
          restart      <= 1'b0;
          send_ptr     <= free_ptr;
          trace_pushed <= restart_pushed;
          replay       <= cut_trace;
          replay_slot  <= traces_done[2:0];
          replay_word  <= 4'd0;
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

        if (store_read)
          replay_word <= replay_word + 4'd1;
        if (store_read)
          replay_hold <= 1'b1;
        else if (push_replay)
          replay_hold <= 1'b0;
        if (push_replay && replay_word[3])
          replay <= 1'b0;
      end

      if (usb_up && restart && !ack_pending)
        lost_left <= lost_left - {4'd0, dropped} + {1'b0, trace_pushed - restart_pushed};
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
  wire [17:0] push_word = push_replay ? {1'b1, replay_word[3], store_rdata} :
                          push_cand   ? {1'b0, buf_rdata} : {1'b1, tr_last, tr_data};

  // The write side is held in reset until the core has seen the stream go
  // down and restarted, so no word of a record cut by the reset gets in.
  /* verilator lint_off PINCONNECTEMPTY */
  acq_async_fifo #(.WIDTH(18), .DEPTH(16), .ABITS(4)) u_words (
    .wclk(clk_core), .wrst_n(rst_core_n && fifo_enable), .w_valid(push), .w_ready(fifo_ready), .w_data(push_word),
    .w_used(),
    .rclk(clk_usb), .rrst_n(stream_live),
    .r_valid(word_valid), .r_ready(word_take), .r_data(word));
  /* verilator lint_on PINCONNECTEMPTY */

  // usb side

  // Completion counts, the word on the pins and the words of its record
  // that the chip has taken survive a usb reset and are cleared only with
  // the core. The bridge chip is not reset with the usb domain, so it can
  // still take the word last driven, and that word is resolved through the
  // reset.
  wire keep_rst_n;
  acq_reset_sync u_keep (.clk(clk_usb), .rst_async_n(rst_core_n), .rst_n(keep_rst_n));

  // The stream reset is held for two edges after its cause ends, which is
  // as long as the last word driven takes to be resolved.
  wire rst_n;
  acq_reset_sync u_stream (.clk(clk_usb), .rst_async_n(rst_usb_n & rst_core_n), .rst_n(rst_n));
  assign stream_live = rst_n;

  wire stream_down;
  acq_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) u_down (.clk(clk_usb), .rst_n(keep_rst_n), .d(!rst_n), .q(stream_down));

  // words popped and not yet taken by the chip
  reg [17:0] queue [0:3];
  reg [1:0]  head;
  reg [2:0]  count;

  // head of the first record after the stream came up, and its words dropped
  reg        first_record;
  reg [4:0]  skipped;

  // word on the pins, driven one and two edges ago
  reg [1:0]  flight;
  reg        flight_last;
  reg        flight_trace;

  // words of the record on the pins at the host, for records up to 31 words
  reg [4:0]  taken;
  reg        taken_trace_q;

  // The first record after a restart is the one a usb reset cut, if any,
  // and the words of it that the chip already has are popped and dropped.
  wire       skip     = first_record && (skipped < taken);
  wire       accepted = flight[1] && !usb_txe_n_q;
  wire       issue    = rst_n && (count != 3'd0) && !usb_txe_n_q && (flight == 2'd0);
  wire [2:0] count_after = count - {2'd0, accepted};

  assign word_take = word_valid && (count_after < 3'd4);
  wire   word_keep = word_take && !skip;

  always @(posedge clk_usb)
    if (word_keep)
      queue[head + count[1:0]] <= word;

  always @(posedge clk_usb or negedge rst_n)
    if (!rst_n) begin
      head         <= 2'd0;
      count        <= 3'd0;
      first_record <= 1'b1;
      skipped      <= 5'd0;
    end else begin
      if (accepted)
        head <= head + 2'd1;
      count <= count_after + {2'd0, word_keep};

      if (word_take && skip)
        skipped <= skipped + 5'd1;
      if (word_keep)
        first_record <= 1'b0;
    end

  assign usb_d_o_d  = queue[head][15:0];
  assign usb_wr_n_d = !issue;
  assign usb_d_oe_d = rst_n;

  // completion and resend accounting
  reg [CBITS-1:0] acks_bin;
  reg [CBITS-1:0] acks_gray_q;
  reg [3:0]       traces_bin;
  reg [3:0]       traces_gray_q;
  reg [2:0]       resent_bin;
  reg [2:0]       resent_gray_q;
  reg             partial;

  wire accepted_last = accepted && flight_last;

  always @(posedge clk_usb or negedge keep_rst_n)
    if (!keep_rst_n) begin
      flight        <= 2'd0;
      flight_last   <= 1'b0;
      flight_trace  <= 1'b0;
      taken         <= 5'd0;
      taken_trace_q <= 1'b0;
      acks_bin      <= {CBITS{1'b0}};
      acks_gray_q   <= {CBITS{1'b0}};
      traces_bin    <= 4'd0;
      traces_gray_q <= 4'd0;
      resent_bin    <= 3'd0;
      resent_gray_q <= 3'd0;
      partial       <= 1'b0;
    end else begin
      flight <= {flight[0], issue};
      if (issue) begin
        flight_last  <= queue[head][16];
        flight_trace <= queue[head][17];
      end

      if (accepted) begin
        taken         <= flight_last ? 5'd0 : taken + 5'd1;
        taken_trace_q <= flight_trace && !flight_last;
      end

      if (accepted_last && !flight_trace) begin
        acks_bin    <= acks_bin + 1'b1;
        acks_gray_q <= (acks_bin + 1'b1) ^ ((acks_bin + 1'b1) >> 1);
      end
      if (accepted_last && flight_trace) begin
        traces_bin    <= traces_bin + 4'd1;
        traces_gray_q <= (traces_bin + 4'd1) ^ ((traces_bin + 4'd1) >> 1);
      end

      // A record cut by the reset counts as resent once its last word is
      // taken after the release, however many resets it took.
      if (accepted_last) begin
        partial <= 1'b0;
        if (partial) begin
          resent_bin    <= resent_bin + 3'd1;
          resent_gray_q <= (resent_bin + 3'd1) ^ ((resent_bin + 3'd1) >> 1);
        end
      end else if (stream_down && taken != 5'd0) begin
        partial <= 1'b1;
      end
    end

  assign acks_gray   = acks_gray_q;
  assign traces_gray = traces_gray_q;
  assign resent_gray = resent_gray_q;
  assign taken_trace = taken_trace_q;

endmodule
