// FEC output and error return edge registers of one stream.
module stream_output_edge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // partition outputs
    input  logic [31:0] fec_data,
    input  logic        fec_valid,
    input  logic [15:0] error_data,
    input  logic        error_valid,

    // die ports
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic [15:0] error_return_data,
    output logic        error_return_valid
);

    // DATA REGISTERS
    // The gate also opens during reset, so the registers take their reset values in a
    // simulation that holds reset low from the first cycle.
    logic data_clock;

    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (fec_valid | error_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata      <= '0;
            error_return_data <= '0;
        end else begin
            m_axis_tdata      <= fec_data;
            error_return_data <= error_data;
        end
    end

    // VALID REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid      <= 1'b0;
            error_return_valid <= 1'b0;
        end else begin
            m_axis_tvalid      <= fec_valid;
            error_return_valid <= error_valid;
        end
    end

endmodule
