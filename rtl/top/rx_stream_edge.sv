// Demodulator input edge of one stream, with its lost-word counter.
module rx_stream_edge (
    input  logic        rx_clk,
    input  logic        rx_rst_n,         // either reset, released on rx_clk
    input  logic        rx_count_rst_n,   // core reset only, released on rx_clk
    input  logic        core_clk,
    input  logic        core_rst_n,

    // demodulator port
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // write side of the partition
    input  logic        buffer_ready,
    output logic [31:0] buffer_data,
    output logic        buffer_valid,

    // core_clk view of the lost words
    output logic [7:0]  lost_count,
    output logic        lost_event
);

    // INPUT REGISTER
    // It is held in reset by a core reset only, so that words offered during an
    // rx_clk reset are still seen and counted as lost.
    logic [31:0] data_q;
    logic        valid_q;
    logic        refused_q;    // offered while tready was low

    // The refusal is taken on the same edge as the word. A word taken with tready
    // high just before an rx reset is flushed with the buffer, not counted as lost.
    always_ff @(posedge rx_clk or negedge rx_count_rst_n) begin
        if (!rx_count_rst_n) begin
            data_q    <= '0;
            valid_q   <= 1'b0;
            refused_q <= 1'b0;
        end else begin
            data_q    <= s_axis_tdata;
            valid_q   <= s_axis_tvalid;
            refused_q <= s_axis_tvalid & ~s_axis_tready;
        end
    end

    // READY REGISTER
    // ready_seen_q is the value that tready had when the word in the input register was offered.
    logic ready_seen_q;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            s_axis_tready <= 1'b0;
            ready_seen_q  <= 1'b0;
        end else begin
            s_axis_tready <= buffer_ready;
            ready_seen_q  <= s_axis_tready;
        end
    end

    assign buffer_data  = data_q;
    assign buffer_valid = valid_q & ready_seen_q;

    // LOST WORDS
    // The count is kept in Gray code, so the core side samples it bit by bit.
    logic [7:0] lost_gray_q;
    logic [7:0] lost_binary;
    logic [7:0] lost_binary_next;

    function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
        logic [7:0] binary;
        binary[7] = gray[7];
        for (int position = 6; position >= 0; position--) begin
            binary[position] = binary[position + 1] ^ gray[position];
        end
        return binary;
    endfunction

    assign lost_binary      = gray_to_binary(lost_gray_q);
    assign lost_binary_next = lost_binary + 8'd1;

    always_ff @(posedge rx_clk or negedge rx_count_rst_n) begin
        if (!rx_count_rst_n) begin
            lost_gray_q <= '0;
        end else if (refused_q) begin
            lost_gray_q <= lost_binary_next ^ (lost_binary_next >> 1);
        end
    end

    // CORE SIDE
    // rx_clk is slower than core_clk, so two samples in a row differ by at most one
    // count, and a change of the count's parity (binary bit 0) marks each lost word.
    // The binary count is registered, since its conversion chain and the register
    // bank's read select did not fit in one cycle.
    logic [7:0] lost_gray_sync;
    logic       lost_parity_q;

    sync_two_flop #(
        .WIDTH (8)
    ) u_lost_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (lost_gray_q),
        .q     (lost_gray_sync)
    );

    assign lost_event = lost_count[0] ^ lost_parity_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lost_count    <= '0;
            lost_parity_q <= 1'b0;
        end else begin
            lost_count    <= gray_to_binary(lost_gray_sync);
            lost_parity_q <= lost_count[0];
        end
    end

endmodule
