// Snapshot SRAM controller for a 512K x 36 pipelined ZBT (NoBL) part.
// Core-side requests cross into clk_sram through FIFOs, and a sequencer
// issues one access per SRAM cycle: pending capture writes first, then the
// two lanes round robin in bursts of BURST words. A lane burst starts only
// when its read-data FIFO has room for the whole burst, counting reads in
// flight, and idle cycles separate a read from a following write. A capture
// word marked last is reported back (cw_last_done) in the cycle its data is
// on the DQ pins, so the report follows the write pipeline.

module acq_sram_ctrl #(
    parameter BURST        = 16,
    parameter CAP_BURST    = 4,
    parameter TURN_IDLE    = 2,
    parameter READ_LATENCY = 5,
    parameter RD_DEPTH     = 32,
    parameter RD_ABITS     = 5
) (
    input             clk_core,
    input             rst_core_n,
    input             clk_sram,
    input             rst_sram_n,

    // lane read requests and data, lane L on index L
    input      [1:0]  rq_valid,
    output     [1:0]  rq_ready,
    input      [37:0] rq_word,
    input      [21:0] rq_len,
    output     [1:0]  rd_valid,
    input      [1:0]  rd_ready,
    output     [71:0] rd_data,

    // capture writes
    input             cw_valid,
    output            cw_ready,
    input      [18:0] cw_word,
    input      [35:0] cw_data,
    input             cw_last,
    output reg        cw_last_done,

    // pad signals (D of the output registers, Q of the input registers)
    output reg [18:0] sram_a_d,
    output reg        sram_we_n_d,
    output reg        sram_ce_n_d,
    output            sram_adv_d,
    output reg [3:0]  sram_bw_n_d,
    output reg        sram_oe_n_d,
    output reg [35:0] sram_dq_o_d,
    output reg        sram_dq_oe_d,
    input      [35:0] sram_dq_i_q
);

  localparam PIPE = READ_LATENCY + 2;
  localparam CW   = RD_ABITS + 1;

  // sram-side reset, also taken while the core is in reset
  wire rst_n;
  acq_reset_sync u_rst (.clk(clk_sram), .rst_async_n(rst_sram_n & rst_core_n), .rst_n(rst_n));

  // crossings
  wire [1:0]  req_avail;
  wire [1:0]  req_take;
  wire [29:0] req_data [0:1];
  wire [1:0]  rd_push;
  wire [RD_ABITS:0] rd_used [0:1];
  reg  [35:0] dq_q;

  wire        cap_avail;
  wire        cap_take;
  wire [55:0] cap_data;

  // The read-data FIFOs never fill, because a burst starts only with room
  // for all of it, so their w_ready is left open.
  genvar l;
  /* verilator lint_off PINCONNECTEMPTY */
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_lane_fifo
      acq_async_fifo #(.WIDTH(30), .DEPTH(4), .ABITS(2)) u_req (
        .wclk(clk_core), .wrst_n(rst_core_n),
        .w_valid(rq_valid[l]), .w_ready(rq_ready[l]),
        .w_data({rq_len[11*l +: 11], rq_word[19*l +: 19]}),
        .w_used(),
        .rclk(clk_sram), .rrst_n(rst_sram_n),
        .r_valid(req_avail[l]), .r_ready(req_take[l]), .r_data(req_data[l]));

      acq_async_fifo #(.WIDTH(36), .DEPTH(RD_DEPTH), .ABITS(RD_ABITS)) u_rd (
        .wclk(clk_sram), .wrst_n(rst_sram_n),
        .w_valid(rd_push[l]), .w_ready(), .w_data(dq_q),
        .w_used(rd_used[l]),
        .rclk(clk_core), .rrst_n(rst_core_n),
        .r_valid(rd_valid[l]), .r_ready(rd_ready[l]), .r_data(rd_data[36*l +: 36]));
    end
  endgenerate

  acq_async_fifo #(.WIDTH(56), .DEPTH(8), .ABITS(3)) u_cap (
    .wclk(clk_core), .wrst_n(rst_core_n),
    .w_valid(cw_valid), .w_ready(cw_ready), .w_data({cw_last, cw_word, cw_data}),
    .w_used(),
    .rclk(clk_sram), .rrst_n(rst_sram_n),
    .r_valid(cap_avail), .r_ready(cap_take), .r_data(cap_data));
  /* verilator lint_on PINCONNECTEMPTY */

  // lane request state
  reg  [1:0]  active;
  reg  [37:0] addr;
  reg  [21:0] remain;
  reg  [2*CW-1:0] inflight;
  reg  [2*CW-1:0] used_q;
  reg  [1:0]      room;

  // Room for a whole burst is judged from registered counts that lag the
  // true level by at most two words (a push and a read issued in the last
  // cycles), so two words of margin are added.
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_lane_room
      assign req_take[l] = !active[l] && req_avail[l];
      always @(posedge clk_sram or negedge rst_n)
        if (!rst_n) begin
          used_q[CW*l +: CW] <= {CW{1'b0}};
          room[l]          <= 1'b0;
        end else begin
          used_q[CW*l +: CW] <= rd_used[l];
          room[l]            <= used_q[CW*l +: CW] + inflight[CW*l +: CW] + BURST + 2 <= RD_DEPTH;
        end
    end
  endgenerate

  wire [1:0] eligible = active & room;

  // sequencer
  localparam MODE_NONE = 2'd0;
  localparam MODE_LANE = 2'd1;
  localparam MODE_CAP  = 2'd2;

  reg  [1:0] mode;
  reg        lane;
  reg        prefer;
  reg  [4:0] burst_left;
  reg  [2:0] cap_left;
  reg  [1:0] since_read;

  reg        do_read;
  reg        do_write;
  reg        read_lane;
  reg        start_lane;
  reg        start_cap;

  always @(*) begin
    do_read    = 1'b0;
    do_write   = 1'b0;
    read_lane  = lane;
    start_lane = 1'b0;
    start_cap  = 1'b0;
    if (mode == MODE_LANE && burst_left != 0)
      do_read = 1'b1;
    else if (mode == MODE_CAP && cap_left != 0 && cap_avail)
      do_write = 1'b1;
    else if (cap_avail) begin
      // turnaround: the SRAM still drives the last read's data
      if (since_read >= TURN_IDLE) begin
        do_write  = 1'b1;
        start_cap = 1'b1;
      end
    end else if (eligible[prefer]) begin
      do_read    = 1'b1;
      read_lane  = prefer;
      start_lane = 1'b1;
    end else if (eligible[~prefer]) begin
      do_read    = 1'b1;
      read_lane  = ~prefer;
      start_lane = 1'b1;
    end
  end

  assign cap_take = do_write;

  // Each lane's first-burst count is formed from its own registers, so the
  // access choice only steers a mux in front of burst_left.
  wire [9:0] first_left;
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_first_left
      wire [10:0] lane_remain = remain[11*l +: 11];
      assign first_left[5*l +: 5] = (lane_remain < BURST) ? lane_remain[4:0] - 5'd1 : BURST - 1;
    end
  endgenerate

  always @(posedge clk_sram or negedge rst_n)
    if (!rst_n) begin
      mode       <= MODE_NONE;
      lane       <= 1'b0;
      prefer     <= 1'b0;
      burst_left <= 5'd0;
      cap_left   <= 3'd0;
      since_read <= 2'd3;
    end else begin
      if (start_lane) begin
        mode       <= MODE_LANE;
        lane       <= read_lane;
        prefer     <= ~read_lane;
        burst_left <= read_lane ? first_left[9:5] : first_left[4:0];
      end else if (do_read)
        burst_left <= burst_left - 5'd1;

      if (start_cap) begin
        mode     <= MODE_CAP;
        cap_left <= CAP_BURST - 1;
      end else if (do_write)
        cap_left <= cap_left - 3'd1;

      if (!do_read && !do_write && !(mode == MODE_LANE && burst_left != 0))
        mode <= MODE_NONE;

      if (do_read)
        since_read <= 2'd0;
      else if (since_read != 2'd3)
        since_read <= since_read + 2'd1;
    end

  // per-lane address, length and reads in flight
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_lane_update
      wire issue = do_read && (read_lane == l);
      always @(posedge clk_sram or negedge rst_n)
        if (!rst_n) begin
          active[l]           <= 1'b0;
          addr[19*l +: 19]    <= 19'd0;
          remain[11*l +: 11]  <= 11'd0;
          inflight[CW*l +: CW] <= {CW{1'b0}};
        end else begin
          if (req_take[l]) begin
            active[l]          <= 1'b1;
            addr[19*l +: 19]   <= req_data[l][18:0];
            remain[11*l +: 11] <= req_data[l][29:19];
          end else if (issue) begin
            addr[19*l +: 19]   <= addr[19*l +: 19] + 19'd1;
            remain[11*l +: 11] <= remain[11*l +: 11] - 11'd1;
            if (remain[11*l +: 11] == 11'd1)
              active[l] <= 1'b0;
          end
          inflight[CW*l +: CW] <= inflight[CW*l +: CW] + {{RD_ABITS{1'b0}}, issue}
                                                        - {{RD_ABITS{1'b0}}, rd_push[l]};
        end
    end
  endgenerate

  // command registers
  assign sram_adv_d = 1'b0;

  always @(posedge clk_sram or negedge rst_n)
    if (!rst_n) begin
      sram_a_d    <= 19'd0;
      sram_we_n_d <= 1'b1;
      sram_ce_n_d <= 1'b1;
      sram_bw_n_d <= 4'hf;
      sram_oe_n_d <= 1'b1;
    end else begin
      sram_a_d    <= do_write ? cap_data[54:36] : read_lane ? addr[37:19] : addr[18:0];
      sram_we_n_d <= !do_write;
      sram_ce_n_d <= !(do_read || do_write);
      sram_bw_n_d <= 4'h0;
      sram_oe_n_d <= 1'b0;
    end

  // write data two cycles after the command
  reg [35:0] wdata_1;
  reg [35:0] wdata_2;
  reg [1:0]  wvalid_pipe;
  reg [1:0]  wlast_pipe;
  reg        wlast_d;

  always @(posedge clk_sram)
    if (do_write)
      wdata_1 <= cap_data[35:0];

  always @(posedge clk_sram) begin
    wdata_2     <= wdata_1;
    sram_dq_o_d <= wdata_2;
  end

  // The last-word flag runs with the data. wlast_d is beside the DQ output
  // registers' inputs and cw_last_done beside their outputs.
  always @(posedge clk_sram or negedge rst_n)
    if (!rst_n) begin
      wvalid_pipe  <= 2'd0;
      sram_dq_oe_d <= 1'b0;
      wlast_pipe   <= 2'd0;
      wlast_d      <= 1'b0;
      cw_last_done <= 1'b0;
    end else begin
      wvalid_pipe  <= {wvalid_pipe[0], do_write};
      sram_dq_oe_d <= wvalid_pipe[1];
      wlast_pipe   <= {wlast_pipe[0], do_write & cap_data[55]};
      wlast_d      <= wlast_pipe[1];
      cw_last_done <= wlast_d;
    end

  // read tags, matched to the data one stage behind the input registers
  reg [PIPE-1:0] tag_valid;
  reg [PIPE-1:0] tag_lane;

  always @(posedge clk_sram or negedge rst_n)
    if (!rst_n) begin
      tag_valid <= {PIPE{1'b0}};
      tag_lane  <= {PIPE{1'b0}};
    end else begin
      tag_valid <= {tag_valid[PIPE-2:0], do_read};
      tag_lane  <= {tag_lane[PIPE-2:0], read_lane};
    end

  always @(posedge clk_sram)
    dq_q <= sram_dq_i_q;

  assign rd_push[0] = tag_valid[PIPE-1] && !tag_lane[PIPE-1];
  assign rd_push[1] = tag_valid[PIPE-1] &&  tag_lane[PIPE-1];

endmodule
