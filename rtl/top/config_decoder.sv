// Configuration packet decoder: takes packets, checks their CRC and runs their commands.
module config_decoder #(
    parameter int TAPS = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    // AXI4-Stream in
    input  logic [31:0]      s_axis_tdata,
    input  logic [3:0]       s_axis_tkeep,
    input  logic             s_axis_tlast,
    input  logic             s_axis_tvalid,
    output logic             s_axis_tready,

    // response encoder
    output logic             token_valid,
    output logic             token_crc,
    output logic [31:0]      token_data,
    input  logic             token_accept,
    input  logic             response_idle,

    // register bank
    output logic             bank_write,
    output logic [15:0]      bank_address,
    output logic [31:0]      bank_write_data,
    output logic             bank_read,
    output logic             bank_read_second,
    output logic             bank_send_second,
    input  logic [31:0]      bank_read_data,
    output logic             status_clear,
    output logic [21:0]      status_clear_mask,
    output logic             bad_crc_event,
    output logic             malformed_event,

    // tap readback, one partition at a time
    output logic [3:0]       readback_request,
    output logic [3:0]       readback_bank,
    output logic [3:0]       readback_tap,
    input  logic [3:0]       readback_valid,
    input  logic [3:0][31:0] readback_data
);

    localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    localparam logic [7:0]  OPCODE_WRITE    = 8'h01;
    localparam logic [7:0]  OPCODE_READ     = 8'h02;
    localparam logic [7:0]  OPCODE_READBACK = 8'h03;
    localparam logic [7:0]  OPCODE_CLEAR    = 8'h04;

    localparam logic [1:0]  STATUS_DONE     = 2'd0;
    localparam logic [1:0]  STATUS_OPCODE   = 2'd1;
    localparam logic [1:0]  STATUS_FORMAT   = 2'd2;
    localparam logic [1:0]  STATUS_ADDRESS  = 2'd3;

    localparam logic [15:0] ADDRESS_STATUS  = 16'h0003;
    localparam logic [4:0]  TAP_WORDS       = 5'(TAPS);
    localparam int          BUFFER_WORDS    = (TAPS > 8) ? TAPS : 8;
    localparam int          INDEX_BITS      = $clog2(BUFFER_WORDS);
    localparam logic [2**INDEX_BITS-1:0] SELECT_FIRST = 1;

    typedef enum logic [2:0] {
        RECEIVE,
        CHECK,
        WRITE,
        REQUEST,
        COLLECT,
        RESPOND,
        DRAIN
    } state_t;

    state_t state_q;
    state_t state_next;

    // INPUT EDGE REGISTER
    // It captures the port only while tready is high, and then holds the word taken
    // in the last ready cycle until the decoder reads it. At most one word is taken
    // after the last word of a packet, since tready falls one cycle later.
    // Every clock gate here also opens during reset, so the registers behind it take
    // their reset values in a simulation that holds reset low from the first cycle.
    logic        capture_clock;
    logic [31:0] in_data_q;
    logic [3:0]  in_keep_q;
    logic        in_last_q;
    logic        in_valid_q;
    logic        word_pending_q;
    logic        consume;

    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (s_axis_tready | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            in_data_q  <= '0;
            in_keep_q  <= '0;
            in_last_q  <= 1'b0;
            in_valid_q <= 1'b0;
        end else begin
            in_data_q  <= s_axis_tdata;
            in_keep_q  <= s_axis_tkeep;
            in_last_q  <= s_axis_tlast;
            in_valid_q <= s_axis_tvalid;
        end
    end

    assign consume = (state_q == RECEIVE) & in_valid_q & word_pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready  <= 1'b0;
            word_pending_q <= 1'b0;
        end else begin
            s_axis_tready  <= (state_next == RECEIVE);
            word_pending_q <= s_axis_tready | (word_pending_q & ~consume);
        end
    end

    // WORD FORMAT
    logic [1:0] keep_last_byte;
    logic       keep_valid;

    always_comb begin
        case (in_keep_q)
            4'hF:    keep_last_byte = 2'd3;
            4'h7:    keep_last_byte = 2'd2;
            4'h3:    keep_last_byte = 2'd1;
            default: keep_last_byte = 2'd0;
        endcase
    end

    assign keep_valid = in_last_q ? (in_keep_q == 4'hF || in_keep_q == 4'h7 || in_keep_q == 4'h3 || in_keep_q == 4'h1)
                                  : (in_keep_q == 4'hF);

    // PACKET CRC
    // One update per byte count, and the word's count picks one.
    logic             crc_clock;
    logic [31:0]      crc_q;
    logic [3:0][31:0] crc_candidate;
    logic [31:0]      crc_next;

    for (genvar count = 1; count <= 4; count++) begin : g_crc
        config_crc32 #(
            .BYTES (count)
        ) u_crc (
            .crc      (crc_q),
            .data     (in_data_q[8*count-1:0]),
            .next_crc (crc_candidate[count-1])
        );
    end

    assign crc_next = crc_candidate[in_last_q ? keep_last_byte : 2'd3];

    clock_gate u_crc_gate (
        .clk       (clk),
        .enable    (consume | (state_q == CHECK) | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (crc_clock)
    );

    always_ff @(posedge crc_clock or negedge rst_n) begin
        if (!rst_n) begin
            crc_q <= CRC_INITIAL;
        end else if (state_q == CHECK) begin
            crc_q <= CRC_INITIAL;
        end else begin
            crc_q <= crc_next;
        end
    end

    // PACKET LENGTH
    logic [3:0] word_count_q;     // words taken, up to 15
    logic [1:0] last_byte_q;
    logic       framing_error_q;  // a tkeep other than the packet format allows

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count_q    <= '0;
            last_byte_q     <= '0;
            framing_error_q <= 1'b0;
        end else if (state_q == CHECK) begin
            word_count_q    <= '0;
            framing_error_q <= 1'b0;
        end else if (consume) begin
            if (word_count_q != 4'd15) begin
                word_count_q <= word_count_q + 4'd1;
            end
            if (!keep_valid) begin
                framing_error_q <= 1'b1;
            end
            if (in_last_q) begin
                last_byte_q <= keep_last_byte;
            end
        end
    end

    // HEADER WORD
    logic        header_clock;
    logic [31:0] header_q;
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [15:0] address;

    clock_gate u_header_gate (
        .clk       (clk),
        .enable    ((consume & (word_count_q == 4'd0)) | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (header_clock)
    );

    always_ff @(posedge header_clock or negedge rst_n) begin
        if (!rst_n) begin
            header_q <= '0;
        end else begin
            header_q <= in_data_q;
        end
    end

    assign opcode  = header_q[7:0];
    assign tag     = header_q[15:8];
    assign address = header_q[31:16];

    // PAYLOAD AND READBACK BUFFER
    // It holds the payload words until the CRC is checked, and the taps of a readback
    // until they are sent. Eight words cover a write, and a readback of more than
    // eight taps widens it.
    // The word is picked by word_select_q, a one-hot copy of the low bits of index_q that
    // loads with it. This keeps index_q[0] off a 32-bit mux tree, whose path into the
    // encoder's data register was the top's worst setup path.
    logic [4:0]                     index_q;
    logic [2**INDEX_BITS-1:0]       word_select_q;     // one-hot of index_q[INDEX_BITS-1:0]
    logic [2**INDEX_BITS-1:0]       word_select_step;  // the same after index_q + 1
    logic [1:0]                     readback_stream_q;
    logic                           readback_answer;
    logic [31:0]                    readback_word;
    logic [31:0]                    buffer_input;
    logic [BUFFER_WORDS-1:0][31:0]  buffer_q;
    logic [31:0]                    buffer_word;
    logic [21:0]                    payload;

    assign readback_answer = (state_q == COLLECT) & readback_valid[readback_stream_q];
    assign readback_word   = readback_data[readback_stream_q];
    assign buffer_input    = (state_q == COLLECT) ? readback_word : in_data_q;

    assign word_select_step = {word_select_q[2**INDEX_BITS-2:0], word_select_q[2**INDEX_BITS-1]};

    for (genvar word = 0; word < BUFFER_WORDS; word++) begin : g_buffer
        logic        word_clock;
        logic [31:0] word_q;

        clock_gate u_word_gate (
            .clk       (clk),
            .enable    ((consume & (word_count_q == 4'(word + 1))) | (readback_answer & word_select_q[word]) | ~rst_n),
            .test_mode (test_mode),
            .gated_clk (word_clock)
        );

        always_ff @(posedge word_clock or negedge rst_n) begin
            if (!rst_n) begin
                word_q <= '0;
            end else begin
                word_q <= buffer_input;
            end
        end

        assign buffer_q[word] = word_q;
    end

    always_comb begin
        buffer_word = '0;
        for (int word = 0; word < BUFFER_WORDS; word++) begin
            buffer_word = buffer_word | (buffer_q[word] & {32{word_select_q[word]}});
        end
    end

    assign payload = buffer_q[0][21:0];

    // PACKET CHECK
    logic        long_enough;
    logic        packet_good;
    logic [7:0]  read_count;
    logic        write_format;
    logic        read_format;
    logic        readback_format;
    logic        clear_format;
    logic [4:0]  items;
    logic [16:0] last_address;
    logic        writable;
    logic        defined;
    logic [1:0]  check_status;
    logic [4:0]  check_words;

    function automatic logic span_inside(input logic [15:0] first, input logic [16:0] last,
                                    input logic [15:0] low, input logic [15:0] high);
        return (first >= low) && (last <= {1'b0, high});
    endfunction

    assign long_enough     = (word_count_q >= 4'd3) | ((word_count_q == 4'd2) & (last_byte_q == 2'd3));
    assign packet_good     = ~framing_error_q & long_enough & (crc_q == CRC_RESIDUE);
    assign read_count      = payload[7:0];
    assign write_format    = (last_byte_q == 2'd3) & (word_count_q >= 4'd3) & (word_count_q <= 4'd10);
    assign read_format     = (word_count_q == 4'd3) & (last_byte_q == 2'd0) & (read_count >= 8'd1) & (read_count <= 8'd16);
    assign readback_format = (word_count_q == 4'd3) & (last_byte_q == 2'd1) & (payload[7:0] <= 8'd3) & (payload[15:8] <= 8'd10);
    assign clear_format    = (word_count_q == 4'd3) & (last_byte_q == 2'd2);

    assign items        = (opcode == OPCODE_WRITE) ? {1'b0, word_count_q - 4'd2} : read_count[4:0];
    assign last_address = {1'b0, address} + {12'd0, items} - 17'd1;
    assign writable     = ((address == 16'h0002) & (items == 5'd1))
                        | span_inside(address, last_address, 16'h0010, 16'h0019)
                        | span_inside(address, last_address, 16'h0020, 16'h0029);
    assign defined      = (last_address <= 17'h00006)
                        | span_inside(address, last_address, 16'h0010, 16'h0019)
                        | span_inside(address, last_address, 16'h0020, 16'h0029)
                        | span_inside(address, last_address, 16'h0030, 16'h003F);

    always_comb begin
        check_words = '0;
        case (opcode)
            OPCODE_WRITE: begin
                if (!write_format) begin
                    check_status = STATUS_FORMAT;
                end else if (!writable) begin
                    check_status = STATUS_ADDRESS;
                end else begin
                    check_status = STATUS_DONE;
                end
            end
            OPCODE_READ: begin
                if (!read_format) begin
                    check_status = STATUS_FORMAT;
                end else if (!defined) begin
                    check_status = STATUS_ADDRESS;
                end else begin
                    check_status = STATUS_DONE;
                    check_words  = read_count[4:0];
                end
            end
            OPCODE_READBACK: begin
                if (!readback_format) begin
                    check_status = STATUS_FORMAT;
                end else begin
                    check_status = STATUS_DONE;
                    check_words  = TAP_WORDS;
                end
            end
            OPCODE_CLEAR: begin
                if (!clear_format) begin
                    check_status = STATUS_FORMAT;
                end else begin
                    check_status = STATUS_DONE;
                    check_words  = 5'd1;
                end
            end
            default: begin
                check_status = STATUS_OPCODE;
            end
        endcase
    end

    // COMMAND STATE
    logic [1:0]  response_status_q;
    logic [4:0]  response_words_q;
    logic [4:0]  item_count_q;
    logic [15:0] access_address_q;
    logic [3:0]  readback_bank_q;
    logic        header_pending_q;
    logic        data_token;
    logic        crc_token;
    logic        token_taken;
    logic        bank_response;
    logic [1:0]  read_ahead_q;     // bank words read and not yet taken
    logic        send_second_q;    // the word offered is in the second read register
    logic [4:0]  read_index;
    logic        read_issue;
    logic        bank_taken;

    assign data_token  = (state_q == RESPOND) & ~header_pending_q & (index_q != response_words_q);
    assign crc_token   = (state_q == RESPOND) & ~header_pending_q & (index_q == response_words_q);
    assign token_taken = (state_q == RESPOND) & token_accept;

    // BANK READ AHEAD
    // Each word of a register read is read one or two words ahead of the encoder, into the
    // bank's two read registers in turn, so neither a read nor a status clear waits on tready,
    // which would reach the bank through the whole stem. The turn has its own register to keep
    // load off index_q[0], which selects the readback buffer's word.
    assign bank_response = (opcode != OPCODE_READBACK);
    assign read_index    = index_q + {3'd0, read_ahead_q};
    assign read_issue    = (state_q == RESPOND) & bank_response & (read_ahead_q != 2'd2)
                         & (read_index != response_words_q);
    assign bank_taken    = token_taken & data_token & bank_response;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ahead_q  <= '0;
            send_second_q <= 1'b0;
        end else begin
            case ({read_issue, bank_taken})
                2'b10:   read_ahead_q <= read_ahead_q + 2'd1;
                2'b01:   read_ahead_q <= read_ahead_q - 2'd1;
                default: read_ahead_q <= read_ahead_q;
            endcase
            if (bank_taken) begin
                send_second_q <= ~send_second_q;
            end
        end
    end

    // LAST WORD
    // The index registers test these directly rather than state_next, which also carries the
    // header checks of CHECK: through state_next the header register's path into index_q and
    // word_select_q was 7 ns of logic at the slow corner.
    logic last_write;
    logic last_tap;

    assign last_write = index_q == item_count_q - 5'd1;
    assign last_tap   = index_q == TAP_WORDS - 5'd1;

    always_comb begin
        state_next = state_q;
        case (state_q)
            RECEIVE: begin
                if (consume && in_last_q) begin
                    state_next = CHECK;
                end
            end
            CHECK: begin
                if (!packet_good) begin
                    state_next = RECEIVE;
                end else if (check_status != STATUS_DONE) begin
                    state_next = RESPOND;
                end else if (opcode == OPCODE_WRITE) begin
                    state_next = WRITE;
                end else if (opcode == OPCODE_READBACK) begin
                    state_next = REQUEST;
                end else begin
                    state_next = RESPOND;
                end
            end
            WRITE: begin
                if (last_write) begin
                    state_next = RESPOND;
                end
            end
            REQUEST: begin
                state_next = COLLECT;
            end
            COLLECT: begin
                if (readback_answer) begin
                    if (last_tap) begin
                        state_next = RESPOND;
                    end else begin
                        state_next = REQUEST;
                    end
                end
            end
            RESPOND: begin
                if (crc_token && token_accept) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (response_idle) begin
                    state_next = RECEIVE;
                end
            end
            default: begin
                state_next = RECEIVE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q           <= RECEIVE;
            response_status_q <= STATUS_DONE;
            response_words_q  <= '0;
            item_count_q      <= '0;
            access_address_q  <= '0;
            readback_stream_q <= '0;
            readback_bank_q   <= '0;
            index_q           <= '0;
            word_select_q     <= SELECT_FIRST;
            header_pending_q  <= 1'b0;
        end else begin
            state_q <= state_next;
            case (state_q)
                CHECK: begin
                    response_status_q <= check_status;
                    response_words_q  <= check_words;
                    item_count_q      <= items;
                    readback_stream_q <= payload[1:0];
                    readback_bank_q   <= payload[11:8];
                    index_q           <= '0;
                    word_select_q     <= SELECT_FIRST;
                    header_pending_q  <= 1'b1;
                    if (opcode == OPCODE_CLEAR) begin
                        access_address_q <= ADDRESS_STATUS;
                    end else begin
                        access_address_q <= address;
                    end
                end
                WRITE: begin
                    access_address_q <= access_address_q + 16'd1;
                    if (last_write) begin
                        index_q       <= '0;
                        word_select_q <= SELECT_FIRST;
                    end else begin
                        index_q       <= index_q + 5'd1;
                        word_select_q <= word_select_step;
                    end
                end
                COLLECT: begin
                    if (readback_answer && last_tap) begin
                        index_q       <= '0;
                        word_select_q <= SELECT_FIRST;
                    end else if (readback_answer) begin
                        index_q       <= index_q + 5'd1;
                        word_select_q <= word_select_step;
                    end
                end
                RESPOND: begin
                    if (read_issue) begin
                        access_address_q <= access_address_q + 16'd1;
                    end
                    if (token_taken) begin
                        header_pending_q <= 1'b0;
                        if (data_token) begin
                            index_q       <= index_q + 5'd1;
                            word_select_q <= word_select_step;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // PACKET EVENTS AND READBACK REQUEST
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_crc_event    <= 1'b0;
            malformed_event  <= 1'b0;
            readback_request <= '0;
        end else begin
            bad_crc_event   <= (state_q == CHECK) & ~packet_good;
            malformed_event <= (state_q == CHECK) & packet_good & (check_status != STATUS_DONE);
            for (int stream = 0; stream < 4; stream++) begin
                readback_request[stream] <= (state_q == REQUEST) & (readback_stream_q == 2'(stream));
            end
        end
    end

    assign readback_bank = readback_bank_q;
    assign readback_tap  = index_q[3:0];

    // REGISTER ACCESS
    assign bank_write        = (state_q == WRITE);
    assign bank_address      = access_address_q;
    assign bank_write_data   = buffer_word;
    assign bank_read         = read_issue;
    assign bank_read_second  = send_second_q ^ read_ahead_q[0];
    assign bank_send_second  = send_second_q;
    assign status_clear      = read_issue & (opcode == OPCODE_CLEAR);
    assign status_clear_mask = payload[21:0];

    // RESPONSE WORDS
    logic [31:0] header_word;

    assign header_word = {3'b000, response_words_q, 6'd0, response_status_q, tag, 1'b1, opcode[6:0]};
    assign token_valid = (state_q == RESPOND);
    assign token_crc   = crc_token;

    always_comb begin
        if (header_pending_q) begin
            token_data = header_word;
        end else if (opcode == OPCODE_READBACK) begin
            token_data = buffer_word;
        end else begin
            token_data = bank_read_data;
        end
    end

endmodule
