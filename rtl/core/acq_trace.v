// Trace capture and trigger.
//
// Every item of the source chosen at ARM becomes a 64-bit entry. The entries
// pass a short queue into a 2048-entry ring buffer, which holds PRE entries
// of history until the trigger entry arrives and from then on drains through
// the framer, one eight-word record per entry, to the USB bridge. The probes
// have no ready, so an entry that finds no room is dropped and counted, and
// the unit never holds back the units it watches.
module acq_trace (
    input             clk,
    input             rst_n,
    input             ctl_phase,

    // control and configuration, taken at ARM
    input             arm,
    input             disarm,
    input             force_trigger,
    input             cfg_continuous,
    input      [2:0]  cfg_source,
    input      [1:0]  cfg_trigger,
    input      [3:0]  cfg_event,
    input             cfg_lane,
    input             cfg_both,
    input      [4:0]  cfg_segment,
    input             cfg_any_segment,
    input      [3:0]  cfg_block,
    input             cfg_any_block,
    input      [10:0] cfg_first_row,
    input      [10:0] cfg_last_row,
    input      [10:0] cfg_pre,
    input      [31:0] cfg_threshold,
    input      [63:0] cfg_mask,
    input      [63:0] cfg_value,

    // source 0, capture port of the SRAM controller
    input             cw_valid,
    input             cw_ready,
    input      [18:0] cw_word,
    input      [35:0] cw_data,

    // source 1, lane L on index L
    input      [1:0]  corr_valid,
    input      [1:0]  corr_tag,
    input      [9:0]  corr_segment,
    input      [7:0]  corr_block,
    input      [21:0] corr_delay,
    input      [17:0] corr_re,
    input      [17:0] corr_im,

    // sources 2 and 3
    input      [1:0]  power_valid,
    input      [1:0]  power_tag,
    input      [9:0]  power_segment,
    input      [21:0] power_row,
    input      [9:0]  power_col,
    input      [25:0] power_value,

    // events
    input             job_start,
    input             job_error,
    input             job_end,
    input      [7:0]  job_id,
    input      [31:0] prn_mask,
    input      [7:0]  job_status,
    input      [15:0] job_passes,
    input             pass_end,
    input      [17:0] pass_best,
    input             lost_event,
    input             back_event,
    input             start_event,
    input             done_event,
    input             capture_slot,
    input             done_valid,
    input      [31:0] sample_count,

    // records to the bridge
    output            tr_valid,
    input             tr_ready,
    output reg [15:0] tr_data,
    output            tr_last,

    // status
    output reg        armed,
    output reg        triggered,
    output reg        done,
    output            lost_seen,
    output     [11:0] waiting,
    output reg [31:0] lost_count,
    output reg [31:0] sent_count,
    output reg        irq_triggered,
    output reg        irq_done
);

    // Commands
    wire arm_take    = ctl_phase & arm;
    wire disarm_take = ctl_phase & disarm & ~arm & armed;
    wire force_take  = ctl_phase & force_trigger;
    wire flush       = arm_take | disarm_take;

    // Shot configuration
    reg        shot_continuous;
    reg [2:0]  shot_source;
    reg [1:0]  shot_trigger;
    reg [7:0]  shot_event;
    reg        shot_lane;
    reg        shot_both;
    reg [4:0]  shot_segment;
    reg        shot_any_segment;
    reg [3:0]  shot_block;
    reg        shot_any_block;
    reg [10:0] shot_first_row;
    reg [10:0] shot_span;
    reg [10:0] shot_pre;
    reg [31:0] shot_threshold;
    reg        shot_threshold_high;
    reg [63:0] shot_mask;
    reg [63:0] shot_value;

    always @(posedge clk)
        if (arm_take) begin
            shot_continuous     <= cfg_continuous;
            shot_source         <= cfg_source;
            shot_trigger        <= cfg_trigger;
            shot_event          <= (cfg_event >= 4'd1 && cfg_event <= 4'd8) ? 8'd1 << (cfg_event - 4'd1) : 8'd0;
            shot_lane           <= cfg_lane;
            shot_both           <= cfg_both;
            shot_segment        <= cfg_segment;
            shot_any_segment    <= cfg_any_segment;
            shot_block          <= cfg_block;
            shot_any_block      <= cfg_any_block;
            shot_first_row      <= cfg_first_row;
            shot_span           <= cfg_last_row - cfg_first_row;
            shot_pre            <= cfg_pre;
            shot_threshold      <= cfg_threshold;
            shot_threshold_high <= |cfg_threshold[31:10];
            shot_mask           <= cfg_mask;
            shot_value          <= cfg_value & cfg_mask;
        end

    // Events
    wire [7:0]  event_taken;
    wire [7:0]  event_dropped;
    wire        event_valid;
    wire [63:0] event_entry;

    acq_trace_events u_events (
        .clk          (clk),
        .rst_n        (rst_n),
        .ctl_phase    (ctl_phase),
        .job_start    (job_start),
        .pass_end     (pass_end),
        .job_end      (job_end),
        .job_error    (job_error),
        .lost_event   (lost_event),
        .back_event   (back_event),
        .start_event  (start_event),
        .done_event   (done_event),
        .job_id       (job_id),
        .prn_mask     (prn_mask),
        .job_status   (job_status),
        .job_passes   (job_passes),
        .pass_best    (pass_best),
        .capture_slot (capture_slot),
        .done_valid   (done_valid),
        .sample_count (sample_count),
        .taken        (event_taken),
        .dropped      (event_dropped),
        .out_valid    (event_valid),
        .out_entry    (event_entry)
    );

    wire job_start_take = event_taken[0];

    // Probe registers
    reg        cw_seen;
    reg [18:0] cw_word_q;
    reg [33:0] cw_data_q;
    reg [1:0]  corr_seen;
    reg [1:0]  corr_tag_q;
    reg [9:0]  corr_segment_q;
    reg [7:0]  corr_block_q;
    reg [21:0] corr_delay_q;
    reg [17:0] corr_re_q;
    reg [17:0] corr_im_q;
    reg [1:0]  power_seen;
    reg [1:0]  power_tag_q;
    reg [9:0]  power_segment_q;
    reg [21:0] power_row_q;
    reg [9:0]  power_col_q;
    reg [25:0] power_value_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cw_seen    <= 1'b0;
            corr_seen  <= 2'b00;
            power_seen <= 2'b00;
        end else begin
            cw_seen    <= cw_valid & cw_ready;
            corr_seen  <= corr_valid;
            power_seen <= power_valid;
        end
    end

    always @(posedge clk) begin
        cw_word_q       <= cw_word;
        cw_data_q       <= cw_data[33:0];
        corr_tag_q      <= corr_tag;
        corr_segment_q  <= corr_segment;
        corr_block_q    <= corr_block;
        corr_delay_q    <= corr_delay;
        corr_re_q       <= corr_re;
        corr_im_q       <= corr_im;
        power_tag_q     <= power_tag;
        power_segment_q <= power_segment;
        power_row_q     <= power_row;
        power_col_q     <= power_col;
        power_value_q   <= power_value;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] cw_data_unused = cw_data[35:34];
    /* verilator lint_on UNUSEDSIGNAL */

    // Pass counts and entries of each lane
    wire [63:0] corr_entry  [0:1];
    wire [63:0] power_entry [0:1];
    wire [1:0]  corr_pick;
    wire [1:0]  power_pick;
    wire [1:0]  range_pick;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            reg  [15:0] corr_count;
            reg         corr_last;
            reg  [15:0] power_count;
            reg         power_last;

            wire [15:0] corr_pass  = corr_count + {15'd0, corr_tag_q[lane] ^ corr_last};
            wire [15:0] power_pass = power_count + {15'd0, power_tag_q[lane] ^ power_last};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    corr_count  <= 16'd0;
                    corr_last   <= 1'b0;
                    power_count <= 16'd0;
                    power_last  <= 1'b0;
                end else if (job_start_take) begin
                    corr_count  <= 16'd0;
                    corr_last   <= 1'b0;
                    power_count <= 16'd0;
                    power_last  <= 1'b0;
                end else begin
                    if (corr_seen[lane]) begin
                        corr_count <= corr_pass;
                        corr_last  <= corr_tag_q[lane];
                    end
                    if (power_seen[lane]) begin
                        power_count <= power_pass;
                        power_last  <= power_tag_q[lane];
                    end
                end
            end

            wire [4:0]  corr_m  = corr_segment_q[5 * lane +: 5];
            wire [3:0]  corr_j  = corr_block_q[4 * lane +: 4];
            wire [4:0]  power_m = power_segment_q[5 * lane +: 5];
            wire [10:0] row     = power_row_q[11 * lane +: 11];
            wire [10:0] offset  = row - shot_first_row;

            assign corr_entry[lane] = {corr_pass, corr_m, corr_j, corr_delay_q[11 * lane +: 11], 10'd0,
                                       corr_re_q[9 * lane +: 9], corr_im_q[9 * lane +: 9]};
            assign power_entry[lane] = {power_pass, power_m, lane[0], row, power_col_q[5 * lane +: 5], 13'd0,
                                        power_value_q[13 * lane +: 13]};

            assign corr_pick[lane]  = corr_seen[lane] & (shot_lane == lane[0]) &
                                      (shot_any_segment | (corr_m == shot_segment)) &
                                      (shot_any_block | (corr_j == shot_block));
            assign power_pick[lane] = power_seen[lane] & (shot_lane == lane[0]) &
                                      (shot_any_segment | (power_m == shot_segment));
            assign range_pick[lane] = power_seen[lane] & (shot_both | (shot_lane == lane[0])) &
                                      (offset <= shot_span);
        end
    endgenerate

    wire [63:0] cw_entry = {cw_word_q[18], cw_word_q[17:0], 1'b0, cw_data_q[33:32], 10'd0, cw_data_q[31:0]};

    reg        pick_valid;
    reg [63:0] pick_entry;

    always @(*) begin
        pick_valid = 1'b0;
        pick_entry = cw_entry;
        case (shot_source)
            3'd0: pick_valid = cw_seen;
            3'd1: begin
                pick_valid = |corr_pick;
                pick_entry = corr_entry[shot_lane];
            end
            3'd2: begin
                pick_valid = |power_pick;
                pick_entry = power_entry[shot_lane];
            end
            3'd3: begin
                pick_valid = range_pick[0] | range_pick[1];
                pick_entry = range_pick[0] ? power_entry[0] : power_entry[1];
            end
            3'd4: begin
                pick_valid = event_valid;
                pick_entry = event_entry;
            end
            default: ;
        endcase
    end

    // Entry stage. With both lanes in range, lane 0 takes the first slot
    // and lane 1 the second.
    reg [1:0]  entry_valid;
    reg [63:0] entry_first;
    reg [63:0] entry_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            entry_valid <= 2'b00;
        else if (flush)
            entry_valid <= 2'b00;
        else
            entry_valid <= {(shot_source == 3'd3) & range_pick[0] & range_pick[1], pick_valid};
    end

    always @(posedge clk) begin
        entry_first  <= pick_entry;
        entry_second <= power_entry[1];
    end

    // Trigger conditions
    function [9:0] magnitude9;
        input [8:0] value;
        magnitude9 = value[8] ? 10'd0 - {value[8], value} : {1'b0, value};
    endfunction

    function [9:0] magnitude8;
        input [7:0] value;
        magnitude8 = value[7] ? 10'd0 - {{2{value[7]}}, value} : {2'b00, value};
    endfunction

    wire [9:0] small_threshold = shot_threshold[9:0];

    wire [9:0] sample_mag0 = magnitude8(entry_first[7:0]);
    wire [9:0] sample_mag1 = magnitude8(entry_first[15:8]);
    wire [9:0] sample_mag2 = magnitude8(entry_first[23:16]);
    wire [9:0] sample_mag3 = magnitude8(entry_first[31:24]);
    wire [9:0] corr_mag_re = magnitude9(entry_first[17:9]);
    wire [9:0] corr_mag_im = magnitude9(entry_first[8:0]);

    wire sample_over = ~shot_threshold_high & ((sample_mag0 >= small_threshold) | (sample_mag1 >= small_threshold) |
                                               (sample_mag2 >= small_threshold) | (sample_mag3 >= small_threshold));
    wire corr_over   = ~shot_threshold_high & ((corr_mag_re >= small_threshold) | (corr_mag_im >= small_threshold));
    wire power_over  = {19'd0, entry_first[12:0]} >= shot_threshold;
    wire arg_over    = entry_first[31:0] >= shot_threshold;
    wire second_over = {19'd0, entry_second[12:0]} >= shot_threshold;

    reg first_over;
    always @(*) begin
        case (shot_source)
            3'd0:       first_over = sample_over;
            3'd1:       first_over = corr_over;
            3'd2, 3'd3: first_over = power_over;
            default:    first_over = arg_over;
        endcase
    end

    wire first_equal  = (entry_first & shot_mask) == shot_value;
    wire second_equal = (entry_second & shot_mask) == shot_value;
    wire first_code   = (shot_source == 3'd4) & |(shot_event & (8'd1 << (entry_first[63:60] - 4'd1)));

    reg first_hit;
    reg second_hit;
    always @(*) begin
        case (shot_trigger)
            2'd1:    {first_hit, second_hit} = {first_code, 1'b0};
            2'd2:    {first_hit, second_hit} = {first_equal, second_equal};
            2'd3:    {first_hit, second_hit} = {first_over, second_over};
            default: {first_hit, second_hit} = 2'b00;
        endcase
    end

    reg [1:0]  check_valid;
    reg [1:0]  check_hit;
    reg [63:0] check_first;
    reg [63:0] check_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            check_valid <= 2'b00;
        else if (flush)
            check_valid <= 2'b00;
        else
            check_valid <= entry_valid;
    end

    always @(posedge clk) begin
        check_hit    <= {second_hit, first_hit};
        check_first  <= entry_first;
        check_second <= entry_second;
    end

    // Shot state. Every ARM toggles the parity, so it resets to 1 and the
    // first shot after reset has parity 0.
    reg        parity;
    reg        closed;
    reg        force_seen;
    reg        event_seen;
    reg [10:0] post_left;
    reg [7:0]  drops_pending;

    wire [4:0] queue_count;
    wire       taking = armed & ~flush;
    wire       single = ~shot_continuous;
    wire       fire   = force_seen | event_seen;

    // Accept the two entries of the cycle in order. Drops count only from
    // the trigger entry on, and the shot ends after 2047 - PRE entries past
    // the trigger entry in single-shot mode.
    wire        in_first     = check_valid[0] & taking;
    wire        room_first   = queue_count != 5'd16;
    wire        take_first   = in_first & room_first;
    wire        trig_first   = take_first & ~triggered & (check_hit[0] | fire);
    wire        post_first   = take_first & triggered;
    wire        end_first    = single & ((trig_first & (post_left == 11'd0)) |
                                         (post_first & (post_left == 11'd1)));
    wire        lost_first   = in_first & ~room_first & triggered;
    wire        after_first  = triggered | trig_first;
    wire [10:0] left_first   = post_left - {10'd0, post_first};

    wire        in_second    = check_valid[1] & taking & ~end_first;
    wire        room_second  = take_first ? (queue_count < 5'd15) : room_first;
    wire        take_second  = in_second & room_second;
    wire        trig_second  = take_second & ~after_first & (check_hit[1] | fire);
    wire        post_second  = take_second & after_first;
    wire        end_second   = single & ((trig_second & (left_first == 11'd0)) |
                                         (post_second & (left_first == 11'd1)));
    wire        lost_second  = in_second & ~room_second & after_first;

    wire        trig_now     = trig_first | trig_second;
    wire        shot_end     = end_first | end_second;

    wire [3:0]  event_lost   = (taking & triggered & (shot_source == 3'd4)) ?
                               {3'd0, event_dropped[0]} + {3'd0, event_dropped[1]} + {3'd0, event_dropped[2]} +
                               {3'd0, event_dropped[3]} + {3'd0, event_dropped[4]} + {3'd0, event_dropped[5]} +
                               {3'd0, event_dropped[6]} + {3'd0, event_dropped[7]} : 4'd0;

    // Drop count carried by each queued word, and the count still waiting
    // for an entry to carry it
    function [7:0] saturate8;
        input [9:0] value;
        saturate8 = (value > 10'd255) ? 8'd255 : value[7:0];
    endfunction

    wire [7:0] carry_first  = take_first ? drops_pending : saturate8({2'b00, drops_pending} + {9'd0, lost_first});
    wire [9:0] pending_base = take_second ? 10'd0 :
                              take_first ? {9'd0, lost_second} :
                              {2'b00, drops_pending} + {9'd0, lost_first} + {9'd0, lost_second};
    wire [7:0] pending_next = saturate8(pending_base + {6'd0, event_lost});

    wire        queue_first_valid  = take_first | take_second;
    wire        queue_second_valid = take_first & take_second;
    wire [73:0] queue_first  = take_first ? {end_first, trig_first, carry_first, check_first} :
                                            {end_second, trig_second, carry_first, check_second};
    wire [73:0] queue_second = {end_second, trig_second, 8'd0, check_second};

    wire        head_valid;
    wire        head_take;
    wire [73:0] head;

    acq_trace_queue #(.WIDTH(74)) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .first_valid  (queue_first_valid),
        .first_data   (queue_first),
        .second_valid (queue_second_valid),
        .second_data  (queue_second),
        .out_valid    (head_valid),
        .out_ready    (head_take),
        .out_data     (head),
        .count        (queue_count)
    );

    // Buffer write side. Before the trigger entry is stored the read
    // pointer trails the write pointer by at most PRE, so the history keeps
    // the last PRE entries.
    reg  [11:0] write_ptr;
    reg  [11:0] read_ptr;
    reg         draining;
    reg  [7:0]  buffer_drops;
    reg  [11:0] trig_ptr;
    reg         trig_mark;
    reg  [11:0] end_ptr;
    reg         end_mark;

    wire [11:0] fill       = write_ptr - read_ptr;
    wire        full       = fill[11];
    wire        head_last  = head[73];
    wire        head_trig  = head[72];
    wire [7:0]  head_drops = head[71:64];

    assign head_take = ~flush;

    wire        store    = head_valid & ~flush & ~full;
    wire        overflow = head_valid & ~flush & full;
    wire [9:0]  drops_sum = {2'b00, head_drops} + {2'b00, buffer_drops};
    wire        trim     = store & ~draining & ~head_trig & (fill == {1'b0, shot_pre});

    // Framer side
    reg         busy;
    reg  [2:0]  word;
    reg         fresh;
    reg         first_pending;
    reg         rec_first;
    reg         rec_parity;
    reg  [2:0]  rec_source;
    reg         rec_trig;
    reg         rec_end;
    reg         rec_lost;
    reg         rec_old;
    reg  [63:0] rec_entry;
    reg  [15:0] rec_index;
    reg  [15:0] checksum;

    wire [71:0] buffer_word;
    wire        word_taken = tr_valid & tr_ready;
    wire        rec_sent   = word_taken & tr_last;
    wire        rec_start  = draining & (fill != 12'd0) & (~busy | rec_sent) & ~arm_take;

    acq_sram_1r1w #(.WIDTH(72), .DEPTH(2048), .ABITS(11)) u_buffer (
        .clk   (clk),
        .rst_n (rst_n),
        .wen   (store),
        .waddr (write_ptr[10:0]),
        .wdata ({saturate8(drops_sum), head[63:0]}),
        .ren   (rec_start),
        .raddr (read_ptr[10:0]),
        .rdata (buffer_word)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr    <= 12'd0;
            read_ptr     <= 12'd0;
            draining     <= 1'b0;
            buffer_drops <= 8'd0;
            trig_ptr     <= 12'd0;
            trig_mark    <= 1'b0;
            end_ptr      <= 12'd0;
            end_mark     <= 1'b0;
        end else begin
            if (store)
                write_ptr <= write_ptr + 12'd1;

            if (arm_take || (disarm_take && !triggered))
                read_ptr <= write_ptr;
            else if (rec_start || trim)
                read_ptr <= read_ptr + 12'd1;

            if (arm_take)
                draining <= 1'b0;
            else if ((disarm_take && triggered) || (store && head_trig))
                draining <= 1'b1;

            if (arm_take || store)
                buffer_drops <= 8'd0;
            else if (overflow)
                buffer_drops <= saturate8(drops_sum + 10'd1);

            if (arm_take) begin
                trig_mark <= 1'b0;
                end_mark  <= 1'b0;
            end else begin
                if (store && head_trig) begin
                    trig_ptr  <= write_ptr;
                    trig_mark <= 1'b1;
                end else if (rec_start && read_ptr == trig_ptr) begin
                    trig_mark <= 1'b0;
                end
                if (store && head_last) begin
                    end_ptr  <= write_ptr;
                    end_mark <= 1'b1;
                end
            end
        end
    end

    // Shot control
    wire [5:0]  lost_step = {5'd0, lost_first} + {5'd0, lost_second} + {5'd0, overflow} + {2'd0, event_lost} +
                            ((disarm_take & triggered) ? {1'b0, queue_count} : 6'd0);
    wire [32:0] lost_sum  = {1'b0, lost_count} + {27'd0, lost_step};
    wire [32:0] sent_sum  = {1'b0, sent_count} + 33'd1;
    wire        event_hit = |(event_taken & shot_event) & (shot_trigger == 2'd1) & (shot_source != 3'd4);
    wire        record_open = busy & ~rec_old;
    wire        drained  = closed & ~done & ~arm_take & (queue_count == 5'd0) & (fill == 12'd0) & ~record_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed         <= 1'b0;
            triggered     <= 1'b0;
            done          <= 1'b0;
            closed        <= 1'b0;
            parity        <= 1'b1;
            force_seen    <= 1'b0;
            event_seen    <= 1'b0;
            post_left     <= 11'd0;
            drops_pending <= 8'd0;
            lost_count    <= 32'd0;
            sent_count    <= 32'd0;
            irq_triggered <= 1'b0;
            irq_done      <= 1'b0;
        end else begin
            if (arm_take) begin
                armed         <= 1'b1;
                triggered     <= 1'b0;
                done          <= 1'b0;
                closed        <= 1'b0;
                parity        <= ~parity;
                force_seen    <= force_take;
                event_seen    <= 1'b0;
                post_left     <= ~cfg_pre;
                drops_pending <= 8'd0;
                lost_count    <= triggered ? {20'd0, fill} + {27'd0, queue_count} : 32'd0;
                sent_count    <= {31'd0, rec_sent};
            end else begin
                if (disarm_take || shot_end)
                    armed <= 1'b0;
                if (trig_now)
                    triggered <= 1'b1;
                if ((disarm_take && triggered) || shot_end)
                    closed <= 1'b1;
                if (drained)
                    done <= 1'b1;

                if (trig_now)
                    force_seen <= 1'b0;
                else if (force_take && armed && !triggered)
                    force_seen <= 1'b1;

                if (trig_now)
                    event_seen <= 1'b0;
                else if (event_hit && armed && !triggered)
                    event_seen <= 1'b1;

                post_left     <= left_first - {10'd0, post_second};
                drops_pending <= pending_next;
                lost_count    <= lost_sum[32] ? 32'hFFFF_FFFF : lost_sum[31:0];
                if (rec_sent)
                    sent_count <= sent_sum[32] ? 32'hFFFF_FFFF : sent_sum[31:0];
            end

            irq_triggered <= (trig_now & ~arm_take) | (irq_triggered & ~ctl_phase);
            irq_done      <= drained | (irq_done & ~ctl_phase);
        end
    end

    // Framer: the entry is read when its record starts, and the record's
    // fields are loaded while the header word is offered
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            word          <= 3'd0;
            fresh         <= 1'b0;
            first_pending <= 1'b0;
            rec_first     <= 1'b0;
            rec_parity    <= 1'b0;
            rec_source    <= 3'd0;
            rec_trig      <= 1'b0;
            rec_end       <= 1'b0;
            rec_lost      <= 1'b0;
            rec_old       <= 1'b0;
            rec_index     <= 16'd0;
            checksum      <= 16'd0;
        end else begin
            fresh <= rec_start;

            if (rec_start) begin
                busy       <= 1'b1;
                word       <= 3'd0;
                rec_first  <= first_pending;
                rec_parity <= parity;
                rec_source <= shot_source;
                rec_trig   <= trig_mark & (read_ptr == trig_ptr);
                rec_end    <= end_mark & (read_ptr == end_ptr);
                rec_old    <= 1'b0;
            end else if (rec_sent) begin
                busy <= 1'b0;
            end else if (word_taken) begin
                word <= word + 3'd1;
            end

            if (arm_take)
                first_pending <= 1'b1;
            else if (rec_start)
                first_pending <= 1'b0;

            if (arm_take && busy)
                rec_old <= 1'b1;

            if (fresh) begin
                rec_index <= rec_first ? 16'd0 : rec_index + 16'd1 + {8'd0, buffer_word[71:64]};
                rec_lost  <= |buffer_word[71:64];
            end

            if (word_taken)
                checksum <= (word == 3'd0) ? 16'h5A3D : checksum - tr_data;
        end
    end

    always @(posedge clk)
        if (fresh)
            rec_entry <= buffer_word[63:0];

    always @(*) begin
        case (word)
            3'd0:    tr_data = 16'hA5C3;
            3'd1:    tr_data = rec_index;
            3'd2:    tr_data = {1'b0, rec_source, rec_parity, rec_end, rec_lost, rec_trig, 8'd0};
            3'd3:    tr_data = rec_entry[63:48];
            3'd4:    tr_data = rec_entry[47:32];
            3'd5:    tr_data = rec_entry[31:16];
            3'd6:    tr_data = rec_entry[15:0];
            default: tr_data = checksum;
        endcase
    end

    assign tr_valid  = busy;
    assign tr_last   = word == 3'd7;
    assign lost_seen = |lost_count;
    assign waiting   = fill;

endmodule
