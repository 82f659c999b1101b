// Job sequencer on the control phase
//
// On START the job is checked against the rate table, the accumulator is
// cleared, and the passes are generated PRN by PRN, rate entry by rate entry
// and window by window into one small descriptor FIFO per lane, so that the
// lanes take their descriptors independently. Lane 1 is held at the first
// pass of a PRN until lane 0 reports the PRN's replica written. A pass's info
// goes to the peak search once a lane has taken the pass, and it is held until
// the next pass is taken, so that a STOP can still mark it as the PRN's last.
// STOP lets the lanes finish the passes either of them has taken and drops the
// rest. An sram reset raises abort, which resets the datapath, and the job
// ends once the accumulator has cleared again. A job that ends with ERROR 2
// drops BUSY as soon as its job-end entry is queued, without waiting for the
// peak search to write the record, because the bridge may stay full.
module acq_sequencer (
    input             clk,
    input             rst_n,
    input             ctl_phase,

    // control and configuration
    input             start,
    input             stop,
    input             sram_reset,
    input             cfg_slot,
    input      [7:0]  cfg_job_id,
    input      [4:0]  cfg_rate_count,
    input      [31:0] cfg_prn_mask,
    input      [31:0] cfg_sig_lane,
    input      [31:0] cfg_alpha_lane,
    input      [1:0]  slot_valid,

    // rate table
    output reg        tbl_req,
    output reg [7:0]  tbl_addr,
    input             tbl_gnt,
    input      [31:0] tbl_rdata,

    // lane 0 descriptors
    output            pd0_valid,
    input             pd0_ready,
    output     [1:0]  pd0_kind,
    output            pd0_tag,
    output            pd0_rbuf,
    output     [5:0]  pd0_prn,
    output     [47:0] pd0_freq,
    output     [31:0] pd0_chirp,
    output     [31:0] pd0_sigma,
    output     [31:0] pd0_alpha,
    output     [31:0] pd0_beta,
    output     [31:0] pd0_kcol,
    output     [31:0] pd0_jchirp,
    output     [31:0] pd0_kjerk,

    // lane 1 descriptors
    output            pd1_valid,
    input             pd1_ready,
    output     [1:0]  pd1_kind,
    output            pd1_tag,
    output            pd1_rbuf,
    output     [5:0]  pd1_prn,
    output     [47:0] pd1_freq,
    output     [31:0] pd1_chirp,
    output     [31:0] pd1_sigma,
    output     [31:0] pd1_alpha,
    output     [31:0] pd1_beta,
    output     [31:0] pd1_kcol,
    output     [31:0] pd1_jchirp,
    output     [31:0] pd1_kjerk,

    // datapath state
    input             rep_done,
    input      [1:0]  lane_idle,
    input             pass_scanned,
    output reg        clear_req,
    input             clearing,
    output reg        abort_req,
    input             abort_ack,

    // pass info to the peak search
    output            pi_valid,
    input             pi_ready,
    output            pi_kind,
    output     [7:0]  pi_job,
    output     [5:0]  pi_prn,
    output     [3:0]  pi_rate,
    output     [15:0] pi_window,
    output            pi_last_of_prn,
    output     [7:0]  pi_flags,
    output     [7:0]  pi_status,
    output     [31:0] pi_passes,
    input             peak_busy,

    // status
    output reg        busy,
    output reg        done,
    output reg        aborted,
    output reg [3:0]  error,
    output reg [31:0] passes,
    output reg        job_end,

    // trace events
    output reg        job_start,
    output reg        job_error,
    output     [7:0]  job_status,
    output     [15:0] job_passes
);

    localparam [3:0]
        IDLE        = 4'd0,
        CHECK       = 4'd1,
        CLEAR       = 4'd2,
        CLEAR_WAIT  = 4'd3,
        PRN_FIND    = 4'd4,
        REPLICA     = 4'd5,
        LOAD        = 4'd6,
        PASS        = 4'd7,
        END_LANES   = 4'd8,
        STOP_FLUSH  = 4'd9,
        DRAIN       = 4'd10,
        ABORT       = 4'd11,
        ABORT_CLEAR = 4'd12,
        JOB_END     = 4'd13,
        SETTLE      = 4'd14,
        PEAK_WAIT   = 4'd15;

    localparam [1:0] KIND_DATA = 2'd0, KIND_REPLICA = 2'd1, KIND_END = 2'd2;

    reg [3:0]  state;

    // Pass loop
    reg [5:0]  prn;
    reg [3:0]  rate;
    reg [11:0] window;
    reg [11:0] nwin;
    reg [47:0] freq;
    reg [47:0] fstep;
    reg [31:0] sigma;
    reg [31:0] sigstep;
    reg [31:0] alpha;
    reg [31:0] astep;
    reg [31:0] chirp;
    reg [31:0] beta;
    reg [31:0] kcol;
    reg [31:0] jchirp;
    reg [31:0] kjerk;
    reg        tag;
    reg        buffer;
    reg        first_of_prn;
    reg        seen_clearing;
    reg        stopping;

    // Per-lane progress: passes taken, anything taken, FIFO dropped after
    // STOP, end of job queued, end of job taken
    reg [31:0] taken0;
    reg [31:0] taken1;
    reg        any0;
    reg        any1;
    reg        dropped0;
    reg        dropped1;
    reg        ended0;
    reg        ended1;
    reg        end_taken0;
    reg        end_taken1;
    wire [31:0] taken_max = (taken0 > taken1) ? taken0 : taken1;

    // Replica ordering
    reg [5:0]  replicas;
    reg [5:0]  lane1_prns;
    reg [5:0]  rep_tokens;

    // Rate table reads, data one control cycle after the grant
    reg        tbl_wait;
    reg [3:0]  word;
    wire       word_valid = tbl_wait;

    // Column walk at u = +-19, that is 19 (19 KJERK +- KCOL). For integers,
    // 19 x lies in -425,984..425,983 exactly when x lies in -22,420..22,420,
    // so we check the bracket and skip the outer multiply. It is formed in
    // 42 bits and cannot wrap. The words are registered on arrival and scaled
    // a cycle later, because the table's read data comes late in its cycle.
    // The reserved word numbers 14 and 15 name these two steps.
    localparam [3:0] CHECK_SCALE = 4'd14;
    localparam [3:0] CHECK_WALK  = 4'd15;

    reg  [31:0]        check_kcol;
    reg  [31:0]        check_kjerk;
    reg  signed [41:0] walk_jerk;
    wire signed [41:0] kcol42     = {{10{check_kcol[31]}}, check_kcol};
    wire signed [41:0] kjerk42    = {{10{check_kjerk[31]}}, check_kjerk};
    wire signed [41:0] walk_first = walk_jerk + kcol42;
    wire signed [41:0] walk_last  = walk_jerk - kcol42;
    wire               walk_bad   = walk_first < -42'sd22420 || walk_first > 42'sd22420 ||
                                    walk_last  < -42'sd22420 || walk_last  > 42'sd22420;

    wire last_window = window == nwin - 12'd1;
    wire last_rate   = {1'b0, rate} == cfg_rate_count - 5'd1;

    // Descriptor FIFOs
    localparam PD_BITS = 2 + 1 + 1 + 6 + 1 + 1 + 4 + 12 + 48 + 7 * 32;
    localparam PI_BITS = 1 + 6 + 4 + 16 + 1 + 8 + 8 + 32;

    reg               push0;
    reg               push1;
    reg               flush;
    wire              drop0  = (state == STOP_FLUSH) & ~dropped0 & ~end_taken0 & (taken0 == taken_max);
    wire              drop1  = (state == STOP_FLUSH) & ~dropped1 & ~end_taken1 & (taken1 == taken_max);
    wire              flush0 = flush | drop0;
    wire              flush1 = flush | drop1;
    reg [PD_BITS-1:0] push0_data;
    reg [PD_BITS-1:0] push1_data;

    wire               fifo0_not_empty, fifo0_not_full;
    wire               fifo1_not_empty, fifo1_not_full;
    wire               fifo_pi_not_empty, fifo_pi_not_full;
    wire [PD_BITS-1:0] head0;
    wire [PD_BITS-1:0] head1;
    wire [PI_BITS-1:0] head_pi;

    // Lane 0 writes each replica itself, so it ignores the first-of-PRN bit
    /* verilator lint_off UNUSEDSIGNAL */
    wire        head0_first;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        head1_first;
    wire        head0_last, head1_last;
    wire [3:0]  head0_rate, head1_rate;
    wire [11:0] head0_window, head1_window;

    assign {pd0_kind, pd0_tag, pd0_rbuf, pd0_prn, head0_first, head0_last, head0_rate, head0_window,
            pd0_freq, pd0_chirp, pd0_sigma, pd0_alpha, pd0_beta, pd0_kcol, pd0_jchirp, pd0_kjerk} = head0;
    assign {pd1_kind, pd1_tag, pd1_rbuf, pd1_prn, head1_first, head1_last, head1_rate, head1_window,
            pd1_freq, pd1_chirp, pd1_sigma, pd1_alpha, pd1_beta, pd1_kcol, pd1_jchirp, pd1_kjerk} = head1;

    // A lane takes a data pass only while the pass info has room. After STOP
    // only the lagging lane takes passes, up to the leading lane's count.
    // Lane 1 waits at a PRN's first pass for that PRN's replica.
    wire data_gate0 = fifo_pi_not_full & (~stopping | (taken0 < taken_max));
    wire data_gate1 = fifo_pi_not_full & (~stopping | (taken1 < taken_max)) &
                      (~head1_first | (rep_tokens != 6'd0));

    assign pd0_valid = fifo0_not_empty &
                       ((pd0_kind == KIND_END) | ((pd0_kind == KIND_REPLICA) & ~stopping) |
                        ((pd0_kind == KIND_DATA) & data_gate0));
    assign pd1_valid = fifo1_not_empty &
                       ((pd1_kind == KIND_END) | ((pd1_kind == KIND_DATA) & data_gate1));

    wire pop0 = pd0_valid & pd0_ready;
    wire pop1 = pd1_valid & pd1_ready;
    wire take0 = pop0 & (pd0_kind == KIND_DATA);
    wire take1 = pop1 & (pd1_kind == KIND_DATA);

    acq_ctl_fifo #(.WIDTH(PD_BITS), .ABITS(1)) u_fifo0 (
        .clk(clk), .rst_n(rst_n), .ctl_phase(ctl_phase), .flush(flush0),
        .push(push0), .push_data(push0_data), .pop(pop0),
        .not_empty(fifo0_not_empty), .not_full(fifo0_not_full), .head(head0));

    acq_ctl_fifo #(.WIDTH(PD_BITS), .ABITS(1)) u_fifo1 (
        .clk(clk), .rst_n(rst_n), .ctl_phase(ctl_phase), .flush(flush1),
        .push(push1), .push_data(push1_data), .pop(pop1),
        .not_empty(fifo1_not_empty), .not_full(fifo1_not_full), .head(head1));

    // Replica and end-of-job descriptors carry the pass fields too, which the
    // lanes ignore.
    wire [1:0] lane_kind = (state == REPLICA) ? KIND_REPLICA :
                           (state == END_LANES || state == STOP_FLUSH) ? KIND_END : KIND_DATA;
    wire       rbuf      = (state == REPLICA) ? ~buffer : buffer;
    wire       pass_last = last_window & last_rate;
    wire       data_ready = fifo0_not_full & fifo1_not_full;

    // A new replica overwrites the buffer of the PRN before last, so it
    // waits until lane 1 has taken the last PRN's first pass.
    always @(*) begin
        push0 = ((state == REPLICA) & (lane1_prns >= replicas)) |
                ((state == PASS) & data_ready) |
                ((state == END_LANES) & ~ended0) |
                ((state == STOP_FLUSH) & dropped0 & any0 & ~ended0 & ~end_taken0);
        push1 = ((state == PASS) & data_ready) |
                ((state == END_LANES) & ~ended1) |
                ((state == STOP_FLUSH) & dropped1 & any1 & ~ended1 & ~end_taken1);
        push0_data = {lane_kind, tag, rbuf, prn, first_of_prn, pass_last, rate, window, freq,
                      chirp, sigma, alpha, beta, kcol, jchirp, kjerk};
        push1_data = {lane_kind, tag, rbuf, prn, first_of_prn, pass_last, rate, window,
                      freq + 48'h08_0000_0000,
                      chirp, sigma + cfg_sig_lane, alpha + cfg_alpha_lane, beta, kcol, jchirp, kjerk};
    end

    // Pass info of the pass a lane has just taken first
    wire        new0       = take0 & (taken0 >= taken1);
    wire        new1       = take1 & (taken1 >= taken0);
    wire        new_pass   = new0 | new1;
    wire [5:0]  new_prn    = new0 ? pd0_prn : pd1_prn;
    wire [3:0]  new_rate   = new0 ? head0_rate : head1_rate;
    wire [11:0] new_window = new0 ? head0_window : head1_window;
    wire        new_last   = new0 ? head0_last : head1_last;

    reg        held;
    reg [5:0]  held_prn;
    reg [3:0]  held_rate;
    reg [11:0] held_window;
    reg        held_last;

    // The held entry goes out when the next pass is taken, at once if it is
    // the PRN's last pass, and marked last if STOP ends the job after it.
    wire       held_out = held & fifo_pi_not_full & (new_pass | held_last | stopping);
    wire       end_out  = (state == JOB_END) & ~held;
    wire [7:0] flags    = {7'd0, ~slot_valid[cfg_slot]};
    wire [7:0] status_end = {error, 1'b0, aborted, 1'b1, 1'b0};

    assign job_status = status_end;
    assign job_passes = passes[15:0];
    wire       push_pi  = held_out | end_out;
    wire [PI_BITS-1:0] push_pi_data =
        {end_out & ~held, held_prn, held_rate, 4'd0, held_window, held_last | (stopping & ~new_pass),
         flags, status_end, passes};

    acq_ctl_fifo #(.WIDTH(PI_BITS), .ABITS(3)) u_fifo_pi (
        .clk(clk), .rst_n(rst_n), .ctl_phase(ctl_phase), .flush(flush),
        .push(push_pi), .push_data(push_pi_data), .pop(pi_valid & pi_ready),
        .not_empty(fifo_pi_not_empty), .not_full(fifo_pi_not_full), .head(head_pi));

    assign pi_valid = fifo_pi_not_empty;
    assign {pi_kind, pi_prn, pi_rate, pi_window, pi_last_of_prn, pi_flags, pi_status, pi_passes} = head_pi;
    assign pi_job = cfg_job_id;

    wire running = state == CHECK || state == CLEAR || state == CLEAR_WAIT ||
                   state == PRN_FIND || state == REPLICA || state == LOAD ||
                   state == PASS || state == END_LANES || state == STOP_FLUSH || state == DRAIN;
    wire ending  = state == JOB_END || state == SETTLE || state == PEAK_WAIT;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            busy          <= 1'b0;
            done          <= 1'b0;
            aborted       <= 1'b0;
            error         <= 4'd0;
            passes        <= 32'd0;
            job_end       <= 1'b0;
            job_start     <= 1'b0;
            job_error     <= 1'b0;
            clear_req     <= 1'b0;
            abort_req     <= 1'b0;
            flush         <= 1'b0;
            tbl_req       <= 1'b0;
            tbl_addr      <= 8'd0;
            tbl_wait      <= 1'b0;
            word          <= 4'd0;
            prn           <= 6'd0;
            rate          <= 4'd0;
            window        <= 12'd0;
            nwin          <= 12'd0;
            freq          <= 48'd0;
            fstep         <= 48'd0;
            sigma         <= 32'd0;
            sigstep       <= 32'd0;
            alpha         <= 32'd0;
            astep         <= 32'd0;
            chirp         <= 32'd0;
            beta          <= 32'd0;
            kcol          <= 32'd0;
            jchirp        <= 32'd0;
            kjerk         <= 32'd0;
            check_kcol    <= 32'd0;
            check_kjerk   <= 32'd0;
            walk_jerk     <= 42'sd0;
            tag           <= 1'b0;
            buffer        <= 1'b0;
            first_of_prn  <= 1'b0;
            seen_clearing <= 1'b0;
            stopping      <= 1'b0;
            taken0        <= 32'd0;
            taken1        <= 32'd0;
            any0          <= 1'b0;
            any1          <= 1'b0;
            dropped0      <= 1'b0;
            dropped1      <= 1'b0;
            ended0        <= 1'b0;
            ended1        <= 1'b0;
            end_taken0    <= 1'b0;
            end_taken1    <= 1'b0;
            replicas      <= 6'd0;
            lane1_prns    <= 6'd0;
            rep_tokens    <= 6'd0;
            held          <= 1'b0;
            held_prn      <= 6'd0;
            held_rate     <= 4'd0;
            held_window   <= 12'd0;
            held_last     <= 1'b0;
        end else if (ctl_phase) begin
            job_end   <= 1'b0;
            job_start <= 1'b0;
            job_error <= 1'b0;
            clear_req <= 1'b0;
            flush     <= 1'b0;

            if (tbl_req && tbl_gnt)
                tbl_req <= 1'b0;
            tbl_wait <= tbl_req & tbl_gnt;

            // Lane progress
            if (take0)
                taken0 <= taken0 + 32'd1;
            if (take1)
                taken1 <= taken1 + 32'd1;
            if (pop0)
                any0 <= 1'b1;
            if (pop1)
                any1 <= 1'b1;
            if (pop0 && pd0_kind == KIND_END)
                end_taken0 <= 1'b1;
            if (pop1 && pd1_kind == KIND_END)
                end_taken1 <= 1'b1;

            // Replica tokens for lane 1
            if (rep_done && !(pop1 && head1_first))
                rep_tokens <= rep_tokens + 6'd1;
            else if (!rep_done && pop1 && head1_first)
                rep_tokens <= rep_tokens - 6'd1;
            if (pop1 && head1_first)
                lane1_prns <= lane1_prns + 6'd1;

            // Pass info
            if (new_pass) begin
                held        <= 1'b1;
                held_prn    <= new_prn;
                held_rate   <= new_rate;
                held_window <= new_window;
                held_last   <= new_last;
            end else if (held_out) begin
                held <= 1'b0;
            end

            if (busy && pass_scanned)
                passes <= passes + 32'd1;

            case (state)
                IDLE:
                    if (start) begin
                        job_start  <= 1'b1;
                        busy       <= 1'b1;
                        done       <= 1'b0;
                        aborted    <= 1'b0;
                        error      <= 4'd0;
                        passes     <= 32'd0;
                        tag        <= 1'b0;
                        prn        <= 6'd0;
                        rate       <= 4'd0;
                        stopping   <= 1'b0;
                        taken0     <= 32'd0;
                        taken1     <= 32'd0;
                        any0       <= 1'b0;
                        any1       <= 1'b0;
                        dropped0   <= 1'b0;
                        dropped1   <= 1'b0;
                        ended0     <= 1'b0;
                        ended1     <= 1'b0;
                        end_taken0 <= 1'b0;
                        end_taken1 <= 1'b0;
                        replicas   <= 6'd0;
                        lane1_prns <= 6'd0;
                        rep_tokens <= 6'd0;
                        if (sram_reset) begin
                            error <= 4'd2;
                            job_error <= 1'b1;
                            state <= JOB_END;
                        end else if (cfg_rate_count == 5'd0 || cfg_rate_count > 5'd16 ||
                                     cfg_prn_mask == 32'd0) begin
                            error <= 4'd3;
                            job_error <= 1'b1;
                            state <= JOB_END;
                        end else begin
                            word     <= 4'd0;
                            tbl_req  <= 1'b1;
                            tbl_addr <= 8'd0;
                            state    <= CHECK;
                        end
                    end

                // NWIN and column walk of every entry in use
                CHECK:
                    if (word_valid) begin
                        if (word == 4'd0) begin
                            if (tbl_rdata[11:0] == 12'd0) begin
                                error <= 4'd3;
                                job_error <= 1'b1;
                                state <= JOB_END;
                            end else begin
                                word     <= 4'd11;
                                tbl_req  <= 1'b1;
                                tbl_addr <= {rate, 4'd11};
                            end
                        end else if (word == 4'd11) begin
                            check_kcol <= tbl_rdata;
                            word       <= 4'd13;
                            tbl_req    <= 1'b1;
                            tbl_addr   <= {rate, 4'd13};
                        end else begin
                            check_kjerk <= tbl_rdata;
                            word        <= CHECK_SCALE;
                        end
                    end else if (word == CHECK_SCALE) begin
                        walk_jerk <= (kjerk42 <<< 4) + (kjerk42 <<< 1) + kjerk42;
                        word      <= CHECK_WALK;
                    end else if (word == CHECK_WALK) begin
                        if (walk_bad) begin
                            error <= 4'd3;
                            job_error <= 1'b1;
                            state <= JOB_END;
                        end else if (!last_rate) begin
                            rate     <= rate + 4'd1;
                            word     <= 4'd0;
                            tbl_req  <= 1'b1;
                            tbl_addr <= {rate + 4'd1, 4'd0};
                        end else if (!slot_valid[cfg_slot]) begin
                            error <= 4'd1;
                            job_error <= 1'b1;
                            state <= JOB_END;
                        end else begin
                            clear_req     <= 1'b1;
                            seen_clearing <= 1'b0;
                            state         <= CLEAR;
                        end
                    end

                // Accumulator clear before the first pass
                CLEAR: begin
                    if (clearing)
                        seen_clearing <= 1'b1;
                    state <= CLEAR_WAIT;
                end

                CLEAR_WAIT:
                    if (clearing)
                        seen_clearing <= 1'b1;
                    else if (seen_clearing)
                        state <= PRN_FIND;

                // Next PRN of the mask, one candidate per cycle
                PRN_FIND:
                    if (prn == 6'd32) begin
                        state <= END_LANES;
                    end else begin
                        prn <= prn + 6'd1;
                        if (cfg_prn_mask[prn[4:0]])
                            state <= REPLICA;
                    end

                REPLICA:
                    if (push0 && fifo0_not_full) begin
                        buffer       <= ~buffer;
                        replicas     <= replicas + 6'd1;
                        first_of_prn <= 1'b1;
                        rate         <= 4'd0;
                        word         <= 4'd0;
                        tbl_req      <= 1'b1;
                        tbl_addr     <= 8'd0;
                        state        <= LOAD;
                    end

                // Fourteen words of the rate entry
                LOAD:
                    if (word_valid) begin
                        case (word)
                            4'd0:  nwin          <= tbl_rdata[11:0];
                            4'd1:  freq[31:0]    <= tbl_rdata;
                            4'd2:  freq[47:32]   <= tbl_rdata[15:0];
                            4'd3:  fstep[31:0]   <= tbl_rdata;
                            4'd4:  fstep[47:32]  <= tbl_rdata[15:0];
                            4'd5:  chirp         <= tbl_rdata;
                            4'd6:  sigma         <= tbl_rdata;
                            4'd7:  sigstep       <= tbl_rdata;
                            4'd8:  alpha         <= tbl_rdata;
                            4'd9:  astep         <= tbl_rdata;
                            4'd10: beta          <= tbl_rdata;
                            4'd11: kcol          <= tbl_rdata;
                            4'd12: jchirp        <= tbl_rdata;
                            default: kjerk       <= tbl_rdata;
                        endcase
                        if (word == 4'd13) begin
                            window <= 12'd0;
                            state  <= PASS;
                        end else begin
                            word     <= word + 4'd1;
                            tbl_req  <= 1'b1;
                            tbl_addr <= {rate, word + 4'd1};
                        end
                    end

                PASS:
                    if (data_ready) begin
                        tag          <= ~tag;
                        first_of_prn <= 1'b0;
                        window       <= window + 12'd1;
                        freq         <= freq + fstep;
                        sigma        <= sigma + sigstep;
                        alpha        <= alpha + astep;
                        if (last_window) begin
                            if (last_rate) begin
                                state <= PRN_FIND;
                            end else begin
                                rate     <= rate + 4'd1;
                                word     <= 4'd0;
                                tbl_req  <= 1'b1;
                                tbl_addr <= {rate + 4'd1, 4'd0};
                                state    <= LOAD;
                            end
                        end
                    end

                END_LANES: begin
                    if (push0 && fifo0_not_full)
                        ended0 <= 1'b1;
                    if (push1 && fifo1_not_full)
                        ended1 <= 1'b1;
                    if ((ended0 || fifo0_not_full) && (ended1 || fifo1_not_full))
                        state <= DRAIN;
                end

                // A lane that has caught up drops what is left in its FIFO, an
                // end of job already queued included, and gets a fresh end of
                // job if it took anything in this job
                STOP_FLUSH: begin
                    if (drop0) begin
                        dropped0 <= 1'b1;
                        ended0   <= 1'b0;
                    end else if (push0 && fifo0_not_full) begin
                        ended0 <= 1'b1;
                    end
                    if (drop1) begin
                        dropped1 <= 1'b1;
                        ended1   <= 1'b0;
                    end else if (push1 && fifo1_not_full) begin
                        ended1 <= 1'b1;
                    end
                    if ((end_taken0 || (dropped0 && (!any0 || ended0))) &&
                        (end_taken1 || (dropped1 && (!any1 || ended1))))
                        state <= DRAIN;
                end

                // Every pass taken is scanned and both lanes are flushed
                DRAIN:
                    if (!fifo0_not_empty && !fifo1_not_empty && lane_idle == 2'b11 &&
                        passes == taken_max)
                        state <= JOB_END;

                ABORT:
                    if (abort_ack) begin
                        abort_req     <= 1'b0;
                        seen_clearing <= 1'b0;
                        state         <= ABORT_CLEAR;
                    end

                // The accumulator clears by itself after the datapath reset
                ABORT_CLEAR:
                    if (clearing)
                        seen_clearing <= 1'b1;
                    else if (seen_clearing)
                        state <= JOB_END;

                JOB_END:
                    if (end_out && fifo_pi_not_full)
                        state <= SETTLE;

                // Give the peak search a cycle to raise busy for the last entry
                SETTLE:
                    state <= PEAK_WAIT;

                PEAK_WAIT:
                    if ((!fifo_pi_not_empty && !peak_busy && !sram_reset) || error == 4'd2) begin
                        busy    <= 1'b0;
                        done    <= 1'b1;
                        job_end <= 1'b1;
                        state   <= IDLE;
                    end

                default:
                    state <= IDLE;
            endcase

            // An sram reset aborts at once through a datapath reset, also once
            // the job-end entry is queued, so records waiting on the host are dropped
            if ((running || (ending && error != 4'd2)) && sram_reset) begin
                error      <= 4'd2;
                job_error <= 1'b1;
                abort_req  <= 1'b1;
                flush      <= 1'b1;
                held       <= 1'b0;
                stopping   <= 1'b0;
                tbl_req    <= 1'b0;
                clear_req  <= 1'b0;
                rep_tokens <= 6'd0;
                state      <= ABORT;
            end else if (running && stop && !stopping) begin
                aborted  <= 1'b1;
                stopping <= 1'b1;
                tbl_req  <= 1'b0;
                state    <= STOP_FLUSH;
            end
        end
    end

endmodule
