// Second cycle of the exchange rescale: the lost carries taken off and the sum saturated to 16 bits.
module exchange_rescale_saturate (
    input  logic signed [19:0] rounded,
    input  logic [1:0]         lost,
    output logic [15:0]        result
);

    logic [15:0] corrected;
    logic        above;
    logic        below;

    assign corrected = rounded[15:0] - {14'd0, lost};

    // saturation of rounded - lost
    always_comb begin
        case (lost)
            2'd0: begin
                above = rounded > 20'sd32767;
                below = rounded < -20'sd32768;
            end
            2'd1: begin
                above = rounded > 20'sd32768;
                below = rounded < -20'sd32767;
            end
            default: begin
                above = rounded > 20'sd32769;
                below = rounded < -20'sd32766;
            end
        endcase
    end

    assign result = above ? 16'h7FFF : (below ? 16'h8000 : corrected);

endmodule
