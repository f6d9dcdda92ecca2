// Two-operand adder with a Kogge-Stone carry tree, so its depth grows with log2 of the width.
module prefix_adder #(
    parameter int WIDTH     = 32,
    parameter int DROP      = 0,      // low sum bits that are not needed
    /* verilator lint_off UNUSEDPARAM */
    parameter bit KEEP_TREE = 1'b0    // hold the tree's levels through mapping
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic [WIDTH-1:0]    a,
    input  logic [WIDTH-1:0]    b,
    input  logic                carry_in,
    output logic [WIDTH-1:DROP] sum
);

    // An area-driven mapper folds the tree back into a carry chain. Where
    // the adder sits on a critical loop, KEEP_TREE marks the nets of every
    // level as kept, so that the mapper builds each level on its own.

    localparam int LEVELS    = $clog2(WIDTH);
    localparam int LAST_SPAN = 1 << (LEVELS - 1);

    // CARRY TREE
    // Bit -1 of the tree is the carry in, so every carry comes out of it.
    for (genvar level = 0; level < LEVELS; level++) begin : tree
        (* keep = KEEP_TREE *) logic [WIDTH:0] carry_generate;
        /* verilator lint_off UNUSEDSIGNAL */
        (* keep = KEEP_TREE *) logic [WIDTH:0] carry_propagate;   // the lowest terms of the last level go unused
        /* verilator lint_on UNUSEDSIGNAL */

        if (level == 0) begin : inputs
            assign carry_generate  = {a & b, carry_in};
            assign carry_propagate = {a ^ b, 1'b0};
        end else begin : combine
            localparam int SPAN = 1 << (level - 1);

            for (genvar index = 0; index <= WIDTH; index++) begin : node
                if (index < SPAN) begin : passed
                    assign carry_generate[index]  = tree[level-1].carry_generate[index];
                    assign carry_propagate[index] = tree[level-1].carry_propagate[index];
                end else begin : joined
                    assign carry_generate[index]  = tree[level-1].carry_generate[index]
                                                  | (tree[level-1].carry_propagate[index] & tree[level-1].carry_generate[index-SPAN]);
                    assign carry_propagate[index] = tree[level-1].carry_propagate[index] & tree[level-1].carry_propagate[index-SPAN];
                end
            end
        end
    end

    // The last level needs no propagate terms.
    (* keep = KEEP_TREE *) logic [WIDTH-1:DROP] carry;

    for (genvar index = DROP; index < WIDTH; index++) begin : last
        if (index < LAST_SPAN) begin : passed
            assign carry[index] = tree[LEVELS-1].carry_generate[index];
        end else begin : joined
            assign carry[index] = tree[LEVELS-1].carry_generate[index]
                                | (tree[LEVELS-1].carry_propagate[index] & tree[LEVELS-1].carry_generate[index-LAST_SPAN]);
        end
    end

    assign sum = tree[0].carry_propagate[WIDTH:DROP+1] ^ carry[WIDTH-1:DROP];

endmodule
