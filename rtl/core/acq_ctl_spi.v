// SPI mode 0 slave, pins sampled at the full core rate
//
// SCK, CS and MOSI pass through two-flop synchronizers and the slave acts on
// the synchronized SCK edges, so SCK must stay at or below core / 8. MISO
// moves on the detected rising edge, right after the master has sampled the
// previous bit. A completed write and every read request are posted as
// pending flags that the register file takes in its next control-phase cycle.
// Read data is requested one word ahead, at the end of the address for the
// first word and at the start of each word's shift for the next one.
module acq_ctl_spi (
    input             clk,
    input             rst_n,
    input             ctl_phase,

    input             spi_sck,
    input             spi_cs_n,
    input             spi_mosi,
    output            spi_miso,
    output            spi_miso_oe,

    output reg        wr_pend,
    output reg [11:0] wr_addr,
    output reg [31:0] wr_data,
    output reg        rd_pend,
    output reg [11:0] rd_addr,
    input      [31:0] rd_word
);

    // Pin synchronizers. These have no reset, so they follow the pins during
    // reset and a frame that began in reset is not mistaken for a new one.
    reg [2:0] sck_sync;
    reg [2:0] cs_sync;
    reg [1:0] mosi_sync;
    always @(posedge clk) begin
        sck_sync  <= {sck_sync[1:0], spi_sck};
        cs_sync   <= {cs_sync[1:0], spi_cs_n};
        mosi_sync <= {mosi_sync[0], spi_mosi};
    end

    wire sck_rise = sck_sync[1] & ~sck_sync[2];
    wire cs_fall  = ~cs_sync[1] & cs_sync[2];
    wire cs_high  = cs_sync[1];
    wire mosi     = mosi_sync[1];

    // Frame phases
    localparam HEADER = 2'd0, TURN = 2'd1, DATA = 2'd2;

    reg        active;
    reg        cs_seen_high;
    reg [1:0]  phase;
    reg [4:0]  count;
    reg        reading;
    reg [11:0] addr;
    reg [30:0] shift_in;
    reg [31:0] shift_out;

    // Bits 6:4 of the first byte are don't-care
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] header = {shift_in[14:0], mosi};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] word   = {shift_in[30:0], mosi};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active    <= 1'b0;
            cs_seen_high <= 1'b0;
            phase     <= HEADER;
            count     <= 5'd0;
            reading   <= 1'b0;
            addr      <= 12'd0;
            shift_in  <= 31'd0;
            shift_out <= 32'd0;
            wr_pend   <= 1'b0;
            wr_addr   <= 12'd0;
            wr_data   <= 32'd0;
            rd_pend   <= 1'b0;
            rd_addr   <= 12'd0;
        end else begin
            if (ctl_phase) begin
                wr_pend <= 1'b0;
                rd_pend <= 1'b0;
            end

            // A falling CS counts only after CS was seen high out of reset. With
            // clk_core stopped in reset, the synchronizer can still hold a fall
            // from the middle of a frame at the first cycle after the release.
            if (cs_high) begin
                active <= 1'b0;
                cs_seen_high <= 1'b1;
                phase  <= HEADER;
                count  <= 5'd0;
            end else if (cs_fall && cs_seen_high) begin
                active <= 1'b1;
                phase  <= HEADER;
                count  <= 5'd0;
            end else if (active && sck_rise) begin
                shift_in <= word[30:0];
                count    <= count + 5'd1;
                case (phase)
                    HEADER:
                        if (count == 5'd15) begin
                            reading <= header[15];
                            addr    <= header[11:0];
                            count   <= 5'd0;
                            if (header[15]) begin
                                rd_pend <= 1'b1;
                                rd_addr <= header[11:0];
                                phase   <= TURN;
                            end else begin
                                phase   <= DATA;
                            end
                        end
                    TURN:
                        if (count == 5'd7) begin
                            phase     <= DATA;
                            count     <= 5'd0;
                            shift_out <= rd_word;
                            rd_pend   <= 1'b1;
                            rd_addr   <= addr + 12'd1;
                        end
                    default: begin
                        shift_out <= {shift_out[30:0], 1'b0};
                        if (count == 5'd31) begin
                            addr <= addr + 12'd1;
                            if (!reading) begin
                                wr_pend <= 1'b1;
                                wr_addr <= addr;
                                wr_data <= word;
                            end else begin
                                shift_out <= rd_word;
                                rd_pend   <= 1'b1;
                                rd_addr   <= addr + 12'd2;
                            end
                        end
                    end
                endcase
            end
        end
    end

    // Release MISO straight from the pin so that it never drives after CS rises
    assign spi_miso    = shift_out[31];
    assign spi_miso_oe = active & ~spi_cs_n;

endmodule
