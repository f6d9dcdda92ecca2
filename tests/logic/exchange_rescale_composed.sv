// The exchange rescale's two stages joined without their register, for the proof against the earlier form.
module exchange_rescale_composed (
    input  logic [9:0][3:0] scale_table,
    input  logic [11:0]     sample_i,
    input  logic [11:0]     sample_q,
    input  logic [3:0]      sample_mode,
    input  logic [3:0]      receiver_mode,
    output logic [15:0]     rescaled_i,
    output logic [15:0]     rescaled_q
);

    logic signed [19:0] rounded_i;
    logic signed [19:0] rounded_q;
    logic [1:0]         lost_i;
    logic [1:0]         lost_q;

    exchange_rescale_shift u_shift (
        .scale_table   (scale_table),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .sample_mode   (sample_mode),
        .receiver_mode (receiver_mode),
        .rounded_i     (rounded_i),
        .rounded_q     (rounded_q),
        .lost_i        (lost_i),
        .lost_q        (lost_q)
    );

    exchange_rescale_saturate u_saturate_i (.rounded(rounded_i), .lost(lost_i), .result(rescaled_i));
    exchange_rescale_saturate u_saturate_q (.rounded(rounded_q), .lost(lost_q), .result(rescaled_q));

endmodule
