// Reference form of prefix_increment: the value plus one, at the same width.
module prefix_increment_ref #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] value,
    output logic [WIDTH-1:0] next
);
    assign next = value + WIDTH'(1);
endmodule
