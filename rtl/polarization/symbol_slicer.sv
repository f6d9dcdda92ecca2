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
    // absorbs the rounding of W. W depends on z alone and is formed in the
    // first stage, so the second holds one addition.

    function automatic logic [11:0] ones_magnitude(input logic [11:0] sample);
        return sample[11] ? {1'b0, ~sample[10:0]} : sample;
    endfunction

    function automatic logic signed [6:0] axis_level(input logic signed [11:0] sample,
                                                      input logic [2:0]         shift,
                                                      input logic               third,
                                                      input logic [11:0]        edge_level,
                                                      input logic [5:0]         top);
        logic signed [7:0] halves;
        logic signed [7:0] thirds;
        logic signed [7:0] index;

        halves = 8'(sample >>> (5 + shift));
        thirds = 8'(($signed(sample[11:4]) * 16'sd85 + 16'sd42) >>> 8);
        index  = third ? (thirds >>> shift) : halves;
        if (ones_magnitude(sample) >= edge_level) begin
            return sample[11] ? -$signed({1'b0, top}) : $signed({1'b0, top});
        end
        return 7'(2 * index + 8'sd1);
    endfunction

    function automatic logic signed [20:0] axis_offset(input logic signed [11:0] sample,
                                                        input logic [2:0]         shift,
                                                        input logic               third);
        logic signed [22:0] thirds;
        logic signed [22:0] halves;

        thirds = -23'sd683 * 23'(sample);
        halves = -(23'(sample) <<< 10);
        return 21'((third ? thirds : halves) >>> (3 + shift));
    endfunction

    function automatic logic [7:0] saturate8(input logic signed [20:0] value);
        if (value > 21'sd127) begin
            return 8'h7f;
        end else if (value < -21'sd128) begin
            return 8'h80;
        end else begin
            return value[7:0];
        end
    endfunction

    // DECISION
    logic signed [6:0]  decided_i;
    logic signed [6:0]  decided_q;
    logic signed [6:0]  cornered_i;
    logic signed [6:0]  cornered_q;
    logic signed [6:0]  corner;
    logic [11:0]        magnitude_i;
    logic [11:0]        magnitude_q;
    logic               in_corner;

    // floor(z / 48) is ((z >>> 4) * 85 + 42) >>> 8 over the 12-bit range.
    assign decided_i   = axis_level(combined_i, exponent, fraction, outer_edge, outer_level);
    assign decided_q   = axis_level(combined_q, exponent, fraction, outer_edge, outer_level);
    assign corner      = $signed({1'b0, corner_level});
    assign in_corner   = cross_mode && ones_magnitude(combined_i) >= corner_edge
                                    && ones_magnitude(combined_q) >= corner_edge;
    assign magnitude_i = combined_i[11] ? 12'(-combined_i) : combined_i;
    assign magnitude_q = combined_q[11] ? 12'(-combined_q) : combined_q;

    // A point in a removed corner moves to the edge of the axis with the smaller sample.
    always_comb begin
        cornered_i = decided_i;
        cornered_q = decided_q;
        if (in_corner) begin
            if (magnitude_i >= magnitude_q) begin
                cornered_q = combined_q[11] ? -corner : corner;
            end else begin
                cornered_i = combined_i[11] ? -corner : corner;
            end
        end
    end

    logic signed [6:0]  level_i;
    logic signed [6:0]  level_q;
    logic signed [20:0] offset_i;
    logic signed [20:0] offset_q;
    logic               fraction_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_i       <= '0;
            level_q       <= '0;
            offset_i      <= '0;
            offset_q      <= '0;
            fraction_held <= 1'b0;
        end else if (decide) begin
            level_i       <= cornered_i;
            level_q       <= cornered_q;
            offset_i      <= axis_offset(combined_i, exponent, fraction);
            offset_q      <= axis_offset(combined_q, exponent, fraction);
            fraction_held <= fraction;
        end
    end

    // QUANTIZER
    logic signed [20:0] sum_i;
    logic signed [20:0] sum_q;

    assign sum_i = (offset_i + (21'(level_i) <<< 11) + (fraction_held ? 21'(level_i) : 21'sd0)) >>> 5;
    assign sum_q = (offset_q + (21'(level_q) <<< 11) + (fraction_held ? 21'(level_q) : 21'sd0)) >>> 5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_i <= '0;
            error_q <= '0;
        end else if (quantize) begin
            error_i <= saturate8(sum_i);
            error_q <= saturate8(sum_q);
        end
    end

endmodule
