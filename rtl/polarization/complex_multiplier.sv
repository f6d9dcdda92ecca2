// Complex product a * b of signed operands in carry-save form, one sum and carry pair per axis.
module complex_multiplier #(
    parameter int A_BITS    = 16,      // a arrives as Booth digits, three bits per two bits of a
    parameter int B_BITS    = 16,
    parameter int WIDTH     = 40,
    parameter bit NEGATE_II = 1'b0,    // I axis: a.i * b.i
    parameter bit NEGATE_QQ = 1'b0,    // I axis: a.q * b.q
    parameter bit NEGATE_IQ = 1'b0,    // Q axis: a.i * b.q
    parameter bit NEGATE_QI = 1'b0     // Q axis: a.q * b.i
) (
    input  logic [3*(A_BITS/2)-1:0] a_i [2],    // one copy of the digits for each axis
    input  logic [3*(A_BITS/2)-1:0] a_q [2],
    input  logic [B_BITS-1:0]       b_i,
    input  logic [B_BITS-1:0]       b_q,
    output logic [WIDTH-1:0]        sum_i,
    output logic [WIDTH-1:0]        carry_i,
    output logic [WIDTH-1:0]        sum_q,
    output logic [WIDTH-1:0]        carry_q
);

    // Each Booth digit gives a row d(i) * b as {~sign, magnitude bits} at
    // weight 4^i, and the digit signs go into one more row. The rows of a
    // product add up to the signed product plus 2^B_BITS * (4^DIGITS - 1) / 3,
    // so an axis's sum + carry is its value plus twice that offset, modulo
    // 2^WIDTH, which users fold into a constant. The rows and the adder tree
    // share this module, so that a mapper that keeps the hierarchy still sees
    // the constant bits of the rows.

    localparam int DIGITS = A_BITS / 2;
    localparam int ROWS   = 2 * (DIGITS + 1);

    function automatic int rows_after(input int count, input int levels);
        int remaining;
        remaining = count;
        for (int level = 0; level < levels; level++) begin
            remaining = 2 * (remaining / 3) + remaining % 3;
        end
        return remaining;
    endfunction

    function automatic int level_count(input int count);
        int levels;
        int remaining;
        levels    = 0;
        remaining = count;
        while (remaining > 2) begin
            remaining = 2 * (remaining / 3) + remaining % 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count(ROWS);

    for (genvar axis = 0; axis < 2; axis++) begin : axis_tree
        // PARTIAL PRODUCTS
        // Axis 0 adds a.i * b.i and a.q * b.q, axis 1 adds a.i * b.q and a.q * b.i.
        logic [WIDTH-1:0] rows [ROWS];

        for (genvar product = 0; product < 2; product++) begin : partial
            logic [3*DIGITS-1:0] digits;
            logic [B_BITS-1:0]   multiplicand;
            logic                negate;
            logic [B_BITS:0]     single;
            logic [B_BITS:0]     double;
            logic [WIDTH-1:0]    negation_row;

            assign digits       = (product == 0) ? a_i[axis] : a_q[axis];
            assign multiplicand = ((axis == 0) == (product == 0)) ? b_i : b_q;
            assign negate       = (axis == 0) ? ((product == 0) ? NEGATE_II : NEGATE_QQ)
                                              : ((product == 0) ? NEGATE_IQ : NEGATE_QI);
            assign single       = {multiplicand[B_BITS-1], multiplicand};
            assign double       = {multiplicand, 1'b0};

            for (genvar digit = 0; digit < DIGITS; digit++) begin : select
                logic            negative;
                logic [B_BITS:0] magnitude;
                logic [B_BITS:0] signed_value;

                assign negative     = digits[3*digit+2] ^ negate;
                assign magnitude    = ({(B_BITS+1){digits[3*digit]}} & single)
                                    | ({(B_BITS+1){digits[3*digit+1]}} & double);
                assign signed_value = magnitude ^ {(B_BITS+1){negative}};
                assign rows[product*(DIGITS+1)+digit] = WIDTH'({~signed_value[B_BITS], signed_value[B_BITS-1:0]}) << (2 * digit);
                assign negation_row[2*digit]   = negative;
                assign negation_row[2*digit+1] = 1'b0;
            end

            assign negation_row[WIDTH-1:2*DIGITS] = '0;
            assign rows[product*(DIGITS+1)+DIGITS] = negation_row;
        end

        // ADDER TREE
        for (genvar level = 0; level <= LEVELS; level++) begin : stage
            localparam int COUNT = rows_after(ROWS, level);

            logic [WIDTH-1:0] row [COUNT];

            if (level == 0) begin : inputs
                assign row = rows;
            end else begin : reduce
                localparam int PREVIOUS = rows_after(ROWS, level - 1);
                localparam int GROUPS   = PREVIOUS / 3;

                for (genvar group = 0; group < GROUPS; group++) begin : adder
                    logic [WIDTH-1:0] a;
                    logic [WIDTH-1:0] b;
                    logic [WIDTH-1:0] c;

                    assign a = stage[level-1].row[3*group];
                    assign b = stage[level-1].row[3*group+1];
                    assign c = stage[level-1].row[3*group+2];
                    assign row[2*group]   = a ^ b ^ c;
                    assign row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
                end

                for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : passed
                    assign row[2*GROUPS+rest] = stage[level-1].row[3*GROUPS+rest];
                end
            end
        end
    end

    assign sum_i   = axis_tree[0].stage[LEVELS].row[0];
    assign carry_i = axis_tree[0].stage[LEVELS].row[1];
    assign sum_q   = axis_tree[1].stage[LEVELS].row[0];
    assign carry_q = axis_tree[1].stage[LEVELS].row[1];

endmodule
