// SPI register port and register file
//
// The SPI slave runs at the core rate and posts completed writes and read
// requests, which the register file takes on the control phase. A read takes
// two control cycles: the first latches the address and starts a rate-table
// macro read, the second loads the read word that the slave shifts out.
// The rate table is a 256 x 32 macro, which powers up random, so a sweep
// writes it to zero after reset and a word not yet swept reads 0. The
// sequencer shares the macro's read port and waits while an SPI read uses it.
// The two RESET_CAUSE flops are outside the register reset: the reset pin and
// PLL lock set them directly, and only a control-cycle write clears them.
module acq_spi_regs (
    input             clk,
    input             rst_n,
    input             ctl_phase,

    // reset sources, asynchronous: reset pin after its input buffer, PLL lock
    input             rst_pin_n,
    input             pll_lock,

    // pins
    input             spi_sck,
    input             spi_cs_n,
    input             spi_mosi,
    output            spi_miso,
    output            spi_miso_oe,
    output reg        irq_n,

    // control
    output reg        start,
    output reg        stop,
    output            rst_core,
    output            rst_sram,
    output            rst_adc,
    output            rst_usb,

    // job configuration
    output reg        cfg_slot,
    output reg [7:0]  cfg_job_id,
    output reg [4:0]  cfg_rate_count,
    output reg [31:0] cfg_prn_mask,
    output reg [10:0] cfg_fscale,
    output reg [10:0] cfg_iscale,
    output reg [10:0] cfg_rscale,
    output reg [3:0]  cfg_mshift,
    output reg [4:0]  cfg_pshift,
    output reg [31:0] cfg_sig_lane,
    output reg [31:0] cfg_alpha_lane,

    // capture configuration
    output reg        cap_arm,
    output reg        cap_slot,
    output reg [31:0] cap_if_freq,
    output reg [3:0]  cap_shift,
    output reg [7:0]  cap_loss_cycles,

    // trace control and configuration
    output reg        trace_arm,
    output reg        trace_disarm,
    output reg        trace_force,
    output reg        trace_continuous,
    output reg [2:0]  trace_source,
    output reg [1:0]  trace_trigger,
    output reg [3:0]  trace_event,
    output reg        trace_lane,
    output reg        trace_both,
    output reg [4:0]  trace_segment,
    output reg        trace_any_segment,
    output reg [3:0]  trace_block,
    output reg        trace_any_block,
    output reg [10:0] trace_first_row,
    output reg [10:0] trace_last_row,
    output reg [10:0] trace_pre,
    output reg [31:0] trace_threshold,
    output reg [63:0] trace_mask,
    output reg [63:0] trace_value,

    // rate table read port of the sequencer
    input             tbl_req,
    input      [7:0]  tbl_addr,
    output            tbl_gnt,
    output     [31:0] tbl_rdata,

    // sequencer status
    input             seq_busy,
    input             seq_done,
    input             seq_aborted,
    input      [3:0]  seq_error,
    input      [31:0] seq_passes,
    input             seq_job_end,
    input             acc_clearing,

    // capture status
    input      [1:0]  slot_valid,
    input             adc_clock_lost,
    input             capture_active,
    input             capture_refused,
    input      [1:0]  stamp_valid,
    input      [47:0] slot0_stamp,
    input      [47:0] slot1_stamp,
    input             sample_count_valid,
    input      [47:0] sample_count,
    input             adc_lost_event,
    input             capture_done_event,

    // counter pulses, core rate
    input             stall_lane0,
    input             stall_lane1,
    input      [1:0]  track_drop,
    input             usb_dropped,
    input             usb_resent,

    // trace status
    input             trace_armed,
    input             trace_triggered,
    input             trace_done,
    input             trace_lost_seen,
    input      [11:0] trace_waiting,
    input      [31:0] trace_lost,
    input      [31:0] trace_sent,
    input             trace_irq_triggered,
    input             trace_irq_done
);

    // SPI slave
    wire        wr_pend;
    wire [11:0] wr_addr;
    wire [31:0] wr_data;
    wire        rd_pend;
    wire [11:0] rd_addr;
    reg  [31:0] rd_word;

    acq_ctl_spi u_spi (
        .clk         (clk),
        .rst_n       (rst_n),
        .ctl_phase   (ctl_phase),
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .spi_miso_oe (spi_miso_oe),
        .wr_pend     (wr_pend),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .rd_pend     (rd_pend),
        .rd_addr     (rd_addr),
        .rd_word     (rd_word)
    );

    // Write decode
    wire write     = ctl_phase & wr_pend;
    wire wr_table  = wr_addr[11:8] == 4'h1;
    wire wr_config = wr_table || wr_addr == 12'h008 || wr_addr == 12'h009 || wr_addr == 12'h00A ||
                     wr_addr == 12'h00B || wr_addr == 12'h00C || wr_addr == 12'h00D;
    // START in the cycle before BUSY rises already counts as busy
    wire busy      = seq_busy | start;
    wire wr_allow  = ~wr_config | ~busy;



    // Rate table macro
    wire        rd_table  = rd_pend & (rd_addr[11:8] == 4'h1);
    wire        tbl_write = write & wr_table & wr_allow & (wr_addr[3:1] != 3'b111);
    wire        tbl_ren   = ctl_phase & (rd_table | tbl_req);
    wire [7:0]  tbl_raddr = rd_table ? rd_addr[7:0] : tbl_addr;
    wire [31:0] tbl_raw;

    assign tbl_gnt = tbl_req & ~rd_table;

    // Zero sweep after reset. It runs at the core rate, one word per cycle,
    // so that it ends after 256 cycles, before the first SPI write can
    // complete (48 SCK periods of at least eight cycles each).
    reg [8:0] sweep;
    wire      sweeping = ~sweep[8];
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sweep <= 9'd0;
        else if (sweeping)
            sweep <= sweep + 9'd1;
    end

    acq_sram_1r1w #(.WIDTH(32), .DEPTH(256), .ABITS(8)) u_rate_table (
        .clk   (clk),
        .rst_n (rst_n),
        .wen   (sweeping | tbl_write),
        .waddr (sweeping ? sweep[7:0] : wr_addr[7:0]),
        .wdata (sweeping ? 32'd0 : wr_data),
        .ren   (tbl_ren),
        .raddr (tbl_raddr),
        .rdata (tbl_raw)
    );

    reg [3:0]   tbl_last;
    reg         tbl_unswept;

    // Field widths of the entry words, reserved words read 0
    reg [31:0] tbl_mask;
    always @(*) begin
        case (tbl_last[3:0])
            4'd0:               tbl_mask = 32'h0000_0FFF;
            4'd2, 4'd4:         tbl_mask = 32'h0000_FFFF;
            4'd14, 4'd15:       tbl_mask = 32'h0000_0000;
            default:            tbl_mask = 32'hFFFF_FFFF;
        endcase
    end

    assign tbl_rdata = tbl_unswept ? 32'd0 : (tbl_raw & tbl_mask);

    // Registers
    reg [3:0]  rst_bits;
    reg [5:0]  irq_status;
    reg [5:0]  irq_enable;
    reg        cfg_ignored;
    reg        start_ignored;
    reg        rd_stage;
    reg [11:0] rd_addr_q;
    reg [48:0] count_latch;
    reg        cause_pin;
    reg        cause_lock;

    // START is taken only while idle and with the core out of reset before
    // and after the write, because the sequencer would miss it otherwise
    wire start_write  = write & (wr_addr == 12'h002) & wr_data[0];
    wire start_accept = start_write & ~busy & ~rst_bits[0] & ~wr_data[8];

    assign rst_core = rst_bits[0];
    assign rst_sram = rst_bits[1];
    assign rst_adc  = rst_bits[2];
    assign rst_usb  = rst_bits[3];

    // Event counters
    wire [31:0] stall0_count;
    wire [31:0] stall1_count;
    wire [31:0] drop_count;
    wire [31:0] dropped_count;
    wire [31:0] resent_count;

    acq_ctl_count #(.INPUTS(1)) u_stall0 (.clk(clk), .rst_n(rst_n), .ctl_phase(ctl_phase),
        .clear(start_accept), .pulse(stall_lane0), .count(stall0_count));
    acq_ctl_count #(.INPUTS(1)) u_stall1 (.clk(clk), .rst_n(rst_n), .ctl_phase(ctl_phase),
        .clear(start_accept), .pulse(stall_lane1), .count(stall1_count));
    acq_ctl_count #(.INPUTS(2)) u_drops (.clk(clk), .rst_n(rst_n), .ctl_phase(ctl_phase),
        .clear(start_accept), .pulse(track_drop), .count(drop_count));
    acq_ctl_count #(.INPUTS(1)) u_dropped (.clk(clk), .rst_n(rst_n), .ctl_phase(ctl_phase),
        .clear(1'b0), .pulse(usb_dropped), .count(dropped_count));
    acq_ctl_count #(.INPUTS(1)) u_resent (.clk(clk), .rst_n(rst_n), .ctl_phase(ctl_phase),
        .clear(1'b0), .pulse(usb_resent), .count(resent_count));

    // RESET_CAUSE. Each bit is set asynchronously while its source holds the
    // device in reset and is reset by nothing else, so it keeps its value
    // through that reset; a write of 1 clears it, like IRQ_STATUS. The set
    // needs no synchronizer at its release: the register port stays in reset
    // for at least two more edges, so no clear can come then and the flop
    // loads the 1 it holds.
    wire cause_write = write && wr_addr == 12'h006;

    always @(posedge clk or negedge rst_pin_n) begin
        if (!rst_pin_n)
            cause_pin <= 1'b1;
        else if (cause_write && wr_data[0])
            cause_pin <= 1'b0;
    end

    always @(posedge clk or negedge pll_lock) begin
        if (!pll_lock)
            cause_lock <= 1'b1;
        else if (cause_write && wr_data[1])
            cause_lock <= 1'b0;
    end

    wire [31:0] status = {16'd0, start_ignored, capture_refused, acc_clearing, cfg_ignored,
                          capture_active, adc_clock_lost, slot_valid, seq_error, 1'b0,
                          seq_aborted, seq_done, seq_busy};

    // Read mux, second control cycle of a read. The words are indexed by
    // address within pages of 32, because a flat case on the 12-bit address
    // maps to a much larger multiplexer.
    wire [31:0] page0 [0:31];
    wire [31:0] page1 [0:31];
    assign page0[5'h00] = 32'h4143_5131;
    assign page0[5'h01] = 32'h0001_0400;
    assign page0[5'h02] = {20'd0, rst_bits, 8'd0};
    assign page0[5'h03] = status;
    assign page0[5'h04] = {26'd0, irq_status};
    assign page0[5'h05] = {26'd0, irq_enable};
    assign page0[5'h06] = {30'd0, cause_lock, cause_pin};
    assign page0[5'h07] = 32'd0;
    assign page0[5'h08] = {11'd0, cfg_rate_count, cfg_job_id, 7'd0, cfg_slot};
    assign page0[5'h09] = cfg_prn_mask;
    assign page0[5'h0A] = {5'd0, cfg_iscale, 5'd0, cfg_fscale};
    assign page0[5'h0B] = {3'd0, cfg_pshift, 4'd0, cfg_mshift, 5'd0, cfg_rscale};
    assign page0[5'h0C] = cfg_sig_lane;
    assign page0[5'h0D] = cfg_alpha_lane;
    assign page0[5'h0E] = 32'd0;
    assign page0[5'h0F] = 32'd0;
    assign page0[5'h10] = {30'd0, cap_slot, 1'b0};
    assign page0[5'h11] = cap_if_freq;
    assign page0[5'h12] = {28'd0, cap_shift};
    assign page0[5'h13] = {24'd0, cap_loss_cycles};
    assign page0[5'h14] = slot0_stamp[31:0];
    assign page0[5'h15] = {stamp_valid[0], 15'd0, slot0_stamp[47:32]};
    assign page0[5'h16] = slot1_stamp[31:0];
    assign page0[5'h17] = {stamp_valid[1], 15'd0, slot1_stamp[47:32]};
    assign page0[5'h18] = count_latch[31:0];
    assign page0[5'h19] = {count_latch[48], 15'd0, count_latch[47:32]};
    assign page0[5'h1A] = 32'd0;
    assign page0[5'h1B] = 32'd0;
    assign page0[5'h1C] = 32'd0;
    assign page0[5'h1D] = 32'd0;
    assign page0[5'h1E] = 32'd0;
    assign page0[5'h1F] = 32'd0;
    assign page1[5'h00] = seq_passes;
    assign page1[5'h01] = stall0_count;
    assign page1[5'h02] = stall1_count;
    assign page1[5'h03] = drop_count;
    assign page1[5'h04] = dropped_count;
    assign page1[5'h05] = resent_count;
    assign page1[5'h06] = 32'd0;
    assign page1[5'h07] = 32'd0;
    assign page1[5'h08] = 32'd0;
    assign page1[5'h09] = 32'd0;
    assign page1[5'h0A] = 32'd0;
    assign page1[5'h0B] = 32'd0;
    assign page1[5'h0C] = 32'd0;
    assign page1[5'h0D] = 32'd0;
    assign page1[5'h0E] = 32'd0;
    assign page1[5'h0F] = 32'd0;
    assign page1[5'h10] = {16'd0, trace_event, 2'd0, trace_trigger, 1'b0, trace_source, trace_continuous, 3'd0};
    assign page1[5'h11] = {11'd0, trace_any_block, trace_block, 2'd0, trace_any_segment, trace_segment, 6'd0,
                           trace_both, trace_lane};
    assign page1[5'h12] = {5'd0, trace_last_row, 5'd0, trace_first_row};
    assign page1[5'h13] = {21'd0, trace_pre};
    assign page1[5'h14] = trace_threshold;
    assign page1[5'h15] = trace_mask[31:0];
    assign page1[5'h16] = trace_mask[63:32];
    assign page1[5'h17] = trace_value[31:0];
    assign page1[5'h18] = trace_value[63:32];
    assign page1[5'h19] = {4'd0, trace_waiting, 12'd0, trace_lost_seen, trace_done, trace_triggered, trace_armed};
    assign page1[5'h1A] = trace_lost;
    assign page1[5'h1B] = trace_sent;
    assign page1[5'h1C] = 32'd0;
    assign page1[5'h1D] = 32'd0;
    assign page1[5'h1E] = 32'd0;
    assign page1[5'h1F] = 32'd0;

    wire [31:0] read_value = (rd_addr_q[11:5] == 7'd0) ? page0[rd_addr_q[4:0]] :
                             (rd_addr_q[11:5] == 7'd1) ? page1[rd_addr_q[4:0]] :
                             (rd_addr_q[11:8] == 4'h1) ? tbl_rdata : 32'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start          <= 1'b0;
            stop           <= 1'b0;
            rst_bits       <= 4'd0;
            irq_status     <= 6'd0;
            irq_enable     <= 6'd0;
            irq_n          <= 1'b1;
            cfg_slot       <= 1'b0;
            cfg_job_id     <= 8'd0;
            cfg_rate_count <= 5'd1;
            cfg_prn_mask   <= 32'd0;
            cfg_fscale     <= 11'h124;
            cfg_iscale     <= 11'h2AA;
            cfg_rscale     <= 11'h555;
            cfg_mshift     <= 4'd8;
            cfg_pshift     <= 5'd10;
            cfg_sig_lane   <= 32'd0;
            cfg_alpha_lane <= 32'd0;
            cap_arm        <= 1'b0;
            cap_slot       <= 1'b0;
            cap_if_freq    <= 32'd0;
            cap_shift      <= 4'd4;
            cap_loss_cycles <= 8'd48;
            trace_arm         <= 1'b0;
            trace_disarm      <= 1'b0;
            trace_force       <= 1'b0;
            trace_continuous  <= 1'b0;
            trace_source      <= 3'd0;
            trace_trigger     <= 2'd0;
            trace_event       <= 4'd0;
            trace_lane        <= 1'b0;
            trace_both        <= 1'b0;
            trace_segment     <= 5'd0;
            trace_any_segment <= 1'b0;
            trace_block       <= 4'd0;
            trace_any_block   <= 1'b0;
            trace_first_row   <= 11'd0;
            trace_last_row    <= 11'd0;
            trace_pre         <= 11'd0;
            trace_threshold   <= 32'd0;
            trace_mask        <= 64'd0;
            trace_value       <= 64'd0;
            cfg_ignored     <= 1'b0;
            start_ignored   <= 1'b0;
            tbl_last       <= 4'd0;
            tbl_unswept    <= 1'b0;
            rd_stage       <= 1'b0;
            rd_addr_q      <= 12'd0;
            rd_word        <= 32'd0;
            count_latch    <= 49'd0;
        end else if (ctl_phase) begin
            start        <= 1'b0;
            stop         <= 1'b0;
            cap_arm      <= 1'b0;
            trace_arm    <= 1'b0;
            trace_disarm <= 1'b0;
            trace_force  <= 1'b0;

            // Writes
            if (write && wr_allow) begin
                case (wr_addr)
                    12'h002: begin
                        start    <= start_accept;
                        stop     <= wr_data[1];
                        rst_bits <= wr_data[11:8];
                    end
                    12'h005: irq_enable <= wr_data[5:0];
                    12'h008: begin
                        cfg_slot       <= wr_data[0];
                        cfg_job_id     <= wr_data[15:8];
                        cfg_rate_count <= wr_data[20:16];
                    end
                    12'h009: cfg_prn_mask <= wr_data;
                    12'h00A: begin
                        cfg_fscale <= wr_data[10:0];
                        cfg_iscale <= wr_data[26:16];
                    end
                    12'h00B: begin
                        cfg_rscale <= wr_data[10:0];
                        cfg_mshift <= wr_data[19:16];
                        cfg_pshift <= wr_data[28:24];
                    end
                    12'h00C: cfg_sig_lane <= wr_data;
                    12'h00D: cfg_alpha_lane <= wr_data;
                    12'h010: begin
                        cap_arm  <= wr_data[0];
                        cap_slot <= wr_data[1];
                    end
                    12'h011: cap_if_freq <= wr_data;
                    12'h012: cap_shift <= wr_data[3:0];
                    12'h013: cap_loss_cycles <= wr_data[7:0];
                    // The trace unit sits in the core reset, so its commands are dropped while RST_CORE is 1
                    12'h030: begin
                        trace_arm        <= wr_data[0] & ~rst_bits[0];
                        trace_disarm     <= wr_data[1] & ~rst_bits[0];
                        trace_force      <= wr_data[2] & ~rst_bits[0];
                        trace_continuous <= wr_data[3];
                        trace_source     <= wr_data[6:4];
                        trace_trigger    <= wr_data[9:8];
                        trace_event      <= wr_data[15:12];
                    end
                    12'h031: begin
                        trace_lane        <= wr_data[0];
                        trace_both        <= wr_data[1];
                        trace_segment     <= wr_data[12:8];
                        trace_any_segment <= wr_data[13];
                        trace_block       <= wr_data[19:16];
                        trace_any_block   <= wr_data[20];
                    end
                    12'h032: begin
                        trace_first_row <= wr_data[10:0];
                        trace_last_row  <= wr_data[26:16];
                    end
                    12'h033: trace_pre <= wr_data[10:0];
                    12'h034: trace_threshold <= wr_data;
                    12'h035: trace_mask[31:0] <= wr_data;
                    12'h036: trace_mask[63:32] <= wr_data;
                    12'h037: trace_value[31:0] <= wr_data;
                    12'h038: trace_value[63:32] <= wr_data;
                    default: ;
                endcase
            end

            if (start_accept)
                cfg_ignored <= 1'b0;
            else if (write && !wr_allow)
                cfg_ignored <= 1'b1;

            if (start_accept)
                start_ignored <= 1'b0;
            else if (start_write)
                start_ignored <= 1'b1;

            // Interrupts, a new event wins over its clear
            irq_status <= (irq_status & ~((write && wr_addr == 12'h004) ? wr_data[5:0] : 6'd0)) |
                          {trace_irq_done, trace_irq_triggered, seq_job_end & (seq_error != 4'd0),
                           capture_done_event, adc_lost_event, seq_job_end};
            irq_n <= ~|(irq_status & irq_enable);

            // Reads
            if (tbl_ren) begin
                tbl_last    <= tbl_raddr[3:0];
                tbl_unswept <= sweeping & (tbl_raddr >= sweep[7:0]);
            end
            rd_stage <= rd_pend;
            if (rd_pend) begin
                rd_addr_q <= rd_addr;
                if (rd_addr == 12'h018)
                    count_latch <= {sample_count_valid, sample_count};
            end
            if (rd_stage)
                rd_word <= read_value;
        end
    end

endmodule
