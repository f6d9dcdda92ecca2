// Carry-save reduction of many rows to one sum and one carry row, modulo 2^WIDTH.
module carry_save_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] rows [ROWS],
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    function automatic int rows_after(input int count, input int levels);
        int remaining;
        remaining = count;
        for (int level = 0; level < levels; level++) begin
            remaining = 2 * (remaining / 3) + remaining % 3;
        end
        return remaining;
    endfunction

    function automatic int level_count(input int count);
        int levels;
        int remaining;
        levels = 0;
        remaining = count;
        while (remaining > 2) begin
            remaining = 2 * (remaining / 3) + remaining % 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count(ROWS);

    // FULL-ADDER LEVELS
    for (genvar level = 0; level <= LEVELS; level++) begin : stage
        localparam int COUNT = rows_after(ROWS, level);

        logic [WIDTH-1:0] row [COUNT];

        if (level == 0) begin : inputs
            assign row = rows;
        end else begin : reduce
            localparam int PREVIOUS = rows_after(ROWS, level - 1);
            localparam int GROUPS   = PREVIOUS / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : adder
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;

                assign a = stage[level-1].row[3*group];
                assign b = stage[level-1].row[3*group+1];
                assign c = stage[level-1].row[3*group+2];
                assign row[2*group]   = a ^ b ^ c;
                assign row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
            end

            for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : passed
                assign row[2*GROUPS+rest] = stage[level-1].row[3*GROUPS+rest];
            end
        end
    end

    assign sum   = stage[LEVELS].row[0];
    assign carry = stage[LEVELS].row[1];

endmodule
