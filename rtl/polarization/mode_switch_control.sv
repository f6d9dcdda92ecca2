// Mode in use, tap snapshots in the tap memory, and the readback of taps and snapshots.
module mode_switch_control #(
    parameter int NTAPS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flushing,
    input  logic        read_request,
    input  logic        head_sof,
    input  logic [3:0]  head_mode,
    input  logic        offer_valid,
    input  logic [3:0]  offer_mode,
    output logic        offer_accept,
    output logic [3:0]  mode_in_use,
    output logic [3:0]  symbol_mode,
    output logic        symbol_switch,
    output logic        swap_restores,
    output logic        switch_ready,
    output logic [3:0]  switch_target,
    input  logic [31:0] taps [NTAPS],
    input  logic [31:0] shadow [NTAPS],
    output logic [63:0] snapshot_word,
    output logic        snapshot_load [NTAPS],
    output logic        memory_enable,
    output logic        memory_write,
    output logic [5:0]  memory_address,
    output logic [63:0] memory_write_data,
    input  logic [63:0] memory_read_data,
    input  logic        readback_request,
    input  logic [3:0]  readback_bank,
    input  logic [3:0]  readback_tap,
    output logic        readback_valid,
    output logic [31:0] readback_data
);

    localparam int WORDS       = (NTAPS + 1) / 2;
    localparam int SWAP_CYCLES = 4;

    typedef enum logic [2:0] {
        IDLE      = 3'd0,
        PREFETCH  = 3'd1,
        READY     = 3'd2,
        SWAP      = 3'd3,
        WRITEBACK = 3'd4
    } switch_state_t;

    typedef enum logic [1:0] {
        ACCESS_NONE     = 2'd0,
        ACCESS_PREFETCH = 2'd1,
        ACCESS_READBACK = 2'd2,
        ACCESS_WRITE    = 2'd3
    } access_kind_t;

    // MODE IN USE
    logic head_valid_mode;

    assign head_valid_mode = head_sof && head_mode < 4'd10;
    assign symbol_mode     = head_valid_mode ? head_mode : mode_in_use;
    assign symbol_switch   = read_request && head_valid_mode && head_mode != mode_in_use;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_in_use <= '0;
        end else if (read_request) begin
            mode_in_use <= symbol_mode;
        end
    end

    // SWITCH SEQUENCE
    // The new mode's snapshot is read into the shadow bank ahead of the
    // switch. The canceller exchanges the banks tap by tap in the first four
    // cycles of the switch symbol's slot, and the old taps then go back to
    // the tap memory before the old mode's valid bit is set.
    switch_state_t state;
    logic [3:0]    target_mode;
    logic [3:0]    old_mode;
    logic          restores;
    logic [2:0]    word_count;
    logic [1:0]    swap_count;
    logic [9:0]    snapshot_valid;

    access_kind_t  port_kind;
    access_kind_t  flight_kind;
    access_kind_t  capture_kind;
    logic [2:0]    port_word;
    logic [2:0]    flight_word;
    logic [2:0]    capture_word;
    logic [63:0]   capture;

    logic          prefetch_in_flight;
    logic          prefetch_access;
    logic          write_access;
    logic          readback_access;
    logic          readback_pending;
    logic [5:0]    readback_address;
    logic          readback_upper;

    assign prefetch_in_flight = (port_kind == ACCESS_PREFETCH) || (flight_kind == ACCESS_PREFETCH)
                             || (capture_kind == ACCESS_PREFETCH);
    assign offer_accept  = (state == IDLE) && !flushing && !prefetch_in_flight;
    assign switch_ready  = state == READY;
    assign switch_target = target_mode;
    assign swap_restores = restores;

    assign prefetch_access = (state == PREFETCH) && !flushing && word_count < 3'(WORDS);
    assign write_access    = (state == WRITEBACK) && word_count < 3'(WORDS);
    assign readback_access = readback_pending && !prefetch_access && !write_access;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            target_mode    <= '0;
            old_mode       <= '0;
            restores       <= 1'b0;
            word_count     <= '0;
            swap_count     <= '0;
            snapshot_valid <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (offer_valid && offer_accept) begin
                        target_mode <= offer_mode;
                        word_count  <= '0;
                        restores    <= snapshot_valid[offer_mode];
                        if (snapshot_valid[offer_mode]) begin
                            state <= PREFETCH;
                        end else begin
                            state <= READY;
                        end
                    end
                end
                PREFETCH: begin
                    if (flushing) begin
                        state <= IDLE;
                    end else begin
                        if (prefetch_access) begin
                            word_count <= word_count + 3'd1;
                        end
                        if (capture_kind == ACCESS_PREFETCH && capture_word == 3'(WORDS - 1)) begin
                            state <= READY;
                        end
                    end
                end
                READY: begin
                    if (symbol_switch) begin
                        old_mode   <= mode_in_use;
                        swap_count <= '0;
                        state      <= SWAP;
                    end else if (flushing) begin
                        state <= IDLE;
                    end
                end
                SWAP: begin
                    swap_count <= swap_count + 2'd1;
                    if (swap_count == 2'(SWAP_CYCLES - 1)) begin
                        word_count <= '0;
                        state      <= WRITEBACK;
                    end
                end
                WRITEBACK: begin
                    word_count <= word_count + 3'd1;
                    if (word_count == 3'(WORDS - 1)) begin
                        for (int mode = 0; mode < 10; mode++) begin
                            if (old_mode == 4'(mode)) begin
                                snapshot_valid[mode] <= 1'b1;
                            end
                        end
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // TAP MEMORY PORT
    // Accesses are decided a cycle ahead so that every memory input comes
    // from a register, and read data is captured with no logic in front.
    logic [63:0] write_back_word;

    always_comb begin
        write_back_word = '0;
        for (int tap = 0; tap < NTAPS; tap++) begin
            if (tap / 2 == int'(word_count)) begin
                write_back_word[32*(tap%2) +: 32] = shadow[tap];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable     <= 1'b0;
            memory_write      <= 1'b0;
            memory_address    <= '0;
            memory_write_data <= '0;
            port_kind         <= ACCESS_NONE;
            port_word         <= '0;
            flight_kind       <= ACCESS_NONE;
            flight_word       <= '0;
            capture_kind      <= ACCESS_NONE;
            capture_word      <= '0;
            capture           <= '0;
        end else begin
            memory_enable <= prefetch_access | write_access | readback_access;
            memory_write  <= write_access;
            if (prefetch_access) begin
                memory_address <= 6'(target_mode * WORDS) + 6'(word_count);
                port_kind      <= ACCESS_PREFETCH;
            end else if (write_access) begin
                memory_address    <= 6'(old_mode * WORDS) + 6'(word_count);
                memory_write_data <= write_back_word;
                port_kind         <= ACCESS_WRITE;
            end else if (readback_access) begin
                memory_address <= readback_address;
                port_kind      <= ACCESS_READBACK;
            end else begin
                port_kind <= ACCESS_NONE;
            end
            port_word    <= word_count;
            flight_kind  <= port_kind;
            flight_word  <= port_word;
            capture_kind <= flight_kind;
            capture_word <= flight_word;
            capture      <= memory_read_data;
        end
    end

    assign snapshot_word = capture;

    for (genvar tap = 0; tap < NTAPS; tap++) begin : load
        assign snapshot_load[tap] = state == PREFETCH && capture_kind == ACCESS_PREFETCH
                                 && capture_word == 3'(tap / 2);
    end

    // READBACK
    // Active taps and the state word are answered from registers. A snapshot
    // read waits for a cycle that the switch sequence leaves free, and a
    // snapshot that was never written reads as zero.
    logic        request;
    logic [3:0]  bank;
    logic [3:0]  tap_index;
    logic [31:0] active_tap;

    always_comb begin
        active_tap = '0;
        for (int tap = 0; tap < NTAPS; tap++) begin
            if (tap_index == 4'(tap)) begin
                active_tap = taps[tap];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request          <= 1'b0;
            bank             <= '0;
            tap_index        <= '0;
            readback_pending <= 1'b0;
            readback_address <= '0;
            readback_upper   <= 1'b0;
            readback_valid   <= 1'b0;
            readback_data    <= '0;
        end else begin
            request        <= readback_request;
            bank           <= readback_bank;
            tap_index      <= readback_tap;
            readback_valid <= 1'b0;

            if (request) begin
                if (bank == 4'd0) begin
                    readback_valid <= 1'b1;
                    readback_data  <= active_tap;
                end else if (bank == 4'd15) begin
                    readback_valid <= 1'b1;
                    readback_data  <= {12'd0, mode_in_use, 6'd0, snapshot_valid};
                end else if (bank <= 4'd10 && snapshot_valid[bank-4'd1] && tap_index < 4'(NTAPS)) begin
                    readback_pending <= 1'b1;
                    readback_address <= 6'((int'(bank) - 1) * WORDS) + 6'(tap_index[3:1]);
                    readback_upper   <= tap_index[0];
                end else begin
                    readback_valid <= 1'b1;
                    readback_data  <= '0;
                end
            end

            if (readback_access) begin
                readback_pending <= 1'b0;
            end

            if (capture_kind == ACCESS_READBACK) begin
                readback_valid <= 1'b1;
                readback_data  <= readback_upper ? capture[63:32] : capture[31:0];
            end
        end
    end

    // INVARIANTS
    // A switch symbol is read only once its snapshot is in place, and a
    // readback request never overtakes an outstanding one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert ((symbol_switch && !(state == READY && target_mode == head_mode)) !== 1'b1);
            assert ((request && readback_pending) !== 1'b1);
        end
    end

endmodule
