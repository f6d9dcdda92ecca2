// Four-state check that no control output of the top is unknown after each reset.
`timescale 1ns/1ps

module fourstate_tb;

    localparam int CHECK_CYCLES = 200;

    logic core_clk   = 1'b0;
    logic rx_clk     = 1'b0;
    logic core_rst_n = 1'b0;
    logic rx_rst_n   = 1'b1;
    bit   checking   = 1'b0;
    int   failures   = 0;
    string phase     = "power-up";

    always #3.571 core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #4.464 rx_clk = ~rx_clk;
    end

    // DESIGN
    // Every data input is unknown and every valid is low.
    wire [3:0]  rx_tready;
    wire [3:0]  fec_tvalid;
    wire [3:0]  error_valid;
    wire [31:0] fec_tdata   [4];
    wire [15:0] error_data  [4];
    wire        s_cfg_tready;
    wire [31:0] m_cfg_tdata;
    wire [3:0]  m_cfg_tkeep;
    wire        m_cfg_tlast;
    wire        m_cfg_tvalid;
    wire [9:0]  scan_out;

    ratsnake_xpic dut (
        .core_clk            (core_clk),
        .rx_clk              (rx_clk),
        .core_rst_n          (core_rst_n),
        .rx_rst_n            (rx_rst_n),
        .s_axis_rx0_tdata    (32'bx),
        .s_axis_rx0_tvalid   (1'b0),
        .s_axis_rx0_tready   (rx_tready[0]),
        .s_axis_rx1_tdata    (32'bx),
        .s_axis_rx1_tvalid   (1'b0),
        .s_axis_rx1_tready   (rx_tready[1]),
        .s_axis_rx2_tdata    (32'bx),
        .s_axis_rx2_tvalid   (1'b0),
        .s_axis_rx2_tready   (rx_tready[2]),
        .s_axis_rx3_tdata    (32'bx),
        .s_axis_rx3_tvalid   (1'b0),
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
        .s_axis_cfg_tdata    (32'bx),
        .s_axis_cfg_tkeep    (4'bx),
        .s_axis_cfg_tlast    (1'bx),
        .s_axis_cfg_tvalid   (1'b0),
        .s_axis_cfg_tready   (s_cfg_tready),
        .m_axis_cfg_tdata    (m_cfg_tdata),
        .m_axis_cfg_tkeep    (m_cfg_tkeep),
        .m_axis_cfg_tlast    (m_cfg_tlast),
        .m_axis_cfg_tvalid   (m_cfg_tvalid),
        .m_axis_cfg_tready   (1'b1),
        .scan_en             (1'b0),
        .test_mode           (1'b0),
        .scan_in             (10'bx),
        .scan_out            (scan_out)
    );

    // CONTROL OUTPUTS
    task automatic check(string clock_name);
        if ($isunknown(rx_tready) || $isunknown(fec_tvalid) || $isunknown(error_valid) || $isunknown(s_cfg_tready)
            || $isunknown(m_cfg_tvalid) || $isunknown(m_cfg_tlast) || $isunknown(m_cfg_tkeep)) begin
            failures++;
            if (failures <= 10)
                $display("FOURSTATE FAIL: %s, %s edge at %0t: rx tready %b, fec tvalid %b, error valid %b, cfg tready %b, cfg tvalid %b, tlast %b, tkeep %b",
                         phase, clock_name, $time, rx_tready, fec_tvalid, error_valid, s_cfg_tready, m_cfg_tvalid,
                         m_cfg_tlast, m_cfg_tkeep);
        end
    endtask

    always @(posedge core_clk)
        if (checking)
            check("core_clk");

    always @(posedge rx_clk)
        if (checking)
            check("rx_clk");

    // SEQUENCE
    initial begin
        // core_clk reset alone, from power-up
        phase = "core_clk reset";
        repeat (4) @(posedge core_clk);
        checking = 1'b1;
        repeat (8) @(posedge core_clk);
        #1.3 core_rst_n = 1'b1;
        phase = "after core_clk reset";
        repeat (CHECK_CYCLES) @(posedge core_clk);

        // rx_clk reset alone
        @(negedge rx_clk);
        rx_rst_n = 1'b0;
        phase = "rx_clk reset";
        repeat (8) @(posedge rx_clk);
        #1.3 rx_rst_n = 1'b1;
        phase = "after rx_clk reset";
        repeat (CHECK_CYCLES) @(posedge core_clk);

        if (failures == 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL: %0d edges with an unknown control output", failures);
        $finish;
    end

endmodule
