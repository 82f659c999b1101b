// Banked accumulator of the two lanes' fine-cell powers.
//
// Each lane's update waits in a two-entry skid buffer, is granted against the
// scan and the other lane, and then runs down a fixed-latency pipeline: power,
// crossbar decode and a per-bank read-modify-write with one forwarding step.
// During segment 19 of a pass the scan reads and clears the window row by row
// behind both lanes' update fronts, and updates of the next pass wait at their
// own lane's head until their row has been cleared.
module acq_accum (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ctl_phase,

    input  wire [1:0]  u_valid,
    output wire [1:0]  u_ready,
    input  wire [21:0] u_row,
    input  wire [9:0]  u_col,
    input  wire [27:0] u_re,
    input  wire [27:0] u_im,
    input  wire [1:0]  u_tag,
    input  wire [1:0]  u_last,
    input  wire [1:0]  u_rowend,
    input  wire [9:0]  u_segment,
    input  wire [5:0]  seg_dmax,
    input  wire [5:0]  seg_dmin,
    input  wire [4:0]  pshift,

    input  wire        clear_req,
    output reg         clearing,

    output reg         s_valid,
    input  wire        s_ready,
    output reg  [10:0] s_row,
    output reg  [4:0]  s_col,
    output reg  [71:0] s_data,
    output reg         s_first,
    output reg         s_last,
    output reg  [5:0]  s_dmax,
    output reg  [5:0]  s_dmin,

    output reg         stall_l0,
    output reg         stall_l1,

    output reg  [1:0]  power_valid,
    output reg  [1:0]  power_tag,
    output reg  [9:0]  power_segment,
    output reg  [21:0] power_row,
    output reg  [9:0]  power_col,
    output wire [25:0] power_value
);

    localparam WORD = 52;
    localparam F_IM = 0, F_RE = 14, F_COL = 28, F_ROW = 33, F_ROWEND = 44, F_LAST = 45, F_TAG = 46, F_SEGMENT = 47;

    // Gap between the end of one scan and the start of the next, longer than
    // the round trip to the peak search so that its s_ready has dropped.
    localparam COOLDOWN = 5'd31;

    genvar lane, bank;

    // Clear sequencer
    reg  [9:0] clear_index;
    wire       clear_start = clear_req & ctl_phase;
    wire       clear_next = clear_start | (clearing & (clear_index != 10'd1023));

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            clearing    <= 1'b1;
            clear_index <= 10'd0;
        end else begin
            clearing    <= clear_next;
            clear_index <= clear_start ? 10'd0 : clear_index + {9'd0, clearing};
        end

    // Scan state, used by the grant below
    localparam SC_IDLE = 2'd0, SC_WAIT = 2'd1, SC_RUN = 2'd2;
    reg  [1:0]  scan_state;
    reg  [10:0] scan_start;
    reg  [10:0] scan_row;
    reg  [11:0] scan_done_rows;
    reg  [2:0]  scan_group;
    reg         row_ok;
    wire        scan_issue = (scan_state == SC_RUN) & (row_ok | (scan_group != 3'd0)) & ~clearing;

    reg         tag_known;
    reg         cur_tag;

    // Lane heads and grant
    reg  [2*WORD-1:0] head_word;
    reg  [2*WORD-1:0] skid_word;
    reg  [1:0]        head_valid;
    reg  [1:0]        skid_valid;
    reg  [1:0]        ready_q;
    wire [1:0]        eligible;
    wire [5:0]        head_bank [0:1];

    assign u_ready = ready_q;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            wire [WORD-1:0] word = head_word[lane*WORD +: WORD];
            wire [10:0]     row = word[F_ROW +: 11];
            wire [4:0]      col = word[F_COL +: 5];
            wire [10:0]     from_start = row - scan_start;
            wire            row_cleared = ({1'b0, from_start} < scan_done_rows);
            wire            pass_ok = (word[F_TAG] == cur_tag) | row_cleared;
            wire            scan_hit = scan_issue & (row[0] == scan_row[0]) & (col[4:2] == scan_group);

            assign head_bank[lane] = {row[0], col};
            assign eligible[lane] = head_valid[lane] & ~clearing & pass_ok & ~scan_hit;
        end
    endgenerate

    wire [1:0] grant;
    assign grant[0] = eligible[0];
    assign grant[1] = eligible[1] & ~(eligible[0] & (head_bank[0] == head_bank[1]));

    // Skid buffers
    wire [2*WORD-1:0] in_word;
    wire [1:0]        accept = u_valid & ready_q;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : skids
            assign in_word[lane*WORD +: WORD] = {u_segment[lane*5 +: 5], u_tag[lane], u_last[lane], u_rowend[lane],
                                                  u_row[lane*11 +: 11], u_col[lane*5 +: 5],
                                                  u_re[lane*14 +: 14], u_im[lane*14 +: 14]};

            wire skid_next = clear_next ? 1'b0
                           : skid_valid[lane] ? ~grant[lane]
                           : accept[lane] & head_valid[lane] & ~grant[lane];

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    head_valid[lane] <= 1'b0;
                    skid_valid[lane] <= 1'b0;
                    ready_q[lane]    <= 1'b0;
                end else begin
                    ready_q[lane]    <= ~skid_next & ~clear_next;
                    skid_valid[lane] <= skid_next;
                    if (clear_next)
                        head_valid[lane] <= 1'b0;
                    else if (skid_valid[lane])
                        head_valid[lane] <= 1'b1;
                    else if (accept[lane])
                        head_valid[lane] <= 1'b1;
                    else if (grant[lane])
                        head_valid[lane] <= 1'b0;
                end

            always @(posedge clk)
                if (skid_valid[lane]) begin
                    if (grant[lane])
                        head_word[lane*WORD +: WORD] <= skid_word[lane*WORD +: WORD];
                end else if (accept[lane]) begin
                    if (!head_valid[lane] || grant[lane])
                        head_word[lane*WORD +: WORD] <= in_word[lane*WORD +: WORD];
                    else
                        skid_word[lane*WORD +: WORD] <= in_word[lane*WORD +: WORD];
                end
        end
    endgenerate

    // Stall pulses, one per cycle a lane's head waits or the lane waits for the clear
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stall_l0 <= 1'b0;
            stall_l1 <= 1'b0;
        end else begin
            stall_l0 <= (head_valid[0] & ~grant[0]) | (u_valid[0] & clearing);
            stall_l1 <= (head_valid[1] & ~grant[1]) | (u_valid[1] & clearing);
        end

    // Pass tag and segment-19 start rows
    reg  [1:0]  started;
    reg  [10:0] start_row0, start_row1;
    reg  [5:0]  pass_dmax, pass_dmin;
    wire        scan_end = scan_issue & (scan_group == 3'd7) & (scan_done_rows == 12'd2047);
    wire [1:0]  first_last;

    assign first_last[0] = grant[0] & head_word[F_LAST] & (head_word[F_TAG] == cur_tag) & ~started[0];
    assign first_last[1] = grant[1] & head_word[WORD + F_LAST] & (head_word[WORD + F_TAG] == cur_tag) & ~started[1];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tag_known <= 1'b0;
            cur_tag   <= 1'b0;
            started   <= 2'b00;
        end else if (clearing) begin
            tag_known <= 1'b0;
            started   <= 2'b00;
        end else begin
            // The first update taken after a clear sets the tag of the pass
            if (!tag_known && accept != 2'b00) begin
                tag_known <= 1'b1;
                cur_tag   <= accept[0] ? u_tag[0] : u_tag[1];
            end
            if (scan_end) begin
                cur_tag <= ~cur_tag;
                started <= 2'b00;
            end else
                started <= started | first_last;
        end

    always @(posedge clk) begin
        if (first_last[0])
            start_row0 <= head_word[F_ROW +: 11];
        if (first_last[1])
            start_row1 <= head_word[WORD + F_ROW +: 11];
        if (accept[0] && u_last[0]) begin
            pass_dmax <= seg_dmax;
            pass_dmin <= seg_dmin;
        end
    end

    // Grant stage
    reg  [1:0]  g_valid, g_final;
    reg  [21:0] g_row;
    reg  [9:0]  g_col;
    reg  [27:0] g_re, g_im;
    reg  [1:0]  g_tag;
    reg  [9:0]  g_segment;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            g_valid <= 2'b00;
            g_final <= 2'b00;
        end else begin
            g_valid <= grant;
            g_final[0] <= grant[0] & head_word[F_LAST] & head_word[F_ROWEND] & (head_word[F_TAG] == cur_tag);
            g_final[1] <= grant[1] & head_word[WORD + F_LAST] & head_word[WORD + F_ROWEND] & (head_word[WORD + F_TAG] == cur_tag);
        end

    always @(posedge clk) begin
        g_row <= {head_word[WORD + F_ROW +: 11], head_word[F_ROW +: 11]};
        g_col <= {head_word[WORD + F_COL +: 5], head_word[F_COL +: 5]};
        g_re  <= {head_word[WORD + F_RE +: 14], head_word[F_RE +: 14]};
        g_im  <= {head_word[WORD + F_IM +: 14], head_word[F_IM +: 14]};
        g_tag <= {head_word[WORD + F_TAG], head_word[F_TAG]};
        g_segment <= {head_word[WORD + F_SEGMENT +: 5], head_word[F_SEGMENT +: 5]};
    end

    // Rows written by each lane
    // A lane's row counts as written when its row-end update of segment 19
    // leaves the bank pipeline, six stages after the grant.
    reg  [5:0]  final_pipe0, final_pipe1;
    reg  [11:0] done_rows0, done_rows1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            final_pipe0 <= 6'd0;
            final_pipe1 <= 6'd0;
            done_rows0  <= 12'd0;
            done_rows1  <= 12'd0;
        end else if (clearing) begin
            final_pipe0 <= 6'd0;
            final_pipe1 <= 6'd0;
            done_rows0  <= 12'd0;
            done_rows1  <= 12'd0;
        end else begin
            final_pipe0 <= {final_pipe0[4:0], g_final[0]};
            final_pipe1 <= {final_pipe1[4:0], g_final[1]};
            if (scan_end) begin
                done_rows0 <= 12'd0;
                done_rows1 <= 12'd0;
            end else begin
                done_rows0 <= done_rows0 + {11'd0, final_pipe0[5]};
                done_rows1 <= done_rows1 + {11'd0, final_pipe1[5]};
            end
        end

    // Scan sequencer
    reg  [4:0]  cooldown;
    reg  [5:0]  scan_dmax, scan_dmin;
    wire        row1_later = (start_row1 - start_row0) < 11'd1024;
    wire [10:0] later_start = row1_later ? start_row1 : start_row0;
    wire        row_step = scan_issue & (scan_group == 3'd7);

    // Row r may be read once (r - s_L) mod 2048 < w_L for both lanes
    wire [10:0] next_row = scan_row + {10'd0, row_step};
    wire [10:0] behind0 = next_row - start_row0;
    wire [10:0] behind1 = next_row - start_row1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            scan_state     <= SC_IDLE;
            scan_group     <= 3'd0;
            scan_done_rows <= 12'd0;
            cooldown       <= 5'd0;
            row_ok         <= 1'b0;
        end else if (clearing) begin
            scan_state     <= SC_IDLE;
            scan_group     <= 3'd0;
            scan_done_rows <= 12'd0;
            cooldown       <= 5'd0;
            row_ok         <= 1'b0;
        end else begin
            if (cooldown != 5'd0)
                cooldown <= cooldown - 5'd1;
            row_ok <= ({1'b0, behind0} < done_rows0) & ({1'b0, behind1} < done_rows1);
            case (scan_state)
                SC_IDLE:
                    if (started == 2'b11)
                        scan_state <= SC_WAIT;
                SC_WAIT:
                    if (s_ready && cooldown == 5'd0)
                        scan_state <= SC_RUN;
                default:
                    if (scan_issue) begin
                        scan_group <= scan_group + 3'd1;
                        if (scan_end) begin
                            scan_state     <= SC_IDLE;
                            scan_done_rows <= 12'd0;
                            cooldown       <= COOLDOWN;
                        end else if (row_step)
                            scan_done_rows <= scan_done_rows + 12'd1;
                    end
            endcase
        end

    always @(posedge clk) begin
        if (scan_state == SC_IDLE) begin
            scan_start <= later_start;
            scan_row   <= later_start;
        end else begin
            scan_row <= next_row;
        end
        // The last words of the previous scan read scan_dmax on their way
        // out, so the next pass's values wait for the end of the cooldown.
        if (scan_state == SC_WAIT && cooldown == 5'd0) begin
            scan_dmax <= pass_dmax;
            scan_dmin <= pass_dmin;
        end
    end

    // Scan issue, aligned with the grant stage
    reg         sg_valid, sg_first, sg_last;
    reg  [10:0] sg_row;
    reg  [2:0]  sg_group;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            sg_valid <= 1'b0;
        else
            sg_valid <= scan_issue;

    always @(posedge clk) begin
        sg_row   <= scan_row;
        sg_group <= scan_group;
        sg_first <= (scan_done_rows == 12'd0) & (scan_group == 3'd0);
        sg_last  <= scan_end;
    end

    // Power, three stages
    reg  [1:0]  p1_valid;
    reg  [53:0] p1_re_sq, p1_im_sq;
    reg  [63:0] p2_sum;
    reg  [25:0] p3_value;
    reg  [21:0] p1_row;
    reg  [9:0]  p1_col;
    reg  [19:0] p2_index, p3_index;
    reg  [63:0] p2_hot0, p2_hot1, p3_hot0, p3_hot1;
    wire [31:0] half = (pshift == 5'd0) ? 32'd0 : (32'd1 << (pshift - 5'd1));

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : powers
            wire signed [13:0] re = g_re[lane*14 +: 14];
            wire signed [13:0] im = g_im[lane*14 +: 14];
            wire [26:0]        re_sq = re * re;
            wire [26:0]        im_sq = im * im;
            wire [31:0]        shifted = p2_sum[lane*32 +: 32] >> pshift;

            always @(posedge clk) begin
                p1_re_sq[lane*27 +: 27] <= re_sq;
                p1_im_sq[lane*27 +: 27] <= im_sq;
                p2_sum[lane*32 +: 32]   <= {5'd0, p1_re_sq[lane*27 +: 27]} + {5'd0, p1_im_sq[lane*27 +: 27]} + half;
                p3_value[lane*13 +: 13] <= (shifted[31:13] != 19'd0) ? 13'd8191 : shifted[12:0];
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            p1_valid <= 2'b00;
        else
            p1_valid <= g_valid;

    always @(posedge clk) begin
        p1_row   <= g_row;
        p1_col   <= g_col;
        p2_index <= {p1_row[21:12], p1_row[10:1]};
        p3_index <= p2_index;
        p3_hot0  <= p2_hot0;
        p3_hot1  <= p2_hot1;
    end

    // Trace probe: U of each granted update with its cell, in step with p3_value
    reg  [1:0]  p2_valid;
    reg  [1:0]  p1_tag, p2_tag;
    reg  [9:0]  p1_segment, p2_segment;
    reg  [21:0] p2_row;
    reg  [9:0]  p2_col;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            p2_valid    <= 2'b00;
            power_valid <= 2'b00;
        end else begin
            p2_valid    <= p1_valid;
            power_valid <= p2_valid;
        end

    always @(posedge clk) begin
        p1_tag        <= g_tag;
        p1_segment    <= g_segment;
        p2_tag        <= p1_tag;
        p2_segment    <= p1_segment;
        p2_row        <= p1_row;
        p2_col        <= p1_col;
        power_tag     <= p2_tag;
        power_segment <= p2_segment;
        power_row     <= p2_row;
        power_col     <= p2_col;
    end

    assign power_value = p3_value;

    // Scan ops follow the same stages
    reg         sp1_valid, sp2_valid, sp3_valid;
    reg  [10:0] sp1_row, sp2_row, sp3_row;
    reg  [2:0]  sp1_group, sp2_group, sp3_group;
    reg  [1:0]  sp1_flags, sp2_flags, sp3_flags;
    reg  [63:0] sp3_hot;
    reg  [9:0]  sp3_index;

    generate
        for (bank = 0; bank < 64; bank = bank + 1) begin : decode
            localparam [5:0] ID = bank;
            always @(posedge clk) begin
                p2_hot0[bank] <= p1_valid[0] & ({p1_row[0], p1_col[4:0]} == ID);
                p2_hot1[bank] <= p1_valid[1] & ({p1_row[11], p1_col[9:5]} == ID);
                sp3_hot[bank] <= clearing | (sp2_valid & (sp2_row[0] == ID[5]) & (sp2_group == ID[4:2]));
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sp1_valid <= 1'b0;
            sp2_valid <= 1'b0;
            sp3_valid <= 1'b0;
        end else begin
            sp1_valid <= sg_valid;
            sp2_valid <= sp1_valid;
            sp3_valid <= sp2_valid;
        end

    always @(posedge clk) begin
        sp1_row   <= sg_row;
        sp2_row   <= sp1_row;
        sp3_row   <= sp2_row;
        sp3_index <= clearing ? clear_index : sp2_row[10:1];
        sp1_group <= sg_group;
        sp2_group <= sp1_group;
        sp3_group <= sp2_group;
        sp1_flags <= {sg_first, sg_last};
        sp2_flags <= sp1_flags;
        sp3_flags <= sp2_flags;
    end

    // Crossbar and banks
    // The clear runs down the scan's path on every bank at once, because a
    // scan op writes zero behind its read. Lane ops still in flight when the
    // clear starts are dropped at the crossbar, so none lands after it.
    wire [64*18-1:0] bank_value;

    generate
        for (bank = 0; bank < 64; bank = bank + 1) begin : banks
            reg         op_valid, op_scan;
            reg  [9:0]  op_index;
            reg  [12:0] op_value;
            reg         v1, scan1, forward1;
            reg  [9:0]  index1;
            reg  [12:0] value1;
            reg         v2;
            reg  [9:0]  index2;
            reg  [17:0] data2;
            reg  [17:0] scanned;
            wire [17:0] rdata;

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    op_valid <= 1'b0;
                    v1       <= 1'b0;
                    v2       <= 1'b0;
                    forward1 <= 1'b0;
                end else begin
                    op_valid <= sp3_hot[bank] | ((p3_hot0[bank] | p3_hot1[bank]) & ~clearing);
                    v1       <= op_valid;
                    v2       <= v1;
                    forward1 <= op_valid & v1 & (op_index == index1);
                end

            always @(posedge clk) begin
                op_scan  <= sp3_hot[bank];
                op_index <= sp3_hot[bank] ? sp3_index : p3_hot0[bank] ? p3_index[9:0] : p3_index[19:10];
                op_value <= p3_hot0[bank] ? p3_value[12:0] : p3_value[25:13];
                scan1    <= op_scan;
                index1   <= op_index;
                value1   <= op_value;
                index2   <= index1;
            end

            // Forwarding loop
            // Only the op one stage ahead needs a bypass here, because the
            // macro returns the new data when the read meets the write.
            wire [17:0] operand = forward1 ? data2 : rdata;
            wire [18:0] sum = {1'b0, operand} + {6'd0, value1};

            always @(posedge clk) begin
                data2   <= scan1 ? 18'd0 : (sum[18] ? 18'h3ffff : sum[17:0]);
                scanned <= scan1 ? operand : 18'd0;
            end

            acq_sram_1r1w #(18, 1024, 10) cell_ram (
                .clk   (clk),
                .rst_n (rst_n),
                .wen   (v2),
                .waddr (index2),
                .wdata (data2),
                .ren   (op_valid),
                .raddr (op_index),
                .rdata (rdata)
            );

            assign bank_value[bank*18 +: 18] = scanned;
        end
    endgenerate

    // Scan meta data down to the bank stage
    reg         sx_valid, sb1_valid, sb2_valid, m1_valid;
    reg  [10:0] sx_row, sb1_row, sb2_row, m1_row;
    reg  [2:0]  sx_group, sb1_group, sb2_group, m1_group;
    reg  [1:0]  sx_flags, sb1_flags, sb2_flags, m1_flags;
    reg  [4*4*18-1:0] m1_data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sx_valid  <= 1'b0;
            sb1_valid <= 1'b0;
            sb2_valid <= 1'b0;
            m1_valid  <= 1'b0;
            s_valid   <= 1'b0;
        end else begin
            sx_valid  <= sp3_valid & ~clearing;
            sb1_valid <= sx_valid & ~clearing;
            sb2_valid <= sb1_valid & ~clearing;
            m1_valid  <= sb2_valid & ~clearing;
            s_valid   <= m1_valid & ~clearing;
        end

    // Scan read-out, 16 to 1 per column in two steps
    always @(posedge clk) begin
        sx_row    <= sp3_row;
        sb1_row   <= sx_row;
        sb2_row   <= sb1_row;
        m1_row    <= sb2_row;
        sx_group  <= sp3_group;
        sb1_group <= sx_group;
        sb2_group <= sb1_group;
        m1_group  <= sb2_group;
        sx_flags  <= sp3_flags;
        sb1_flags <= sx_flags;
        sb2_flags <= sb1_flags;
        m1_flags  <= sb2_flags;
        s_row     <= m1_row;
        s_col     <= {m1_group, 2'b00};
        s_first   <= m1_flags[1];
        s_last    <= m1_flags[0];
        s_dmax    <= scan_dmax;
        s_dmin    <= scan_dmin;
    end

    // Only the four banks of the scanned group hold a nonzero value, so the
    // read-out is an OR over the sixteen banks of each column.
    genvar column, quarter;
    generate
        for (column = 0; column < 4; column = column + 1) begin : readout
            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
                always @(posedge clk)
                    m1_data[(quarter*4 + column)*18 +: 18] <= bank_value[(quarter*16 + column)*18 +: 18] |
                                                              bank_value[(quarter*16 + 4 + column)*18 +: 18] |
                                                              bank_value[(quarter*16 + 8 + column)*18 +: 18] |
                                                              bank_value[(quarter*16 + 12 + column)*18 +: 18];
            end

            always @(posedge clk)
                s_data[column*18 +: 18] <= m1_data[column*18 +: 18] | m1_data[(4 + column)*18 +: 18] |
                                           m1_data[(8 + column)*18 +: 18] | m1_data[(12 + column)*18 +: 18];
        end
    endgenerate

endmodule
