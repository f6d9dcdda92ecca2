// Radix-4 Booth digits of a signed multiplier, three bits per digit: one, two and negative.
module booth_encoder #(
    parameter int BITS = 16
) (
    input  logic [BITS-1:0]       value,
    output logic [3*(BITS/2)-1:0] digits
);

    logic [BITS:0] window;

    assign window = {value, 1'b0};

    for (genvar digit = 0; digit < BITS / 2; digit++) begin : encode
        logic [2:0] bits;

        assign bits               = window[2*digit +: 3];
        assign digits[3*digit]    = bits[1] ^ bits[0];
        assign digits[3*digit+1]  = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        assign digits[3*digit+2]  = bits[2];
    end

endmodule
