// Frame and mode tracker of one stream, following the tags of the symbols read.
module frame_tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        slot_decide,

    // head of the input buffer
    input  logic        head_sof,
    input  logic [2:0]  head_seq,
    input  logic [3:0]  head_mode,
    input  logic        flush,

    // read issued by the pair controller, with the break of its pair
    input  logic        read,
    input  logic        pair_break,

    output logic [31:0] frame_count,
    output logic [15:0] tag_error_count,
    output logic [3:0]  mode_in_use,
    output logic        tag_error_event,
    output logic        sequence_gap_event,
    output logic        short_frame_event
);

    localparam logic [3:0] LAST_MODE    = 4'd9;
    localparam logic [6:0] SHORT_FRAME  = 7'd64;

    // HEAD TAGS OF THE DECIDE CYCLE
    // They describe the symbol that a read in the next cycle takes. Both clock gates
    // of the tracker also open during reset, so the registers behind them take their
    // reset values in a simulation that holds reset low from the first cycle.
    logic       tag_clock;
    logic       head_sof_q;
    logic [2:0] head_seq_q;
    logic [3:0] head_mode_q;

    clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (slot_decide | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (tag_clock)
    );

    always_ff @(posedge tag_clock or negedge rst_n) begin
        if (!rst_n) begin
            head_sof_q  <= 1'b0;
            head_seq_q  <= '0;
            head_mode_q <= '0;
        end else begin
            head_sof_q  <= head_sof;
            head_seq_q  <= head_seq;
            head_mode_q <= head_mode;
        end
    end

    // EVENTS
    logic       frame_start;
    logic       mode_invalid;
    logic [2:0] last_seq_q;
    logic       seq_known_q;     // cleared by a reset, a flush or a pair break
    logic       in_frame_q;
    logic [6:0] symbol_count_q;  // symbols of the frame read so far, up to 64

    assign frame_start        = read & head_sof_q;
    assign mode_invalid       = head_mode_q > LAST_MODE;
    assign tag_error_event    = frame_start & mode_invalid;
    assign sequence_gap_event = frame_start & seq_known_q & ~pair_break & (head_seq_q != last_seq_q + 3'd1);
    assign short_frame_event  = frame_start & in_frame_q & (symbol_count_q < SHORT_FRAME);

    // FRAME LENGTH AND SEQUENCE STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_known_q    <= 1'b0;
            in_frame_q     <= 1'b0;
            symbol_count_q <= '0;
        end else if (flush) begin
            seq_known_q    <= 1'b0;
            in_frame_q     <= 1'b0;
            symbol_count_q <= '0;
        end else if (frame_start) begin
            seq_known_q    <= 1'b1;
            in_frame_q     <= 1'b1;
            symbol_count_q <= 7'd1;
        end else begin
            if (pair_break) begin
                seq_known_q <= 1'b0;
            end
            if (read && symbol_count_q != SHORT_FRAME) begin
                symbol_count_q <= symbol_count_q + 7'd1;
            end
        end
    end

    // FRAME COUNTERS
    logic frame_clock;

    clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (frame_start | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (frame_clock)
    );

    // The count's increment spans the period at the slow corner as a carry chain (the build of
    // fba09ef missed setup into frame_count[30]), so its carries come from a prefix tree.
    logic [31:0] frame_count_next;

    prefix_increment #(.WIDTH(32)) u_frame_increment (
        .value (frame_count),
        .next  (frame_count_next)
    );

    always_ff @(posedge frame_clock or negedge rst_n) begin
        if (!rst_n) begin
            frame_count     <= '0;
            tag_error_count <= '0;
            last_seq_q      <= '0;
            mode_in_use     <= '0;
        end else begin
            frame_count <= frame_count_next;
            last_seq_q  <= head_seq_q;
            if (mode_invalid) begin
                if (tag_error_count != 16'hFFFF) begin
                    tag_error_count <= tag_error_count + 16'd1;
                end
            end else begin
                mode_in_use <= head_mode_q;
            end
        end
    end

endmodule
