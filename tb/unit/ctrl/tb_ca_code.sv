// C/A generator against the first ten chips of IS-GPS-200 Table 3-Ia, and its period
`timescale 1ns/1ps
module tb_ca_code;

    reg clk = 1'b0;
    reg rst_n;
    reg gen = 1'b1;
    reg load = 1'b0;
    reg step = 1'b0;
    reg [5:0] prn;
    wire chip;

    always #5 clk = ~clk;

    acq_ca_code dut (.clk(clk), .rst_n(rst_n), .gen(gen), .load(load), .prn(prn), .step(step), .chip(chip));

    // First ten chips in octal, PRN 1 to 32 (IS-GPS-200, code phase assignments)
    reg [9:0] first_ten [1:32];
    initial begin
        first_ten[1]  = 10'o1440; first_ten[2]  = 10'o1620; first_ten[3]  = 10'o1710; first_ten[4]  = 10'o1744;
        first_ten[5]  = 10'o1133; first_ten[6]  = 10'o1455; first_ten[7]  = 10'o1131; first_ten[8]  = 10'o1454;
        first_ten[9]  = 10'o1626; first_ten[10] = 10'o1504; first_ten[11] = 10'o1642; first_ten[12] = 10'o1750;
        first_ten[13] = 10'o1764; first_ten[14] = 10'o1772; first_ten[15] = 10'o1775; first_ten[16] = 10'o1776;
        first_ten[17] = 10'o1156; first_ten[18] = 10'o1467; first_ten[19] = 10'o1633; first_ten[20] = 10'o1715;
        first_ten[21] = 10'o1746; first_ten[22] = 10'o1763; first_ten[23] = 10'o1063; first_ten[24] = 10'o1706;
        first_ten[25] = 10'o1743; first_ten[26] = 10'o1761; first_ten[27] = 10'o1770; first_ten[28] = 10'o1774;
        first_ten[29] = 10'o1127; first_ten[30] = 10'o1453; first_ten[31] = 10'o1625; first_ten[32] = 10'o1712;
    end

    integer passed = 0;
    integer failed = 0;

    task check(input cond, input [8*64-1:0] what, input integer p);
        begin
            if (cond === 1'b1) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL PRN %0d: %0s", p, what);
            end
        end
    endtask

    reg chips [0:2045];
    reg [9:0] head;
    integer p, c, d, k, ok, periodic;
    integer divisors [0:5];

    initial begin
        divisors[0] = 3; divisors[1] = 11; divisors[2] = 31;
        divisors[3] = 33; divisors[4] = 93; divisors[5] = 341;
        rst_n = 1'b1;
        prn = 6'd0;
        #1 rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        for (p = 1; p <= 32; p = p + 1) begin
            // Load, then read chip 0 and step through two periods
            prn <= p[5:0];
            load <= 1'b1;
            @(posedge clk);
            load <= 1'b0;
            step <= 1'b1;
            for (c = 0; c < 2046; c = c + 1) begin
                #1 chips[c] = chip;
                if (c == 5) begin
                    // A closed gate must hold the generator
                    gen <= 1'b0;
                    @(posedge clk);
                    #1 check(chip == chips[c], "chip moved with gen low", p);
                    gen <= 1'b1;
                end
                @(posedge clk);
            end
            step <= 1'b0;

            for (k = 0; k < 10; k = k + 1)
                head[9 - k] = chips[k];
            check(head == first_ten[p], "first ten chips", p);

            ok = 1;
            for (c = 0; c < 1023; c = c + 1)
                if (chips[c] !== chips[c + 1023]) ok = 0;
            check(ok, "1023-chip period", p);

            periodic = 0;
            for (d = 0; d < 6; d = d + 1) begin
                ok = 1;
                for (c = 0; c < 1023; c = c + 1)
                    if (chips[c] !== chips[(c + divisors[d]) % 1023]) ok = 0;
                if (ok) periodic = 1;
            end
            check(!periodic, "shorter period", p);
        end

        // Reload in mid-sequence restarts at chip 0
        prn <= 6'd7;
        load <= 1'b1;
        @(posedge clk);
        load <= 1'b0;
        step <= 1'b1;
        for (c = 0; c < 10; c = c + 1) begin
            #1 head[9 - c] = chip;
            @(posedge clk);
        end
        check(head == first_ten[7], "reload", 7);
        step <= 1'b0;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

endmodule
