// Behavioural USB bridge for the control tests: takes record words with
// programmable backpressure and raises counter pulses on request. Like the
// real bridge, it becomes full only between records.
module acq_usb_bridge (
    input         clk_core,
    input         rst_core_n,
    input         clk_usb,
    input         rst_usb_n,
    input         rst_pin_n,
    input         rec_valid,
    output        rec_ready,
    input  [15:0] rec_data,
    input         rec_last,
    input         tr_valid,
    output        tr_ready,
    input  [15:0] tr_data,
    input         tr_last,
    output [15:0] usb_d_o_d,
    output        usb_d_oe_d,
    output        usb_wr_n_d,
    input         usb_txe_n_f,
    output reg    resent,
    output reg    dropped
);

    // trace records are never taken
    assign tr_ready = 1'b0;
    reg     accept = 1'b1;
    integer record_limit = -1;  // records still taken before it is full, -1: never full
    integer words = 0;
    integer records = 0;
    integer open_words = 0;
    integer bad_frames = 0;
    reg [15:0] header = 16'd0;
    reg [15:0] last_header = 16'd0;
    integer usb_resets = 0;
    integer resent_pulses = 0;
    integer dropped_pulses = 0;

    always @(negedge rst_usb_n) usb_resets = usb_resets + 1;

    assign rec_ready = accept & rst_core_n & ((record_limit != 0) | (open_words != 0));

    // A record starts with 0xA5Cx and runs to rec_last
    always @(posedge clk_core) begin
        if (rec_valid && rec_ready) begin
            words = words + 1;
            if (open_words == 0 && rec_data[15:4] != 12'hA5C)
                bad_frames = bad_frames + 1;
            if (open_words == 0)
                header = rec_data;
            open_words = open_words + 1;
            if (rec_last) begin
                records = records + 1;
                last_header = header;
                if (record_limit > 0)
                    record_limit = record_limit - 1;
                open_words = 0;
            end
        end
    end

    initial begin
        resent = 1'b0;
        dropped = 1'b0;
    end
    always @(posedge clk_core) begin
        resent  <= resent_pulses > 0;
        dropped <= dropped_pulses > 0;
        if (resent_pulses > 0) resent_pulses = resent_pulses - 1;
        if (dropped_pulses > 0) dropped_pulses = dropped_pulses - 1;
    end

    assign usb_d_o_d  = 16'd0;
    assign usb_d_oe_d = 1'b0;
    assign usb_wr_n_d = 1'b1;
endmodule
