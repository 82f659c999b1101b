// Peak search, candidate sort and record framing.
//
// The scan stream of a pass is reduced on the fly to the best candidate cell,
// its row neighbours and the six largest row maxima, which is enough to find
// the next peak outside the five-row exclusion zone. After the last word one
// shared divider gives the ratio and the sub-cell offset. The result is paired
// with the sequencer's pass information, kept among the PRN's four best, and
// sent as 16-bit record words after the PRN's last pass.
module acq_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ctl_phase,

    input  wire        s_valid,
    output reg         s_ready,
    input  wire [10:0] s_row,
    input  wire [4:0]  s_col,
    input  wire [71:0] s_data,
    input  wire        s_first,
    input  wire        s_last,
    input  wire [5:0]  s_dmax,
    input  wire [5:0]  s_dmin,

    input  wire        pi_valid,
    output wire        pi_ready,
    input  wire        pi_kind,
    input  wire [7:0]  pi_job,
    input  wire [5:0]  pi_prn,
    input  wire [3:0]  pi_rate,
    input  wire [15:0] pi_window,
    input  wire        pi_last_of_prn,
    input  wire [7:0]  pi_flags,
    input  wire [7:0]  pi_status,
    input  wire [31:0] pi_passes,

    output reg         rec_valid,
    input  wire        rec_ready,
    output reg  [15:0] rec_data,
    output reg         rec_last,
    output wire        busy,

    output reg         pass_end,
    output wire [17:0] pass_best
);

    // Input word
    reg         a_valid, a_first, a_last;
    reg  [10:0] a_row;
    reg  [4:0]  a_col;
    reg  [71:0] a_data;
    reg  [6:0]  a_low, a_high;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            a_valid <= 1'b0;
        else
            a_valid <= s_valid;

    always @(posedge clk) begin
        a_first <= s_first;
        a_last  <= s_last;
        a_row   <= s_row;
        a_col   <= s_col;
        a_data  <= s_data;
        a_low   <= 7'd7 + {s_dmax[5], s_dmax};
        a_high  <= 7'd24 + {s_dmin[5], s_dmin};
    end

    // Best candidate of the word, in two steps
    // Candidates are columns low to high, and only when 1 <= low <= high <= 30,
    // so the neighbours of a candidate always exist in its row.
    wire        range_ok = ($signed(a_low) >= 7'sd1) & ($signed(a_high) <= 7'sd30) & ($signed(a_low) <= $signed(a_high));
    wire [3:0]  candidate;
    wire [17:0] cell0 = a_data[17:0];
    wire [17:0] cell1 = a_data[35:18];
    wire [17:0] cell2 = a_data[53:36];
    wire [17:0] cell3 = a_data[71:54];

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : candidates
            wire [6:0] column = {2'b00, a_col} + k;
            assign candidate[k] = range_ok & ($signed(column) >= $signed(a_low)) & ($signed(column) <= $signed(a_high));
        end
    endgenerate

    // Ties go to the lower column
    wire        pick1 = candidate[1] & (~candidate[0] | (cell1 > cell0));
    wire        pick3 = candidate[3] & (~candidate[2] | (cell3 > cell2));

    reg         h_valid, h_first, h_last, h_range_ok;
    reg  [10:0] h_row;
    reg  [4:0]  h_col, h_low;
    reg  [71:0] h_data;
    reg  [17:0] h_prev_cell3, prev_cell3;
    reg         h_low_any, h_high_any, h_low_k, h_high_k;
    reg  [17:0] h_low_best, h_high_best;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            h_valid <= 1'b0;
        else
            h_valid <= a_valid;

    always @(posedge clk) begin
        if (a_valid)
            prev_cell3 <= cell3;
        h_prev_cell3 <= prev_cell3;
        h_first      <= a_first;
        h_last       <= a_last;
        h_row        <= a_row;
        h_col        <= a_col;
        h_data       <= a_data;
        h_range_ok   <= range_ok;
        h_low        <= a_low[4:0];
        h_low_any    <= candidate[0] | candidate[1];
        h_low_k      <= pick1;
        h_low_best   <= pick1 ? cell1 : cell0;
        h_high_any   <= candidate[2] | candidate[3];
        h_high_k     <= pick3;
        h_high_best  <= pick3 ? cell3 : cell2;
    end

    wire        take_high = h_high_any & (~h_low_any | (h_high_best > h_low_best));
    wire [1:0]  word_k = take_high ? {1'b1, h_high_k} : {1'b0, h_low_k};
    wire        word_any = h_low_any | h_high_any;
    wire [17:0] word_best = take_high ? h_high_best : h_low_best;
    wire [17:0] word_vm = (word_k == 2'd0) ? h_prev_cell3 : (word_k == 2'd1) ? h_data[17:0] :
                          (word_k == 2'd2) ? h_data[35:18] : h_data[53:36];
    wire [17:0] word_vp = (word_k == 2'd0) ? h_data[35:18] : (word_k == 2'd1) ? h_data[53:36] :
                          (word_k == 2'd2) ? h_data[71:54] : 18'd0;

    reg         b_valid, b_first, b_last, b_any, b_pending, b_range_ok;
    reg  [10:0] b_row;
    reg  [4:0]  b_col, b_best_col, b_low;
    reg  [17:0] b_best, b_vm, b_vp, b_cell0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            b_valid <= 1'b0;
        else
            b_valid <= h_valid;

    always @(posedge clk) begin
        b_first    <= h_first;
        b_last     <= h_last;
        b_row      <= h_row;
        b_col      <= h_col;
        b_any      <= word_any;
        b_best     <= word_best;
        b_best_col <= h_col + {3'd0, word_k};
        b_vm       <= word_vm;
        b_vp       <= word_vp;
        b_pending  <= word_k == 2'd3;
        b_cell0    <= h_data[17:0];
        b_range_ok <= h_range_ok;
        b_low      <= h_low;
    end

    // Running best and row maxima
    reg         best_any, vp_pending, pass_range_ok;
    reg  [17:0] best, best_vm, best_vp, row_max;
    reg  [10:0] best_row;
    reg  [4:0]  best_col, pass_low;

    wire        old_any = best_any & ~b_first;
    wire        better = b_any & (~old_any | (b_best > best) | ((b_best == best) & (b_row < best_row)));
    wire [17:0] row_max_old = (b_col == 5'd0) ? 18'd0 : row_max;
    wire [17:0] row_max_new = (b_any && b_best > row_max_old) ? b_best : row_max_old;

    always @(posedge clk)
        if (b_valid) begin
            row_max <= row_max_new;
            if (b_first) begin
                pass_range_ok <= b_range_ok;
                pass_low      <= b_low;
            end
            if (better) begin
                best       <= b_best;
                best_row   <= b_row;
                best_col   <= b_best_col;
                best_vm    <= b_vm;
                best_vp    <= b_vp;
                vp_pending <= b_pending;
            end else if (b_first) begin
                best       <= 18'd0;
                best_row   <= 11'd0;
                best_col   <= 5'd0;
                best_vm    <= 18'd0;
                best_vp    <= 18'd0;
                vp_pending <= 1'b0;
            end else if (vp_pending) begin
                best_vp    <= b_cell0;
                vp_pending <= 1'b0;
            end
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            best_any <= 1'b0;
        else if (b_valid)
            best_any <= old_any | better;

    // Six largest row maxima
    // At most five of them fall in the exclusion zone, so the largest one
    // outside it is the next peak.
    reg         c_insert, c_last;
    reg  [17:0] c_value;
    reg  [10:0] c_row;
    reg  [6*18-1:0] top_value;
    reg  [6*11-1:0] top_row;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            c_insert <= 1'b0;
            c_last   <= 1'b0;
        end else begin
            c_insert <= b_valid & (b_col == 5'd28);
            c_last   <= b_valid & b_last;
        end

    always @(posedge clk) begin
        c_value <= row_max_new;
        c_row   <= b_row;
    end

    // Entries are sorted, so the ones that stay form a prefix
    wire [5:0] top_keep;
    wire [5:0] top_keep_above = {top_keep[4:0], 1'b1};

    genvar entry;
    generate
        for (entry = 0; entry < 6; entry = entry + 1) begin : tops
            wire [17:0] above_value;
            wire [10:0] above_row;
            if (entry == 0) begin : head
                assign above_value = 18'd0;
                assign above_row   = 11'd0;
            end else begin : rest
                assign above_value = top_value[(entry-1)*18 +: 18];
                assign above_row   = top_row[(entry-1)*11 +: 11];
            end

            assign top_keep[entry] = top_value[entry*18 +: 18] >= c_value;

            always @(posedge clk)
                if (b_valid && b_first) begin
                    top_value[entry*18 +: 18] <= 18'd0;
                    top_row[entry*11 +: 11]   <= 11'd0;
                end else if (c_insert && !top_keep[entry] && top_keep_above[entry]) begin
                    top_value[entry*18 +: 18] <= c_value;
                    top_row[entry*11 +: 11]   <= c_row;
                end else if (c_insert && !top_keep_above[entry]) begin
                    top_value[entry*18 +: 18] <= above_value;
                    top_row[entry*11 +: 11]   <= above_row;
                end
        end
    endgenerate

    // Pass result: next peak, then ratio and offset through the divider
    localparam F_IDLE = 3'd0, F_NEXT = 3'd1, F_RATIO = 3'd2, F_RATIO_WAIT = 3'd3,
               F_FRAC = 3'd4, F_FRAC_WAIT = 3'd5;
    reg  [2:0]  fstate;
    reg  [2:0]  top_index;
    reg  [17:0] next;
    reg         result_valid;
    reg  [17:0] res_best, res_next;
    reg  [10:0] res_row;
    reg  [4:0]  res_col;
    reg  [15:0] res_ratio;
    reg  [8:0]  res_frac;

    reg         div_start;
    reg  [25:0] div_dividend;
    reg  [19:0] div_divisor;
    wire        div_busy, div_done;
    wire [25:0] div_quotient;

    acq_divider #(.NW(26), .DW(20)) divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (div_start),
        .dividend  (div_dividend),
        .divisor   (div_divisor),
        .busy      (div_busy),
        .done      (div_done),
        .quotient  (div_quotient)
    );

    wire [10:0] zone_distance = top_row[top_index*11 +: 11] - best_row;
    wire        in_zone = (zone_distance <= 11'd2) | (zone_distance >= 11'd2046);
    wire [17:0] top_entry = top_value[top_index*18 +: 18];

    wire signed [18:0] num = {1'b0, best_vp} - {1'b0, best_vm};
    wire signed [21:0] den = {{2{1'b0}}, best, 2'b00} - {3'd0, best_vm, 1'b0} - {3'd0, best_vp, 1'b0};
    wire [17:0]        num_mag = num[18] ? -num[17:0] : num[17:0];
    reg                frac_negative;
    wire [8:0]         frac_mag = (div_quotient > 26'd128) ? 9'd128 : div_quotient[8:0];
    wire [8:0]         frac_signed = frac_negative ? -frac_mag : frac_mag;

    assign pass_best = res_best;

    wire pi_take;
    wire result_taken = pi_take & ~pi_kind;
    wire job_end = pi_take & pi_kind;

    // The pass end is held for the control phase
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fstate       <= F_IDLE;
            result_valid <= 1'b0;
            div_start    <= 1'b0;
            pass_end     <= 1'b0;
        end else begin
            div_start <= 1'b0;
            pass_end  <= pass_end & ~ctl_phase;
            if (result_taken)
                result_valid <= 1'b0;

            case (fstate)
                F_IDLE:
                    if (c_last) begin
                        fstate     <= F_NEXT;
                        top_index <= 3'd0;
                        next       <= 18'd0;
                    end
                F_NEXT: begin
                    if (!in_zone && top_entry > next)
                        next <= top_entry;
                    top_index <= top_index + 3'd1;
                    if (top_index == 3'd5)
                        fstate <= F_RATIO;
                end
                F_RATIO: begin
                    res_best <= best;
                    res_next <= next;
                    res_row  <= best_row;
                    res_col  <= best_col;
                    res_frac <= 9'd0;
                    if (!pass_range_ok) begin
                        res_best     <= 18'd0;
                        res_next     <= 18'd0;
                        res_row      <= 11'd0;
                        res_col      <= pass_low;
                        res_ratio    <= 16'd0;
                        result_valid <= 1'b1;
                        pass_end     <= 1'b1;
                        fstate       <= F_IDLE;
                    end else if (next == 18'd0) begin
                        res_ratio <= 16'hffff;
                        fstate    <= F_FRAC;
                    end else begin
                        div_start    <= 1'b1;
                        div_dividend <= {best, 8'd0};
                        div_divisor  <= {2'b00, next};
                        fstate       <= F_RATIO_WAIT;
                    end
                end
                F_RATIO_WAIT:
                    if (div_done) begin
                        res_ratio <= (div_quotient[25:16] != 10'd0) ? 16'hffff : div_quotient[15:0];
                        fstate    <= F_FRAC;
                    end
                // A neighbour outside the candidate columns can beat best and
                // make den negative, and the offset is then 0 as for den = 0.
                F_FRAC:
                    if (den[21] || den == 22'sd0 || num == 19'sd0) begin
                        result_valid <= 1'b1;
                        pass_end     <= 1'b1;
                        fstate       <= F_IDLE;
                    end else begin
                        div_start     <= 1'b1;
                        div_dividend  <= {num_mag, 8'd0};
                        div_divisor   <= den[19:0];
                        frac_negative <= num[18];
                        fstate        <= F_FRAC_WAIT;
                    end
                default:
                    if (div_done) begin
                        res_frac     <= frac_signed;
                        result_valid <= 1'b1;
                        pass_end     <= 1'b1;
                        fstate       <= F_IDLE;
                    end
            endcase
        end

    // Four best passes of the PRN, and a copy of the last PRN's list being sent.
    // With the copy, record backpressure holds the scan back only once the
    // next PRN has ended as well.
    localparam ENTRY = 18 + 18 + 16 + 16 + 11 + 5 + 9 + 4 + 8;

    reg  [3:0]         list_valid;
    reg  [4*ENTRY-1:0] list;
    wire [4*ENTRY-1:0] list_next;
    wire [3:0]         list_keep;
    wire [3:0]         list_keep_above = {list_keep[2:0], 1'b1};
    wire [3:0]         list_valid_next = (result_taken && !list_keep[3]) ? {list_valid[2:0], 1'b1} : list_valid;
    wire [ENTRY-1:0]   fresh = {res_best, res_next, res_ratio, pi_window, res_row, res_col, res_frac, pi_rate, pi_flags};

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : lists
            wire [ENTRY-1:0] own = list[entry*ENTRY +: ENTRY];
            wire [ENTRY-1:0] above;
            if (entry == 0) begin : head
                assign above = {ENTRY{1'b0}};
            end else begin : rest
                assign above = list[(entry-1)*ENTRY +: ENTRY];
            end

            // Ties stay ahead of the new result, because they came from earlier passes
            assign list_keep[entry] = list_valid[entry] & (own[ENTRY-1 -: 18] >= res_best);
            assign list_next[entry*ENTRY +: ENTRY] = (!result_taken || list_keep[entry]) ? own :
                                                     list_keep_above[entry] ? fresh : above;
        end
    endgenerate

    always @(posedge clk)
        list <= list_next;

    // Record sender
    localparam R_IDLE = 2'd0, R_CAND = 2'd1, R_END = 2'd2;
    reg  [1:0]         rstate;
    reg  [1:0]         rank;
    reg  [3:0]         word_index;
    reg  [15:0]        record_number;
    reg  [15:0]        checksum;
    reg  [3:0]         out_valid;
    reg  [4*ENTRY-1:0] out;
    reg  [7:0]         job, status, out_job;
    reg  [5:0]         out_prn;
    reg  [31:0]        passes;

    wire load = (rstate != R_IDLE) & (~rec_valid | rec_ready);
    wire record_done = word_index == ((rstate == R_END) ? 4'd5 : 4'd11);
    wire rank_done = (rank == 2'd3) | ~out_valid[rank + 2'd1];
    wire sender_free = rstate == R_IDLE;

    // A PRN's last pass waits for the sender, and so does the job end, which
    // must follow every earlier record.
    assign pi_ready = ctl_phase & (pi_kind ? sender_free : result_valid & (sender_free | ~pi_last_of_prn));
    assign pi_take = pi_valid & pi_ready;

    wire prn_end = result_taken & pi_last_of_prn;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            list_valid <= 4'd0;
        else if (job_end || prn_end)
            list_valid <= 4'd0;
        else
            list_valid <= list_valid_next;

    always @(posedge clk)
        if (prn_end) begin
            out       <= list_next;
            out_valid <= list_valid_next;
            out_job   <= pi_job;
            out_prn   <= pi_prn;
        end

    // Words of the record being sent
    wire [ENTRY-1:0] e = out[rank*ENTRY +: ENTRY];
    wire [17:0] e_best   = e[ENTRY-1 -: 18];
    wire [17:0] e_next   = e[ENTRY-19 -: 18];
    wire [15:0] e_ratio  = e[ENTRY-37 -: 16];
    wire [15:0] e_window = e[ENTRY-53 -: 16];
    wire [10:0] e_row    = e[ENTRY-69 -: 11];
    wire [4:0]  e_col    = e[ENTRY-80 -: 5];
    wire [8:0]  e_frac   = e[ENTRY-85 -: 9];
    wire [3:0]  e_rate   = e[ENTRY-94 -: 4];
    wire [7:0]  e_flags  = e[7:0];
    reg  [15:0] word;

    always @(*) begin
        word = 16'd0;
        if (rstate == R_END)
            case (word_index)
                4'd0: word = 16'hA5C2;
                4'd1: word = record_number;
                4'd2: word = {job, status};
                4'd3: word = passes[31:16];
                4'd4: word = passes[15:0];
                default: word = 16'd0;
            endcase
        else
            case (word_index)
                4'd0:  word = 16'hA5C1;
                4'd1:  word = record_number;
                4'd2:  word = {out_job, 2'b00, out_prn};
                4'd3:  word = {2'b00, rank, e_rate, e_flags};
                4'd4:  word = e_window;
                4'd5:  word = {5'd0, e_row};
                4'd6:  word = {e_col, 2'b00, e_frac};
                4'd7:  word = {6'd0, e_next[17:16], 6'd0, e_best[17:16]};
                4'd8:  word = e_best[15:0];
                4'd9:  word = e_next[15:0];
                4'd10: word = e_ratio;
                default: word = 16'd0;
            endcase
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rstate        <= R_IDLE;
            rec_valid     <= 1'b0;
            rec_last      <= 1'b0;
            record_number <= 16'd0;
            checksum      <= 16'd0;
            word_index    <= 4'd0;
            rank          <= 2'd0;
        end else begin
            if (rec_valid && rec_ready && !load)
                rec_valid <= 1'b0;
            if (pi_take && (pi_kind || pi_last_of_prn)) begin
                rstate     <= pi_kind ? R_END : R_CAND;
                word_index <= 4'd0;
                rank       <= 2'd0;
                checksum   <= 16'd0;
            end else if (load) begin
                rec_valid <= 1'b1;
                rec_last  <= record_done;
                if (record_done) begin
                    rec_data      <= -checksum;
                    checksum      <= 16'd0;
                    word_index    <= 4'd0;
                    record_number <= record_number + 16'd1;
                    if (rstate == R_END || rank_done)
                        rstate <= R_IDLE;
                    else
                        rank <= rank + 2'd1;
                end else begin
                    rec_data   <= word;
                    checksum   <= checksum + word;
                    word_index <= word_index + 4'd1;
                end
            end
        end

    always @(posedge clk)
        if (pi_take && pi_kind) begin
            job    <= pi_job;
            status <= pi_status;
            passes <= pi_passes;
        end

    // Scan flow control
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            s_ready <= 1'b0;
        else
            s_ready <= ~((s_valid & s_last) | (a_valid & a_last) | (h_valid & h_last) | (b_valid & b_last) | c_last |
                         (fstate != F_IDLE) | result_valid);

    assign busy = (fstate != F_IDLE) | div_busy | c_last | result_valid | (rstate != R_IDLE) | rec_valid;

endmodule
