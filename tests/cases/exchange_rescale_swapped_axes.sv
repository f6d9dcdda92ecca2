// Wrong on purpose: the I saturation reads the Q register.
module exchange_rescale (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,
    input  logic [9:0][3:0] scale_table,     // per mode: 3 fraction, 2:0 exponent
    input  logic [11:0]     sample_i,
    input  logic [11:0]     sample_q,
    input  logic [3:0]      sample_mode,
    input  logic            sample_valid,
    input  logic [3:0]      receiver_mode,
    output logic [15:0]     reference_i,
    output logic [15:0]     reference_q,
    output logic            reference_valid
);

    // SHIFT AND ADD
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

    // EXCHANGE REGISTER
    // The register holds the shifted sum and its lost carries. The correction and the
    // saturation follow it, ahead of the partner's partner_in_ register, since the path
    // into this register starts at the end of the partition's tree and the path out of it
    // is a spine crossing only. The gate also opens during reset, so the register takes its
    // reset value in a simulation that holds reset low from the first cycle.
    logic               sample_clock;
    logic signed [19:0] rounded_i_q;
    logic signed [19:0] rounded_q_q;
    logic [1:0]         lost_i_q;
    logic [1:0]         lost_q_q;

    clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (sample_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (sample_clock)
    );

    always_ff @(posedge sample_clock or negedge rst_n) begin
        if (!rst_n) begin
            rounded_i_q <= '0;
            rounded_q_q <= '0;
            lost_i_q    <= '0;
            lost_q_q    <= '0;
        end else begin
            rounded_i_q <= rounded_i;
            rounded_q_q <= rounded_q;
            lost_i_q    <= lost_i;
            lost_q_q    <= lost_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_valid <= 1'b0;
        end else begin
            reference_valid <= sample_valid;
        end
    end

    // SATURATION
    exchange_rescale_saturate u_saturate_i (
        .rounded (rounded_q_q),
        .lost    (lost_i_q),
        .result  (reference_i)
    );

    exchange_rescale_saturate u_saturate_q (
        .rounded (rounded_q_q),
        .lost    (lost_q_q),
        .result  (reference_q)
    );

endmodule
