// Wrong on purpose (the two-thirds form at k = 5 never saturates below the range): tests/logic/check_exchange_rescale.sh must fail on it.
// Shift-and-add rescale of one exchange direction, from the sender's mode to the receiver's.
module exchange_rescale_datapath (
    input  logic [9:0][3:0] scale_table,     // per mode: 3 fraction, 2:0 exponent
    input  logic [11:0]     sample_i,
    input  logic [11:0]     sample_q,
    input  logic [3:0]      sample_mode,
    input  logic [3:0]      receiver_mode,
    output logic [15:0]     rescaled_i,
    output logic [15:0]     rescaled_q
);

    // TABLE EXPONENTS, ONE-HOT
    // The table changes only under software, so this decode is off the sample's path.
    logic [9:0][7:0] table_exponent;

    always_comb begin
        for (int entry = 0; entry < 10; entry++) begin
            for (int exponent = 0; exponent < 8; exponent++) begin
                table_exponent[entry][exponent] = scale_table[entry][2:0] == 3'(exponent);
            end
        end
    end

    // SCALE LOOKUP
    // Codes 10 to 15 never reach the exchange, since a partition reports the mode in use.
    // They read as exponent 0 and fraction 0.
    logic [7:0] sender_exponent;       // one-hot
    logic [7:0] receiver_exponent;     // one-hot
    logic       sender_fraction;
    logic       receiver_fraction;

    always_comb begin
        sender_exponent   = '0;
        receiver_exponent = '0;
        sender_fraction   = 1'b0;
        receiver_fraction = 1'b0;
        sender_exponent[0]   = sample_mode > 4'd9;
        receiver_exponent[0] = receiver_mode > 4'd9;
        for (int entry = 0; entry < 10; entry++) begin
            if (sample_mode == 4'(entry)) begin
                sender_exponent |= table_exponent[entry];
                sender_fraction |= scale_table[entry][3];
            end
            if (receiver_mode == 4'(entry)) begin
                receiver_exponent |= table_exponent[entry];
                receiver_fraction |= scale_table[entry][3];
            end
        end
    end

    // NET SHIFT, ONE-HOT
    // Bit k + 7 is set for k = E_receiver - E_sender. Decoding the pair of one-hot
    // exponents takes two gate levels where a subtractor and a decoder would ripple.
    logic [14:0] net_shift;

    always_comb begin
        net_shift = '0;
        for (int receiver = 0; receiver < 8; receiver++) begin
            for (int sender = 0; sender < 8; sender++) begin
                net_shift[receiver - sender + 7] |= receiver_exponent[receiver] & sender_exponent[sender];
            end
        end
    end

    // FORM OF THE RATIO
    logic two_thirds;
    logic three_halves;

    assign two_thirds   = sender_fraction & ~receiver_fraction;
    assign three_halves = ~sender_fraction & receiver_fraction;

    // SATURATION SELECT
    // Only k of 4 and above can leave the 16-bit range. There the cut lies at bit 1 or below,
    // where no carry is lost, and the sum is an exact multiple of the sample, so each limit
    // is a compare of the sample itself, ready before the lookup ends.
    logic [2:0][7:4] may_saturate;     // form (0 plain, 1 three halves, 2 two thirds), k

    always_comb begin
        for (int shift = 4; shift < 8; shift++) begin
            may_saturate[0][shift] = net_shift[shift + 7] & ~two_thirds & ~three_halves;
            may_saturate[1][shift] = net_shift[shift + 7] & three_halves;
            may_saturate[2][shift] = net_shift[shift + 7] & two_thirds;
        end
    end

    // sample * multiple above 32767
    function automatic logic above_range(input logic [11:0] sample, input int multiple);
        return int'(signed'(sample)) > 32767 / multiple;
    endfunction

    // sample * multiple below -32768
    function automatic logic below_range(input logic [11:0] sample, input int multiple);
        return int'(signed'(sample)) < -(32768 / multiple);
    endfunction

    // ADD BEFORE SHIFT
    // The terms are added first, as multiples of the sample with five fraction bits
    // (32x, 48x or 21x), and the sum is shifted by 2^(E_receiver - E_sender) after.
    // Each term rounds down on its own, so the sum loses one for every carry that
    // the dropped fraction bits pass into the first kept bit. The adders give these
    // carries as sum ^ operands, and the shifter selects the one at the cut.
    function automatic logic [15:0] rescale_axis(
        input logic [11:0]     sample,
        input logic [14:0]     shift_select,
        input logic            three_halves_form,
        input logic            two_thirds_form,
        input logic [2:0][7:4] saturate_select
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
        logic [17:0]        product;
        logic [17:0]        first_carries;
        logic [17:0]        second_carries;
        logic [29:0]        product_window;
        logic [14:0]        first_window;
        logic [14:0]        second_window;
        logic [15:0]        rounded;
        logic [15:0]        borrow;
        logic               first_lost;
        logic               second_lost;
        logic               lost_one;
        logic               borrow_past_zero;
        logic [15:0]        corrected;
        logic [2:0][7:4]    above_at;
        logic [2:0][7:4]    below_at;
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

        // one-hot shifter
        // Bit j of a window is bit j - 2 of its vector, so that the cut at bit 5 - k
        // (from -2 to 12) indexes it for every k. The product is sign-extended above.
        product_window = {{10{product[17]}}, product, 2'b00};
        first_window   = {first_carries[12:0], 2'b00};
        second_window  = {second_carries[12:0], 2'b00};
        rounded        = '0;
        for (int shift = 0; shift < 15; shift++) begin
            for (int position = 0; position < 16; position++) begin
                rounded[position] |= shift_select[shift] & product_window[position + 14 - shift];
            end
        end

        // rounded - lost
        // A decrement by 0, 1 or 2 of the low 16 bits. The borrow into bit 1 follows from
        // the two lost carries and bit 0, and it passes each higher bit while the bits
        // between are zero. All of it is worked out for each cut on the unshifted product
        // and selected with the shift, so only an xor follows the shifter. A carry is lost
        // only for k of 2 and below, which are the first ten cuts.
        borrow = '0;
        for (int shift = 0; shift < 10; shift++) begin
            first_lost       = first_window[14 - shift];
            second_lost      = second_window[14 - shift];
            lost_one         = first_lost ^ second_lost;
            borrow_past_zero = (first_lost & second_lost) | (lost_one & ~product_window[14 - shift]);
            borrow[0]       |= shift_select[shift] & lost_one;
            for (int position = 1; position < 16; position++) begin
                borrow[position] |= shift_select[shift] & borrow_past_zero
                                    & ~|(product_window & (((30'd1 << position) - 30'd2) << (14 - shift)));
            end
        end
        corrected = rounded ^ borrow;

        // saturation beside the shift
        above_at[0] = {above_range(sample, 128), above_range(sample, 64), above_range(sample, 32), 1'b0};
        below_at[0] = {below_range(sample, 128), below_range(sample, 64), below_range(sample, 32), 1'b0};
        above_at[1] = {above_range(sample, 192), above_range(sample, 96), above_range(sample, 48), above_range(sample, 24)};
        below_at[1] = {below_range(sample, 192), below_range(sample, 96), below_range(sample, 48), below_range(sample, 24)};
        above_at[2] = {above_range(sample, 84), above_range(sample, 42), above_range(sample, 21), 1'b0};
        below_at[2] = {below_range(sample, 84), below_range(sample, 42), 1'b0, 1'b0};
        above       = |(saturate_select & above_at);
        below       = |(saturate_select & below_at);

        if (above) begin
            result = 16'h7FFF;
        end else if (below) begin
            result = 16'h8000;
        end else begin
            result = corrected;
        end
        return result;
    endfunction

    assign rescaled_i = rescale_axis(sample_i, net_shift, three_halves, two_thirds, may_saturate);
    assign rescaled_q = rescale_axis(sample_q, net_shift, three_halves, two_thirds, may_saturate);

endmodule
