// Output checks of one stream: order against its own input, and the expected files.
`timescale 1ns/1ps

module fec_stream_checker #(
    parameter int STREAM        = 0,
    parameter int SWITCH_WINDOW = 64    // words due at the output searched for a mode switch
) (
    input  logic        core_clk,
    input  logic        rx_clk,
    input  logic        core_rst_n,
    input  logic        rx_rst_n,
    input  logic [31:0] rx_tdata,
    input  logic        rx_tvalid,
    input  logic        rx_tready,
    input  logic [31:0] fec_tdata,
    input  logic        fec_tvalid,
    input  logic [15:0] error_data,
    input  logic        error_valid,
    input  string       case_folder,        // case whose files are used, loaded when it changes
    input  logic        exact_enable,       // compare with the expected files
    input  logic        final_check,
    input  logic        switch_request,     // look for a mode switch among the next words due
    output int          accepted_count,
    output int          output_count,
    output int          frame_count,        // frame starts seen since the last core reset
    output int          expected_count,
    output int          compared_count,     // outputs compared with expected files, over the run
    output logic        drained,
    output logic        switch_ahead,
    output longint      last_switch_cycle   // last output that switched the mode in use
);

    localparam int CAPACITY      = 1 << 17;
    localparam int HELD          = 16;      // words that stay in the buffer when a stream stops
    localparam int FLUSH_GRACE   = 40;      // cycles after a reset in which symbols already read may still leave

    logic [31:0] accepted_words [0:CAPACITY-1];
    logic [47:0] input_entries  [0:CAPACITY-1];
    logic [31:0] fec_expected   [0:CAPACITY-1];
    logic [15:0] error_expected [0:CAPACITY-1];
    int          input_count;
    int          error_expected_count;
    int          fec_index;
    int          error_index;
    int          match_index;       // next input word the output must carry
    int          flush_index;       // first input word after the last flush
    longint      flush_cycle;
    longint      cycle;
    longint      last_output_cycle;
    logic [3:0]  mode_in_use;
    logic        expected_loaded;
    string       loaded_folder;
    logic        final_done;
    logic [31:0] fec_held;          // data the outputs must show between transfers
    logic [15:0] error_held;
    logic        reset_seen;
    logic        plain_due;         // no frame start output yet since the last flush

    // CASE FILES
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

    task automatic fail(string message);
        $display("BENCH FAIL: stream %0d output: %s", STREAM, message);
        $error("stream %0d output: %s", STREAM, message);
        $finish;
    endtask

    task automatic load(string folder);
        string fec_path;
        string error_path;
        string input_path;
        int    fec_values;
        int    error_values;
        int    input_values;

        input_path   = $sformatf("tests/cases/%s/rx%0d.hex", folder, STREAM);
        input_values = count_values(input_path);
        if (input_values < 1 || input_values > CAPACITY)
            fail($sformatf("cannot read %s", input_path));
        $readmemh(input_path, input_entries, 0, input_values - 1);
        input_count = input_values - 1;

        fec_path     = $sformatf("tests/cases/%s/fec%0d.hex", folder, STREAM);
        error_path   = $sformatf("tests/cases/%s/err%0d.hex", folder, STREAM);
        fec_values   = count_values(fec_path);
        error_values = count_values(error_path);
        expected_loaded = (fec_values >= 1) && (error_values >= 1);
        fec_index   = 0;
        error_index = 0;
        if (!expected_loaded) begin
            expected_count       = 0;
            error_expected_count = 0;
            return;
        end
        if (fec_values > CAPACITY || error_values > CAPACITY)
            fail($sformatf("%s or %s is longer than the bench takes", fec_path, error_path));
        $readmemh(fec_path, fec_expected, 0, fec_values - 1);
        $readmemh(error_path, error_expected, 0, error_values - 1);
        if (fec_expected[0] != 32'(fec_values - 1))
            fail($sformatf("%s announces %0d entries and holds %0d", fec_path, fec_expected[0], fec_values - 1));
        if (error_expected[0] != 16'(error_values - 1))
            fail($sformatf("%s announces %0d entries and holds %0d", error_path, error_expected[0], error_values - 1));
        expected_count       = fec_values - 1;
        error_expected_count = error_values - 1;
    endtask

    initial begin
        accepted_count    = 0;
        output_count      = 0;
        frame_count       = 0;
        compared_count    = 0;
        match_index       = 0;
        flush_index       = 0;
        flush_cycle       = -1000;
        cycle             = 0;
        last_output_cycle = -100;
        last_switch_cycle = -1;
        mode_in_use       = 4'd0;
        switch_ahead      = 1'b0;
        loaded_folder     = "";
        final_done        = 1'b0;
        fec_held          = '0;
        error_held        = '0;
        reset_seen        = 1'b0;
        plain_due         = 1'b0;
        expected_loaded   = 1'b0;
        expected_count    = 0;
        input_count       = 0;
    end

    // INPUT WORDS TAKEN
    always @(posedge rx_clk) begin
        if (rx_tvalid && rx_tready) begin
            if (accepted_count >= CAPACITY)
                fail("more input words than the bench can hold");
            accepted_words[accepted_count] = rx_tdata;
            accepted_count++;
        end
    end

    // FLUSH
    // Either reset empties the buffer. Symbols read before the read side
    // stopped may still leave for FLUSH_GRACE cycles, and after them the
    // next output must be the first word taken after the reset.
    always @(negedge rx_rst_n or negedge core_rst_n) begin
        flush_index = accepted_count;
        flush_cycle = cycle;
        plain_due   = 1'b1;
        if (!core_rst_n) begin
            fec_held          = '0;
            error_held        = '0;
            reset_seen        = 1'b1;
            frame_count       = 0;
            last_output_cycle = -100;
            mode_in_use       = 4'd0;
        end
    end

    // DRAIN
    always_comb begin
        int target;
        target = accepted_count - HELD;
        if (target < flush_index)
            target = flush_index;
        drained = (match_index >= target)
               && (!exact_enable || fec_index >= expected_count);
    end

    // MODE SWITCH AHEAD
    // Valid while no word has been lost, so that input word k is case entry k + 1.
    always @(posedge core_clk) begin
        if (switch_request) begin
            logic [3:0] mode;
            mode         = mode_in_use;
            switch_ahead = 1'b0;
            for (int k = match_index + 1; k <= match_index + SWITCH_WINDOW && k <= input_count; k++)
                if (input_entries[k][31] && input_entries[k][27:24] < 4'd10) begin
                    if (input_entries[k][27:24] != mode)
                        switch_ahead = 1'b1;
                    mode = input_entries[k][27:24];
                end
        end
    end

    // OUTPUT CHECKS
    always @(posedge core_clk) begin
        cycle++;

        if (case_folder != loaded_folder) begin
            loaded_folder = case_folder;
            final_done    = 1'b0;
            load(case_folder);
        end

        // Between transfers the data hold the last word sent, and 0 from a core reset on.
        // As for the port rules, the first two core_clk edges of the run are not judged:
        // an output register whose synchronized reset powers up low in simulation (no
        // falling edge) is cleared only by a clock edge, where silicon holds it at 0.
        if (reset_seen && cycle > 2 && fec_tvalid !== 1'b1
            && (fec_tdata !== fec_held || error_data !== error_held))
            fail($sformatf("data between transfers read %h %h, expected %h %h after output %0d%s", fec_tdata,
                           error_data, fec_held, error_held, output_count, core_rst_n ? "" : " in core reset"));
        if (!core_rst_n) begin
            fec_held   = '0;
            error_held = '0;
        end else if (fec_tvalid === 1'b1) begin
            fec_held   = fec_tdata;
            error_held = error_data;
        end

        // Outputs during a core reset are judged by the port rules of the top.
        if (core_rst_n && fec_tvalid !== error_valid)
            fail($sformatf("FEC valid %b and error valid %b differ at output %0d", fec_tvalid, error_valid, output_count));

        if (core_rst_n && fec_tvalid === 1'b1) begin
            if ($isunknown(fec_tdata) || $isunknown(error_data))
                fail($sformatf("output %0d carries unknown bits: %h %h", output_count, fec_tdata, error_data));
            if (cycle - last_output_cycle < 4)
                fail($sformatf("outputs %0d and %0d only %0d cycles apart", output_count - 1, output_count, cycle - last_output_cycle));
            last_output_cycle = cycle;

            // Position in the input: the tags must be those of the next word due.
            if (match_index < flush_index
                && !(cycle <= flush_cycle + FLUSH_GRACE && fec_tdata[31:24] === accepted_words[match_index][31:24]))
                match_index = flush_index;
            if (match_index >= accepted_count)
                fail($sformatf("output %0d (%h) has no input word left to carry", output_count, fec_tdata));
            if (fec_tdata[31:24] !== accepted_words[match_index][31:24])
                fail($sformatf("output %0d carries tags %h, input word %0d has %h (%h)", output_count,
                               fec_tdata[31:24], match_index, accepted_words[match_index][31:24], accepted_words[match_index]));

            // A flush breaks every pair and the next formation clears the delay lines, so
            // no symbol taken after it is cancelled before the first frame start.
            if (plain_due && match_index >= flush_index) begin
                if (fec_tdata !== accepted_words[match_index])
                    fail($sformatf("output %0d (%h) of input word %0d, %0d words after the last flush, differs from the input %h",
                                   output_count, fec_tdata, match_index, match_index - flush_index,
                                   accepted_words[match_index]));
                if (fec_tdata[31])
                    plain_due = 1'b0;
            end
            match_index++;
            if (fec_tdata[31]) begin
                frame_count++;
                if (fec_tdata[27:24] < 4'd10 && fec_tdata[27:24] != mode_in_use) begin
                    mode_in_use       = fec_tdata[27:24];
                    last_switch_cycle = cycle;
                end
            end

            if (exact_enable) begin
                if (!expected_loaded)
                    fail("no expected files to compare with");
                if (fec_index >= expected_count)
                    fail($sformatf("FEC word %0d (%h) is beyond the %0d expected", fec_index, fec_tdata, expected_count));
                if (fec_tdata !== fec_expected[fec_index + 1])
                    fail($sformatf("FEC word %0d: expected %h, got %h", fec_index, fec_expected[fec_index + 1], fec_tdata));
                if (error_index >= error_expected_count)
                    fail($sformatf("error word %0d (%h) is beyond the %0d expected", error_index, error_data, error_expected_count));
                if (error_data !== error_expected[error_index + 1])
                    fail($sformatf("error word %0d: expected %h, got %h", error_index, error_expected[error_index + 1], error_data));
                fec_index++;
                error_index++;
                compared_count++;
            end
            output_count++;
        end

        // Past the grace time the words held at the flush are stale.
        if (match_index < flush_index && cycle > flush_cycle + FLUSH_GRACE)
            match_index = flush_index;

        if (final_check && !final_done) begin
            final_done = 1'b1;
            if (match_index != ((accepted_count - HELD < flush_index) ? flush_index : accepted_count - HELD))
                fail($sformatf("%0d words output since the last flush, %0d taken, of which %0d must stay held",
                               match_index - flush_index, accepted_count - flush_index, HELD));
            if (exact_enable && (fec_index != expected_count || error_index != error_expected_count))
                fail($sformatf("%0d FEC and %0d error words seen, %0d and %0d expected",
                               fec_index, error_index, expected_count, error_expected_count));
        end
    end

endmodule
