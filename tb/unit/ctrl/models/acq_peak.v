// Behavioural peak search for the control tests: logs pass info and sends
// one candidate record per PRN and the job-end record
module acq_peak (
    input         clk,
    input         rst_n,
    input         ctl_phase,
    input         s_valid,
    output        s_ready,
    input  [10:0] s_row,
    input  [4:0]  s_col,
    input  [71:0] s_data,
    input         s_first,
    input         s_last,
    input  [5:0]  s_dmax,
    input  [5:0]  s_dmin,
    input         pi_valid,
    output        pi_ready,
    input         pi_kind,
    input  [7:0]  pi_job,
    input  [5:0]  pi_prn,
    input  [3:0]  pi_rate,
    input  [15:0] pi_window,
    input         pi_last_of_prn,
    input  [7:0]  pi_flags,
    input  [7:0]  pi_status,
    input  [31:0] pi_passes,
    output reg    rec_valid,
    input         rec_ready,
    output reg [15:0] rec_data,
    output reg    rec_last,
    output        busy,
    output        pass_end,
    output [17:0] pass_best
);

    // no trace events
    assign pass_end  = 1'b0;
    assign pass_best = 18'd0;

    integer count = 0;
    integer resets = 0;
    reg        log_kind   [0:1023];
    reg [7:0]  log_job    [0:1023];
    reg [5:0]  log_prn    [0:1023];
    reg [3:0]  log_rate   [0:1023];
    reg [15:0] log_window [0:1023];
    reg        log_last   [0:1023];
    reg [7:0]  log_flags  [0:1023];
    reg [7:0]  log_status [0:1023];
    reg [31:0] log_passes [0:1023];
    time       log_time   [0:1023];

    always @(negedge rst_n) resets = resets + 1;

    integer taken, scans, sent, scans_used;
    integer words_left;
    reg     sending;

    // Records wait for the scan of their pass
    reg     q_kind [0:1023];
    reg     q_last [0:1023];
    wire    next_ready = sent < taken && (q_kind[sent] || scans_used < scans);

    assign s_ready  = 1'b1;
    assign pi_ready = ctl_phase & rst_n;
    assign busy     = (taken > sent) | sending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken      <= 0;
            scans      <= 0;
            sent       <= 0;
            scans_used <= 0;
            sending    <= 1'b0;
            words_left <= 0;
            rec_valid  <= 1'b0;
            rec_data   <= 16'd0;
            rec_last   <= 1'b0;
        end else begin
            if (pi_valid && pi_ready) begin
                log_kind[count]   = pi_kind;
                log_job[count]    = pi_job;
                log_prn[count]    = pi_prn;
                log_rate[count]   = pi_rate;
                log_window[count] = pi_window;
                log_last[count]   = pi_last_of_prn;
                log_flags[count]  = pi_flags;
                log_status[count] = pi_status;
                log_passes[count] = pi_passes;
                log_time[count]   = $time;
                count = count + 1;
                q_kind[taken] <= pi_kind;
                q_last[taken] <= pi_last_of_prn;
                taken <= taken + 1;
            end
            if (s_valid && s_ready && s_last)
                scans <= scans + 1;

            // Candidate record of 12 words after a PRN's last pass, job-end record of 6
            if (sending) begin
                if (rec_valid && rec_ready) begin
                    if (words_left == 1) begin
                        rec_valid <= 1'b0;
                        rec_last  <= 1'b0;
                        sending   <= 1'b0;
                    end else begin
                        rec_data  <= rec_data + 16'd1;
                        rec_last  <= words_left == 2;
                    end
                    words_left <= words_left - 1;
                end
            end else if (next_ready) begin
                sent <= sent + 1;
                if (!q_kind[sent])
                    scans_used <= scans_used + 1;
                if (q_kind[sent] || q_last[sent]) begin
                    sending    <= 1'b1;
                    rec_valid  <= 1'b1;
                    rec_data   <= q_kind[sent] ? 16'hA5C2 : 16'hA5C1;
                    rec_last   <= 1'b0;
                    words_left <= q_kind[sent] ? 6 : 12;
                end
            end
        end
    end

endmodule
