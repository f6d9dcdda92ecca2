// Demodulator stream source, played from the case file of one stream.
`timescale 1ns/1ps

module rx_stream_driver #(
    parameter int STREAM = 0
) (
    input  logic        rx_clk,
    input  logic        enable,         // follow the case timing
    input  logic        force_offer,    // offer the next word at once, ignoring gaps and enable
    input  string       case_folder,    // case to play, loaded when it changes
    output logic        tvalid,
    output logic [31:0] tdata,
    input  logic        tready,
    output int          total_words,
    output int          offered_count,
    output int          lost_count,
    output logic        done
);

    localparam int CAPACITY = 1 << 17;

    logic [47:0] entries [0:CAPACITY-1];
    int          next_entry;
    int          idle_left;
    string       loaded_folder;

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
        $display("BENCH FAIL: stream %0d input: %s", STREAM, message);
        $error("stream %0d input: %s", STREAM, message);
        $finish;
    endtask

    task automatic load(string folder);
        string path;
        int    values;
        path   = $sformatf("tests/cases/%s/rx%0d.hex", folder, STREAM);
        values = count_values(path);
        if (values < 1)
            fail($sformatf("cannot read %s", path));
        if (values > CAPACITY)
            fail($sformatf("%s holds %0d words, more than the bench takes", path, values - 1));
        $readmemh(path, entries, 0, values - 1);
        if (entries[0] != 48'(values - 1))
            fail($sformatf("%s announces %0d entries and holds %0d", path, entries[0], values - 1));
        total_words = values - 1;
        next_entry  = 1;
        idle_left   = (total_words > 0) ? int'(entries[1][47:32]) : 0;
    endtask

    initial begin
        tvalid         = 1'b0;
        tdata          = '0;
        offered_count  = 0;
        lost_count     = 0;
        total_words    = 0;
        next_entry     = 1;
        idle_left      = 0;
        loaded_folder  = "";
    end

    assign done = (next_entry > total_words) && !tvalid;

    // OFFER AND COUNT
    // Words are counted at the edge that samples them: a word offered while
    // tready is low is lost, as the demodulator has no back-pressure.
    always @(posedge rx_clk) begin
        if (tvalid) begin
            offered_count++;
            if (!tready)
                lost_count++;
        end

        if (case_folder != loaded_folder) begin
            loaded_folder = case_folder;
            load(case_folder);
            tvalid <= 1'b0;
        end else if (next_entry <= total_words && (force_offer || (enable && idle_left == 0))) begin
            tvalid <= 1'b1;
            tdata  <= entries[next_entry][31:0];
            next_entry++;
            idle_left = (next_entry <= total_words) ? int'(entries[next_entry][47:32]) : 0;
        end else begin
            tvalid <= 1'b0;
            if (enable && idle_left > 0)
                idle_left--;
        end
    end

endmodule
