// Self-checking testbench of the top, driven by the reference model's cases.
`timescale 1ns/1ps

module ratsnake_xpic_tb;

    localparam real RX_PERIOD_NS      = 8.928;
    localparam real RX_PHASE_NS       = 3.1;
    localparam real DRIVE_NS          = 1.0;    // inputs change this long after the sampling edge
    localparam int  CFG_CAPACITY      = 1 << 14;
    localparam int  RESPONSE_CAPACITY = 1 << 16;
    localparam int  SETTLE_CYCLES     = 2000;   // after the last expected output
    localparam int  QUIET_CYCLES      = 200;    // configuration port idle before a phase counts as answered
    localparam int  POLL_CYCLES       = 1000;
    localparam int  STALL_CYCLES      = 10000;  // no output anywhere once the input has ended
    localparam int  RESPONSE_TIMEOUT  = 5000;
    localparam int  WINDOW_BACKLOG    = 32;     // words taken and not yet output, every stream
    localparam int  WINDOW_SKIP       = 64;     // outputs at the start of the window left out
    localparam int  RX_RESET_CYCLES   = 64;
    localparam int  CORE_RESET_CYCLES = 24;
    localparam int  OVERFLOW_LOST_MIN = 8;      // takes the Gray-coded LOST_COUNT past bit 3
    localparam int  LOST_POLL_CYCLES  = 60;
    localparam int  LOST_LAG          = 3;      // rx_clk cycles, so at most three words
    localparam int  RX_RESET_PHASES   = 8;      // short rx_clk resets after the first one
    localparam int  RX_RESET_SHORT    = 12;     // rx_clk cycles
    localparam int  RX_RESET_SPACING  = 240;
    localparam int  SWITCH_WINDOW     = 64;     // words due, searched for a mode switch before the tap readback
    localparam int  RESPONSE_LATENCY  = 4;      // last packet word taken to the header of a register response
    localparam int  RESET_CAPACITY    = 64;     // entries of a reset schedule
    localparam int  PAIR_READ_EDGES   = 12;     // release to the edge that takes the last word of the PAIR_STATE read

    localparam logic [31:0] ID_VALUE         = 32'h5850_4943;
    localparam logic [31:0] PARAMETERS_VALUE = 32'h0010_0308;
    localparam logic [31:0] CONTROL_VALUE    = 32'h0000_000F;
    localparam logic [39:0] SCALE_RESET      = 40'h81_92_A3_B4_CD;  // nibble m is mode m
    localparam logic [39:0] STEP_RESET       = 40'hEE_DD_CC_BB_AA;

    localparam logic [15:0] ADDRESS_ID          = 16'h0000;
    localparam logic [15:0] ADDRESS_CONTROL     = 16'h0002;
    localparam logic [15:0] ADDRESS_STATUS      = 16'h0003;
    localparam logic [15:0] ADDRESS_PAIR_STATE  = 16'h0004;
    localparam logic [15:0] ADDRESS_SCALE       = 16'h0010;
    localparam logic [15:0] ADDRESS_STEP        = 16'h0020;
    localparam logic [15:0] ADDRESS_FRAME_COUNT = 16'h0030;
    localparam logic [15:0] ADDRESS_LOST_COUNT  = 16'h0034;

    // CLOCKS AND RESETS
    logic core_clk       = 1'b0;
    logic rx_clk         = 1'b0;
    logic core_rst_n     = 1'b1;
    logic rx_rst_n       = 1'b1;
    real  core_period_ns = 7.142;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    end

    // The odd start keeps the rx_clk edges apart from the core_clk edges.
    initial begin
        #(RX_PHASE_NS);
        forever #(RX_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
    end

    // DESIGN
    logic [31:0] rx_tdata    [4];
    logic        rx_tvalid   [4];
    logic        rx_tready   [4];
    logic [31:0] fec_tdata   [4];
    logic        fec_tvalid  [4];
    logic [15:0] error_data  [4];
    logic        error_valid [4];

    logic [31:0] s_cfg_tdata  = '0;
    logic [3:0]  s_cfg_tkeep  = '0;
    logic        s_cfg_tlast  = 1'b0;
    logic        s_cfg_tvalid = 1'b0;
    logic        s_cfg_tready;
    logic [31:0] m_cfg_tdata;
    logic [3:0]  m_cfg_tkeep;
    logic        m_cfg_tlast;
    logic        m_cfg_tvalid;
    logic        m_cfg_tready = 1'b1;
    logic [9:0]  scan_out;

    ratsnake_xpic dut (
        .core_clk            (core_clk),
        .rx_clk              (rx_clk),
        .core_rst_n          (core_rst_n),
        .rx_rst_n            (rx_rst_n),
        .s_axis_rx0_tdata    (rx_tdata[0]),
        .s_axis_rx0_tvalid   (rx_tvalid[0]),
        .s_axis_rx0_tready   (rx_tready[0]),
        .s_axis_rx1_tdata    (rx_tdata[1]),
        .s_axis_rx1_tvalid   (rx_tvalid[1]),
        .s_axis_rx1_tready   (rx_tready[1]),
        .s_axis_rx2_tdata    (rx_tdata[2]),
        .s_axis_rx2_tvalid   (rx_tvalid[2]),
        .s_axis_rx2_tready   (rx_tready[2]),
        .s_axis_rx3_tdata    (rx_tdata[3]),
        .s_axis_rx3_tvalid   (rx_tvalid[3]),
        .s_axis_rx3_tready   (rx_tready[3]),
        .m_axis_fec0_tdata   (fec_tdata[0]),
        .m_axis_fec0_tvalid  (fec_tvalid[0]),
        .m_axis_fec1_tdata   (fec_tdata[1]),
        .m_axis_fec1_tvalid  (fec_tvalid[1]),
        .m_axis_fec2_tdata   (fec_tdata[2]),
        .m_axis_fec2_tvalid  (fec_tvalid[2]),
        .m_axis_fec3_tdata   (fec_tdata[3]),
        .m_axis_fec3_tvalid  (fec_tvalid[3]),
        .error_return0_data  (error_data[0]),
        .error_return0_valid (error_valid[0]),
        .error_return1_data  (error_data[1]),
        .error_return1_valid (error_valid[1]),
        .error_return2_data  (error_data[2]),
        .error_return2_valid (error_valid[2]),
        .error_return3_data  (error_data[3]),
        .error_return3_valid (error_valid[3]),
        .s_axis_cfg_tdata    (s_cfg_tdata),
        .s_axis_cfg_tkeep    (s_cfg_tkeep),
        .s_axis_cfg_tlast    (s_cfg_tlast),
        .s_axis_cfg_tvalid   (s_cfg_tvalid),
        .s_axis_cfg_tready   (s_cfg_tready),
        .m_axis_cfg_tdata    (m_cfg_tdata),
        .m_axis_cfg_tkeep    (m_cfg_tkeep),
        .m_axis_cfg_tlast    (m_cfg_tlast),
        .m_axis_cfg_tvalid   (m_cfg_tvalid),
        .m_axis_cfg_tready   (m_cfg_tready),
        .scan_en             (1'b0),
        .test_mode           (1'b0),
        .scan_in             (10'd0),
        .scan_out            (scan_out)
    );

    // STREAMS
    logic [3:0] driver_enable = '0;
    logic [3:0] force_offer   = '0;
    logic [3:0] exact_enable  = '0;
    logic [3:0] exact_stop    = '0;     // set for a carrier once the overflow case loses one of its words
    string      case_folder   = "";
    logic       final_check   = 1'b0;
    logic       switch_request = 1'b0;

    int         total_words    [4];
    int         offered_count  [4];
    int         lost_count     [4];
    logic       driver_done    [4];
    int         accepted_count [4];
    int         output_count   [4];
    int         frame_count    [4];
    int         expected_count [4];
    int         compared_count [4];
    logic       drained        [4];
    logic       switch_ahead   [4];
    longint     last_switch_cycle [4];

    for (genvar s = 0; s < 4; s++) begin : g_stream
        rx_stream_driver #(
            .STREAM (s)
        ) u_driver (
            .rx_clk         (rx_clk),
            .enable         (driver_enable[s]),
            .force_offer    (force_offer[s]),
            .case_folder    (case_folder),
            .tvalid         (rx_tvalid[s]),
            .tdata          (rx_tdata[s]),
            .tready         (rx_tready[s]),
            .total_words    (total_words[s]),
            .offered_count  (offered_count[s]),
            .lost_count     (lost_count[s]),
            .done           (driver_done[s])
        );

        fec_stream_checker #(
            .STREAM        (s),
            .SWITCH_WINDOW (SWITCH_WINDOW)
        ) u_checker (
            .core_clk       (core_clk),
            .rx_clk         (rx_clk),
            .core_rst_n     (core_rst_n),
            .rx_rst_n       (rx_rst_n),
            .rx_tdata       (rx_tdata[s]),
            .rx_tvalid      (rx_tvalid[s]),
            .rx_tready      (rx_tready[s]),
            .fec_tdata      (fec_tdata[s]),
            .fec_tvalid     (fec_tvalid[s]),
            .error_data     (error_data[s]),
            .error_valid    (error_valid[s]),
            .case_folder    (case_folder),
            .exact_enable   (exact_enable[s] & ~exact_stop[s]),
            .final_check    (final_check),
            .switch_request (switch_request),
            .accepted_count (accepted_count[s]),
            .output_count   (output_count[s]),
            .frame_count    (frame_count[s]),
            .expected_count (expected_count[s]),
            .compared_count (compared_count[s]),
            .drained        (drained[s]),
            .switch_ahead   (switch_ahead[s]),
            .last_switch_cycle (last_switch_cycle[s])
        );
    end

    // FAILURE
    task automatic fail(string message);
        $display("BENCH FAIL: %s", message);
        $error("%s", message);
        $finish;
    endtask

    // CASE FILES
    string       test_name;
    logic [31:0] control_entries [0:3];
    logic [56:0] cfg_in          [0:CFG_CAPACITY-1];
    logic [32:0] cfg_out         [0:CFG_CAPACITY-1];
    int          cfg_in_count;
    int          cfg_out_count;
    int          cfg_out_index;
    logic [15:0] ready_seed;
    logic [31:0] flags;
    longint      watchdog_cycles;
    logic [63:0] resets          [0:RESET_CAPACITY];
    int          reset_count;

    function automatic int count_values(string path);
        int          fd;
        int          count;
        logic [63:0] value;
        fd = $fopen(path, "r");
        if (fd == 0)
            return -1;
        count = 0;
        while ($fscanf(fd, "%h", value) == 1)
            count++;
        $fclose(fd);
        return count;
    endfunction

    task automatic load_case(string folder);
        string path;
        int    values;

        path   = $sformatf("tests/cases/%s/control.hex", folder);
        values = count_values(path);
        if (values != 4)
            fail($sformatf("%s must hold a count and three entries, it holds %0d values", path, values));
        $readmemh(path, control_entries);
        if (control_entries[0] != 3)
            fail($sformatf("%s announces %0d entries", path, control_entries[0]));
        if (control_entries[1] != 0 && control_entries[1][15:0] == 16'h0000)
            fail($sformatf("%s gives a ready seed %h that leaves the LFSR stuck", path, control_entries[1]));
        ready_seed      = control_entries[1][15:0];
        flags           = control_entries[2];
        watchdog_cycles += longint'(control_entries[3]) * 1000;
        if (control_entries[3] == 0)
            fail($sformatf("%s gives no watchdog", path));

        path   = $sformatf("tests/cases/%s/cfg_in.hex", folder);
        values = count_values(path);
        if (values < 1 || values > CFG_CAPACITY)
            fail($sformatf("cannot read %s", path));
        $readmemh(path, cfg_in, 0, values - 1);
        if (cfg_in[0] != 57'(values - 1))
            fail($sformatf("%s announces %0d entries and holds %0d", path, cfg_in[0], values - 1));
        cfg_in_count = values - 1;
        for (int i = 2; i <= cfg_in_count; i++)
            if (cfg_in[i][56] < cfg_in[i - 1][56])
                fail($sformatf("%s has a phase-0 word after a phase-1 word at entry %0d", path, i - 1));

        path   = $sformatf("tests/cases/%s/cfg_out.hex", folder);
        values = count_values(path);
        if (values < 1 || values > CFG_CAPACITY)
            fail($sformatf("cannot read %s", path));
        $readmemh(path, cfg_out, 0, values - 1);
        if (cfg_out[0] != 33'(values - 1))
            fail($sformatf("%s announces %0d entries and holds %0d", path, cfg_out[0], values - 1));
        cfg_out_count = values - 1;
        cfg_out_index = 0;

        path        = $sformatf("tests/cases/%s/resets.hex", folder);
        values      = count_values(path);
        reset_count = 0;
        if (values == 0 || values > RESET_CAPACITY + 1)
            fail($sformatf("cannot read %s", path));
        if (values > 0) begin
            $readmemh(path, resets, 0, values - 1);
            if (resets[0] != 64'(values - 1))
                fail($sformatf("%s announces %0d entries and holds %0d", path, resets[0], values - 1));
            reset_count = values - 1;
        end
    endtask

    // CYCLE COUNT
    longint cycle = 0;

    longint rx_cycle = 0;

    always @(posedge core_clk)
        cycle <= cycle + 1;

    always @(posedge rx_clk)
        rx_cycle <= rx_cycle + 1;

    // The sequences below drive inputs DRIVE_NS after a core_clk edge and
    // sample outputs at the edge itself.
    task automatic tick();
        @(posedge core_clk);
        #(DRIVE_NS);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) tick();
    endtask

    // CONFIGURATION INPUT
    // The word is held until tready, as AXI4-Stream asks.
    task automatic cfg_send(logic [31:0] data, logic [3:0] keep, logic last, int idle);
        int waited;
        bit taken;
        if (idle > 0) begin
            s_cfg_tvalid = 1'b0;
            wait_cycles(idle);
        end
        s_cfg_tvalid = 1'b1;
        s_cfg_tdata  = data;
        s_cfg_tkeep  = keep;
        s_cfg_tlast  = last;
        waited = 0;
        do begin
            @(posedge core_clk);
            taken = (s_cfg_tready === 1'b1);
            #(DRIVE_NS);
            waited++;
            if (waited > RESPONSE_TIMEOUT)
                fail($sformatf("configuration word %h not taken in %0d cycles", data, RESPONSE_TIMEOUT));
        end while (!taken);
        s_cfg_tvalid = 1'b0;
    endtask

    task automatic send_case_phase(int phase);
        for (int i = 1; i <= cfg_in_count; i++)
            if (cfg_in[i][56] == 1'(phase))
                cfg_send(cfg_in[i][31:0], cfg_in[i][35:32], cfg_in[i][36], int'(cfg_in[i][55:40]));
    endtask

    function automatic int case_phase_words(int phase);
        int count;
        count = 0;
        for (int i = 1; i <= cfg_in_count; i++)
            if (cfg_in[i][56] == 1'(phase))
                count++;
        return count;
    endfunction

    // CONFIGURATION OUTPUT
    logic [32:0] responses [0:RESPONSE_CAPACITY-1];
    int          response_count = 0;
    int          response_read  = 0;
    logic [15:0] ready_lfsr;
    logic        output_stalled = 1'b0;
    logic [36:0] stalled_word;

    // The ready pattern is a Fibonacci LFSR for x^16 + x^14 + x^13 + x^11 + 1.
    always @(posedge core_clk) begin
        if (core_rst_n && m_cfg_tvalid === 1'b1 && m_cfg_tready) begin
            if (m_cfg_tkeep !== 4'hF)
                fail($sformatf("response word %0d has tkeep %h", response_count, m_cfg_tkeep));
            if ($isunknown(m_cfg_tlast) || $isunknown(m_cfg_tdata))
                fail($sformatf("response word %0d carries unknown bits", response_count));
            if (response_count >= RESPONSE_CAPACITY)
                fail("more response words than the bench can hold");
            responses[response_count] = {m_cfg_tlast, m_cfg_tdata};
            response_count++;
        end

        if (output_stalled && core_rst_n && (m_cfg_tvalid !== 1'b1 || {m_cfg_tlast, m_cfg_tkeep, m_cfg_tdata} !== stalled_word))
            fail($sformatf("response word changed or withdrawn while stalled: %h became %b %h",
                           stalled_word, m_cfg_tvalid, {m_cfg_tlast, m_cfg_tkeep, m_cfg_tdata}));
        output_stalled = (m_cfg_tvalid === 1'b1) && !m_cfg_tready && core_rst_n;
        stalled_word   = {m_cfg_tlast, m_cfg_tkeep, m_cfg_tdata};

        if (ready_seed == 16'h0000) begin
            m_cfg_tready <= 1'b1;
        end else begin
            ready_lfsr   = {ready_lfsr[0] ^ ready_lfsr[2] ^ ready_lfsr[3] ^ ready_lfsr[5], ready_lfsr[15:1]};
            m_cfg_tready <= ready_lfsr[0];
        end
    end

    task automatic wait_config_idle();
        int quiet;
        quiet = 0;
        while (quiet < QUIET_CYCLES) begin
            tick();
            if (m_cfg_tvalid === 1'b0 && s_cfg_tready === 1'b1 && !s_cfg_tvalid)
                quiet++;
            else
                quiet = 0;
        end
    endtask

    // Every word that arrived since the last bench packet belongs to the case.
    task automatic compare_case_responses(string folder);
        while (response_read < response_count) begin
            if (cfg_out_index >= cfg_out_count)
                fail($sformatf("%s: response word %0d (%h) is beyond the %0d expected", folder,
                               cfg_out_index, responses[response_read], cfg_out_count));
            if (responses[response_read] !== cfg_out[cfg_out_index + 1])
                fail($sformatf("%s: response word %0d: expected %h, got %h", folder, cfg_out_index,
                               cfg_out[cfg_out_index + 1], responses[response_read]));
            cfg_out_index++;
            response_read++;
        end
    endtask

    // BENCH PACKETS
    logic [7:0]  packet [0:255];
    int          packet_length;
    logic [7:0]  packet_tag = 8'hB0;
    logic [31:0] response_data [0:63];
    int          response_words;
    logic [31:0] write_values [0:7];

    function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
        crc ^= {24'd0, value};
        for (int bit_index = 0; bit_index < 8; bit_index++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        return crc;
    endfunction

    task automatic packet_start(logic [7:0] opcode, logic [15:0] address);
        packet_tag++;
        packet[0]     = opcode;
        packet[1]     = packet_tag;
        packet[2]     = address[7:0];
        packet[3]     = address[15:8];
        packet_length = 4;
    endtask

    task automatic packet_add(logic [7:0] value);
        packet[packet_length] = value;
        packet_length++;
    endtask

    // Appends the CRC, low byte first, and sends the packet word by word.
    task automatic packet_send(bit corrupt);
        logic [31:0] crc;
        logic [31:0] data;
        logic [3:0]  keep;
        int          bytes;
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < packet_length; i++)
            crc = crc32_byte(crc, packet[i]);
        crc = ~crc;
        if (corrupt)
            crc[5] = ~crc[5];
        for (int i = 0; i < 4; i++)
            packet_add(crc[8*i +: 8]);
        for (int first = 0; first < packet_length; first += 4) begin
            data  = '0;
            bytes = (packet_length - first < 4) ? packet_length - first : 4;
            for (int i = 0; i < bytes; i++)
                data[8*i +: 8] = packet[first + i];
            keep = 4'((1 << bytes) - 1);
            cfg_send(data, keep, first + 4 >= packet_length, 0);
        end
    endtask

    task automatic response_next(output logic [32:0] word);
        int waited;
        waited = 0;
        while (response_read >= response_count) begin
            tick();
            waited++;
            if (waited > RESPONSE_TIMEOUT)
                fail($sformatf("no response to packet %h with tag %h in %0d cycles", packet[0], packet_tag, RESPONSE_TIMEOUT));
        end
        word = responses[response_read];
        response_read++;
    endtask

    // Takes the response to the last bench packet: header, data and CRC.
    task automatic response_take(logic [7:0] status, int words);
        logic [32:0] word;
        logic [31:0] crc;
        response_next(word);
        if (word[32] || word[7:0] != (packet[0] | 8'h80) || word[15:8] != packet_tag
            || word[23:16] != status || (words >= 0 && int'(word[31:24]) != words))
            fail($sformatf("response header %h to packet %h with tag %h: expected opcode %h, status %h, %0d words",
                           word, packet[0], packet_tag, packet[0] | 8'h80, status, words));
        response_words = int'(word[31:24]);
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < 4; i++)
            crc = crc32_byte(crc, word[8*i +: 8]);
        for (int k = 0; k <= response_words; k++) begin
            response_next(word);
            if (word[32] != (k == response_words))
                fail($sformatf("response to packet %h: tlast %b on word %0d of %0d", packet[0], word[32], k + 1, response_words + 2));
            if (k < response_words)
                response_data[k] = word[31:0];
            for (int i = 0; i < 4; i++)
                crc = crc32_byte(crc, word[8*i +: 8]);
        end
        if (crc != 32'hDEBB_20E3)
            fail($sformatf("response to packet %h with tag %h fails its CRC (residue %h)", packet[0], packet_tag, crc));
    endtask

    task automatic read_registers(logic [15:0] address, int count);
        packet_start(8'h02, address);
        packet_add(8'(count));
        packet_send(1'b0);
        response_take(8'h00, count);
    endtask

    task automatic write_registers(logic [15:0] address, int count);
        packet_start(8'h01, address);
        for (int k = 0; k < count; k++)
            for (int i = 0; i < 4; i++)
                packet_add(write_values[k][8*i +: 8]);
        packet_send(1'b0);
        response_take(8'h00, 0);
    endtask

    task automatic read_taps(int stream, int bank);
        packet_start(8'h03, 16'h0000);
        packet_add(8'(stream));
        packet_add(8'(bank));
        packet_send(1'b0);
        response_take(8'h00, -1);
    endtask

    task automatic expect_register(string name, logic [31:0] expected, logic [31:0] got);
        if (got !== expected)
            fail($sformatf("%s reads %h, expected %h", name, got, expected));
    endtask

    // RESPONSE LATENCY
    // Responses that carry register words (read, clear status) are timed
    // from the edge that takes the packet's last word to the first edge that
    // sees the header offered. Tap readbacks and writes are not timed, since
    // their latency depends on the tap SRAM and on the number of words.
    longint packet_end_cycle = -1;
    int     timed_responses  = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            packet_end_cycle = -1;
        end else begin
            if (m_cfg_tvalid === 1'b1 && packet_end_cycle >= 0) begin
                if (m_cfg_tdata[23:16] == 8'h00 && (m_cfg_tdata[7:0] == 8'h82 || m_cfg_tdata[7:0] == 8'h84)) begin
                    if (cycle - packet_end_cycle != RESPONSE_LATENCY)
                        fail($sformatf("response header %h offered %0d cycles after the last packet word, expected %0d",
                                       m_cfg_tdata, cycle - packet_end_cycle, RESPONSE_LATENCY));
                    timed_responses++;
                end
                packet_end_cycle = -1;
            end
            if (s_cfg_tvalid && s_cfg_tready === 1'b1 && s_cfg_tlast)
                packet_end_cycle = cycle;
        end
    end

    // PORT RULES AROUND RESET
    // tready and the configuration handshakes stay low while a reset is
    // asserted and for the two edges of its release synchronizer. The first
    // two edges of each clock are not judged: a flip-flop that powers up with
    // its reset already low in simulation is cleared only by a clock edge.
    int  rx_edges_since_release   = 0;
    int  core_edges_since_release = 0;
    int  rx_edges                 = 0;
    int  core_edges               = 0;
    bit  released_once            = 1'b0;

    always @(posedge rx_clk) begin
        rx_edges++;
        if (!rx_rst_n || !core_rst_n)
            rx_edges_since_release = 0;
        else
            rx_edges_since_release++;
        for (int s = 0; s < 4; s++) begin
            if (released_once && $isunknown(rx_tready[s]))
                fail($sformatf("s_axis_rx%0d_tready is unknown", s));
            if (rx_edges > 2 && (!rx_rst_n || !core_rst_n || rx_edges_since_release <= 2) && rx_tready[s] !== 1'b0)
                fail($sformatf("s_axis_rx%0d_tready high with rx_rst_n %b, core_rst_n %b, %0d rx_clk edges after release",
                               s, rx_rst_n, core_rst_n, rx_edges_since_release));
        end
    end

    always @(posedge core_clk) begin
        core_edges++;
        if (!core_rst_n)
            core_edges_since_release = 0;
        else
            core_edges_since_release++;
        if (core_edges > 2 && (!core_rst_n || core_edges_since_release <= 2)) begin
            if (s_cfg_tready !== 1'b0 || m_cfg_tvalid !== 1'b0)
                fail($sformatf("configuration handshake high during core reset: s_axis_cfg_tready %b, m_axis_cfg_tvalid %b",
                               s_cfg_tready, m_cfg_tvalid));
            for (int s = 0; s < 4; s++)
                if (fec_tvalid[s] !== 1'b0 || error_valid[s] !== 1'b0)
                    fail($sformatf("stream %0d output valid during core reset", s));
        end
        if (released_once) begin
            for (int s = 0; s < 4; s++)
                if ($isunknown(fec_tvalid[s]) || $isunknown(fec_tdata[s]) || $isunknown(error_valid[s])
                    || $isunknown(error_data[s]) || $isunknown(rx_tready[s]))
                    fail($sformatf("stream %0d output unknown: %b %h %b %h %b", s, fec_tvalid[s], fec_tdata[s],
                                   error_valid[s], error_data[s], rx_tready[s]));
            if ($isunknown(s_cfg_tready) || $isunknown(m_cfg_tvalid) || $isunknown(m_cfg_tlast)
                || $isunknown(m_cfg_tkeep) || $isunknown(m_cfg_tdata) || $isunknown(scan_out))
                fail($sformatf("configuration output unknown: %b %b %b %h %h", s_cfg_tready, m_cfg_tvalid,
                               m_cfg_tlast, m_cfg_tkeep, m_cfg_tdata));
        end
    end

    // PARTNER LOOP
    // Both streams of a pair output in the same cycle when read in step, and
    // outputs of consecutive slots are less than two slots apart. The spacing
    // of two such pair outputs is the combiner-to-combiner loop.
    longint last_output_cycle [4] = '{-100, -100, -100, -100};
    int     loop_longest          = 0;
    int     loop_samples          = 0;
    int     loop_switch_samples   = 0;
    logic [3:0] mode_in_output [4] = '{4'd0, 4'd0, 4'd0, 4'd0};

    always @(posedge core_clk) begin
        for (int pair = 0; pair < 2; pair++) begin
            int a;
            int b;
            a = 2 * pair;
            b = 2 * pair + 1;
            if (fec_tvalid[a] === 1'b1 && fec_tvalid[b] === 1'b1
                && last_output_cycle[a] == last_output_cycle[b] && cycle - last_output_cycle[a] < 8) begin
                if (int'(cycle - last_output_cycle[a]) > loop_longest)
                    loop_longest = int'(cycle - last_output_cycle[a]);
                loop_samples++;
                if ((fec_tdata[a][31] && fec_tdata[a][27:24] != mode_in_output[a])
                    || (fec_tdata[b][31] && fec_tdata[b][27:24] != mode_in_output[b]))
                    loop_switch_samples++;
            end
        end
        for (int s = 0; s < 4; s++)
            if (fec_tvalid[s] === 1'b1) begin
                last_output_cycle[s] = cycle;
                if (fec_tdata[s][31] && fec_tdata[s][27:24] < 4'd10)
                    mode_in_output[s] = fec_tdata[s][27:24];
            end
    end

    // THROUGHPUT
    // The window is the longest run of cycles in which every stream has at
    // least WINDOW_BACKLOG words taken at its input and not yet output, so
    // that every buffer holds more than the 16 words a read needs.
    bit     window_open        = 1'b0;
    longint window_start;
    int     window_outputs     [4];
    longint window_first       [4];
    longint window_last        [4];
    longint window_previous    [4];
    longint best_window_length = 0;
    int     best_outputs       [4];
    longint best_first         [4];
    longint best_last          [4];

    function automatic bit buffers_hold_data();
        for (int s = 0; s < 4; s++)
            if (accepted_count[s] - output_count[s] < WINDOW_BACKLOG)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic close_window();
        if (window_open && cycle - window_start > best_window_length) begin
            best_window_length = cycle - window_start;
            for (int s = 0; s < 4; s++) begin
                best_outputs[s] = window_outputs[s];
                best_first[s]   = window_first[s];
                best_last[s]    = window_last[s];
            end
        end
        window_open = 1'b0;
    endtask

    always @(posedge core_clk) begin
        if (buffers_hold_data() && core_rst_n && rx_rst_n) begin
            if (!window_open) begin
                window_open  = 1'b1;
                window_start = cycle;
                for (int s = 0; s < 4; s++)
                    window_outputs[s] = 0;
            end
            for (int s = 0; s < 4; s++)
                if (fec_tvalid[s] === 1'b1) begin
                    // In the workload a read is due in every slot while every buffer holds data,
                    // mode switches included.
                    if (flags[1] && window_outputs[s] > 0 && cycle - window_previous[s] > 4)
                        fail($sformatf("stream %0d output %0d cycles after the one before, with every buffer holding data",
                                       s, cycle - window_previous[s]));
                    window_previous[s] = cycle;
                    window_outputs[s]++;
                    if (window_outputs[s] == WINDOW_SKIP + 1)
                        window_first[s] = cycle;
                    window_last[s] = cycle;
                end
        end else begin
            close_window();
        end
    end

    // WATCHDOG
    initial begin
        longint waited;
        waited = 0;
        forever begin
            @(posedge core_clk);
            waited++;
            if (watchdog_cycles > 0 && waited > watchdog_cycles) begin
                for (int s = 0; s < 4; s++)
                    $display("stream %0d: %0d of %0d words offered, %0d taken, %0d lost, %0d output, %0d expected",
                             s, offered_count[s], total_words[s], accepted_count[s], lost_count[s],
                             output_count[s], expected_count[s]);
                fail($sformatf("watchdog: run still going after %0d core_clk cycles", watchdog_cycles));
            end
        end
    end

    // TRAFFIC
    bit traffic_present;

    longint traffic_start_rx;

    task automatic set_driver_enable(logic [3:0] value);
        @(posedge rx_clk);
        #(DRIVE_NS);
        if (driver_enable == '0)
            traffic_start_rx = rx_cycle;
        driver_enable = value;
        tick();
    endtask

    task automatic wait_mid_traffic();
        bit reached;
        reached = 1'b0;
        while (!reached) begin
            tick();
            reached = 1'b1;
            for (int s = 0; s < 4; s++)
                if (offered_count[s] < total_words[s] / 2)
                    reached = 1'b0;
        end
    endtask

    function automatic bit traffic_done();
        for (int s = 0; s < 4; s++)
            if (!driver_done[s] || !drained[s])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit drivers_done();
        for (int s = 0; s < 4; s++)
            if (!driver_done[s])
                return 1'b0;
        return 1'b1;
    endfunction

    // PAIR STATE POLLS
    bit     poll_enable            = 1'b0;
    longint paired_poll_cycle [2]  = '{-1, -1};    // last poll that found the carrier paired
    longint disturbance_cycle [2]  = '{-1, -1};    // the pair must be seen formed after this

    task automatic poll_pair_state();
        read_registers(ADDRESS_PAIR_STATE, 1);
        for (int carrier = 0; carrier < 2; carrier++)
            if (response_data[0][carrier])
                paired_poll_cycle[carrier] = cycle;
    endtask

    task automatic wait_drained();
        longint next_poll;
        longint next_lost_poll;
        next_poll      = cycle + POLL_CYCLES;
        next_lost_poll = cycle + LOST_POLL_CYCLES;
        while (!traffic_done()) begin
            tick();
            if (poll_enable && !drivers_done() && cycle >= next_poll) begin
                poll_pair_state();
                next_poll = cycle + POLL_CYCLES;
            end
            if (lost_poll_enable && !drivers_done() && cycle >= next_lost_poll) begin
                poll_lost_count();
                next_lost_poll = cycle + LOST_POLL_CYCLES;
            end
            if (drivers_done() && outputs_idle_for(STALL_CYCLES)) begin
                for (int s = 0; s < 4; s++)
                    $display("stream %0d: %0d words taken, %0d output, %0d expected", s, accepted_count[s],
                             output_count[s], expected_count[s]);
                fail($sformatf("outputs stopped for %0d cycles before every stream drained", STALL_CYCLES));
            end
        end
    endtask

    function automatic bit outputs_idle_for(int cycles);
        for (int s = 0; s < 4; s++)
            if (cycle - last_output_cycle[s] < cycles)
                return 1'b0;
        return 1'b1;
    endfunction

    // LOST WORDS
    // LOST_COUNT is cleared by a core reset, so the bench counts from its release.
    int     lost_base       [4] = '{0, 0, 0, 0};
    longint last_loss_cycle [4] = '{-1, -1, -1, -1};
    int     lost_seen       [4] = '{0, 0, 0, 0};

    always @(posedge core_clk) begin
        for (int s = 0; s < 4; s++)
            if (lost_count[s] != lost_seen[s]) begin
                lost_seen[s]       = lost_count[s];
                last_loss_cycle[s] = cycle;
            end
        for (int carrier = 0; carrier < 2; carrier++)
            if (test_name == "overflow" && (lost_count[2 * carrier] != 0 || lost_count[2 * carrier + 1] != 0))
                exact_stop[2 * carrier +: 2] = 2'b11;
    end

    // LOST_COUNT may trail the bench's count by the synchronizer, LOST_LAG
    // words at most, and must never run ahead of it.
    bit         lost_poll_enable = 1'b0;
    logic [7:0] lost_gray_seen [4] = '{8'h00, 8'h00, 8'h00, 8'h00};
    int         lost_polls       = 0;

    task automatic poll_lost_count();
        int         counted [4];
        int         after;
        logic [7:0] value;
        logic [7:0] behind;
        for (int s = 0; s < 4; s++)
            counted[s] = lost_count[s] - lost_base[s];
        read_registers(ADDRESS_LOST_COUNT, 4);
        lost_polls++;
        for (int s = 0; s < 4; s++) begin
            after  = lost_count[s] - lost_base[s];
            value  = response_data[s][7:0];
            behind = value - 8'(counted[s] - LOST_LAG);
            if (response_data[s][31:8] != 24'd0 || int'(behind) > after - counted[s] + LOST_LAG)
                fail($sformatf("LOST_COUNT[%0d] reads %0d at cycle %0d, the bench counted %0d to %0d words lost during the read",
                               s, response_data[s], cycle, counted[s], after));
            lost_gray_seen[s] |= value ^ (value >> 1);
        end
    endtask

    task automatic check_counters();
        read_registers(ADDRESS_FRAME_COUNT, 8);
        $display("FRAME_COUNT %0d %0d %0d %0d, LOST_COUNT %0d %0d %0d %0d", response_data[0], response_data[1],
                 response_data[2], response_data[3], response_data[4], response_data[5], response_data[6], response_data[7]);
        for (int s = 0; s < 4; s++) begin
            expect_register($sformatf("FRAME_COUNT[%0d]", s), frame_count[s], response_data[s]);
            expect_register($sformatf("LOST_COUNT[%0d]", s), {24'd0, 8'(lost_count[s] - lost_base[s])}, response_data[4 + s]);
        end
    endtask

    // RESET OF RX_CLK ALONE
    int          ntaps;
    logic [31:0] taps_before [4][16];
    logic [31:0] frozen_control;
    logic [31:0] case_control;

    task automatic read_ntaps();
        read_registers(16'h0001, 1);
        ntaps = int'(response_data[0][7:0]);
        if (ntaps < 6 || ntaps > 10)
            fail($sformatf("PARAMETERS gives NTAPS %0d", ntaps));
    endtask

    task automatic sequence_reset_rx();
        bit     switch_near;
        longint readback_cycle;
        int     readback_outputs [4];

        wait_mid_traffic();

        // freeze adaptation
        exact_enable = '0;
        read_registers(ADDRESS_CONTROL, 1);
        case_control    = response_data[0];
        frozen_control  = response_data[0] | 32'h0000_00F0;
        write_values[0] = frozen_control;
        write_registers(ADDRESS_CONTROL, 1);
        read_registers(ADDRESS_PAIR_STATE, 1);
        if (response_data[0][1:0] != 2'b11)
            fail($sformatf("PAIR_STATE %h before the rx_clk reset: the pairs never formed", response_data[0]));

        // With adaptation frozen only a mode switch changes the active taps, so
        // the readback and the reset wait for a stretch without one.
        for (int s = 0; s < 4; s++)
            if (lost_count[s] != 0)
                fail($sformatf("stream %0d lost words before the rx_clk reset", s));
        switch_request = 1'b1;
        do begin
            tick();
            tick();
            switch_near = 1'b0;
            for (int s = 0; s < 4; s++)
                if (switch_ahead[s])
                    switch_near = 1'b1;
            if (drivers_done())
                fail("the rx_clk reset case leaves no stretch without a mode switch before its input ends");
        end while (switch_near);
        switch_request = 1'b0;
        readback_cycle = cycle;
        for (int s = 0; s < 4; s++)
            readback_outputs[s] = output_count[s];
        for (int s = 0; s < 4; s++) begin
            read_taps(s, 0);
            if (response_words != ntaps)
                fail($sformatf("tap readback of stream %0d gives %0d words, NTAPS is %0d", s, response_words, ntaps));
            for (int k = 0; k < ntaps; k++)
                taps_before[s][k] = response_data[k];
        end

        // reset in live traffic
        @(negedge rx_clk);
        rx_rst_n = 1'b0;
        $display("rx_clk reset asserted at core_clk cycle %0d", cycle);
        wait_cycles(8);
        read_registers(ADDRESS_PAIR_STATE, 1);
        if (response_data[0][7:0] != 8'h00)
            fail($sformatf("PAIR_STATE %h during the rx_clk reset: pairs or readable streams remain", response_data[0]));
        read_registers(ADDRESS_CONTROL, 1);
        expect_register("CONTROL during the rx_clk reset", frozen_control, response_data[0]);
        for (int s = 0; s < 4; s++) begin
            if (last_switch_cycle[s] > readback_cycle)
                fail($sformatf("stream %0d switched its mode between the tap readback and the rx_clk reset", s));
            if (output_count[s] - readback_outputs[s] >= SWITCH_WINDOW)
                fail($sformatf("stream %0d output %0d words from the tap readback to the rx_clk reset, more than the %0d searched for a mode switch",
                               s, output_count[s] - readback_outputs[s], SWITCH_WINDOW));
        end
        repeat (RX_RESET_CYCLES) @(posedge rx_clk);

        // Release between two rx_clk edges, with a word on every stream at the
        // first two edges after it and a packet from the first core_clk cycle.
        #(DRIVE_NS);
        force_offer = 4'hF;
        @(posedge rx_clk);
        tick();
        rx_rst_n = 1'b1;
        $display("rx_clk reset released at core_clk cycle %0d, %0d %0d %0d %0d words lost so far",
                 cycle, lost_count[0], lost_count[1], lost_count[2], lost_count[3]);
        fork
            begin
                @(posedge rx_clk);
                #(DRIVE_NS);
                force_offer   = '0;
                driver_enable = '0;
            end
            begin
                read_registers(ADDRESS_CONTROL, 1);
                expect_register("CONTROL in the first cycle after the rx_clk reset", frozen_control, response_data[0]);
            end
        join

        // Taps survive. The drivers wait, so no symbol is read before the readback.
        for (int s = 0; s < 4; s++) begin
            read_taps(s, 0);
            for (int k = 0; k < ntaps; k++)
                if (response_data[k] !== taps_before[s][k])
                    fail($sformatf("stream %0d tap %0d reads %h after the rx_clk reset, %h before",
                                   s, k, response_data[k], taps_before[s][k]));
        end

        // The case expects its own CONTROL value back.
        write_values[0] = case_control;
        write_registers(ADDRESS_CONTROL, 1);

        poll_enable = 1'b1;
        set_driver_enable(4'hF);

        // Short resets at other phases against the read slots. Each is timed
        // from an output of stream 0, which keeps a fixed distance to its slot.
        for (int phase = 0; phase < RX_RESET_PHASES; phase++) begin
            wait_cycles(RX_RESET_SPACING);
            poll_lost_count();
            do
                @(posedge core_clk);
            while (fec_tvalid[0] !== 1'b1);
            repeat (phase) @(posedge rx_clk);
            @(negedge rx_clk);
            if (drivers_done())
                fail("the rx_clk reset case ends before the resets at other phases");
            rx_rst_n = 1'b0;
            repeat (RX_RESET_SHORT) @(posedge rx_clk);
            @(negedge rx_clk);
            rx_rst_n = 1'b1;
            $display("rx_clk reset %0d rx_clk cycles after an output, released at core_clk cycle %0d", phase, cycle);
            #(DRIVE_NS);
        end
        wait_cycles(RX_RESET_SPACING);
        poll_lost_count();
        disturbance_cycle = '{cycle, cycle};
    endtask

    // RESET OF CORE_CLK
    task automatic sequence_reset_core();
        logic [31:0] scale_values [10];
        logic [31:0] step_values  [10];

        wait_mid_traffic();

        // Move every checked register away from its reset value first.
        exact_enable = '0;
        read_ntaps();
        for (int m = 0; m < 10; m++) begin
            scale_values[m] = {28'd0, SCALE_RESET[4*m +: 4] ^ 4'h8};
            step_values[m]  = {28'd0, STEP_RESET[4*m +: 4] - 4'd1};
        end
        write_values[0] = 32'h0000_00A5;
        write_registers(ADDRESS_CONTROL, 1);
        for (int m = 0; m < 8; m++)
            write_values[m] = scale_values[m];
        write_registers(ADDRESS_SCALE, 8);
        write_values[0] = scale_values[8];
        write_values[1] = scale_values[9];
        write_registers(ADDRESS_SCALE + 8, 2);
        for (int m = 0; m < 8; m++)
            write_values[m] = step_values[m];
        write_registers(ADDRESS_STEP, 8);
        write_values[0] = step_values[8];
        write_values[1] = step_values[9];
        write_registers(ADDRESS_STEP + 8, 2);
        packet_start(8'h01, ADDRESS_CONTROL);
        for (int i = 0; i < 4; i++)
            packet_add(8'h00);
        packet_send(1'b1);
        packet_start(8'h0E, ADDRESS_CONTROL);
        packet_add(8'h00);
        packet_send(1'b0);
        response_take(8'h01, 0);
        read_registers(ADDRESS_ID, 7);
        expect_register("CONTROL after the writes", 32'h0000_00A5, response_data[2]);
        if (response_data[5][15:0] == 16'd0 || response_data[6][15:0] == 16'd0 || response_data[3][21:20] != 2'b11)
            fail($sformatf("bad and malformed packets left STATUS %h, BAD_CRC_COUNT %h, MALFORMED_COUNT %h",
                           response_data[3], response_data[5], response_data[6]));
        if (response_data[4][1:0] != 2'b11)
            fail($sformatf("PAIR_STATE %h before the core_clk reset: the pairs never formed", response_data[4]));
        read_registers(ADDRESS_SCALE, 10);
        for (int m = 0; m < 10; m++)
            expect_register($sformatf("SCALE[%0d] after the write", m), scale_values[m], response_data[m]);

        // reset in live traffic
        @(negedge rx_clk);
        core_rst_n = 1'b0;
        wait_cycles(CORE_RESET_CYCLES / 2);

        // The input stops before the release so that LOST_COUNT, held in
        // reset with the rest, has nothing to count until the next case.
        set_driver_enable('0);
        wait_cycles(CORE_RESET_CYCLES / 2);
        core_rst_n = 1'b1;
        read_registers(ADDRESS_ID, 7);
        disturbance_cycle = '{cycle, cycle};
        for (int s = 0; s < 4; s++)
            lost_base[s] = lost_count[s];
        expect_register("ID after the core_clk reset", ID_VALUE, response_data[0]);
        expect_register("PARAMETERS after the core_clk reset", PARAMETERS_VALUE, response_data[1]);
        expect_register("CONTROL after the core_clk reset", CONTROL_VALUE, response_data[2]);
        expect_register("STATUS after the core_clk reset", 32'd0, response_data[3]);
        expect_register("PAIR_STATE after the core_clk reset", 32'd0, response_data[4]);
        expect_register("BAD_CRC_COUNT after the core_clk reset", 32'd0, response_data[5]);
        expect_register("MALFORMED_COUNT after the core_clk reset", 32'd0, response_data[6]);
        read_registers(ADDRESS_SCALE, 10);
        for (int m = 0; m < 10; m++)
            expect_register($sformatf("SCALE[%0d] after the core_clk reset", m), {28'd0, SCALE_RESET[4*m +: 4]}, response_data[m]);
        read_registers(ADDRESS_STEP, 10);
        for (int m = 0; m < 10; m++)
            expect_register($sformatf("STEP[%0d] after the core_clk reset", m), {28'd0, STEP_RESET[4*m +: 4]}, response_data[m]);
        read_registers(ADDRESS_FRAME_COUNT, 16);
        for (int r = 0; r < 16; r++)
            expect_register($sformatf("counter at %h after the core_clk reset", ADDRESS_FRAME_COUNT + 16'(r)), 32'd0, response_data[r]);
        for (int s = 0; s < 4; s++) begin
            read_taps(s, 0);
            for (int k = 0; k < response_words; k++)
                expect_register($sformatf("stream %0d tap %0d after the core_clk reset", s, k), 32'd0, response_data[k]);
        end
    endtask

    // RX_CLK RESET SCHEDULE
    // Entry of resets.hex: 63:44 rx_clk cycles from the start of the traffic, 43:40 the
    // stream whose next output times the reset (15 for none), 39:36 core_clk edges after
    // it, 35:24 ps from that edge to the fall, 23:16 core_clk periods and 15:0 ps low.
    task automatic play_reset_schedule();
        logic [63:0] entry;
        int          stream;
        real         fall_ns;
        real         low_ns;

        for (int k = 1; k <= reset_count; k++) begin
            entry  = resets[k];
            stream = int'(entry[43:40]);
            while (rx_cycle - traffic_start_rx < longint'(entry[63:44])) begin
                tick();
                if (drivers_done())
                    fail($sformatf("%s ends before its rx_clk reset %0d", case_folder, k));
            end
            read_registers(ADDRESS_PAIR_STATE, 1);
            if (response_data[0][1:0] != 2'b11)
                fail($sformatf("PAIR_STATE %h before rx_clk reset %0d: the pairs are not formed", response_data[0], k));

            // An output keeps a fixed distance to the read slot of its stream.
            if (stream < 4) begin
                do
                    @(posedge core_clk);
                while (fec_tvalid[stream] !== 1'b1);
            end else begin
                @(posedge core_clk);
            end
            repeat (int'(entry[39:36])) @(posedge core_clk);
            fall_ns = real'(entry[35:24]) / 1000.0;
            low_ns  = real'(entry[23:16]) * core_period_ns + real'(entry[15:0]) / 1000.0;
            #(fall_ns);
            if (!flags[2]) begin
                exact_enable = '0;
                input_strict = 1'b0;
            end
            rx_rst_n = 1'b0;
            #(low_ns);
            rx_rst_n = 1'b1;

            // The read's three words are taken at the edges before PAIR_READ_EDGES.
            repeat (PAIR_READ_EDGES - 3) @(posedge core_clk);
            #(DRIVE_NS);
            read_registers(ADDRESS_PAIR_STATE, 1);
            $display("rx_clk reset %0d: %0.3f ns low from %0.3f ns after a core_clk edge, PAIR_STATE %h after the release",
                     k, low_ns, fall_ns, response_data[0]);
            if (response_data[0][1:0] != 2'b00)
                fail($sformatf("PAIR_STATE %h %0d cycles after rx_clk reset %0d (%0.3f ns low): a pair is still formed",
                               response_data[0], PAIR_READ_EDGES, k, low_ns));
            disturbance_cycle = '{cycle, cycle};
        end
    endtask

    // REFUSED WORDS
    // A compared case loses no word, so the first one refused fails the run.
    bit input_strict = 1'b0;
    int lost_start [4];

    always @(posedge rx_clk)
        for (int s = 0; s < 4; s++)
            if (input_strict && lost_count[s] != lost_start[s])
                fail($sformatf("s_axis_rx%0d refused word %0d of %s (tready low with tvalid high)",
                               s, offered_count[s] - 1, case_folder));

    // CASE RUN
    // Phase-0 packets, the traffic with its drain, then the phase-1 packets.
    task automatic run_traffic_and_drain(bit resets_inside);
        traffic_present = 1'b0;
        for (int s = 0; s < 4; s++)
            if (total_words[s] > 0)
                traffic_present = 1'b1;
        if (!traffic_present)
            return;

        // The overflow and reset cases carry the outputs of their traffic
        // without the disturbance, which hold until it begins.
        exact_enable = (flags[0] || test_name == "overflow" || test_name == "reset_rx") ? 4'hF : 4'h0;
        for (int s = 0; s < 4; s++)
            lost_start[s] = lost_count[s];
        input_strict = flags[0];
        set_driver_enable(4'hF);

        if (test_name == "overflow") begin
            poll_enable      = 1'b1;
            lost_poll_enable = 1'b1;
        end
        if (resets_inside && test_name == "reset_rx")
            sequence_reset_rx();
        if (reset_count > 0) begin
            play_reset_schedule();
            poll_enable = 1'b1;
        end
        wait_drained();
        wait_cycles(SETTLE_CYCLES);
        final_check = 1'b1;
        wait_cycles(2);
        final_check      = 1'b0;
        poll_enable      = 1'b0;
        lost_poll_enable = 1'b0;
        input_strict     = 1'b0;
    endtask

    function automatic bit known_test(string name);
        string names [25] = '{"workload", "mode_switch", "skew", "partner_stop", "dropout_skew", "config",
                              "tag_errors", "lookahead_drain", "overflow", "reset_rx", "reset_core", "tables",
                              "saturation", "combiner_limits", "rx_reset_minimum", "formation_clear",
                              "partner_step", "skew_short_frames", "skew_long_frames", "dropout_return",
                              "wrong_seq", "step_window_formation", "dropout_repeated", "hold_wait_backlog",
                              "slow_sources_skew"};
        foreach (names[i])
            if (name == names[i])
                return 1'b1;
        return 1'b0;
    endfunction

    // PAIRS FORMED AGAIN
    task automatic check_pairs_formed();
        for (int carrier = 0; carrier < 2; carrier++)
            if (disturbance_cycle[carrier] >= 0 && paired_poll_cycle[carrier] <= disturbance_cycle[carrier])
                fail($sformatf("%s: PAIR_STATE never showed carrier %0d paired after cycle %0d", case_folder, carrier,
                               disturbance_cycle[carrier]));
    endtask

    // FOLLOW-ON CASES
    // Plain cases run one after another behind the first, each after a core_clk
    // reset, so that they need no run of their own (sign-off takes at most twelve).
    task automatic run_follow_on(string name);
        if (!known_test(name) || name == test_name || name == case_folder || name == "overflow" || name == "reset_rx"
            || name == "reset_core" || name == "workload" || test_name == "reset_core" || flags[1])
            fail($sformatf("%s cannot follow %s", name, case_folder));
        set_driver_enable('0);
        @(negedge rx_clk);
        core_rst_n = 1'b0;
        wait_cycles(CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
        tick();
        for (int s = 0; s < 4; s++)
            lost_base[s] = lost_count[s];

        load_case(name);
        ready_lfsr        = ready_seed;
        case_folder       = name;
        disturbance_cycle = '{-1, -1};
        repeat (2) @(posedge rx_clk);
        tick();
        send_case_phase(0);
        wait_config_idle();
        compare_case_responses(name);
        run_traffic_and_drain(1'b0);
        check_counters();
        send_case_phase(1);
        wait_config_idle();
        compare_case_responses(name);
        if (cfg_out_index != cfg_out_count)
            fail($sformatf("%s: %0d response words received, %0d expected", name, cfg_out_index, cfg_out_count));
        check_pairs_formed();
    endtask

    function automatic int follow_on_count(string names);
        int count;
        count = (names.len() > 0) ? 1 : 0;
        for (int i = 0; i < names.len(); i++)
            if (names[i] == ",")
                count++;
        return count;
    endfunction

    function automatic string follow_on_name(string names, int number);
        int start;
        int index;
        start = 0;
        index = 0;
        for (int i = 0; i <= names.len(); i++)
            if (i == names.len() || names[i] == ",") begin
                if (index == number)
                    return names.substr(start, i - 1);
                index++;
                start = i + 1;
            end
        return "";
    endfunction

    // MAIN
    string follow_names;

    initial begin
        watchdog_cycles = 0;
        if (!$value$plusargs("test=%s", test_name))
            fail("no +test given");
        if (!known_test(test_name))
            fail($sformatf("unknown test %s", test_name));
        load_case(test_name);
        ready_lfsr  = ready_seed;
        case_folder = test_name;

        // Power-up reset of both domains. The falling edge lets every
        // asynchronous reset on the raw ports act before the first clock edge,
        // whatever the flip-flops started with. A synchronized reset that
        // powers up low has no falling edge: its flip-flops clear at the first
        // clock edge, so the first two edges are not judged (PORT RULES AROUND RESET).
        #(DRIVE_NS);
        core_rst_n = 1'b0;
        rx_rst_n   = 1'b0;
        wait_cycles(8);
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
        wait_cycles(4);
        core_rst_n = 1'b1;
        tick();
        released_once = 1'b1;
        wait_cycles(8);

        if (test_name == "reset_rx")
            read_ntaps();

        send_case_phase(0);
        wait_config_idle();
        compare_case_responses(test_name);

        if (test_name == "reset_core") begin
            if (case_phase_words(1) != 0)
                fail("reset_core: phase-1 packets of the interrupted case cannot be sent");
            exact_enable = 4'hF;
            set_driver_enable(4'hF);
            sequence_reset_core();
            if (cfg_out_index != cfg_out_count)
                fail($sformatf("reset_core: %0d response words received, %0d expected", cfg_out_index, cfg_out_count));

            // follow-on case from the reset state
            load_case({test_name, "_after"});
            ready_lfsr  = ready_seed;
            case_folder = {test_name, "_after"};
            repeat (2) @(posedge rx_clk);
            tick();
            send_case_phase(0);
            wait_config_idle();
            compare_case_responses({test_name, "_after"});
            poll_enable = 1'b1;
            run_traffic_and_drain(1'b0);
        end else begin
            run_traffic_and_drain(1'b1);
        end

        // bench reads after the drain
        check_counters();
        if (test_name == "overflow") begin
            read_registers(ADDRESS_STATUS, 1);
            for (int s = 0; s < 4; s++) begin
                if (lost_count[s] < OVERFLOW_LOST_MIN)
                    fail($sformatf("overflow: stream %0d lost %0d words, the case must make every stream lose %0d",
                                   s, lost_count[s], OVERFLOW_LOST_MIN));
                if (!response_data[0][8 + s])
                    fail($sformatf("overflow: STATUS %h lacks the lost bit of stream %0d", response_data[0], s));
            end

            // Every bit of the Gray count up to bit 3 must have been read high.
            $display("overflow: LOST_COUNT read %0d times, Gray bits seen high %b %b %b %b", lost_polls,
                     lost_gray_seen[0], lost_gray_seen[1], lost_gray_seen[2], lost_gray_seen[3]);
            for (int s = 0; s < 4; s++)
                if (lost_gray_seen[s][3:0] != 4'hF)
                    fail($sformatf("overflow: LOST_COUNT[%0d] never read with Gray bits %b all high, only %b",
                                   s, 4'hF, lost_gray_seen[s][3:0]));
        end

        send_case_phase(1);
        wait_config_idle();
        compare_case_responses(test_name == "reset_core" ? {test_name, "_after"} : test_name);
        if (cfg_out_index != cfg_out_count)
            fail($sformatf("%0d response words received, %0d expected", cfg_out_index, cfg_out_count));

        // pairs formed again
        if (test_name == "overflow")
            for (int carrier = 0; carrier < 2; carrier++)
                disturbance_cycle[carrier] = (last_loss_cycle[2 * carrier] > last_loss_cycle[2 * carrier + 1])
                                           ? last_loss_cycle[2 * carrier] : last_loss_cycle[2 * carrier + 1];
        check_pairs_formed();

        if ($value$plusargs("then=%s", follow_names))
            for (int k = 0; k < follow_on_count(follow_names); k++)
                run_follow_on(follow_on_name(follow_names, k));

        for (int s = 0; s < 4; s++)
            $display("stream %0d: %0d words offered, %0d taken, %0d lost, %0d output, %0d of them compared with the expected files",
                     s, offered_count[s], accepted_count[s], lost_count[s], output_count[s], compared_count[s]);

        if (timed_responses == 0)
            fail("no register response was timed");
        $display("register responses timed at %0d cycles: %0d", RESPONSE_LATENCY, timed_responses);

        // figures
        if (traffic_present) begin
            if (loop_samples == 0)
                fail("no paired symbols were output in consecutive slots");
            $display("partner loop measured on %0d output pairs, %0d of them at a mode switch",
                     loop_samples, loop_switch_samples);
            $display("FIGURE partner_loop_cycles %0d", loop_longest);
        end
        if (flags[1]) begin
            real slowest;
            close_window();
            slowest = 0.0;
            for (int s = 0; s < 4; s++) begin
                real per_symbol;
                if (best_outputs[s] < WINDOW_SKIP + 64)
                    fail($sformatf("workload window of %0d cycles gives stream %0d only %0d outputs",
                                   best_window_length, s, best_outputs[s]));
                per_symbol = real'(best_last[s] - best_first[s]) / real'(best_outputs[s] - WINDOW_SKIP - 1);
                $display("stream %0d: %0.3f cycles per symbol over %0d outputs", s, per_symbol, best_outputs[s] - WINDOW_SKIP);
                if (per_symbol > slowest)
                    slowest = per_symbol;
            end
            $display("FIGURE cycles_per_symbol %0.2f", slowest);
        end

        $display("BENCH PASS");
        $finish;
    end

endmodule
