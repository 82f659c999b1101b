// Trace events: one pending register per code, lowest code leaves first

module acq_trace_events (
    input             clk,
    input             rst_n,
    input             ctl_phase,

    input             job_start,
    input             pass_end,
    input             job_end,
    input             job_error,
    input             lost_event,
    input             back_event,
    input             start_event,
    input             done_event,

    input      [7:0]  job_id,
    input      [31:0] prn_mask,
    input      [7:0]  job_status,
    input      [15:0] job_passes,
    input      [17:0] pass_best,
    input             capture_slot,
    input             done_valid,
    input      [31:0] sample_count,

    output     [7:0]  taken,
    output     [7:0]  dropped,
    output reg        out_valid,
    output reg [63:0] out_entry
);

    // Bit c - 1 stands for code c
    assign taken = {8{ctl_phase}} & {done_event, start_event, back_event, lost_event,
                                     job_error, job_end, pass_end, job_start};

    reg  [7:0]  pending;
    reg  [7:0]  job;
    reg  [15:0] pass_index;
    reg  [31:0] start_mask;
    reg  [17:0] best;
    reg  [15:0] best_pass;
    reg  [7:0]  end_status;
    reg  [15:0] end_passes;
    reg  [3:0]  error_code;
    reg  [15:0] error_passes;
    reg  [31:0] lost_count;
    reg         start_slot;
    reg  [1:0]  done_outcome;

    assign dropped = taken & pending;

    // Lowest pending code
    wire [7:0] leave = pending & (~pending + 8'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending    <= 8'd0;
            job        <= 8'd0;
            pass_index <= 16'd0;
        end else begin
            pending <= (pending & ~leave) | (taken & ~pending);
            if (taken[0]) begin
                job        <= job_id;
                pass_index <= 16'd0;
            end else if (taken[1]) begin
                pass_index <= pass_index + 16'd1;
            end
        end
    end

    // Arguments, taken with the event
    always @(posedge clk) begin
        if (taken[0] && !pending[0])
            start_mask <= prn_mask;
        if (taken[1] && !pending[1]) begin
            best      <= pass_best;
            best_pass <= taken[0] ? 16'd0 : pass_index;
        end
        if (taken[2] && !pending[2]) begin
            end_status <= job_status;
            end_passes <= job_passes;
        end
        if (taken[3] && !pending[3]) begin
            error_code   <= job_status[7:4];
            error_passes <= job_passes;
        end
        if (taken[4] && !pending[4])
            lost_count <= sample_count;
        if (taken[6] && !pending[6])
            start_slot <= capture_slot;
        if (taken[7] && !pending[7])
            done_outcome <= {done_valid, capture_slot};
    end

    // Entry of the leaving event
    reg [63:0] entry;
    always @(*) begin
        entry = 64'd0;
        case (1'b1)
            leave[0]: entry = {4'd1, job, 16'd0, 4'd0, start_mask};
            leave[1]: entry = {4'd2, job, best_pass, 4'd0, 14'd0, best};
            leave[2]: entry = {4'd3, job, end_passes, 4'd0, 24'd0, end_status};
            leave[3]: entry = {4'd4, job, error_passes, 4'd0, 28'd0, error_code};
            leave[4]: entry = {4'd5, 8'd0, 16'd0, 4'd0, lost_count};
            leave[5]: entry = {4'd6, 8'd0, 16'd0, 4'd0, 32'd0};
            leave[6]: entry = {4'd7, 8'd0, 16'd0, 4'd0, 31'd0, start_slot};
            leave[7]: entry = {4'd8, 8'd0, 16'd0, 4'd0, 30'd0, done_outcome};
            default:  entry = 64'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= |pending;
    end

    always @(posedge clk)
        if (|pending)
            out_entry <= entry;

endmodule
