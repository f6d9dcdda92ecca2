// Bad input for tests/logic/check_prefix_increment.sh: the carries are taken from the level
// below the last, so a bit sees only the 2**(LEVELS-1) bits nearest below it. Written by hand
// from rtl/top/prefix_increment.sv.
// Incrementer whose carries come from a prefix AND tree, so its depth grows with log2 of the
// width. An area-driven mapper folds such a tree back into a carry chain, so the nets of every
// level are kept and the mapper builds each level on its own.
module prefix_increment #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] value,
    output logic [WIDTH-1:0] next
);

    localparam int LEVELS = $clog2(WIDTH);

    // CARRY TREE
    // all_set[index] of a level is the AND of the bits of value below index, over the
    // 2**level bits nearest to it; bit 0, with nothing below it, is always set.
    for (genvar level = 0; level <= LEVELS; level++) begin : tree
        (* keep *) logic [WIDTH-1:0] all_set;

        if (level == 0) begin : inputs
            assign all_set = {value[WIDTH-2:0], 1'b1};
        end else begin : combine
            localparam int SPAN = 1 << (level - 1);

            for (genvar index = 0; index < WIDTH; index++) begin : node
                if (index < SPAN) begin : passed
                    assign all_set[index] = tree[level-1].all_set[index];
                end else begin : joined
                    assign all_set[index] = tree[level-1].all_set[index] & tree[level-1].all_set[index-SPAN];
                end
            end
        end
    end

    // A bit toggles when every bit below it is set.
    assign next = value ^ tree[LEVELS-1].all_set;

endmodule
