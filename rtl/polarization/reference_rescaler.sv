// Shift-and-add rescale of one reference sample from one mode's level spacing to another's.
module reference_rescaler (
    input  logic [22:0] first_term,      // floor(value * 2^p), p from -8 to 7
    input  logic        half_term,       // ratio 3/2: add the first term shifted right by 1
    input  logic        quarter_terms,   // ratio 2/3: add it shifted right by 2 and by 4
    output logic [15:0] result
);

    // The further terms are the first term shifted right again, so each still
    // rounds toward minus infinity exactly as the terms of the specification's
    // form do. A first term beyond 16 bits saturates the result, since the
    // further terms have its sign.

    logic signed [15:0] first_short;
    logic signed [17:0] second_term;
    logic signed [17:0] third_term;
    logic [17:0]        terms [3];
    logic [17:0]        terms_sum;
    logic [17:0]        terms_carry;
    logic signed [17:0] total;
    logic               beyond;

    assign first_short = first_term[15:0];
    assign beyond      = (first_term[22:15] != {8{first_term[22]}});
    assign second_term = half_term ? 18'(first_short >>> 1) : (quarter_terms ? 18'(first_short >>> 2) : 18'sd0);
    assign third_term  = quarter_terms ? 18'(first_short >>> 4) : 18'sd0;
    assign terms       = '{18'(first_short), second_term, third_term};

    carry_save_tree #(.ROWS(3), .WIDTH(18)) u_terms (
        .rows  (terms),
        .sum   (terms_sum),
        .carry (terms_carry)
    );

    prefix_adder #(.WIDTH(18)) u_total (
        .a        (terms_sum),
        .b        (terms_carry),
        .carry_in (1'b0),
        .sum      (total)
    );

    // SATURATION
    always_comb begin
        if (beyond) begin
            result = first_term[22] ? 16'h8000 : 16'h7fff;
        end else if (total > 18'sd32767) begin
            result = 16'h7fff;
        end else if (total < -18'sd32768) begin
            result = 16'h8000;
        end else begin
            result = total[15:0];
        end
    end

endmodule
