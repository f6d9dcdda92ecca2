// Response encoder: sends response words and their CRC word on the configuration output stream.
module config_encoder (
    input  logic        clk,
    input  logic        rst_n,

    // words from the decoder, the last one standing for the CRC word
    input  logic        token_valid,
    input  logic        token_crc,
    input  logic [31:0] token_data,
    output logic        token_accept,
    output logic        response_idle,

    // AXI4-Stream out
    output logic [31:0] m_axis_tdata,
    output logic [3:0]  m_axis_tkeep,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready
);

    localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;

    // HANDSHAKE
    // The output register is the edge register. It loads only when it is empty or its
    // word is taken in this cycle, so a word held back by tready stays as it is.
    logic output_free;
    logic word_sent;

    assign output_free   = ~m_axis_tvalid | m_axis_tready;
    assign word_sent     = m_axis_tvalid & m_axis_tready;
    assign token_accept  = output_free;
    assign response_idle = ~m_axis_tvalid;
    assign m_axis_tkeep  = 4'hF;

    // CRC OVER THE WORDS SENT
    // A word enters the CRC when it leaves, so the CRC word is the register with the
    // word leaving in the same cycle, if any.
    logic [31:0] crc_q;
    logic [31:0] crc_with_word;
    logic        data_word_sent;
    logic [31:0] crc_final;

    config_crc32 #(
        .BYTES (4)
    ) u_crc (
        .crc      (crc_q),
        .data     (m_axis_tdata),
        .next_crc (crc_with_word)
    );

    assign data_word_sent = word_sent & ~m_axis_tlast;
    assign crc_final      = data_word_sent ? crc_with_word : crc_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_q <= CRC_INITIAL;
        end else if (output_free && token_valid && token_crc) begin
            crc_q <= CRC_INITIAL;
        end else if (data_word_sent) begin
            crc_q <= crc_with_word;
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast  <= 1'b0;
            m_axis_tdata  <= '0;
        end else if (output_free) begin
            m_axis_tvalid <= token_valid;
            if (token_valid) begin
                m_axis_tlast <= token_crc;
                if (token_crc) begin
                    m_axis_tdata <= ~crc_final;
                end else begin
                    m_axis_tdata <= token_data;
                end
            end
        end
    end

endmodule
