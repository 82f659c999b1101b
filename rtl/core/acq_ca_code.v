// GPS L1 C/A code generator (G1 and G2 of IS-GPS-200), PRN 1 to 32
module acq_ca_code (
    input        clk,
    input        rst_n,
    input        gen,
    input        load,
    input  [5:0] prn,
    input        step,
    output       chip
);

    // Stage n of each register is bit n
    reg [10:1] g1;
    reg [10:1] g2;
    reg [3:0]  tap_a;
    reg [3:0]  tap_b;
    reg        chip_q;

    // G2 output taps per PRN
    reg [3:0] sel_a;
    reg [3:0] sel_b;
    always @(*) begin
        case (prn)
            6'd1:  begin sel_a = 4'd2; sel_b = 4'd6;  end
            6'd2:  begin sel_a = 4'd3; sel_b = 4'd7;  end
            6'd3:  begin sel_a = 4'd4; sel_b = 4'd8;  end
            6'd4:  begin sel_a = 4'd5; sel_b = 4'd9;  end
            6'd5:  begin sel_a = 4'd1; sel_b = 4'd9;  end
            6'd6:  begin sel_a = 4'd2; sel_b = 4'd10; end
            6'd7:  begin sel_a = 4'd1; sel_b = 4'd8;  end
            6'd8:  begin sel_a = 4'd2; sel_b = 4'd9;  end
            6'd9:  begin sel_a = 4'd3; sel_b = 4'd10; end
            6'd10: begin sel_a = 4'd2; sel_b = 4'd3;  end
            6'd11: begin sel_a = 4'd3; sel_b = 4'd4;  end
            6'd12: begin sel_a = 4'd5; sel_b = 4'd6;  end
            6'd13: begin sel_a = 4'd6; sel_b = 4'd7;  end
            6'd14: begin sel_a = 4'd7; sel_b = 4'd8;  end
            6'd15: begin sel_a = 4'd8; sel_b = 4'd9;  end
            6'd16: begin sel_a = 4'd9; sel_b = 4'd10; end
            6'd17: begin sel_a = 4'd1; sel_b = 4'd4;  end
            6'd18: begin sel_a = 4'd2; sel_b = 4'd5;  end
            6'd19: begin sel_a = 4'd3; sel_b = 4'd6;  end
            6'd20: begin sel_a = 4'd4; sel_b = 4'd7;  end
            6'd21: begin sel_a = 4'd5; sel_b = 4'd8;  end
            6'd22: begin sel_a = 4'd6; sel_b = 4'd9;  end
            6'd23: begin sel_a = 4'd1; sel_b = 4'd3;  end
            6'd24: begin sel_a = 4'd4; sel_b = 4'd6;  end
            6'd25: begin sel_a = 4'd5; sel_b = 4'd7;  end
            6'd26: begin sel_a = 4'd6; sel_b = 4'd8;  end
            6'd27: begin sel_a = 4'd7; sel_b = 4'd9;  end
            6'd28: begin sel_a = 4'd8; sel_b = 4'd10; end
            6'd29: begin sel_a = 4'd1; sel_b = 4'd6;  end
            6'd30: begin sel_a = 4'd2; sel_b = 4'd7;  end
            6'd31: begin sel_a = 4'd3; sel_b = 4'd8;  end
            6'd32: begin sel_a = 4'd4; sel_b = 4'd9;  end
            // PRN 0 and 33 to 63 do not exist, so they run PRN 1's code
            default: begin sel_a = 4'd2; sel_b = 4'd6; end
        endcase
    end

    // Next register states
    wire [10:1] g1_next = {g1[9:1], g1[3] ^ g1[10]};
    wire [10:1] g2_next = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    wire        chip_next = g1_next[10] ^ g2_next[tap_a] ^ g2_next[tap_b];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1     <= 10'h3FF;
            g2     <= 10'h3FF;
            tap_a  <= 4'd2;
            tap_b  <= 4'd6;
            chip_q <= 1'b0;
        end else if (gen) begin
            if (load) begin
                g1     <= 10'h3FF;
                g2     <= 10'h3FF;
                tap_a  <= sel_a;
                tap_b  <= sel_b;
                // Chip 0 of every PRN is 1, all stages being 1
                chip_q <= 1'b1;
            end else if (step) begin
                g1     <= g1_next;
                g2     <= g2_next;
                chip_q <= chip_next;
            end
        end
    end

    assign chip = chip_q;

endmodule
