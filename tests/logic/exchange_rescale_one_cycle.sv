// Earlier one-cycle exchange rescale, kept as the reference for the proof of the two-stage form over time.
module exchange_rescale_one_cycle (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,
    input  logic [9:0][3:0] scale_table,     // per mode: 3 fraction, 2:0 exponent
    input  logic [11:0]     sample_i,
    input  logic [11:0]     sample_q,
    input  logic [3:0]      sample_mode,
    input  logic            sample_valid,
    input  logic [3:0]      receiver_mode,
    output logic [15:0]     reference_i,
    output logic [15:0]     reference_q,
    output logic            reference_valid
);

    // SCALE LOOKUP
    // Codes 10 to 15 never reach the exchange, since a partition reports the mode in use.
    // They read as exponent 0 and fraction 0.
    function automatic logic [3:0] scale_of(input logic [9:0][3:0] table_entries, input logic [3:0] mode);
        logic [3:0] scale;
        scale = '0;
        for (int entry = 0; entry < 10; entry++) begin
            if (mode == 4'(entry)) begin
                scale = table_entries[entry];
            end
        end
        return scale;
    endfunction

    logic [3:0] sender_scale;
    logic [3:0] receiver_scale;

    assign sender_scale   = scale_of(scale_table, sample_mode);
    assign receiver_scale = scale_of(scale_table, receiver_mode);

    // FORM OF THE RATIO
    logic two_thirds;
    logic three_halves;

    assign two_thirds   = sender_scale[3] & ~receiver_scale[3];
    assign three_halves = ~sender_scale[3] & receiver_scale[3];

    // ADD BEFORE SHIFT
    // The terms are added first, as multiples of the sample with five fraction bits
    // (32x, 48x or 21x), and the sum is shifted by 2^(E_receiver - E_sender) after.
    // Then no carry chain follows the shifters, which wait for the table lookups.
    // Each term rounds down on its own, so the sum loses one for every carry that
    // the dropped fraction bits pass into the first kept bit. The adders give these
    // carries as sum ^ operands, and the shifters select the one at the cut.
    function automatic logic [15:0] rescale_axis(
        input logic [11:0] sample,
        input logic [2:0]  left_shift,
        input logic [2:0]  right_shift,
        input logic        three_halves_form,
        input logic        two_thirds_form
    );
        logic signed [17:0] widened;
        logic signed [17:0] half_first;
        logic signed [17:0] half_second;
        logic signed [17:0] half_sum;
        logic [17:0]        half_carry;
        logic signed [17:0] third_first;
        logic signed [17:0] third_second;
        logic signed [17:0] third_third;
        logic [17:0]        save_sum;
        logic [17:0]        save_carry;
        logic signed [17:0] third_sum;
        logic [17:0]        third_carry;
        logic signed [17:0] product;
        logic [17:0]        first_carries;
        logic [17:0]        second_carries;
        logic signed [24:0] scaled;
        logic               first_lost;
        logic               second_lost;
        logic [1:0]         lost;
        logic signed [19:0] rounded;
        logic [15:0]        corrected;
        logic               above;
        logic               below;
        logic [15:0]        result;

        widened = 18'(signed'(sample));

        // three halves: 32x + 16x
        half_first  = widened <<< 5;
        half_second = widened <<< 4;
        half_sum    = half_first + half_second;
        half_carry  = half_sum ^ half_first ^ half_second;

        // two thirds: 16x + 4x + x
        third_first  = widened <<< 4;
        third_second = widened <<< 2;
        third_third  = widened;
        save_sum     = third_first ^ third_second ^ third_third;
        save_carry   = ((third_first & third_second) | (third_first & third_third) | (third_second & third_third)) << 1;
        third_sum    = signed'(save_sum + save_carry);
        third_carry  = third_sum ^ save_sum ^ save_carry;

        if (two_thirds_form) begin
            product        = third_sum;
            first_carries  = save_carry;
            second_carries = third_carry;
        end else if (three_halves_form) begin
            product        = half_sum;
            first_carries  = half_carry;
            second_carries = '0;
        end else begin
            product        = widened <<< 5;
            first_carries  = '0;
            second_carries = '0;
        end

        // shift, with the carries at the cut following the same shifts
        scaled      = (25'(product) <<< left_shift) >>> right_shift;
        first_lost  = 1'(((25'(first_carries) << left_shift) >> right_shift) >> 5);
        second_lost = 1'(((25'(second_carries) << left_shift) >> right_shift) >> 5);
        lost        = {1'b0, first_lost} + {1'b0, second_lost};
        rounded     = 20'(scaled >>> 5);
        corrected   = rounded[15:0] - {14'd0, lost};

        // saturation of rounded - lost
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

        if (above) begin
            result = 16'h7FFF;
        end else if (below) begin
            result = 16'h8000;
        end else begin
            result = corrected;
        end
        return result;
    endfunction

    // EXCHANGE REGISTER
    // The gate also opens during reset, so the register takes its reset value in a
    // simulation that holds reset low from the first cycle.
    logic sample_clock;

    clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (sample_valid | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (sample_clock)
    );

    always_ff @(posedge sample_clock or negedge rst_n) begin
        if (!rst_n) begin
            reference_i <= '0;
            reference_q <= '0;
        end else begin
            reference_i <= rescale_axis(sample_i, receiver_scale[2:0], sender_scale[2:0], three_halves, two_thirds);
            reference_q <= rescale_axis(sample_q, receiver_scale[2:0], sender_scale[2:0], three_halves, two_thirds);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_valid <= 1'b0;
        end else begin
            reference_valid <= sample_valid;
        end
    end

endmodule
