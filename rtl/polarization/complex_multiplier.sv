// Complex product a * b of signed operands in carry-save form, one sum and carry pair per axis.
module complex_multiplier #(
    parameter int A_BITS    = 16,      // a arrives as Booth digits, three bits per two bits of a
    parameter int B_BITS    = 16,
    parameter int WIDTH     = 40,
    parameter bit NEGATE_II = 1'b0,   // I axis: a.i * b.i
    parameter bit NEGATE_QQ = 1'b0,   // I axis: a.q * b.q
    parameter bit NEGATE_IQ = 1'b0,   // Q axis: a.i * b.q
    parameter bit NEGATE_QI = 1'b0    // Q axis: a.q * b.i
) (
    input  logic [3*(A_BITS/2)-1:0] a_i,
    input  logic [3*(A_BITS/2)-1:0] a_q,
    input  logic [B_BITS-1:0]       b_i,
    input  logic [B_BITS-1:0]       b_q,
    output logic [WIDTH-1:0]        sum_i,
    output logic [WIDTH-1:0]        carry_i,
    output logic [WIDTH-1:0]        sum_q,
    output logic [WIDTH-1:0]        carry_q
);

    // Each axis adds two Booth products, so sum + carry equals the axis value
    // plus twice the Booth row offset of booth_rows, modulo 2^WIDTH.

    localparam int PRODUCT_ROWS = A_BITS / 2 + 1;

    logic [WIDTH-1:0] rows_ii [PRODUCT_ROWS];
    logic [WIDTH-1:0] rows_qq [PRODUCT_ROWS];
    logic [WIDTH-1:0] rows_iq [PRODUCT_ROWS];
    logic [WIDTH-1:0] rows_qi [PRODUCT_ROWS];
    logic [WIDTH-1:0] rows_axis_i [2*PRODUCT_ROWS];
    logic [WIDTH-1:0] rows_axis_q [2*PRODUCT_ROWS];

    // PARTIAL PRODUCTS
    booth_rows #(.DIGITS(A_BITS / 2), .MULTIPLICAND_BITS(B_BITS), .WIDTH(WIDTH)) u_rows_ii (
        .digits       (a_i),
        .multiplicand (b_i),
        .negate       (NEGATE_II),
        .rows         (rows_ii)
    );

    booth_rows #(.DIGITS(A_BITS / 2), .MULTIPLICAND_BITS(B_BITS), .WIDTH(WIDTH)) u_rows_qq (
        .digits       (a_q),
        .multiplicand (b_q),
        .negate       (NEGATE_QQ),
        .rows         (rows_qq)
    );

    booth_rows #(.DIGITS(A_BITS / 2), .MULTIPLICAND_BITS(B_BITS), .WIDTH(WIDTH)) u_rows_iq (
        .digits       (a_i),
        .multiplicand (b_q),
        .negate       (NEGATE_IQ),
        .rows         (rows_iq)
    );

    booth_rows #(.DIGITS(A_BITS / 2), .MULTIPLICAND_BITS(B_BITS), .WIDTH(WIDTH)) u_rows_qi (
        .digits       (a_q),
        .multiplicand (b_i),
        .negate       (NEGATE_QI),
        .rows         (rows_qi)
    );

    for (genvar row = 0; row < PRODUCT_ROWS; row++) begin : gather
        assign rows_axis_i[row]              = rows_ii[row];
        assign rows_axis_i[PRODUCT_ROWS+row] = rows_qq[row];
        assign rows_axis_q[row]              = rows_iq[row];
        assign rows_axis_q[PRODUCT_ROWS+row] = rows_qi[row];
    end

    // REDUCTION
    carry_save_tree #(.ROWS(2*PRODUCT_ROWS), .WIDTH(WIDTH)) u_tree_i (
        .rows  (rows_axis_i),
        .sum   (sum_i),
        .carry (carry_i)
    );

    carry_save_tree #(.ROWS(2*PRODUCT_ROWS), .WIDTH(WIDTH)) u_tree_q (
        .rows  (rows_axis_q),
        .sum   (sum_q),
        .carry (carry_q)
    );

endmodule
