// Pair controller of one carrier: decides in every slot which of its two streams are read.
module pair_control (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           slot_decide,

    // partition status, taken in the decide cycle
    input  logic [1:0]     ready,
    input  logic [1:0]     flush,
    input  logic [1:0]     head_sof,
    input  logic [1:0][2:0] head_seq,
    input  logic [1:0][8:0] fill,

    // reads, one cycle in the first cycle of a slot
    output logic [1:0]     read,
    output logic [1:0]     cancel,
    output logic           pair_break,
    output logic           disagree_event,
    output logic           absent_event,

    output logic           paired,
    output logic [1:0]     readable
);

    localparam logic [3:0] LAST_WAIT = 4'd15;  // the sixteenth waiting slot declares the partner absent

    logic [3:0]      skip_count_q;  // slots in a row skipped by the pair, one stream readable
    logic [1:0]      absent_q;      // partner of stream s declared absent
    logic [1:0][3:0] wait_count_q;  // slots stream s held at a frame start with its partner unreadable
    logic [1:0]      position_valid_q;
    logic [1:0][2:0] position_seq_q;  // seq of the last frame start read from stream s
    logic [1:0]      started_q;       // stream s read since its position was lost
    logic [1:0][8:0] stale_q;         // words stream s kept when it was declared absent
    logic [8:0]      lag_fill_q;      // smaller fill at the last measuring read
    logic [1:0][8:0] fill_last_q;     // fills at the previous decision
    logic [4:0]      wait_total_q;    // waits for an unreadable partner since that read

    // FLUSH HELD TO THE DECISION
    // A flush can rise and fall between two decision cycles, so it is held until the next one.
    logic [1:0] flush_held_q;
    logic [1:0] flushing;

    assign flushing = flush | flush_held_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_held_q <= '0;
        end else if (slot_decide) begin
            flush_held_q <= '0;
        end else begin
            flush_held_q <= flush_held_q | flush;
        end
    end

    // STALE WORDS
    // The words a stream keeps when it is declared absent are older than anything its
    // partner reads afterwards, so a frame start among them would alias after four
    // frames. They are read on as if inside a frame, and never hold, pair or set a position.
    logic [1:0] head_start;
    logic [1:0] in_sequence;

    // A frame start whose seq does not follow the stream's position cannot be placed
    // against the partner either, so it too is read as inside a frame, and drops the position.
    assign in_sequence[0] = ~position_valid_q[0] | (head_seq[0] == position_seq_q[0] + 3'd1);
    assign in_sequence[1] = ~position_valid_q[1] | (head_seq[1] == position_seq_q[1] + 3'd1);
    assign head_start     = head_sof & in_sequence & {stale_q[1] == '0, stale_q[0] == '0};

    // STATUS OF THE PAIR
    logic [1:0] partner_readable;
    logic [2:0] seq_difference;
    logic       heads_agree;
    logic       both_at_frame_start;
    logic       one_readable;

    assign readable            = ready & ~flushing;
    assign partner_readable    = {readable[0], readable[1]};
    assign seq_difference      = head_seq[0] - head_seq[1];
    assign heads_agree         = (head_sof[0] == head_sof[1]) & (~head_sof[0] | (seq_difference == 3'd0));
    assign both_at_frame_start = (&readable) & (&head_start);
    assign one_readable        = readable[0] ^ readable[1];

    // PARTNER BEHIND
    // A stream at a frame start holds only while its partner is known to be behind: at an
    // earlier frame start, inside a frame 1 to 4 frames earlier, or not yet started and not
    // declared absent. A partner that is ahead, or that is being read before its first frame
    // start, lets the stream read on, so the lagging stream never builds a backlog that the
    // skew would have to fit beside.
    logic [1:0]      partner_behind;
    logic [1:0][2:0] position_difference;

    assign position_difference[0] = head_seq[0] - position_seq_q[1];
    assign position_difference[1] = head_seq[1] - position_seq_q[0];

    always_comb begin
        for (int stream = 0; stream < 2; stream++) begin
            if (both_at_frame_start) begin
                partner_behind[stream] = (stream == 0) ? (seq_difference >= 3'd1 && seq_difference <= 3'd3)
                                                       : (seq_difference >= 3'd5);
            end else begin
                partner_behind[stream] = position_valid_q[1 - stream]
                                       ? (position_difference[stream] >= 3'd1 && position_difference[stream] <= 3'd4)
                                       : (~started_q[1 - stream] & ~absent_q[stream]);
            end
        end
    end

    // BACKLOG
    // Reads at the source rate never drain a word gained while waiting for an unreadable
    // partner, so the waits since the last measuring read count against the lagging stream's
    // fill there. Once the two reach 15 words above the readable fill of 17, a wait ends
    // in the slot it starts, and further dropouts add nothing. A paired read measures, and so
    // does an unpaired read of a stream whose partner holds for it at a frame start: that
    // stream's fill is the lagging fill, and a source slower than the slot rate leaves it
    // unreadable in some slots of the hold without adding a word that never drains. A read
    // measures only while neither fill falls: a stream whose source has stopped pairs off its
    // last words against words its partner keeps, and its falling fill would hide the backlog.
    logic budget_spent;
    logic fills_held;
    logic measure;

    assign fills_held   = (fill[0] >= fill_last_q[0]) & (fill[1] >= fill_last_q[1]);

    assign budget_spent = ({1'b0, lag_fill_q} + {5'd0, wait_total_q}) >= 10'd32;

    // PARTNER TIMEOUT
    // A pair counts the slots it skips with one stream readable, and a slot with
    // neither readable leaves the count alone. A stream out of a pair counts only
    // the slots it holds at a frame start while its partner is unreadable. The slot
    // that ends a wait reads the waiting stream.
    logic       skip_timeout;
    logic       skip_wait;
    logic [1:0] hold;
    logic [1:0] wait_more;
    logic [1:0] wait_timeout;
    logic [1:0] hold_now;
    logic [1:0] hold_wait;

    assign skip_timeout = paired & ~(|flushing) & one_readable & ((skip_count_q == LAST_WAIT) | budget_spent);
    assign skip_wait    = paired & ~(|flushing) & one_readable & ~skip_timeout;
    assign hold         = {2{~paired}} & readable & head_start & partner_behind;
    assign wait_more    = hold & ~partner_readable;
    assign wait_timeout[0] = wait_more[0] & ((wait_count_q[0] == LAST_WAIT) | (position_valid_q[1] & budget_spent));
    assign wait_timeout[1] = wait_more[1] & ((wait_count_q[1] == LAST_WAIT) | (position_valid_q[0] & budget_spent));
    assign hold_now     = hold & ~wait_timeout;
    assign hold_wait    = wait_more & ~wait_timeout & {position_valid_q[0], position_valid_q[1]};

    // READ DECISION
    logic [1:0] read_next;
    logic [1:0] cancel_next;
    logic       paired_next;
    logic       disagree;

    always_comb begin
        read_next   = 2'b00;
        cancel_next = 2'b00;
        paired_next = paired;
        disagree    = 1'b0;

        if (paired) begin
            if (|flushing) begin
                paired_next = 1'b0;
            end else if (&readable) begin
                read_next = 2'b11;
                if (heads_agree) begin
                    cancel_next = 2'b11;
                end else begin
                    disagree    = 1'b1;
                    paired_next = 1'b0;
                end
            end else if (skip_timeout) begin
                read_next   = readable;
                paired_next = 1'b0;
            end
        end else if (both_at_frame_start && seq_difference == 3'd0) begin
            read_next   = 2'b11;
            cancel_next = 2'b11;
            paired_next = 1'b1;
        end else begin
            read_next = readable & ~hold_now;
        end

        // A break reaches a partition it does not read as a cancel alone, so that each
        // clears its delay line on the next formation.
        if (paired && !paired_next) begin
            cancel_next = ~read_next;
        end
    end

    // MEASURING READ
    // A paired read, or an unpaired read of a stream whose partner holds for it.
    assign measure = fills_held & ((read_next == 2'b11 && cancel_next == 2'b11)
                                   | (~paired & read_next[0] & hold_now[1])
                                   | (~paired & read_next[1] & hold_now[0]));

    // TIMEOUT COUNTERS AND POSITIONS
    logic [1:0] absent_next;

    always_comb begin
        absent_next = absent_q;
        if (paired) begin
            if (skip_timeout) begin
                absent_next = readable;
            end
        end else begin
            for (int stream = 0; stream < 2; stream++) begin
                if (partner_readable[stream]) begin
                    absent_next[stream] = 1'b0;
                end else if (wait_timeout[stream]) begin
                    absent_next[stream] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_count_q     <= '0;
            absent_q         <= '0;
            wait_count_q     <= '0;
            position_valid_q <= '0;
            position_seq_q   <= '0;
            started_q        <= '0;
            stale_q          <= '0;
            lag_fill_q       <= 9'd17;
            wait_total_q     <= '0;
            fill_last_q      <= '0;
        end else if (slot_decide) begin
            absent_q    <= absent_next;
            fill_last_q <= fill;

            if (|flushing) begin
                lag_fill_q   <= 9'd17;
                wait_total_q <= '0;
            end else if (measure) begin
                lag_fill_q   <= (fill[0] < fill[1]) ? fill[0] : fill[1];
                wait_total_q <= '0;
            end else if ((skip_wait || (|hold_wait)) && wait_total_q != 5'd31) begin
                wait_total_q <= wait_total_q + 5'd1;
            end

            if (paired) begin
                if ((&readable) || skip_timeout) begin
                    skip_count_q <= '0;
                end else if (one_readable && !(|flushing)) begin
                    skip_count_q <= skip_count_q + 4'd1;
                end
                if (skip_timeout) begin
                    wait_count_q <= '0;
                end
            end else begin
                if (paired_next) begin
                    skip_count_q <= '0;
                end
                for (int stream = 0; stream < 2; stream++) begin
                    if (partner_readable[stream]) begin
                        wait_count_q[stream] <= '0;
                    end else if (wait_more[stream] && !wait_timeout[stream]) begin
                        wait_count_q[stream] <= wait_count_q[stream] + 4'd1;
                    end
                end
            end

            // A stream's position is lost with a flush and when it is declared absent.
            for (int stream = 0; stream < 2; stream++) begin
                if (flushing[stream]) begin
                    stale_q[stream] <= '0;
                end else if (absent_next[1 - stream] && !absent_q[1 - stream]) begin
                    stale_q[stream] <= fill[stream];
                end else if (read_next[stream] && stale_q[stream] != '0) begin
                    stale_q[stream] <= stale_q[stream] - 9'd1;
                end

                if (flushing[stream] || (absent_next[1 - stream] && !absent_q[1 - stream])) begin
                    position_valid_q[stream] <= 1'b0;
                    started_q[stream]        <= 1'b0;
                end else if (read_next[stream]) begin
                    started_q[stream] <= 1'b1;
                    if (head_start[stream]) begin
                        position_valid_q[stream] <= 1'b1;
                        position_seq_q[stream]   <= head_seq[stream];
                    end else if (head_sof[stream]) begin
                        position_valid_q[stream] <= 1'b0;
                    end
                end
            end
        end
    end

    // READ REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read           <= '0;
            cancel         <= '0;
            paired         <= 1'b0;
            pair_break     <= 1'b0;
            disagree_event <= 1'b0;
            absent_event   <= 1'b0;
        end else if (slot_decide) begin
            read           <= read_next;
            cancel         <= cancel_next;
            paired         <= paired_next;
            pair_break     <= paired & ~paired_next;
            disagree_event <= disagree;
            absent_event   <= skip_timeout | (|wait_timeout);
        end else begin
            read           <= '0;
            cancel         <= '0;
            pair_break     <= 1'b0;
            disagree_event <= 1'b0;
            absent_event   <= 1'b0;
        end
    end

endmodule
