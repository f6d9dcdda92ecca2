// One polarization of the cross-polar interference canceller, hardened once and placed four times.
module xpic_polarization #(
    parameter int NTAPS = 8
) (
    input  logic        core_clk,
    input  logic        rx_clk,
    input  logic        core_rst_n,
    input  logic        rx_rst_n,

    input  logic [31:0] rx_tdata,
    input  logic        rx_tvalid,
    output logic        rx_ready,

    input  logic        tracker_read,
    input  logic        tracker_cancel,
    output logic        tracker_ready,
    output logic        tracker_head_sof,
    output logic [2:0]  tracker_head_seq,
    output logic [3:0]  tracker_head_mode,
    output logic [8:0]  tracker_fill,
    output logic        tracker_flush,

    output logic [31:0] fec_tdata,
    output logic        fec_tvalid,
    output logic [15:0] error_data,
    output logic        error_valid,

    output logic [11:0] partner_out_i,
    output logic [11:0] partner_out_q,
    output logic [3:0]  partner_out_mode,
    output logic [3:0]  partner_out_next_mode,
    output logic        partner_out_valid,
    input  logic [15:0] partner_in_i,
    input  logic [15:0] partner_in_q,
    input  logic [4:0]  partner_in_step,
    input  logic        partner_in_valid,

    input  logic        config_write,
    input  logic [5:0]  config_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] config_data,      // only the low four bits are defined
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        readback_request,
    input  logic [3:0]  readback_bank,
    input  logic [3:0]  readback_tap,
    output logic        readback_valid,
    output logic [31:0] readback_data,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,          // used once scan is inserted
    input  logic        test_mode,
    input  logic [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]  scan_out
);

    // Scale entries are {f, E} and step entries s, mode 0 in the low nibble.
    localparam logic [39:0] SCALE_RESET = 40'h8192A3B4CD;
    localparam logic [39:0] STEP_RESET  = 40'hEEDDCCBBAA;

    // CORE RESET
    logic core_rst_sync_n;

    reset_sync u_core_reset (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_sync_n)
    );

    // PARTITION REGISTERS
    logic        config_write_held;
    logic [5:0]  config_address_held;
    logic [3:0]  config_data_held;
    logic [39:0] scale_table;
    logic [39:0] step_table;
    logic        cancel_enable;
    logic        adapt_freeze;

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            config_write_held   <= 1'b0;
            config_address_held <= '0;
            config_data_held    <= '0;
            scale_table         <= SCALE_RESET;
            step_table          <= STEP_RESET;
            cancel_enable       <= 1'b1;
            adapt_freeze        <= 1'b0;
        end else begin
            config_write_held   <= config_write;
            config_address_held <= config_address;
            config_data_held    <= config_data[3:0];

            // Table entries are written through constant slices. Yosys turns a variable
            // part-select write into an over-wide select of the data, which Verilator misreads.
            if (config_write_held) begin
                if (config_address_held[5:4] == 2'b00 && config_address_held[3:0] < 4'd10) begin
                    for (int entry = 0; entry < 10; entry++) begin
                        if (config_address_held[3:0] == 4'(entry)) begin
                            scale_table[4*entry +: 4] <= config_data_held[3:0];
                        end
                    end
                end else if (config_address_held[5:4] == 2'b01 && config_address_held[3:0] < 4'd10) begin
                    for (int entry = 0; entry < 10; entry++) begin
                        if (config_address_held[3:0] == 4'(entry)) begin
                            step_table[4*entry +: 4] <= config_data_held[3:0];
                        end
                    end
                end else if (config_address_held == 6'h20) begin
                    cancel_enable <= config_data_held[0];
                    adapt_freeze  <= config_data_held[1];
                end
            end
        end
    end

    // INPUT BUFFER
    logic [8:0]  write_pointer_gray;
    logic [8:0]  read_pointer_gray;
    logic        memory_write;
    logic [7:0]  memory_write_address;
    logic [31:0] memory_write_data;
    logic        memory_read;
    logic [7:0]  memory_read_address;
    logic [31:0] memory_read_data;

    input_buffer_write u_buffer_write (
        .rx_clk             (rx_clk),
        .rx_rst_n           (rx_rst_n),
        .core_rst_n         (core_rst_n),
        .test_mode          (test_mode),
        .rx_tdata           (rx_tdata),
        .rx_tvalid          (rx_tvalid),
        .rx_ready           (rx_ready),
        .read_pointer_gray  (read_pointer_gray),
        .write_pointer_gray (write_pointer_gray),
        .memory_write       (memory_write),
        .memory_address     (memory_write_address),
        .memory_data        (memory_write_data)
    );

    sram_buffer_2p u_input_memory (
        .write_clk     (rx_clk),
        .write_enable  (memory_write),
        .write_address (memory_write_address),
        .write_data    (memory_write_data),
        .read_clk      (core_clk),
        .read_enable   (memory_read),
        .read_address  (memory_read_address),
        .read_data     (memory_read_data)
    );

    logic        read_request;
    logic        read_paired;
    logic [31:0] head_word;
    logic        following_sof;
    logic [3:0]  following_mode;
    logic [3:0]  mode_in_use;
    logic        switch_ready;
    logic [3:0]  switch_target;
    logic        offer_valid;
    logic [3:0]  offer_mode;
    logic        offer_accept;

    input_buffer_read u_buffer_read (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .rx_rst_n           (rx_rst_n),
        .write_pointer_gray (write_pointer_gray),
        .read_pointer_gray  (read_pointer_gray),
        .memory_read        (memory_read),
        .memory_address     (memory_read_address),
        .memory_data        (memory_read_data),
        .tracker_read       (tracker_read),
        .tracker_cancel     (tracker_cancel),
        .tracker_ready      (tracker_ready),
        .tracker_head_sof   (tracker_head_sof),
        .tracker_head_seq   (tracker_head_seq),
        .tracker_head_mode  (tracker_head_mode),
        .tracker_fill       (tracker_fill),
        .tracker_flush      (tracker_flush),
        .read_request       (read_request),
        .read_paired        (read_paired),
        .head_word          (head_word),
        .following_sof      (following_sof),
        .following_mode     (following_mode),
        .mode_in_use        (mode_in_use),
        .switch_ready       (switch_ready),
        .switch_target      (switch_target),
        .offer_valid        (offer_valid),
        .offer_mode         (offer_mode),
        .offer_accept       (offer_accept)
    );

    // MODE-SWITCH CONTROL
    logic [3:0]  symbol_mode;
    logic        symbol_switch;
    logic        swap_restores;
    logic [31:0] taps [NTAPS];
    logic [31:0] shadow [NTAPS];
    logic [63:0] snapshot_word;
    logic        snapshot_load [NTAPS];
    logic        tap_memory_enable;
    logic        tap_memory_write;
    logic [5:0]  tap_memory_address;
    logic [63:0] tap_memory_write_data;
    logic [63:0] tap_memory_read_data;

    mode_switch_control #(.NTAPS(NTAPS)) u_mode_switch (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .flushing          (tracker_flush),
        .read_request      (read_request),
        .head_sof          (head_word[31]),
        .head_mode         (head_word[27:24]),
        .offer_valid       (offer_valid),
        .offer_mode        (offer_mode),
        .offer_accept      (offer_accept),
        .mode_in_use       (mode_in_use),
        .symbol_mode       (symbol_mode),
        .symbol_switch     (symbol_switch),
        .swap_restores     (swap_restores),
        .switch_ready      (switch_ready),
        .switch_target     (switch_target),
        .taps              (taps),
        .shadow            (shadow),
        .snapshot_word     (snapshot_word),
        .snapshot_load     (snapshot_load),
        .memory_enable     (tap_memory_enable),
        .memory_write      (tap_memory_write),
        .memory_address    (tap_memory_address),
        .memory_write_data (tap_memory_write_data),
        .memory_read_data  (tap_memory_read_data),
        .readback_request  (readback_request),
        .readback_bank     (readback_bank),
        .readback_tap      (readback_tap),
        .readback_valid    (readback_valid),
        .readback_data     (readback_data)
    );

    sram_taps_1p u_tap_memory (
        .clk        (core_clk),
        .enable     (tap_memory_enable),
        .write      (tap_memory_write),
        .address    (tap_memory_address),
        .write_data (tap_memory_write_data),
        .read_data  (tap_memory_read_data)
    );

    // TAPS
    logic [31:0] tap_update_value [NTAPS];
    logic        tap_update_write [NTAPS];
    logic        tap_swap [NTAPS];
    logic        tap_restores;

    tap_banks #(.NTAPS(NTAPS)) u_taps (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .test_mode     (test_mode),
        .update_value  (tap_update_value),
        .update_write  (tap_update_write),
        .swap          (tap_swap),
        .swap_restores (tap_restores),
        .snapshot_word (snapshot_word),
        .snapshot_load (snapshot_load),
        .taps          (taps),
        .shadow        (shadow)
    );

    // CANCELLER
    canceller #(.NTAPS(NTAPS)) u_canceller (
        .clk                   (core_clk),
        .rst_n                 (core_rst_sync_n),
        .test_mode             (test_mode),
        .read_request          (read_request),
        .read_paired           (read_paired),
        .head_word             (head_word),
        .following_sof         (following_sof),
        .following_mode        (following_mode),
        .symbol_mode           (symbol_mode),
        .symbol_switch         (symbol_switch),
        .mode_in_use           (mode_in_use),
        .swap_restores         (swap_restores),
        .scale_table           (scale_table),
        .step_table            (step_table),
        .cancel_enable         (cancel_enable),
        .adapt_freeze          (adapt_freeze),
        .partner_in_i          (partner_in_i),
        .partner_in_q          (partner_in_q),
        .partner_in_step       (partner_in_step),
        .partner_in_valid      (partner_in_valid),
        .partner_out_i         (partner_out_i),
        .partner_out_q         (partner_out_q),
        .partner_out_mode      (partner_out_mode),
        .partner_out_next_mode (partner_out_next_mode),
        .partner_out_valid     (partner_out_valid),
        .fec_tdata             (fec_tdata),
        .fec_tvalid            (fec_tvalid),
        .error_data            (error_data),
        .error_valid           (error_valid),
        .taps                  (taps),
        .tap_update_value      (tap_update_value),
        .tap_update_write      (tap_update_write),
        .tap_swap              (tap_swap),
        .tap_restores          (tap_restores)
    );

    // SCAN
    // Chains are stitched by scan insertion. Until then the outputs are tied low.
    assign scan_out = 2'b00;

endmodule
