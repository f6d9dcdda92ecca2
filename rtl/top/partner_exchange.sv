// Partner exchange of one carrier, carrying each stream's cancelled output to the other.
module partner_exchange (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic [9:0][3:0]       scale_table,

    // partner_out_ of the two partitions
    input  logic [1:0][11:0]      out_i,
    input  logic [1:0][11:0]      out_q,
    input  logic [1:0][3:0]       out_mode,
    input  logic [1:0][3:0]       out_next_mode,
    input  logic [1:0]            out_valid,

    // partner_in_ of the two partitions
    output logic [1:0][15:0]      in_i,
    output logic [1:0][15:0]      in_q,
    output logic [1:0]            in_valid
);

    // Stream 1 of the pair receives from stream 0, and stream 0 from stream 1.
    for (genvar receiver = 0; receiver < 2; receiver++) begin : g_direction
        localparam int SENDER = 1 - receiver;

        exchange_rescale u_rescale (
            .clk             (clk),
            .rst_n           (rst_n),
            .test_mode       (test_mode),
            .scale_table     (scale_table),
            .sample_i        (out_i[SENDER]),
            .sample_q        (out_q[SENDER]),
            .sample_mode     (out_mode[SENDER]),
            .sample_valid    (out_valid[SENDER]),
            .receiver_mode   (out_next_mode[receiver]),
            .reference_i     (in_i[receiver]),
            .reference_q     (in_q[receiver]),
            .reference_valid (in_valid[receiver])
        );
    end

endmodule
