// The two-stage and one-cycle exchange rescales side by side, asserted equal at their outputs in every cycle.
module exchange_rescale_sequence (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,
    input  logic [9:0][3:0] scale_table,
    input  logic [11:0]     sample_i,
    input  logic [11:0]     sample_q,
    input  logic [3:0]      sample_mode,
    input  logic            sample_valid,
    input  logic [3:0]      receiver_mode
);

    logic [15:0] staged_i;
    logic [15:0] staged_q;
    logic        staged_valid;
    logic [15:0] reference_i;
    logic [15:0] reference_q;
    logic        reference_valid;

    exchange_rescale u_staged (
        .clk, .rst_n, .test_mode, .scale_table, .sample_i, .sample_q, .sample_mode, .sample_valid,
        .receiver_mode,
        .reference_i     (staged_i),
        .reference_q     (staged_q),
        .reference_valid (staged_valid)
    );

    exchange_rescale_one_cycle u_one_cycle (
        .clk, .rst_n, .test_mode, .scale_table, .sample_i, .sample_q, .sample_mode, .sample_valid,
        .receiver_mode,
        .reference_i     (reference_i),
        .reference_q     (reference_q),
        .reference_valid (reference_valid)
    );

    always_comb begin
        assert ({staged_i, staged_q, staged_valid} == {reference_i, reference_q, reference_valid});
    end

endmodule
