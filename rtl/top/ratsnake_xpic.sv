// Ratsnake-XPIC top level: four polarization partitions with their trackers, exchanges and configuration port.
module ratsnake_xpic #(
    parameter int TAPS = 8   // must equal the NTAPS the partitions are built with
) (
    input  logic        core_clk,
    input  logic        rx_clk,
    input  logic        core_rst_n,
    input  logic        rx_rst_n,

    // demodulator stream 0
    input  logic [31:0] s_axis_rx0_tdata,
    input  logic        s_axis_rx0_tvalid,
    output logic        s_axis_rx0_tready,

    // demodulator stream 1
    input  logic [31:0] s_axis_rx1_tdata,
    input  logic        s_axis_rx1_tvalid,
    output logic        s_axis_rx1_tready,

    // demodulator stream 2
    input  logic [31:0] s_axis_rx2_tdata,
    input  logic        s_axis_rx2_tvalid,
    output logic        s_axis_rx2_tready,

    // demodulator stream 3
    input  logic [31:0] s_axis_rx3_tdata,
    input  logic        s_axis_rx3_tvalid,
    output logic        s_axis_rx3_tready,

    // FEC output and error return 0
    output logic [31:0] m_axis_fec0_tdata,
    output logic        m_axis_fec0_tvalid,
    output logic [15:0] error_return0_data,
    output logic        error_return0_valid,

    // FEC output and error return 1
    output logic [31:0] m_axis_fec1_tdata,
    output logic        m_axis_fec1_tvalid,
    output logic [15:0] error_return1_data,
    output logic        error_return1_valid,

    // FEC output and error return 2
    output logic [31:0] m_axis_fec2_tdata,
    output logic        m_axis_fec2_tvalid,
    output logic [15:0] error_return2_data,
    output logic        error_return2_valid,

    // FEC output and error return 3
    output logic [31:0] m_axis_fec3_tdata,
    output logic        m_axis_fec3_tvalid,
    output logic [15:0] error_return3_data,
    output logic        error_return3_valid,

    // configuration in
    input  logic [31:0] s_axis_cfg_tdata,
    input  logic [3:0]  s_axis_cfg_tkeep,
    input  logic        s_axis_cfg_tlast,
    input  logic        s_axis_cfg_tvalid,
    output logic        s_axis_cfg_tready,

    // configuration out
    output logic [31:0] m_axis_cfg_tdata,
    output logic [3:0]  m_axis_cfg_tkeep,
    output logic        m_axis_cfg_tlast,
    output logic        m_axis_cfg_tvalid,
    input  logic        m_axis_cfg_tready,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    // Bits 9:8 feed the top's own chains, which scan insertion adds.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]  scan_out
);

    // RESETS
    // The rx_clk input registers and lost counters keep counting through an rx_clk
    // reset alone, so they take the core reset through their own synchronizer.
    logic core_reset_n;
    logic rx_reset_n;
    logic rx_count_reset_n;
    logic both_resets_n;

    assign both_resets_n = core_rst_n & rx_rst_n;

    reset_sync u_core_reset (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_reset_n)
    );

    reset_sync u_rx_reset (
        .clk         (rx_clk),
        .async_rst_n (both_resets_n),
        .test_mode   (test_mode),
        .sync_rst_n  (rx_reset_n)
    );

    reset_sync u_rx_count_reset (
        .clk         (rx_clk),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (rx_count_reset_n)
    );

    // ASSERTION ENABLE
    // The assertions stop with this register, which clears with the core reset. A
    // reset net read in an assertion would be taken as a synchronous reset by lint.
    logic checks_enabled;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            checks_enabled <= 1'b0;
        end else begin
            checks_enabled <= 1'b1;
        end
    end

    // STREAM SIGNALS
    logic [3:0][31:0] rx_port_data;
    logic [3:0]       rx_port_valid;
    logic [3:0]       rx_port_ready;
    logic [3:0][31:0] rx_word_data;
    logic [3:0]       rx_word_valid;
    logic [3:0]       rx_buffer_ready;

    logic [3:0]       tracker_read;
    logic [3:0]       tracker_cancel;
    logic [3:0]       tracker_ready;
    logic [3:0]       tracker_head_sof;
    logic [3:0][2:0]  tracker_head_seq;
    logic [3:0][3:0]  tracker_head_mode;
    logic [3:0][8:0]  tracker_fill;
    logic [3:0]       tracker_flush;

    logic [3:0][31:0] fec_data;
    logic [3:0]       fec_valid;
    logic [3:0][15:0] error_data;
    logic [3:0]       error_valid;
    logic [3:0][31:0] fec_port_data;
    logic [3:0]       fec_port_valid;
    logic [3:0][15:0] error_port_data;
    logic [3:0]       error_port_valid;

    logic [3:0][11:0] partner_out_i;
    logic [3:0][11:0] partner_out_q;
    logic [3:0][3:0]  partner_out_mode;
    logic [3:0][3:0]  partner_out_next_mode;
    logic [3:0]       partner_out_valid;
    logic [3:0][15:0] partner_in_i;
    logic [3:0][15:0] partner_in_q;
    logic [3:0][4:0]  partner_in_step;
    logic [3:0]       partner_in_valid;

    logic             config_write;
    logic [5:0]       config_address;
    logic [3:0][15:0] config_data;
    logic [3:0]       readback_request;
    logic [3:0]       readback_bank;
    logic [3:0]       readback_tap;
    logic [3:0]       readback_valid;
    logic [3:0][31:0] readback_data;

    // STREAM PORTS
    assign rx_port_data[0]      = s_axis_rx0_tdata;
    assign rx_port_valid[0]     = s_axis_rx0_tvalid;
    assign s_axis_rx0_tready    = rx_port_ready[0];
    assign m_axis_fec0_tdata    = fec_port_data[0];
    assign m_axis_fec0_tvalid   = fec_port_valid[0];
    assign error_return0_data   = error_port_data[0];
    assign error_return0_valid  = error_port_valid[0];

    assign rx_port_data[1]      = s_axis_rx1_tdata;
    assign rx_port_valid[1]     = s_axis_rx1_tvalid;
    assign s_axis_rx1_tready    = rx_port_ready[1];
    assign m_axis_fec1_tdata    = fec_port_data[1];
    assign m_axis_fec1_tvalid   = fec_port_valid[1];
    assign error_return1_data   = error_port_data[1];
    assign error_return1_valid  = error_port_valid[1];

    assign rx_port_data[2]      = s_axis_rx2_tdata;
    assign rx_port_valid[2]     = s_axis_rx2_tvalid;
    assign s_axis_rx2_tready    = rx_port_ready[2];
    assign m_axis_fec2_tdata    = fec_port_data[2];
    assign m_axis_fec2_tvalid   = fec_port_valid[2];
    assign error_return2_data   = error_port_data[2];
    assign error_return2_valid  = error_port_valid[2];

    assign rx_port_data[3]      = s_axis_rx3_tdata;
    assign rx_port_valid[3]     = s_axis_rx3_tvalid;
    assign s_axis_rx3_tready    = rx_port_ready[3];
    assign m_axis_fec3_tdata    = fec_port_data[3];
    assign m_axis_fec3_tvalid   = fec_port_valid[3];
    assign error_return3_data   = error_port_data[3];
    assign error_return3_valid  = error_port_valid[3];

    // SLOT COUNTER
    logic slot_decide;

    slot_counter u_slot_counter (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .slot_decide (slot_decide)
    );

    // PAIR CONTROL AND EXCHANGE PER CARRIER
    logic [9:0][3:0] scale_table;
    logic [1:0]      carrier_paired;
    logic [3:0]      stream_readable;
    logic [3:0]      pair_break;
    logic [1:0]      disagree_event;
    logic [1:0]      absent_event;

    for (genvar carrier = 0; carrier < 2; carrier++) begin : g_carrier
        localparam int FIRST = 2 * carrier;

        logic carrier_break;

        pair_control u_pair_control (
            .clk            (core_clk),
            .rst_n          (core_reset_n),
            .slot_decide    (slot_decide),
            .ready          (tracker_ready[FIRST +: 2]),
            .flush          (tracker_flush[FIRST +: 2]),
            .head_sof       (tracker_head_sof[FIRST +: 2]),
            .head_seq       (tracker_head_seq[FIRST +: 2]),
            .fill           (tracker_fill[FIRST +: 2]),
            .read           (tracker_read[FIRST +: 2]),
            .cancel         (tracker_cancel[FIRST +: 2]),
            .pair_break     (carrier_break),
            .disagree_event (disagree_event[carrier]),
            .absent_event   (absent_event[carrier]),
            .paired         (carrier_paired[carrier]),
            .readable       (stream_readable[FIRST +: 2])
        );

        assign pair_break[FIRST +: 2] = {2{carrier_break}};

        partner_exchange #(
            .TAPS (TAPS)
        ) u_exchange (
            .clk           (core_clk),
            .rst_n         (core_reset_n),
            .test_mode     (test_mode),
            .scale_table   (scale_table),
            .out_i         (partner_out_i[FIRST +: 2]),
            .out_q         (partner_out_q[FIRST +: 2]),
            .out_mode      (partner_out_mode[FIRST +: 2]),
            .out_next_mode (partner_out_next_mode[FIRST +: 2]),
            .out_valid     (partner_out_valid[FIRST +: 2]),
            .paired        (carrier_paired[carrier]),
            .in_i          (partner_in_i[FIRST +: 2]),
            .in_q          (partner_in_q[FIRST +: 2]),
            .in_step       (partner_in_step[FIRST +: 2]),
            .in_valid      (partner_in_valid[FIRST +: 2])
        );

        // Transport of the partner loop: the exchange register loads one cycle after the
        // sender's combiner register, and the receiver's partner_in_ register one later.
        assert property (@(posedge core_clk) disable iff (!checks_enabled)
                         partner_out_valid[FIRST] |=> partner_in_valid[FIRST + 1]);
        assert property (@(posedge core_clk) disable iff (!checks_enabled)
                         !partner_out_valid[FIRST] |=> !partner_in_valid[FIRST + 1]);
        assert property (@(posedge core_clk) disable iff (!checks_enabled)
                         partner_out_valid[FIRST + 1] |=> partner_in_valid[FIRST]);
        assert property (@(posedge core_clk) disable iff (!checks_enabled)
                         !partner_out_valid[FIRST + 1] |=> !partner_in_valid[FIRST]);

        // Reads land only in the first cycle of a slot, so a partition sees at most one in four cycles.
        assert property (@(posedge core_clk) disable iff (!checks_enabled)
                         !slot_decide |=> (tracker_read[FIRST +: 2] == 2'b00));
    end

    // EDGE REGISTERS AND TRACKERS PER STREAM
    logic [3:0][31:0] frame_count;
    logic [3:0][15:0] tag_error_count;
    logic [3:0][3:0]  mode_in_use;
    logic [3:0][7:0]  lost_count;
    logic [3:0]       lost_event;
    logic [3:0]       tag_error_event;
    logic [3:0]       sequence_gap_event;
    logic [3:0]       short_frame_event;

    for (genvar stream = 0; stream < 4; stream++) begin : g_stream
        rx_stream_edge u_rx_edge (
            .rx_clk         (rx_clk),
            .rx_rst_n       (rx_reset_n),
            .rx_count_rst_n (rx_count_reset_n),
            .core_clk       (core_clk),
            .core_rst_n     (core_reset_n),
            .s_axis_tdata   (rx_port_data[stream]),
            .s_axis_tvalid  (rx_port_valid[stream]),
            .s_axis_tready  (rx_port_ready[stream]),
            .buffer_ready   (rx_buffer_ready[stream]),
            .buffer_data    (rx_word_data[stream]),
            .buffer_valid   (rx_word_valid[stream]),
            .lost_count     (lost_count[stream]),
            .lost_event     (lost_event[stream])
        );

        stream_output_edge u_output_edge (
            .clk                (core_clk),
            .rst_n              (core_reset_n),
            .test_mode          (test_mode),
            .fec_data           (fec_data[stream]),
            .fec_valid          (fec_valid[stream]),
            .error_data         (error_data[stream]),
            .error_valid        (error_valid[stream]),
            .m_axis_tdata       (fec_port_data[stream]),
            .m_axis_tvalid      (fec_port_valid[stream]),
            .error_return_data  (error_port_data[stream]),
            .error_return_valid (error_port_valid[stream])
        );

        frame_tracker u_tracker (
            .clk                (core_clk),
            .rst_n              (core_reset_n),
            .test_mode          (test_mode),
            .slot_decide        (slot_decide),
            .head_sof           (tracker_head_sof[stream]),
            .head_seq           (tracker_head_seq[stream]),
            .head_mode          (tracker_head_mode[stream]),
            .flush              (tracker_flush[stream]),
            .read               (tracker_read[stream]),
            .pair_break         (pair_break[stream]),
            .frame_count        (frame_count[stream]),
            .tag_error_count    (tag_error_count[stream]),
            .mode_in_use        (mode_in_use[stream]),
            .tag_error_event    (tag_error_event[stream]),
            .sequence_gap_event (sequence_gap_event[stream]),
            .short_frame_event  (short_frame_event[stream])
        );

    end

    // CONFIGURATION PORT
    logic        token_valid;
    logic        token_crc;
    logic [31:0] token_data;
    logic        token_accept;
    logic        response_idle;
    logic        bank_write;
    logic [15:0] bank_address;
    logic [31:0] bank_write_data;
    logic        bank_read;
    logic        bank_read_second;
    logic        bank_send_second;
    logic [31:0] bank_read_data;
    logic        status_clear;
    logic [21:0] status_clear_mask;
    logic        bad_crc_event;
    logic        malformed_event;

    config_decoder #(
        .TAPS (TAPS)
    ) u_config_decoder (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .test_mode         (test_mode),
        .s_axis_tdata      (s_axis_cfg_tdata),
        .s_axis_tkeep      (s_axis_cfg_tkeep),
        .s_axis_tlast      (s_axis_cfg_tlast),
        .s_axis_tvalid     (s_axis_cfg_tvalid),
        .s_axis_tready     (s_axis_cfg_tready),
        .token_valid       (token_valid),
        .token_crc         (token_crc),
        .token_data        (token_data),
        .token_accept      (token_accept),
        .response_idle     (response_idle),
        .bank_write        (bank_write),
        .bank_address      (bank_address),
        .bank_write_data   (bank_write_data),
        .bank_read         (bank_read),
        .bank_read_second  (bank_read_second),
        .bank_send_second  (bank_send_second),
        .bank_read_data    (bank_read_data),
        .status_clear      (status_clear),
        .status_clear_mask (status_clear_mask),
        .bad_crc_event     (bad_crc_event),
        .malformed_event   (malformed_event),
        .readback_request  (readback_request),
        .readback_bank     (readback_bank),
        .readback_tap      (readback_tap),
        .readback_valid    (readback_valid),
        .readback_data     (readback_data)
    );

    config_encoder u_config_encoder (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .token_valid   (token_valid),
        .token_crc     (token_crc),
        .token_data    (token_data),
        .token_accept  (token_accept),
        .response_idle (response_idle),
        .m_axis_tdata  (m_axis_cfg_tdata),
        .m_axis_tkeep  (m_axis_cfg_tkeep),
        .m_axis_tlast  (m_axis_cfg_tlast),
        .m_axis_tvalid (m_axis_cfg_tvalid),
        .m_axis_tready (m_axis_cfg_tready)
    );

    register_bank #(
        .TAPS (TAPS)
    ) u_register_bank (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_mode          (test_mode),
        .bank_write         (bank_write),
        .bank_address       (bank_address),
        .bank_write_data    (bank_write_data),
        .bank_read          (bank_read),
        .bank_read_second   (bank_read_second),
        .bank_send_second   (bank_send_second),
        .bank_read_data     (bank_read_data),
        .status_clear       (status_clear),
        .status_clear_mask  (status_clear_mask),
        .bad_crc_event      (bad_crc_event),
        .malformed_event    (malformed_event),
        .tag_error_event    (tag_error_event),
        .sequence_gap_event (sequence_gap_event),
        .lost_event         (lost_event),
        .short_frame_event  (short_frame_event),
        .disagree_event     (disagree_event),
        .absent_event       (absent_event),
        .carrier_paired     (carrier_paired),
        .stream_readable    (stream_readable),
        .mode_in_use        (mode_in_use),
        .frame_count        (frame_count),
        .lost_count         (lost_count),
        .tag_error_count    (tag_error_count),
        .fill               (tracker_fill),
        .scale_table        (scale_table),
        .config_write       (config_write),
        .config_address     (config_address),
        .config_data        (config_data)
    );

    // SCAN
    // Chains 8 and 9 run through the top's own registers once scan insertion stitches them.
    logic [3:0][1:0] partition_scan_out;

    assign scan_out = {2'b00, partition_scan_out[3], partition_scan_out[2], partition_scan_out[1], partition_scan_out[0]};

    // POLARIZATION PARTITIONS
    xpic_polarization u_polarization0 (
        .core_clk              (core_clk),
        .rx_clk                (rx_clk),
        .core_rst_n            (core_rst_n),
        .rx_rst_n              (rx_rst_n),
        .rx_tdata              (rx_word_data[0]),
        .rx_tvalid             (rx_word_valid[0]),
        .rx_ready              (rx_buffer_ready[0]),
        .tracker_read          (tracker_read[0]),
        .tracker_cancel        (tracker_cancel[0]),
        .tracker_ready         (tracker_ready[0]),
        .tracker_head_sof      (tracker_head_sof[0]),
        .tracker_head_seq      (tracker_head_seq[0]),
        .tracker_head_mode     (tracker_head_mode[0]),
        .tracker_fill          (tracker_fill[0]),
        .tracker_flush         (tracker_flush[0]),
        .fec_tdata             (fec_data[0]),
        .fec_tvalid            (fec_valid[0]),
        .error_data            (error_data[0]),
        .error_valid           (error_valid[0]),
        .partner_out_i         (partner_out_i[0]),
        .partner_out_q         (partner_out_q[0]),
        .partner_out_mode      (partner_out_mode[0]),
        .partner_out_next_mode (partner_out_next_mode[0]),
        .partner_out_valid     (partner_out_valid[0]),
        .partner_in_i          (partner_in_i[0]),
        .partner_in_q          (partner_in_q[0]),
        .partner_in_step       (partner_in_step[0]),
        .partner_in_valid      (partner_in_valid[0]),
        .config_write          (config_write),
        .config_address        (config_address),
        .config_data           (config_data[0]),
        .readback_request      (readback_request[0]),
        .readback_bank         (readback_bank),
        .readback_tap          (readback_tap),
        .readback_valid        (readback_valid[0]),
        .readback_data         (readback_data[0]),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[1:0]),
        .scan_out              (partition_scan_out[0])
    );

    xpic_polarization u_polarization1 (
        .core_clk              (core_clk),
        .rx_clk                (rx_clk),
        .core_rst_n            (core_rst_n),
        .rx_rst_n              (rx_rst_n),
        .rx_tdata              (rx_word_data[1]),
        .rx_tvalid             (rx_word_valid[1]),
        .rx_ready              (rx_buffer_ready[1]),
        .tracker_read          (tracker_read[1]),
        .tracker_cancel        (tracker_cancel[1]),
        .tracker_ready         (tracker_ready[1]),
        .tracker_head_sof      (tracker_head_sof[1]),
        .tracker_head_seq      (tracker_head_seq[1]),
        .tracker_head_mode     (tracker_head_mode[1]),
        .tracker_fill          (tracker_fill[1]),
        .tracker_flush         (tracker_flush[1]),
        .fec_tdata             (fec_data[1]),
        .fec_tvalid            (fec_valid[1]),
        .error_data            (error_data[1]),
        .error_valid           (error_valid[1]),
        .partner_out_i         (partner_out_i[1]),
        .partner_out_q         (partner_out_q[1]),
        .partner_out_mode      (partner_out_mode[1]),
        .partner_out_next_mode (partner_out_next_mode[1]),
        .partner_out_valid     (partner_out_valid[1]),
        .partner_in_i          (partner_in_i[1]),
        .partner_in_q          (partner_in_q[1]),
        .partner_in_step       (partner_in_step[1]),
        .partner_in_valid      (partner_in_valid[1]),
        .config_write          (config_write),
        .config_address        (config_address),
        .config_data           (config_data[1]),
        .readback_request      (readback_request[1]),
        .readback_bank         (readback_bank),
        .readback_tap          (readback_tap),
        .readback_valid        (readback_valid[1]),
        .readback_data         (readback_data[1]),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[3:2]),
        .scan_out              (partition_scan_out[1])
    );

    xpic_polarization u_polarization2 (
        .core_clk              (core_clk),
        .rx_clk                (rx_clk),
        .core_rst_n            (core_rst_n),
        .rx_rst_n              (rx_rst_n),
        .rx_tdata              (rx_word_data[2]),
        .rx_tvalid             (rx_word_valid[2]),
        .rx_ready              (rx_buffer_ready[2]),
        .tracker_read          (tracker_read[2]),
        .tracker_cancel        (tracker_cancel[2]),
        .tracker_ready         (tracker_ready[2]),
        .tracker_head_sof      (tracker_head_sof[2]),
        .tracker_head_seq      (tracker_head_seq[2]),
        .tracker_head_mode     (tracker_head_mode[2]),
        .tracker_fill          (tracker_fill[2]),
        .tracker_flush         (tracker_flush[2]),
        .fec_tdata             (fec_data[2]),
        .fec_tvalid            (fec_valid[2]),
        .error_data            (error_data[2]),
        .error_valid           (error_valid[2]),
        .partner_out_i         (partner_out_i[2]),
        .partner_out_q         (partner_out_q[2]),
        .partner_out_mode      (partner_out_mode[2]),
        .partner_out_next_mode (partner_out_next_mode[2]),
        .partner_out_valid     (partner_out_valid[2]),
        .partner_in_i          (partner_in_i[2]),
        .partner_in_q          (partner_in_q[2]),
        .partner_in_step       (partner_in_step[2]),
        .partner_in_valid      (partner_in_valid[2]),
        .config_write          (config_write),
        .config_address        (config_address),
        .config_data           (config_data[2]),
        .readback_request      (readback_request[2]),
        .readback_bank         (readback_bank),
        .readback_tap          (readback_tap),
        .readback_valid        (readback_valid[2]),
        .readback_data         (readback_data[2]),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[5:4]),
        .scan_out              (partition_scan_out[2])
    );

    xpic_polarization u_polarization3 (
        .core_clk              (core_clk),
        .rx_clk                (rx_clk),
        .core_rst_n            (core_rst_n),
        .rx_rst_n              (rx_rst_n),
        .rx_tdata              (rx_word_data[3]),
        .rx_tvalid             (rx_word_valid[3]),
        .rx_ready              (rx_buffer_ready[3]),
        .tracker_read          (tracker_read[3]),
        .tracker_cancel        (tracker_cancel[3]),
        .tracker_ready         (tracker_ready[3]),
        .tracker_head_sof      (tracker_head_sof[3]),
        .tracker_head_seq      (tracker_head_seq[3]),
        .tracker_head_mode     (tracker_head_mode[3]),
        .tracker_fill          (tracker_fill[3]),
        .tracker_flush         (tracker_flush[3]),
        .fec_tdata             (fec_data[3]),
        .fec_tvalid            (fec_valid[3]),
        .error_data            (error_data[3]),
        .error_valid           (error_valid[3]),
        .partner_out_i         (partner_out_i[3]),
        .partner_out_q         (partner_out_q[3]),
        .partner_out_mode      (partner_out_mode[3]),
        .partner_out_next_mode (partner_out_next_mode[3]),
        .partner_out_valid     (partner_out_valid[3]),
        .partner_in_i          (partner_in_i[3]),
        .partner_in_q          (partner_in_q[3]),
        .partner_in_step       (partner_in_step[3]),
        .partner_in_valid      (partner_in_valid[3]),
        .config_write          (config_write),
        .config_address        (config_address),
        .config_data           (config_data[3]),
        .readback_request      (readback_request[3]),
        .readback_bank         (readback_bank),
        .readback_tap          (readback_tap),
        .readback_valid        (readback_valid[3]),
        .readback_data         (readback_data[3]),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[7:6]),
        .scan_out              (partition_scan_out[3])
    );

endmodule
