// Behavioural lane for the control tests: takes descriptors, logs them and
// finishes each pass after a programmable number of cycles
module acq_lane #(
    parameter LANE = 0
) (
    input         clk,
    input         rst_n,
    input         ctl_phase,
    input         pd_valid,
    output        pd_ready,
    input  [1:0]  pd_kind,
    input         pd_tag,
    input         pd_slot,
    input         pd_rbuf,
    input  [5:0]  pd_prn,
    input  [47:0] pd_freq,
    input  [31:0] pd_chirp,
    input  [31:0] pd_sigma,
    input  [31:0] pd_alpha,
    input  [31:0] pd_beta,
    input  [31:0] pd_kcol,
    input  [31:0] pd_jchirp,
    input  [31:0] pd_kjerk,
    input  [10:0] pd_fscale,
    input  [10:0] pd_iscale,
    input  [10:0] pd_rscale,
    input  [3:0]  pd_mshift,
    output        rq_valid,
    input         rq_ready,
    output [18:0] rq_word,
    output [10:0] rq_len,
    input         rd_valid,
    output        rd_ready,
    input  [35:0] rd_data,
    output        rep_we,
    output        rep_wbuf,
    output [10:0] rep_waddr,
    output [19:0] rep_wdata,
    output        rep_ren,
    output        rep_rbuf,
    output [10:0] rep_raddr,
    input  [19:0] rep_rdata,
    output reg    rep_done,
    output reg    u_valid,
    input         u_ready,
    output [10:0] u_row,
    output [4:0]  u_col,
    output [13:0] u_re,
    output [13:0] u_im,
    output reg    u_tag,
    output        u_last,
    output        u_rowend,
    output [4:0]  u_segment,
    output [5:0]  seg_dmax,
    output [5:0]  seg_dmin,
    output        idle,
    output reg    track_drop,
    output        stall,
    output        corr_valid,
    output        corr_tag,
    output [4:0]  corr_segment,
    output [3:0]  corr_block,
    output [10:0] corr_delay,
    output [8:0]  corr_re,
    output [8:0]  corr_im
);

    // no trace probes
    assign u_segment = 5'd0;
    assign {corr_valid, corr_tag, corr_segment, corr_block, corr_delay, corr_re, corr_im} = 40'd0;

    // Knobs set by the testbench
    integer pass_cycles = 60;
    integer replica_cycles = 30;
    integer flush_cycles = 20;
    integer drops_per_pass = 0;

    // Descriptor log
    integer    count = 0;
    integer    resets = 0;
    time       reset_time = 0;
    reg [1:0]  log_kind  [0:1023];
    reg        log_tag   [0:1023];
    reg        log_rbuf  [0:1023];
    reg        log_slot  [0:1023];
    reg [5:0]  log_prn   [0:1023];
    reg [47:0] log_freq  [0:1023];
    reg [31:0] log_chirp [0:1023];
    reg [31:0] log_sigma [0:1023];
    reg [31:0] log_alpha [0:1023];
    reg [31:0] log_beta  [0:1023];
    reg [31:0] log_kcol  [0:1023];
    reg [31:0] log_jchirp[0:1023];
    reg [31:0] log_kjerk [0:1023];
    reg [10:0] log_fscale[0:1023];
    reg [3:0]  log_mshift[0:1023];
    time       log_time  [0:1023];
    integer    rep_count = 0;
    time       rep_time  [0:255];

    integer remaining;
    integer drops_left;
    reg     working;
    reg [1:0] kind;

    assign pd_ready = ctl_phase & ~working & rst_n;
    assign idle     = ~working & ~u_valid;

    always @(negedge rst_n) begin
        resets = resets + 1;
        reset_time = $time;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            working    <= 1'b0;
            remaining  <= 0;
            rep_done   <= 1'b0;
            u_valid    <= 1'b0;
            u_tag      <= 1'b0;
            track_drop <= 1'b0;
            drops_left <= 0;
            kind       <= 2'd0;
        end else begin
            if (rep_done && ctl_phase)
                rep_done <= 1'b0;
            track_drop <= 1'b0;
            if (drops_left > 0) begin
                track_drop <= 1'b1;
                drops_left <= drops_left - 1;
            end
            if (u_valid && u_ready)
                u_valid <= 1'b0;

            if (pd_valid && pd_ready) begin
                log_kind[count]   = pd_kind;
                log_tag[count]    = pd_tag;
                log_rbuf[count]   = pd_rbuf;
                log_slot[count]   = pd_slot;
                log_prn[count]    = pd_prn;
                log_freq[count]   = pd_freq;
                log_chirp[count]  = pd_chirp;
                log_sigma[count]  = pd_sigma;
                log_alpha[count]  = pd_alpha;
                log_beta[count]   = pd_beta;
                log_kcol[count]   = pd_kcol;
                log_jchirp[count] = pd_jchirp;
                log_kjerk[count]  = pd_kjerk;
                log_fscale[count] = pd_fscale;
                log_mshift[count] = pd_mshift;
                log_time[count]   = $time;
                count = count + 1;
                working   <= 1'b1;
                kind      <= pd_kind;
                u_tag     <= pd_tag;
                remaining <= pd_kind == 2'd0 ? pass_cycles :
                             pd_kind == 2'd1 ? replica_cycles : flush_cycles;
            end else if (working) begin
                if (remaining > 1) begin
                    remaining <= remaining - 1;
                end else if (!u_valid) begin
                    working <= 1'b0;
                    if (kind == 2'd1) begin
                        rep_done <= 1'b1;
                        rep_time[rep_count] = $time;
                        rep_count = rep_count + 1;
                    end
                    if (kind == 2'd0) begin
                        // One update with u_last marks the end of the pass
                        u_valid    <= 1'b1;
                        drops_left <= drops_per_pass;
                    end
                end
            end
        end
    end

    assign u_row    = 11'd0;
    assign u_col    = 5'd0;
    assign u_re     = 14'd0;
    assign u_im     = 14'd0;
    assign u_last   = 1'b1;
    assign u_rowend = 1'b1;
    assign seg_dmax = 6'd0;
    assign seg_dmin = 6'd0;
    assign stall    = 1'b0;
    assign rq_valid = 1'b0;
    assign rq_word  = 19'd0;
    assign rq_len   = 11'd0;
    assign rd_ready = 1'b0;
    assign rep_we   = 1'b0;
    assign rep_wbuf = 1'b0;
    assign rep_waddr = 11'd0;
    assign rep_wdata = 20'd0;
    assign rep_ren  = 1'b0;
    assign rep_rbuf = 1'b0;
    assign rep_raddr = 11'd0;

endmodule
