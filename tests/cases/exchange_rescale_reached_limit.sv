// Wrong on purpose: bit 18 is read as 0 in the lower limit test, so with no lost carry every negative sum saturates.
module exchange_rescale_saturate (
    input  logic signed [19:0] rounded,
    input  logic [1:0]         lost,       // 0, 1 or 2
    output logic [15:0]        result
);

    // DECREMENT BY THE LOST CARRIES
    // Each bit flips when every bit below the subtracted one is zero, so the borrow is a zero
    // detect of the low bits rather than a ripple, which the area script would otherwise build.
    logic [15:0] borrow;

    always_comb begin
        borrow[0] = lost[0];
        for (int position = 1; position < 16; position++) begin
            borrow[position] = (lost[0] & ~|(rounded[15:0] & ((16'd1 << position) - 16'd1)))
                             | (lost[1] & ~|(rounded[15:0] & ((16'd1 << position) - 16'd2)));
        end
    end

    // SATURATION OF ROUNDED - LOST
    // Above 32767 + lost or below -32768 + lost, worked out from the bits at and above 15.
    logic positive_over;
    logic negative_full;
    logic above;
    logic below;

    assign positive_over = ~rounded[19] & |rounded[18:16];
    assign negative_full = rounded[19] & ~&{1'b0, rounded[17:15]};

    always_comb begin
        case (lost)
            2'd0: begin
                above = ~rounded[19] & |rounded[18:15];
                below = negative_full;
            end
            2'd1: begin
                above = positive_over | (~rounded[19] & rounded[15] & |rounded[14:0]);
                below = negative_full | (rounded[19] & &rounded[18:15] & ~|rounded[14:0]);
            end
            default: begin
                above = positive_over | (~rounded[19] & rounded[15] & |rounded[14:1]);
                below = negative_full | (rounded[19] & &rounded[18:15] & ~|rounded[14:1]);
            end
        endcase
    end

    assign result = above ? 16'h7FFF : (below ? 16'h8000 : rounded[15:0] ^ borrow);

endmodule
