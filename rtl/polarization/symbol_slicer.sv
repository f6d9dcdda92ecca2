// Slicer and error quantizer for one combiner output, in two register stages.
module symbol_slicer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        decide,            // load the decision stage
    input  logic        quantize,          // load the error register
    input  logic [11:0] combined_i,
    input  logic [11:0] combined_q,
    input  logic [2:0]  exponent,
    input  logic        fraction,
    input  logic [11:0] outer_edge,        // K*h, limited to 2048
    input  logic [11:0] corner_edge,       // (K-2c)*h, limited to 2048
    input  logic [5:0]  outer_level,       // K-1
    input  logic [5:0]  corner_level,      // K-1-2c
    input  logic        cross_mode,        // c > 0
    output logic [7:0]  error_i,
    output logic [7:0]  error_q
);

    // The clamp and the corner test compare the sample with the level edges
    // K*h and (K-2c)*h, which the symbol carries, instead of comparing the
    // divided index. That keeps the division by 3 of the fractional modes
    // beside the comparisons rather than in front of them. A negative sample
    // x lies below -edge exactly when ~x >= edge, so no negation is needed.
    //
    // With u the decided odd level, the quantized error 64 * (u*h - z) / h is
    // ((2048 + f) * u + W) >>> 5, where W = (-M*z) >>> (3 + E) with M = 683
    // for f = 1 and M = 1024 for f = 0. This is exactly the specification's
    // (e * 683) >>> (8 + E) and (e * 4) >>> E, since the final shift by 5
    // absorbs the rounding of W. -M*z is formed in the first stage, the
    // shift and the addition in the second. The mode parameters stay steady
    // for both stages.

    logic [11:0]        sample [2];
    logic [11:0]        magnitude [2];
    logic               outside_corner [2];
    logic signed [6:0]  decided [2];
    logic [22:0]        product_next [2];
    logic signed [6:0]  level [2];
    logic [22:0]        product [2];
    logic [20:5]        error_sum [2];

    function automatic logic [11:0] ones_magnitude(input logic [11:0] value);
        return value[11] ? {1'b0, ~value[10:0]} : value;
    endfunction

    function automatic logic [7:0] saturate8(input logic signed [20:5] value);
        if (value > 16'sd127) begin
            return 8'h7f;
        end else if (value < -16'sd128) begin
            return 8'h80;
        end
        return value[12:5];
    endfunction

    assign sample[0] = combined_i;
    assign sample[1] = combined_q;

    for (genvar axis = 0; axis < 2; axis++) begin : axis_path
        // DIVISION BY 3
        // floor(z / 48) is ((z >>> 4) * 85 + 42) >>> 8 over the 12-bit range.
        logic [15:0]       thirds_rows [5];
        logic [15:0]       thirds_sum;
        logic [15:0]       thirds_carry;
        logic [15:8]       thirds;
        logic signed [7:0] index;
        logic signed [7:0] halves;

        assign thirds_rows[0] = 16'($signed(sample[axis][11:4]));
        assign thirds_rows[1] = 16'($signed(sample[axis][11:4])) << 2;
        assign thirds_rows[2] = 16'($signed(sample[axis][11:4])) << 4;
        assign thirds_rows[3] = 16'($signed(sample[axis][11:4])) << 6;
        assign thirds_rows[4] = 16'd42;

        carry_save_tree #(.ROWS(5), .WIDTH(16)) u_thirds_tree (
            .rows  (thirds_rows),
            .sum   (thirds_sum),
            .carry (thirds_carry)
        );

        prefix_adder #(.WIDTH(16), .DROP(8)) u_thirds (
            .a        (thirds_sum),
            .b        (thirds_carry),
            .carry_in (1'b0),
            .sum      (thirds)
        );

        assign halves = 8'($signed(sample[axis]) >>> (5 + exponent));
        assign index  = fraction ? ($signed(thirds) >>> exponent) : halves;

        // LEVEL DECISION
        assign magnitude[axis]      = ones_magnitude(sample[axis]);
        assign outside_corner[axis] = magnitude[axis] >= corner_edge;

        always_comb begin
            if (magnitude[axis] >= outer_edge) begin
                decided[axis] = sample[axis][11] ? -$signed({1'b0, outer_level}) : $signed({1'b0, outer_level});
            end else begin
                decided[axis] = 7'(2 * index + 8'sd1);
            end
        end

        // QUANTIZER OFFSET
        // -M*z is M*~z + M, taken as shifted rows of ~z and one constant row.
        logic [22:0] inverted;
        logic [22:0] offset_rows [7];
        logic [22:0] offset_sum;
        logic [22:0] offset_carry;

        assign inverted       = ~23'($signed(sample[axis]));
        assign offset_rows[0] = fraction ? inverted : '0;
        assign offset_rows[1] = fraction ? inverted << 1 : '0;
        assign offset_rows[2] = fraction ? inverted << 3 : '0;
        assign offset_rows[3] = fraction ? inverted << 5 : '0;
        assign offset_rows[4] = fraction ? inverted << 7 : '0;
        assign offset_rows[5] = fraction ? inverted << 9 : inverted << 10;
        assign offset_rows[6] = fraction ? 23'd683 : 23'd1024;

        carry_save_tree #(.ROWS(7), .WIDTH(23)) u_offset_tree (
            .rows  (offset_rows),
            .sum   (offset_sum),
            .carry (offset_carry)
        );

        prefix_adder #(.WIDTH(23)) u_offset (
            .a        (offset_sum),
            .b        (offset_carry),
            .carry_in (1'b0),
            .sum      (product_next[axis])
        );

        // ERROR SUM
        logic [20:0] error_rows [3];
        logic [20:0] error_row_sum;
        logic [20:0] error_row_carry;

        assign error_rows[0] = 21'($signed(product[axis]) >>> (3 + exponent));
        assign error_rows[1] = 21'(level[axis]) << 11;
        assign error_rows[2] = fraction ? 21'(level[axis]) : '0;

        carry_save_tree #(.ROWS(3), .WIDTH(21)) u_error_tree (
            .rows  (error_rows),
            .sum   (error_row_sum),
            .carry (error_row_carry)
        );

        prefix_adder #(.WIDTH(21), .DROP(5)) u_error (
            .a        (error_row_sum),
            .b        (error_row_carry),
            .carry_in (1'b0),
            .sum      (error_sum[axis])
        );
    end

    // CORNERS
    // A point in a removed corner moves to the edge of the axis with the smaller sample.
    logic signed [6:0] cornered [2];
    logic signed [6:0] corner;
    logic [11:0]       absolute_i;
    logic [11:0]       absolute_q;

    assign corner     = $signed({1'b0, corner_level});
    assign absolute_i = combined_i[11] ? 12'(-combined_i) : combined_i;
    assign absolute_q = combined_q[11] ? 12'(-combined_q) : combined_q;

    always_comb begin
        cornered[0] = decided[0];
        cornered[1] = decided[1];
        if (cross_mode && outside_corner[0] && outside_corner[1]) begin
            if (absolute_i >= absolute_q) begin
                cornered[1] = combined_q[11] ? -corner : corner;
            end else begin
                cornered[0] = combined_i[11] ? -corner : corner;
            end
        end
    end

    // STAGE REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level[0]   <= '0;
            level[1]   <= '0;
            product[0] <= '0;
            product[1] <= '0;
        end else if (decide) begin
            level[0]   <= cornered[0];
            level[1]   <= cornered[1];
            product[0] <= product_next[0];
            product[1] <= product_next[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_i <= '0;
            error_q <= '0;
        end else if (quantize) begin
            error_i <= saturate8(error_sum[0]);
            error_q <= saturate8(error_sum[1]);
        end
    end

endmodule
