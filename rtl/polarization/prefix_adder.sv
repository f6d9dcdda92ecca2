// Two-operand adder with a Kogge-Stone carry tree, so its depth grows with log2 of the width.
module prefix_adder #(
    parameter int WIDTH = 32,
    parameter int DROP  = 0      // low sum bits that are not needed
) (
    input  logic [WIDTH-1:0]    a,
    input  logic [WIDTH-1:0]    b,
    input  logic                carry_in,
    output logic [WIDTH-1:DROP] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    // Bit -1 of the tree is the carry in, so every carry comes out of it.
    logic [WIDTH:0] generate_bits [LEVELS+1];
    logic [WIDTH:0] propagate_bits [LEVELS+1];

    assign generate_bits[0]  = {a & b, carry_in};
    assign propagate_bits[0] = {a ^ b, 1'b0};

    // CARRY TREE
    for (genvar level = 0; level < LEVELS; level++) begin : tree
        localparam int SPAN = 1 << level;

        for (genvar index = 0; index <= WIDTH; index++) begin : node
            if (index < SPAN) begin : passed
                assign generate_bits[level+1][index]  = generate_bits[level][index];
                assign propagate_bits[level+1][index] = propagate_bits[level][index];
            end else begin : combined
                assign generate_bits[level+1][index]  = generate_bits[level][index]
                                                      | (propagate_bits[level][index] & generate_bits[level][index-SPAN]);
                assign propagate_bits[level+1][index] = propagate_bits[level][index] & propagate_bits[level][index-SPAN];
            end
        end
    end

    assign sum = propagate_bits[0][WIDTH:DROP+1] ^ generate_bits[LEVELS][WIDTH-1:DROP];

endmodule
