// Read side of the input buffer: head word, look-ahead scan, fill level and the flush by rx_rst_n.
module input_buffer_read (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rx_rst_n,              // raw
    input  logic [8:0]  write_pointer_gray,    // from the rx_clk domain
    output logic [8:0]  read_pointer_gray,
    output logic        memory_read,
    output logic [7:0]  memory_address,
    input  logic [31:0] memory_data,
    input  logic        tracker_read,
    input  logic        tracker_cancel,
    output logic        tracker_ready,
    output logic        tracker_head_sof,
    output logic [2:0]  tracker_head_seq,
    output logic [3:0]  tracker_head_mode,
    output logic [8:0]  tracker_fill,
    output logic        tracker_flush,
    output logic        read_request,          // tracker_read, registered
    output logic        read_paired,
    output logic [31:0] head_word,
    output logic        following_sof,         // tags of the word after the head
    output logic [3:0]  following_mode,
    input  logic [3:0]  mode_in_use,
    input  logic        switch_ready,          // the snapshot for the next switch is in place
    input  logic [3:0]  switch_target,
    output logic        offer_valid,           // the scan found a mode switch
    output logic [3:0]  offer_mode,
    input  logic        offer_accept
);

    localparam int LOOK_AHEAD = 16;

    typedef enum logic [1:0] {
        FETCH_NONE = 2'd0,
        FETCH_HEAD = 2'd1,
        FETCH_NEXT = 2'd2,
        FETCH_SCAN = 2'd3
    } fetch_kind_t;

    function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
        logic [8:0] binary;
        binary[8] = gray[8];
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    function automatic logic is_switch(input logic sof, input logic [3:0] mode, input logic [3:0] current_mode);
        return sof && mode < 4'd10 && mode != current_mode;
    endfunction

    // FLUSH REQUEST
    logic rx_running;
    logic flush_request;
    logic flushing;

    sync_two_flop #(.WIDTH(1)) u_rx_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_rst_n),
        .q     (rx_running)
    );

    assign flush_request = ~rx_running;

    // WRITE POINTER CROSSING
    // The decoded pointer takes one more register before use. A pointer torn
    // by a write-side reset reaches it no earlier than the flush request, so
    // the request always arrives in time to hold it.
    logic [8:0] write_pointer_sync;
    logic [8:0] write_pointer_decoded;
    logic [8:0] write_pointer;

    sync_two_flop #(.WIDTH(9)) u_write_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_pointer_gray),
        .q     (write_pointer_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_decoded <= '0;
            write_pointer         <= '0;
        end else begin
            write_pointer_decoded <= gray_to_binary(write_pointer_sync);
            if (flushing) begin
                write_pointer <= '0;
            end else if (!flush_request) begin
                write_pointer <= write_pointer_decoded;
            end
        end
    end

    // TRACKER INPUTS
    logic read_second;
    logic ready_last;   // tracker_ready one cycle late

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
            read_paired  <= 1'b0;
            read_second  <= 1'b0;
            ready_last   <= 1'b0;
        end else begin
            read_request <= tracker_read;
            read_paired  <= tracker_cancel;
            read_second  <= read_request;
            ready_last   <= tracker_ready;
        end
    end

    // PORT B PIPELINE
    // A read decided in cycle d drives the memory in d+1 and its word sits in
    // the capture register in d+3.
    fetch_kind_t port_kind;
    fetch_kind_t flight_kind;
    fetch_kind_t capture_kind;
    logic [31:0] capture;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= '0;
        end else begin
            capture <= memory_data;
        end
    end

    // HEAD, NEXT AND SCAN STATE
    logic [8:0]  read_pointer;
    logic [31:0] next_word;
    logic        head_valid;
    logic        next_valid;
    logic        head_pending;
    logic        next_pending;
    logic        scan_pending;
    logic [8:0]  scan_pointer;
    logic [3:0]  mode_ahead;

    logic        head_return;
    logic        next_return;
    logic        scan_return;
    logic        shift;
    logic [8:0]  read_pointer_after;
    logic [31:0] head_after;
    logic        head_valid_after;
    logic [31:0] next_after;
    logic        next_valid_after;
    logic        head_pending_after;
    logic        next_pending_after;
    logic        scan_pending_after;
    logic [8:0]  fill_after;
    logic [8:0]  fill_before;
    logic [8:0]  scan_before;
    logic [7:0]  read_pointer_next_word;
    logic        holds_one;
    logic        holds_two;
    logic        holds_look_ahead;
    logic        scan_within;
    logic        scan_behind;
    logic        scan_switch;
    logic        scan_advance;
    logic        want_head;
    logic        want_next;
    logic        want_scan;
    fetch_kind_t decision;
    logic [7:0]  decision_pointer;
    logic        ready_after;

    assign head_return = capture_kind == FETCH_HEAD;
    assign next_return = capture_kind == FETCH_NEXT;
    assign scan_return = capture_kind == FETCH_SCAN;
    assign shift       = read_second;

    // The word after the head is in the next register, or arriving this cycle.
    assign following_sof  = next_return ? capture[31] : next_word[31];
    assign following_mode = next_return ? capture[27:24] : next_word[27:24];

    always_comb begin
        read_pointer_after = read_pointer + 9'(shift);

        if (shift) begin
            head_after       = next_return ? capture : next_word;
            head_valid_after = 1'b1;
            next_after       = next_word;
            next_valid_after = 1'b0;
        end else begin
            head_after       = head_return ? capture : head_word;
            head_valid_after = head_valid | head_return;
            next_after       = next_return ? capture : next_word;
            next_valid_after = next_valid | next_return;
        end

        head_pending_after = head_pending & ~head_return;
        next_pending_after = next_pending & ~next_return;
        scan_pending_after = scan_pending & ~scan_return;
        fill_after         = write_pointer - read_pointer_after;
    end

    // The fetch decision compares the counts before this cycle's shift, with
    // the shift folded into the constants, to keep the pointer increment off
    // its paths.
    assign fill_before            = write_pointer - read_pointer;
    assign scan_before            = scan_pointer - read_pointer;
    assign read_pointer_next_word = read_pointer[7:0] + (shift ? 8'd2 : 8'd1);
    assign holds_one              = shift ? (fill_before >= 9'd2) : (fill_before >= 9'd1);
    assign holds_two              = shift ? (fill_before >= 9'd3) : (fill_before >= 9'd2);
    assign holds_look_ahead       = shift ? (fill_before >= 9'(LOOK_AHEAD + 2)) : (fill_before >= 9'(LOOK_AHEAD + 1));
    assign scan_behind            = scan_before[8] | (shift & (scan_before == 9'd0));
    assign scan_within            = shift ? (scan_before <= 9'(LOOK_AHEAD + 1)) : (scan_before <= 9'(LOOK_AHEAD));

    // SCAN EVALUATION
    // A switch is handed to the mode-switch control only when it can take
    // it, so the scan waits on the word of a second switch until the first
    // one is written back.
    assign scan_switch  = scan_return & is_switch(capture[31], capture[27:24], mode_ahead);
    assign offer_valid  = scan_switch;
    assign offer_mode   = capture[27:24];
    assign scan_advance = scan_return & (~scan_switch | offer_accept);

    // FETCH DECISION
    always_comb begin
        want_head = ~head_valid_after & ~head_pending_after & holds_one;
        want_next = ~next_valid_after & ~next_pending_after & holds_two;
        want_scan = ~scan_pending_after & ~scan_behind & ~scan_advance & scan_within
                  & (scan_before < fill_before);

        if (flushing || flush_request) begin
            decision         = FETCH_NONE;
            decision_pointer = read_pointer_after[7:0];
        end else if (want_head) begin
            decision         = FETCH_HEAD;
            decision_pointer = read_pointer_after[7:0];
        end else if (want_next) begin
            decision         = FETCH_NEXT;
            decision_pointer = read_pointer_next_word;
        end else if (want_scan) begin
            decision         = FETCH_SCAN;
            decision_pointer = scan_pointer[7:0];
        end else begin
            decision         = FETCH_NONE;
            decision_pointer = scan_pointer[7:0];
        end
    end

    // READY
    // A head that switches the mode waits until its snapshot is in place,
    // which in steady traffic is long before it reaches the head.
    always_comb begin
        ready_after = ~flush_request & ~flushing
                    & holds_look_ahead
                    & head_valid_after
                    & (next_valid_after | next_pending_after | decision == FETCH_NEXT);
        if (is_switch(head_after[31], head_after[27:24], mode_in_use) && !(switch_ready && switch_target == head_after[27:24])) begin
            ready_after = 1'b0;
        end
    end

    // STATE UPDATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flushing          <= 1'b0;
            read_pointer      <= '0;
            read_pointer_gray <= '0;
            head_word         <= '0;
            next_word         <= '0;
            head_valid        <= 1'b0;
            next_valid        <= 1'b0;
            head_pending      <= 1'b0;
            next_pending      <= 1'b0;
            scan_pending      <= 1'b0;
            scan_pointer      <= '0;
            mode_ahead        <= '0;
            port_kind         <= FETCH_NONE;
            flight_kind       <= FETCH_NONE;
            capture_kind      <= FETCH_NONE;
            memory_read       <= 1'b0;
            memory_address    <= '0;
            tracker_ready     <= 1'b0;
            tracker_fill      <= '0;
        end else if (flushing) begin
            flushing          <= flush_request;
            read_pointer      <= '0;
            read_pointer_gray <= '0;
            head_word         <= '0;
            next_word         <= '0;
            head_valid        <= 1'b0;
            next_valid        <= 1'b0;
            head_pending      <= 1'b0;
            next_pending      <= 1'b0;
            scan_pending      <= 1'b0;
            scan_pointer      <= '0;
            mode_ahead        <= mode_in_use;
            port_kind         <= FETCH_NONE;
            flight_kind       <= FETCH_NONE;
            capture_kind      <= FETCH_NONE;
            memory_read       <= 1'b0;
            tracker_ready     <= 1'b0;
            tracker_fill      <= '0;
        end else begin
            // Reads stop at a slot boundary. A read decided on the last cycle of
            // ready still sits in the top's read register one cycle later, where
            // read_request cannot see it, so ready must have been low for two
            // cycles before the flush starts.
            flushing          <= flush_request & ~tracker_ready & ~ready_last & ~read_request & ~read_second;
            read_pointer      <= read_pointer_after;
            read_pointer_gray <= read_pointer_after ^ (read_pointer_after >> 1);
            head_word         <= head_after;
            head_valid        <= head_valid_after;
            next_word         <= next_after;
            next_valid        <= next_valid_after;
            head_pending      <= head_pending_after | (decision == FETCH_HEAD);
            next_pending      <= next_pending_after | (decision == FETCH_NEXT);
            scan_pending      <= scan_pending_after | (decision == FETCH_SCAN);
            port_kind         <= decision;
            flight_kind       <= port_kind;
            capture_kind      <= flight_kind;
            memory_read       <= decision != FETCH_NONE;
            memory_address    <= decision_pointer;
            tracker_ready     <= ready_after;
            tracker_fill      <= fill_after;

            if (scan_advance) begin
                scan_pointer <= scan_pointer + 9'd1;
                if (capture[31] && capture[27:24] < 4'd10) begin
                    mode_ahead <= capture[27:24];
                end
            end else if (scan_behind && !scan_pending) begin
                scan_pointer <= read_pointer_after;
            end
        end
    end

    // INVARIANTS
    // A read finds a head word and no flush, and the head only advances onto
    // a word already fetched or arriving.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert ((read_request && !(head_valid && !flushing)) !== 1'b1);
            assert ((shift && !next_valid && !next_return) !== 1'b1);
        end
    end

    // TRACKER OUTPUTS
    assign tracker_head_sof  = head_word[31];
    assign tracker_head_seq  = head_word[30:28];
    assign tracker_head_mode = head_word[27:24];
    assign tracker_flush     = flushing;

endmodule
