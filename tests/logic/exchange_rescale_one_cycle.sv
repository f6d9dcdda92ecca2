// Earlier one-cycle exchange rescale, its register loading the reference form, for the proof of the two-stage form over time.
module exchange_rescale_one_cycle (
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

    logic [15:0] rescaled_i;
    logic [15:0] rescaled_q;

    exchange_rescale_ref u_rescale (
        .scale_table   (scale_table),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .sample_mode   (sample_mode),
        .receiver_mode (receiver_mode),
        .rescaled_i    (rescaled_i),
        .rescaled_q    (rescaled_q)
    );

    // EXCHANGE REGISTER
    logic sample_clock;

    clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (sample_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (sample_clock)
    );

    always_ff @(posedge sample_clock or negedge rst_n) begin
        if (!rst_n) begin
            reference_i <= '0;
            reference_q <= '0;
        end else begin
            reference_i <= rescaled_i;
            reference_q <= rescaled_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_valid <= 1'b0;
        end else begin
            reference_valid <= sample_valid;
        end
    end

endmodule
