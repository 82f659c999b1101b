// Capture path: ADC samples to a snapshot in SRAM, clock monitor, slot
// control and time stamps.
//
// An accepted ARM advances a Gray start count that the ADC side uses to tag
// the next sample, and the core drops samples until it sees that tag. From
// there the filter turns every four ADC samples into one snapshot sample and
// writes words through the SRAM controller's capture port. The slot becomes
// valid when the controller reports the last word on the SRAM pins (a toggle
// from the sram domain), and any clock loss, reset or lost sample on the way
// fails it. A lost sample is also signalled around the FIFO, so it fails the
// capture even while a stalled controller keeps the filter from taking more.
// Slot state and the clock monitor sit on the pin reset, so a core, adc or
// sram reset fails a capture in progress without losing completed snapshots.
module acq_capture #(
    parameter [17:0] WORDS = 18'd204800
) (
    // adc domain
    input             clk_adc,
    input             rst_adc_n,
    input             rst_async_n,
    input      [7:0]  adc_i,
    input      [7:0]  adc_q,
    input      [1:0]  adc_ovr,

    // core domain
    input             clk_core,
    input             rst_regs_n,
    input             rst_core_n,
    input             ctl_phase,
    input             core_reset,
    input             adc_reset,
    input             sram_reset,

    input             arm,
    input             arm_slot,
    input      [31:0] if_freq,
    input      [3:0]  cap_shift,
    input      [7:0]  loss_cycles,
    input             search_busy,
    input             search_slot,

    output            cw_valid,
    input             cw_ready,
    output     [18:0] cw_word,
    output     [35:0] cw_data,
    output            cw_last,

    // sram domain, last word on the SRAM pins
    input             clk_sram,
    input             rst_sram_n,
    input             cw_last_done,

    // status, core domain
    output reg [1:0]  slot_valid,
    output reg        clock_lost,
    output            capture_active,
    output reg        capture_refused,
    output reg [1:0]  stamp_valid,
    output reg [47:0] slot0_stamp,
    output reg [47:0] slot1_stamp,
    output            sample_count_valid,
    output reg [47:0] sample_count,
    output reg        lost_event,
    output reg        done_event,

    // trace events, held for the control phase
    output reg        back_event,
    output reg        start_event,
    output            capture_slot,
    output reg        done_valid
);

    // Last ADC sample index of a snapshot, m[4 (2 WORDS - 1) + 6]
    localparam [21:0] LAST_SAMPLE = {1'b0, WORDS, 3'd2};

    // ADC side
    wire        toggle;
    reg  [1:0]  start_gray;
    wire        fifo_w_valid, fifo_w_ready;
    wire [21:0] fifo_w_data;
    reg         count_req;
    wire        count_ack;
    wire [47:0] count_held;
    wire [49:0] stamp_held;
    wire        refused;

    acq_cap_adc #(.WORDS(WORDS)) u_adc (
        .clk        (clk_adc),
        .rst_n      (rst_adc_n),
        .rst_async_n (rst_async_n),
        .adc_i      (adc_i),
        .adc_q      (adc_q),
        .adc_ovr    (adc_ovr),
        .toggle     (toggle),
        .start_gray (start_gray),
        .w_valid    (fifo_w_valid),
        .w_ready    (fifo_w_ready),
        .w_data     (fifo_w_data),
        .refused    (refused),
        .count_req  (count_req),
        .count_ack  (count_ack),
        .count_held (count_held),
        .stamp_held (stamp_held)
    );

    // ADC to core FIFO
    wire        fifo_r_valid;
    wire        fifo_r_ready;
    wire [21:0] fifo_r_data;

    /* verilator lint_off PINCONNECTEMPTY */
    acq_async_fifo #(.WIDTH(22), .DEPTH(8), .ABITS(3)) u_fifo (
        .wclk    (clk_adc),
        .wrst_n  (rst_adc_n),
        .w_valid (fifo_w_valid),
        .w_ready (fifo_w_ready),
        .w_data  (fifo_w_data),
        .w_used  (),
        .rclk    (clk_core),
        .rrst_n  (rst_core_n),
        .r_valid (fifo_r_valid),
        .r_ready (fifo_r_ready),
        .r_data  (fifo_r_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire       sample_first   = fifo_r_data[21];
    wire [1:0] sample_tag     = fifo_r_data[20:19];
    wire       sample_refused = fifo_r_data[18];

    // Refusals seen directly, against the toggle value the first sample carried
    wire       refused_sync;
    reg        refused_ref;

    acq_sync2 #(.WIDTH(1)) u_refused_sync (.clk(clk_core), .rst_n(rst_regs_n), .d(refused), .q(refused_sync));

    // Clock monitor
    wire       toggle_sync;
    reg        toggle_last;
    reg  [7:0] idle_cycles;
    wire       toggle_change = toggle_sync != toggle_last;

    acq_sync2 #(.WIDTH(1)) u_toggle_sync (.clk(clk_core), .rst_n(rst_regs_n), .d(toggle), .q(toggle_sync));

    always @(posedge clk_core or negedge rst_regs_n) begin
        if (!rst_regs_n) begin
            toggle_last <= 1'b0;
            idle_cycles <= 8'd0;
            clock_lost  <= 1'b0;
        end else begin
            toggle_last <= toggle_sync;
            if (toggle_change)
                idle_cycles <= 8'd0;
            else if (idle_cycles != 8'hFF)
                idle_cycles <= idle_cycles + 8'd1;
            clock_lost <= ~toggle_change & (idle_cycles >= loss_cycles);
        end
    end

    reg  lost_last;
    wire lost_rise = clock_lost & ~lost_last;

    // Slot control
    localparam IDLE       = 3'd0;
    localparam WAIT_FIRST = 3'd1;
    localparam RUN        = 3'd2;
    localparam DRAIN      = 3'd3;
    localparam WAIT_DONE  = 3'd4;

    reg  [2:0]  state;
    reg         slot;
    reg  [31:0] run_if_freq;
    reg  [3:0]  run_shift;
    reg  [21:0] sample_index;
    reg         stamp_ok;

    wire        done_toggle;
    wire        done_sync;
    reg         done_last;
    wire        done_seen = done_sync != done_last;

    wire        filter_ready;
    wire        word_last;

    wire arm_take   = arm & ctl_phase;
    wire refuse     = (state != IDLE) | (search_busy & (search_slot == arm_slot)) |
                      core_reset | adc_reset | sram_reset;
    wire take_first = (state == WAIT_FIRST) & fifo_r_valid & sample_first & (sample_tag == start_gray);
    wire take_run   = (state == RUN) & fifo_r_valid & filter_ready;
    wire take       = take_first | take_run;
    wire gap_fail   = (take_run & (sample_refused != refused_ref)) |
                      ((state == RUN) & (refused_sync != refused_ref));
    wire early      = (state == WAIT_FIRST) | (state == RUN);
    wire fail       = (state != IDLE) & (core_reset | sram_reset |
                      (early & (lost_rise | adc_reset)) | gap_fail);
    wire last_take  = take_run & (sample_index == LAST_SAMPLE);
    wire last_sent  = (state == DRAIN) & cw_valid & cw_ready & word_last;
    wire finish     = (state == WAIT_DONE) & done_seen & ~fail;

    // Samples outside a running capture are dropped
    assign fifo_r_ready   = (state == RUN) ? filter_ready : 1'b1;
    assign capture_active = state != IDLE;
    assign capture_slot   = slot;

    // Stamp and sample count handshake
    wire       ack_sync;
    reg        count_pending;
    reg        count_fresh;
    reg        stamp_want;
    reg        stamp_asked;
    reg [47:0] stamp_copy;
    reg        stamp_got;

    acq_sync2 #(.WIDTH(1)) u_ack_sync (.clk(clk_core), .rst_n(rst_regs_n), .d(count_ack), .q(ack_sync));

    wire count_turn = ack_sync == count_req;

    assign sample_count_valid = count_fresh & ~clock_lost;

    always @(posedge clk_core or negedge rst_regs_n) begin
        if (!rst_regs_n) begin
            count_req     <= 1'b0;
            count_pending <= 1'b0;
            count_fresh   <= 1'b0;
            sample_count  <= 48'd0;
            stamp_asked   <= 1'b0;
            stamp_copy    <= 48'd0;
            stamp_got     <= 1'b0;
        end else if (adc_reset) begin
            count_req     <= 1'b0;
            count_pending <= 1'b0;
            count_fresh   <= 1'b0;
            stamp_asked   <= 1'b0;
            stamp_got     <= 1'b0;
        end else begin
            if (arm_take && !refuse)
                stamp_got <= 1'b0;
            if (count_turn) begin
                if (count_pending) begin
                    sample_count <= count_held;
                    count_fresh  <= 1'b1;
                    if (stamp_asked && stamp_want) begin
                        stamp_copy <= stamp_held[47:0];
                        stamp_got  <= stamp_held[49:48] == start_gray;
                    end
                end
                count_req     <= ~count_req;
                count_pending <= 1'b1;
                stamp_asked   <= stamp_want;
            end
            // A request from before this capture's first sample never carries its stamp
            if (arm_take && !refuse)
                stamp_asked <= 1'b0;
        end
    end

    // Capture state
    always @(posedge clk_core or negedge rst_regs_n) begin
        if (!rst_regs_n) begin
            state           <= IDLE;
            slot            <= 1'b0;
            start_gray      <= 2'd0;
            run_if_freq     <= 32'd0;
            run_shift       <= 4'd0;
            sample_index    <= 22'd0;
            stamp_ok        <= 1'b0;
            stamp_want      <= 1'b0;
            slot_valid      <= 2'b00;
            stamp_valid     <= 2'b00;
            slot0_stamp     <= 48'd0;
            slot1_stamp     <= 48'd0;
            capture_refused <= 1'b0;
            lost_last       <= 1'b0;
            done_last       <= 1'b0;
            refused_ref     <= 1'b0;
            lost_event      <= 1'b0;
            done_event      <= 1'b0;
            back_event      <= 1'b0;
            start_event     <= 1'b0;
            done_valid      <= 1'b0;
        end else begin
            lost_last <= clock_lost;
            done_last <= done_sync;

            if (arm_take) begin
                capture_refused <= refuse;
                if (!refuse) begin
                    state             <= WAIT_FIRST;
                    slot              <= arm_slot;
                    start_gray        <= {start_gray[0], ~start_gray[1]};
                    run_if_freq       <= if_freq;
                    run_shift         <= cap_shift;
                    slot_valid[arm_slot]  <= 1'b0;
                    stamp_valid[arm_slot] <= 1'b0;
                    stamp_ok          <= 1'b1;
                    stamp_want        <= 1'b0;
                end
            end

            if (take)
                sample_index <= take_first ? 22'd1 : sample_index + 22'd1;
            if (take_first) begin
                stamp_want  <= 1'b1;
                refused_ref <= sample_refused;
            end
            if (stamp_got)
                stamp_want <= 1'b0;

            if (last_take)
                state <= DRAIN;
            else if (take_first)
                state <= RUN;
            if (last_sent)
                state <= WAIT_DONE;

            if (lost_rise || adc_reset)
                stamp_ok <= 1'b0;

            if (finish) begin
                state             <= IDLE;
                slot_valid[slot]  <= 1'b1;
                stamp_valid[slot] <= stamp_ok & stamp_got & ~lost_rise & ~adc_reset;
                if (slot)
                    slot1_stamp <= stamp_copy;
                else
                    slot0_stamp <= stamp_copy;
            end
            if (fail)
                state <= IDLE;

            // Every time base ends at a clock loss or an adc reset
            if (lost_rise || adc_reset)
                stamp_valid <= 2'b00;

            // Events held for the control phase
            lost_event <= lost_rise | (lost_event & ~ctl_phase);
            done_event <= finish | fail | (done_event & ~ctl_phase);

            back_event  <= (lost_last & ~clock_lost) | (back_event & ~ctl_phase);
            start_event <= (arm_take & ~refuse) | (start_event & ~ctl_phase);
            if (finish || fail)
                done_valid <= finish;
        end
    end

    // Datapath
    acq_cap_filter #(.WORDS(WORDS)) u_filter (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .run        (capture_active),
        .slot       (slot),
        .if_freq    (run_if_freq),
        .shift      (run_shift),
        .in_valid   (take),
        .in_ready   (filter_ready),
        .in_first   (take_first),
        .in_i       (fifo_r_data[7:0]),
        .in_q       (fifo_r_data[15:8]),
        .in_ovr     (fifo_r_data[17:16]),
        .word_valid (cw_valid),
        .word_ready (cw_ready),
        .word_addr  (cw_word),
        .word_data  (cw_data),
        .word_last  (word_last)
    );

    assign cw_last = word_last;

    // Last word on the SRAM pins
    acq_cap_done u_done (
        .clk         (clk_sram),
        .rst_n       (rst_sram_n),
        .last_done   (cw_last_done),
        .done_toggle (done_toggle)
    );

    acq_sync2 #(.WIDTH(1)) u_done_sync (.clk(clk_core), .rst_n(rst_regs_n), .d(done_toggle), .q(done_sync));

endmodule
