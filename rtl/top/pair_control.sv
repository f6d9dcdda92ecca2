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

    // STATUS OF THE PAIR
    logic [1:0] partner_readable;
    logic [1:0] partner_present;
    logic [2:0] seq_difference;
    logic       heads_agree;
    logic       both_at_frame_start;
    logic       one_readable;

    assign readable            = ready & ~flush;
    assign partner_readable    = {readable[0], readable[1]};
    assign partner_present     = ~absent_q | partner_readable;
    assign seq_difference      = head_seq[0] - head_seq[1];
    assign heads_agree         = (head_sof[0] == head_sof[1]) & (~head_sof[0] | (seq_difference == 3'd0));
    assign both_at_frame_start = (&readable) & (&head_sof);
    assign one_readable        = readable[0] ^ readable[1];

    // PARTNER TIMEOUT
    // A pair counts the slots it skips with one stream readable, and a slot with
    // neither readable leaves the count alone. A stream out of a pair counts only
    // the slots it holds at a frame start while its partner is unreadable.
    logic       skip_timeout;
    logic [1:0] hold;
    logic [1:0] wait_more;
    logic [1:0] wait_timeout;

    assign skip_timeout = paired & ~(|flush) & one_readable & (skip_count_q == LAST_WAIT);
    assign hold         = {2{~paired & ~both_at_frame_start}} & readable & head_sof & partner_present;
    assign wait_more    = hold & ~partner_readable;
    assign wait_timeout = wait_more & {wait_count_q[1] == LAST_WAIT, wait_count_q[0] == LAST_WAIT};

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
            if (|flush) begin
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
                paired_next = 1'b0;
            end
        end else if (both_at_frame_start) begin
            // The stream whose seq is behind by 1 to 3 reads on to its next frame start.
            case (seq_difference)
                3'd0: begin
                    read_next   = 2'b11;
                    cancel_next = 2'b11;
                    paired_next = 1'b1;
                end
                3'd1, 3'd2, 3'd3: begin
                    read_next = 2'b10;
                end
                3'd5, 3'd6, 3'd7: begin
                    read_next = 2'b01;
                end
                default: begin
                    read_next = 2'b11;
                end
            endcase
        end else begin
            read_next = readable & ~hold;
        end
    end

    // TIMEOUT COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_count_q <= '0;
            absent_q     <= '0;
            wait_count_q <= '0;
        end else if (slot_decide) begin
            if (paired) begin
                if ((&readable) || skip_timeout) begin
                    skip_count_q <= '0;
                end else if (one_readable && !(|flush)) begin
                    skip_count_q <= skip_count_q + 4'd1;
                end
                if (skip_timeout) begin
                    absent_q     <= readable;
                    wait_count_q <= '0;
                end
            end else begin
                if (paired_next) begin
                    skip_count_q <= '0;
                end
                for (int stream = 0; stream < 2; stream++) begin
                    if (partner_readable[stream]) begin
                        absent_q[stream]     <= 1'b0;
                        wait_count_q[stream] <= '0;
                    end else if (wait_timeout[stream]) begin
                        absent_q[stream] <= 1'b1;
                    end else if (wait_more[stream]) begin
                        wait_count_q[stream] <= wait_count_q[stream] + 4'd1;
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
