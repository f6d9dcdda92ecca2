// Radix-4 Booth partial products of a signed product as unsigned rows and one row of negation bits.
module booth_rows #(
    parameter int DIGITS            = 8,
    parameter int MULTIPLICAND_BITS = 16,
    parameter int WIDTH             = 40
) (
    input  logic [3*DIGITS-1:0]          digits,         // from booth_encoder
    input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
    input  logic                         negate,
    output logic [WIDTH-1:0]             rows [DIGITS+1]
);

    // Row i holds the digit product d(i) * multiplicand as {~sign, magnitude bits}
    // at weight 4^i, so the rows and the negation bits add up to the signed
    // product plus 2^MULTIPLICAND_BITS * (4^DIGITS - 1) / 3. Users fold that
    // offset into a constant.

    localparam int M = MULTIPLICAND_BITS;

    logic [M:0]       single;
    logic [M:0]       double;
    logic [WIDTH-1:0] negation_row;

    assign single = {multiplicand[M-1], multiplicand};
    assign double = {multiplicand, 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : select
        logic       one;
        logic       two;
        logic       negative;
        logic [M:0] magnitude;
        logic [M:0] signed_value;

        assign one          = digits[3*digit];
        assign two          = digits[3*digit+1];
        assign negative     = digits[3*digit+2] ^ negate;
        assign magnitude    = ({(M+1){one}} & single) | ({(M+1){two}} & double);
        assign signed_value = magnitude ^ {(M+1){negative}};
        assign rows[digit]  = WIDTH'({~signed_value[M], signed_value[M-1:0]}) << (2 * digit);
        assign negation_row[2*digit]   = negative;
        assign negation_row[2*digit+1] = 1'b0;
    end

    assign negation_row[WIDTH-1:2*DIGITS] = '0;
    assign rows[DIGITS] = negation_row;

endmodule
