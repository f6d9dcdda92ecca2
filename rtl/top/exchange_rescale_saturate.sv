// Second cycle of the exchange rescale: the lost carries taken off and the sum saturated to 16 bits.
module exchange_rescale_saturate (
    input  logic signed [19:0] rounded,
    input  logic [1:0]         lost,       // 0, 1 or 2
    output logic [15:0]        result
);

    // ZERO RUNS OF THE LOW BITS
    // clear_from_1[p] holds when bits p-1 down to 1 of rounded are all zero, and clear_from_0[p]
    // when bits p-1 down to 0 are (clear_from_1[1] holds for the empty run). The runs are a
    // Kogge-Stone prefix of four levels over bits 1 to 14. Each level is a kept net, so that
    // synthesis cannot fold the levels into a ripple: the area script's ripple took 4.4 ns at
    // the slow corner from the exchange register to the partner's partner_in pins.
    (* keep *) logic [13:0] level1;
    (* keep *) logic [13:0] level2;
    (* keep *) logic [13:0] level3;
    (* keep *) logic [13:0] level4;
    logic [15:1] clear_from_1;
    logic [15:1] clear_from_0;

    always_comb begin
        for (int k = 0; k < 14; k++) begin
            level1[k] = (k >= 1) ? ~rounded[k + 1] & ~rounded[k] : ~rounded[k + 1];
        end
        for (int k = 0; k < 14; k++) begin
            level2[k] = (k >= 2) ? level1[k] & level1[k - 2] : level1[k];
        end
        for (int k = 0; k < 14; k++) begin
            level3[k] = (k >= 4) ? level2[k] & level2[k - 4] : level2[k];
        end
        for (int k = 0; k < 14; k++) begin
            level4[k] = (k >= 8) ? level3[k] & level3[k - 8] : level3[k];
        end
    end

    always_comb begin
        clear_from_1[1] = 1'b1;
        for (int p = 2; p <= 15; p++) begin
            clear_from_1[p] = level4[p - 2];
        end
        for (int p = 1; p <= 15; p++) begin
            clear_from_0[p] = ~rounded[0] & clear_from_1[p];
        end
    end

    // DECREMENT BY THE LOST CARRIES
    // Bit p flips when every bit below the subtracted one, up to bit p - 1, is zero.
    logic [15:0] borrow;

    always_comb begin
        borrow[0] = lost[0];
        for (int p = 1; p < 16; p++) begin
            borrow[p] = (lost[0] & clear_from_0[p]) | (lost[1] & clear_from_1[p]);
        end
    end

    // SATURATION OF ROUNDED - LOST
    // Above 32767 + lost or below -32768 + lost, worked out from the bits at and above 15.
    logic positive_over;
    logic negative_full;
    logic above;
    logic below;

    assign positive_over = ~rounded[19] & |rounded[18:16];
    assign negative_full = rounded[19] & ~&rounded[18:15];

    always_comb begin
        case (lost)
            2'd0: begin
                above = ~rounded[19] & |rounded[18:15];
                below = negative_full;
            end
            2'd1: begin
                above = positive_over | (~rounded[19] & rounded[15] & ~clear_from_0[15]);
                below = negative_full | (rounded[19] & &rounded[18:15] & clear_from_0[15]);
            end
            default: begin
                above = positive_over | (~rounded[19] & rounded[15] & ~clear_from_1[15]);
                below = negative_full | (rounded[19] & &rounded[18:15] & clear_from_1[15]);
            end
        endcase
    end

    assign result = above ? 16'h7FFF : (below ? 16'h8000 : rounded[15:0] ^ borrow);

endmodule
