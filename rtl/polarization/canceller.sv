// Complex LMS canceller with combiner, slicer and error quantizer, one symbol per read.
module canceller #(
    parameter int NTAPS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Symbol read
    input  logic        read_request,
    input  logic        read_paired,
    input  logic [31:0] head_word,
    input  logic        following_sof,
    input  logic [3:0]  following_mode,
    input  logic [3:0]  symbol_mode,
    input  logic        symbol_switch,
    input  logic [3:0]  mode_in_use,
    input  logic        swap_restores,

    // Partition registers
    input  logic [39:0] scale_table,        // mode m: f in 4m+3, E in 4m+2:4m
    input  logic [39:0] step_table,         // mode m: s in 4m+3:4m
    input  logic        cancel_enable,
    input  logic        adapt_freeze,

    // Partner exchange
    input  logic [15:0] partner_in_i,
    input  logic [15:0] partner_in_q,
    input  logic [4:0]  partner_in_step,
    input  logic        partner_in_valid,
    output logic [11:0] partner_out_i,
    output logic [11:0] partner_out_q,
    output logic [3:0]  partner_out_mode,
    output logic [3:0]  partner_out_next_mode,
    output logic        partner_out_valid,

    // Results
    output logic [31:0] fec_tdata,
    output logic        fec_tvalid,
    output logic [15:0] error_data,
    output logic        error_valid,

    // Taps
    input  logic [31:0] taps [NTAPS],
    output logic [31:0] tap_update_value [NTAPS],
    output logic        tap_update_write [NTAPS],
    output logic        tap_swap [NTAPS],
    output logic        tap_restores
);

    // Cycle 1 is the cycle after tracker_read. Every tap product runs on one
    // of the time-multiplexed lanes: its reference is read in cycle 1 + g,
    // rescaled and paired with its weight in cycle 2 + g, multiplied in
    // cycle 3 + g and accumulated in cycle 4 + g, for groups g = 0 to 3.
    // Tap 0 is lane 0 of group 3: the partner reference goes straight into
    // the lane's operand register at the end of cycle 5, the carry-save
    // product loads at the end of cycle 6, and cycle 7 adds it into the
    // combiner register. The slicer decides in cycle 8 and the outputs load
    // at the end of cycle 9. The update from symbol n-3 runs on its own lanes
    // in cycles 1 to 8 of symbol n's slot, tap k in the same group g as its
    // filter product: reference read in 1 + g, product in 2 + g, sum in
    // 3 + g, step shift in 4 + g and tap write at the end of 5 + g, in time
    // for the next slot's weight. The step shift of a symbol is recorded at
    // the end of its cycle 5, with the step correction that came beside its
    // tap-0 reference.

    localparam int LANES        = (NTAPS + 3) / 4;
    localparam int ENTRIES      = NTAPS + 2;
    localparam int INDEX_BITS   = $clog2(ENTRIES);
    localparam int ACC_WIDTH    = 34 + $clog2(NTAPS);
    localparam int UPDATE_WIDTH = 26;
    localparam int DELAY        = 3;
    localparam int NONE         = -1;

    // SCHEDULE
    // Lane 0 of group 3 is tap 0. The other slots take the taps from the
    // highest down, which puts tap 1, whose reference arrives last, in
    // group 2 or 3.
    function automatic int lane_tap(input int lane, input int group);
        int position;
        if (group == 3 && lane == 0) begin
            return 0;
        end
        position = group * LANES + lane - ((group == 3) ? 1 : 0);
        return (position <= NTAPS - 2) ? NTAPS - 1 - position : NONE;
    endfunction

    function automatic int tap_group(input int tap);
        for (int group = 0; group < 4; group++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_tap(lane, group) == tap) begin
                    return group;
                end
            end
        end
        return NONE;
    endfunction

    function automatic int tap_lane(input int tap);
        for (int group = 0; group < 4; group++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_tap(lane, group) == tap) begin
                    return lane;
                end
            end
        end
        return NONE;
    endfunction

    function automatic logic [INDEX_BITS-1:0] index_minus(input logic [INDEX_BITS-1:0] index,
                                                          input int                    distance);
        logic [INDEX_BITS:0] total;
        total = {1'b0, index} + (INDEX_BITS+1)'((ENTRIES - distance % ENTRIES) % ENTRIES);
        return (total >= (INDEX_BITS+1)'(ENTRIES)) ? INDEX_BITS'(total - (INDEX_BITS+1)'(ENTRIES)) : total[INDEX_BITS-1:0];
    endfunction

    function automatic logic [3:0] table_entry(input logic [39:0] table_bits, input logic [3:0] mode);
        return (mode < 4'd10) ? table_bits[4*mode +: 4] : 4'd0;
    endfunction

    // Booth rows add an offset of 2^16 * (4^digits - 1) / 3 per product.
    localparam logic [ACC_WIDTH-1:0]    FILTER_OFFSET = ACC_WIDTH'(64'd21845 << 16);
    localparam logic [UPDATE_WIDTH-1:0] UPDATE_OFFSET = UPDATE_WIDTH'(64'd85 << 16);
    localparam int FILTER_PRODUCTS = 8 * LANES;

    // 2^14 - 1 less the offsets. With y * 2^15 beside it, the combiner is
    // floor(total / 2^15) = y - ((acc + 2^14) >>> 15) for the filter sum acc.
    localparam logic [ACC_WIDTH-1:0] ACC_START = ACC_WIDTH'(16383) - ACC_WIDTH'(FILTER_PRODUCTS) * FILTER_OFFSET;

    // SLOT STAGES
    logic [9:0] stage;
    logic [9:1] stage_delayed;

    assign stage = {stage_delayed, read_request};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_delayed <= '0;
        end else begin
            stage_delayed <= stage[8:0];
        end
    end

    // SYMBOL INDEX AND PAIRING
    logic [INDEX_BITS-1:0] symbol_index;
    logic [1:0]            record_index;
    logic                  last_paired;
    logic                  clear_now;

    assign clear_now = read_paired & ~last_paired;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_index <= '0;
            record_index <= '0;
            last_paired  <= 1'b0;
        end else if (read_request) begin
            symbol_index <= index_minus(symbol_index, ENTRIES - 1);
            record_index <= record_index + 2'd1;
            last_paired  <= read_paired;
        end else if (read_paired) begin
            last_paired  <= 1'b0;  // cancel alone: the pair has broken
        end
    end

    // MODE PARAMETERS
    // The own-switch rescale is worked out every cycle from the head word
    // and the mode in use, which are both steady for at least a cycle before
    // a read, and is copied when the read comes.
    logic [3:0]        scale_now;
    logic              head_switch;
    logic [3:0]        scale_new;
    logic [3:0]        scale_old;
    logic signed [4:0] exponent_step;
    logic [3:0]        rescale_shift_next;
    logic              rescale_half_next;
    logic              rescale_quarter_next;
    logic [3:0]        rescale_shift_ahead;
    logic              rescale_half_ahead;
    logic              rescale_quarter_ahead;

    always_comb begin
        scale_now   = table_entry(scale_table, symbol_mode);
        head_switch = head_word[31] && head_word[27:24] < 4'd10 && head_word[27:24] != mode_in_use;
        scale_new   = table_entry(scale_table, head_word[27:24]);
        scale_old   = table_entry(scale_table, mode_in_use);

        exponent_step        = $signed({2'b00, scale_new[2:0]}) - $signed({2'b00, scale_old[2:0]});
        rescale_half_next    = head_switch & ~scale_old[3] & scale_new[3];
        rescale_quarter_next = head_switch & scale_old[3] & ~scale_new[3];
        if (!head_switch) begin
            rescale_shift_next = 4'd7;
        end else if (rescale_quarter_next) begin
            rescale_shift_next = 4'(5'sd8 - exponent_step);
        end else begin
            rescale_shift_next = 4'(5'sd7 - exponent_step);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rescale_shift_ahead   <= 4'd7;
            rescale_half_ahead    <= 1'b0;
            rescale_quarter_ahead <= 1'b0;
        end else begin
            rescale_shift_ahead   <= rescale_shift_next;
            rescale_half_ahead    <= rescale_half_next;
            rescale_quarter_ahead <= rescale_quarter_next;
        end
    end

    // Slicer levels and edges of a mode: K*h = K/2 * 2h and (K-2c)*h =
    // (K/2-c) * 2h, with 2h = (32 or 48) << E, limited to 2048.
    function automatic logic [5:0] half_levels(input logic [3:0] mode);
        case (mode)
            4'd0:    return 6'd1;
            4'd1:    return 6'd2;
            4'd2:    return 6'd3;
            4'd3:    return 6'd4;
            4'd4:    return 6'd6;
            4'd5:    return 6'd8;
            4'd6:    return 6'd12;
            4'd7:    return 6'd16;
            4'd8:    return 6'd24;
            default: return 6'd32;
        endcase
    endfunction

    function automatic logic [3:0] corner_blocks(input logic [3:0] mode);
        case (mode)
            4'd2:    return 4'd1;
            4'd4:    return 4'd2;
            4'd6:    return 4'd4;
            4'd8:    return 4'd8;
            default: return 4'd0;
        endcase
    endfunction

    function automatic logic [11:0] level_edge(input logic [5:0] half, input logic [2:0] exponent, input logic fraction);
        logic [17:0] edge_full;
        edge_full = ((18'(half) << 5) + (fraction ? 18'(half) << 4 : 18'd0)) << exponent;
        return (edge_full > 18'd2048) ? 12'd2048 : edge_full[11:0];
    endfunction

    // SYMBOL REGISTERS
    // The read stage holds cycles 2 to 5, the combine stage cycles 5 to 8
    // and the output stage cycles 8 to 11, so three symbols can be in flight.
    logic [11:0]           slot_y_i;
    logic [11:0]           slot_y_q;
    logic [7:0]            slot_tags;
    logic [3:0]            slot_mode;
    logic [3:0]            slot_step;
    logic [3:0]            slot_next_mode;
    logic                  slot_paired;
    logic                  slot_use;
    logic                  slot_switch;
    logic                  slot_restores;
    logic                  slot_clear;
    logic [INDEX_BITS-1:0] slot_index;
    logic [1:0]            slot_record;
    logic [2:0]            slot_exponent;
    logic                  slot_fraction;
    logic [3:0]            rescale_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_y_i          <= '0;
            slot_y_q          <= '0;
            slot_tags         <= '0;
            slot_mode         <= '0;
            slot_step         <= '0;
            slot_next_mode    <= '0;
            slot_paired       <= 1'b0;
            slot_use          <= 1'b0;
            slot_switch       <= 1'b0;
            slot_restores     <= 1'b0;
            slot_clear        <= 1'b0;
            slot_index        <= '0;
            slot_record       <= '0;
            slot_exponent     <= '0;
            slot_fraction     <= 1'b0;
            rescale_shift     <= 4'd7;
        end else begin
            if (stage[0]) begin
                slot_y_i          <= head_word[23:12];
                slot_y_q          <= head_word[11:0];
                slot_tags         <= head_word[31:24];
                slot_mode         <= symbol_mode;
                slot_step         <= table_entry(step_table, symbol_mode);
                slot_paired       <= read_paired;
                slot_use          <= read_paired & cancel_enable;
                slot_switch       <= symbol_switch;
                slot_restores     <= swap_restores;
                slot_clear        <= clear_now;
                slot_index        <= symbol_index;
                slot_record       <= record_index;
                slot_exponent     <= scale_now[2:0];
                slot_fraction     <= scale_now[3];
                rescale_shift     <= rescale_shift_ahead;
            end
            // The word after the symbol is in place one cycle after the read.
            if (stage[1]) begin
                slot_next_mode <= (following_sof && following_mode < 4'd10) ? following_mode : slot_mode;
            end
        end
    end

    logic [7:0]            combine_tags;
    logic [3:0]            combine_mode;
    logic [3:0]            combine_next_mode;
    logic                  combine_paired;
    logic [INDEX_BITS-1:0] combine_index;
    logic [1:0]            combine_record;
    logic [2:0]            combine_exponent;
    logic                  combine_fraction;
    logic [11:0]           combine_outer_edge;
    logic [11:0]           combine_corner_edge;
    logic [5:0]            combine_outer_level;
    logic [5:0]            combine_corner_level;
    logic                  combine_cross;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combine_tags         <= '0;
            combine_mode         <= '0;
            combine_next_mode    <= '0;
            combine_paired       <= 1'b0;
            combine_index        <= '0;
            combine_record       <= '0;
            combine_exponent     <= '0;
            combine_fraction     <= 1'b0;
            combine_outer_edge   <= '0;
            combine_corner_edge  <= '0;
            combine_outer_level  <= '0;
            combine_corner_level <= '0;
            combine_cross        <= 1'b0;
        end else if (stage[3]) begin
            combine_tags         <= slot_tags;
            combine_mode         <= slot_mode;
            combine_next_mode    <= slot_next_mode;
            combine_paired       <= slot_paired;
            combine_index        <= slot_index;
            combine_record       <= slot_record;
            combine_exponent     <= slot_exponent;
            combine_fraction     <= slot_fraction;
            combine_outer_edge   <= level_edge(half_levels(slot_mode), slot_exponent, slot_fraction);
            combine_corner_edge  <= level_edge(half_levels(slot_mode) - 6'(corner_blocks(slot_mode)), slot_exponent, slot_fraction);
            combine_outer_level  <= 6'(2 * half_levels(slot_mode) - 1);
            combine_corner_level <= 6'(2 * half_levels(slot_mode) - 1 - 2 * corner_blocks(slot_mode));
            combine_cross        <= corner_blocks(slot_mode) != 4'd0;
        end
    end

    // REFERENCE BUFFER
    logic                  clear_slot;
    logic                  reference_store;
    logic [INDEX_BITS-1:0] reference_store_index;
    logic [31:0]           reference_store_value;
    logic                  rewrite [LANES];
    logic [INDEX_BITS-1:0] rewrite_index [LANES];
    logic [31:0]           rewrite_value [LANES];
    logic [INDEX_BITS-1:0] filter_read_index [LANES];
    logic [31:0]           filter_read_value [LANES];
    logic [INDEX_BITS-1:0] update_read_index [LANES];
    logic [31:0]           update_read_value [LANES];

    // Cycle 1 uses the live pair flag, cycles 2 to 4 its copy. The reference
    // reads of the next cycle belong to group g+1 while group g runs, and to
    // group 0 otherwise, in case a read comes.
    logic [3:0] next_group;

    assign clear_slot = stage[0] ? clear_now : slot_clear;
    assign next_group = {stage[2], stage[1], stage[0], ~|stage[2:0]};
    assign reference_store       = stage[4];
    assign reference_store_index = index_minus(combine_index, 1);

    reference_buffer #(
        .ENTRIES      (ENTRIES),
        .FILTER_PORTS (LANES),
        .UPDATE_PORTS (LANES),
        .INDEX_BITS   (INDEX_BITS)
    ) u_references (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .clear         (stage[3] & slot_clear),
        .store         (reference_store),
        .store_index   (reference_store_index),
        .store_value   (reference_store_value),
        .rewrite       (rewrite),
        .rewrite_index (rewrite_index),
        .rewrite_value (rewrite_value),
        .filter_index  (filter_read_index),
        .filter_value  (filter_read_value),
        .update_index  (update_read_index),
        .update_value  (update_read_value)
    );

    // PARTNER REFERENCE
    // A reference that arrives before its symbol's tap-0 cycle waits here.
    // In steady traffic it arrives in that cycle and goes straight from the
    // port into the operand register of lane 0, which is then the partner_in
    // register of the loop. The step correction that comes with it is held
    // and taken in the same way. Taking them clears the holding registers, so
    // a symbol whose partner symbol was not read paired sees a reference of
    // zero and a correction of zero. A formation clears them too, since a
    // reference that arrived after the last read before the break would
    // otherwise reach the formation symbol's tap 0.
    logic [31:0] partner_held;
    logic [31:0] partner_reference;
    logic [4:0]  partner_step_held;
    logic [4:0]  partner_step;

    assign partner_reference = partner_in_valid ? {partner_in_q, partner_in_i} : partner_held;
    assign partner_step      = partner_in_valid ? partner_in_step : partner_step_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partner_held      <= '0;
            partner_step_held <= '0;
        end else if (stage[4] || (stage[0] && clear_now)) begin
            partner_held      <= '0;
            partner_step_held <= '0;
        end else if (partner_in_valid) begin
            partner_held      <= {partner_in_q, partner_in_i};
            partner_step_held <= partner_in_step;
        end
    end

    // FILTER LANES
    logic [ACC_WIDTH-1:0] lane_sum_i [LANES];
    logic [ACC_WIDTH-1:0] lane_carry_i [LANES];
    logic [ACC_WIDTH-1:0] lane_sum_q [LANES];
    logic [ACC_WIDTH-1:0] lane_carry_q [LANES];
    logic [31:0]          lane_weight [LANES][4];

    for (genvar lane = 0; lane < LANES; lane++) begin : filter_lane
        logic [22:0]           raw_first_i;
        logic [22:0]           raw_first_q;
        logic [31:0]           read_value;
        logic [3:0]            read_shift;
        logic [INDEX_BITS-1:0] raw_index;
        logic [31:0]           operand_reference;
        logic [23:0]           operand_digits_i [2];
        logic [23:0]           operand_digits_q [2];
        logic [23:0]           next_digits_i;
        logic [23:0]           next_digits_q;
        logic [31:0]           next_weight;
        logic [31:0]           rescaled;
        logic [INDEX_BITS-1:0] read_index;
        logic                  read_active;
        logic                  rescale_active;
        logic                  first_tap;
        logic [ACC_WIDTH-1:0]  product_sum_i;
        logic [ACC_WIDTH-1:0]  product_carry_i;
        logic [ACC_WIDTH-1:0]  product_sum_q;
        logic [ACC_WIDTH-1:0]  product_carry_q;
        logic [1:0]            rescale_half;
        logic [1:0]            rescale_quarter;

        // Reference read, cycles 1 to 4. The entry index is registered a
        // cycle ahead, for group 0 whenever no slot is running.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_index  <= '0;
                read_active <= 1'b0;
            end else begin
                read_index  <= '0;
                read_active <= 1'b0;
                for (int group = 0; group < 4; group++) begin
                    if (next_group[group] && lane_tap(lane, group) > 0) begin
                        read_index  <= index_minus(group == 0 || group == 1 ? symbol_index : slot_index,
                                                   lane_tap(lane, group) + 1);
                        read_active <= 1'b1;
                    end
                end
            end
        end

        assign filter_read_index[lane] = read_index;

        // Weight and rescale, cycles 2 to 5
        for (genvar group = 0; group < 4; group++) begin : weight_choice
            if (lane_tap(lane, group) != NONE) begin : used
                assign lane_weight[lane][group] = taps[lane_tap(lane, group)];
            end else begin : unused
                assign lane_weight[lane][group] = '0;
            end
        end

        always_comb begin
            next_weight    = '0;
            rescale_active = 1'b0;
            for (int group = 0; group < 4; group++) begin
                if (stage[group+1]) begin
                    next_weight    = lane_weight[lane][group];
                    rescale_active = lane_tap(lane, group) > 0;
                end
            end
        end

        // The first rescale term, floor(r * 2^p), is one arithmetic right
        // shift of r * 2^7 and is taken with the read.
        assign read_value = (read_active && |stage[3:0] && !clear_slot) ? filter_read_value[lane] : '0;
        assign read_shift = stage[0] ? rescale_shift_ahead : rescale_shift;

        // The weight goes into the multiplier as Booth digits.
        booth_encoder #(.BITS(16)) u_weight_digits_i (
            .value  (next_weight[15:0]),
            .digits (next_digits_i)
        );

        booth_encoder #(.BITS(16)) u_weight_digits_q (
            .value  (next_weight[31:16]),
            .digits (next_digits_q)
        );

        // Each rescaler has its own copy of the rescale controls, taken with
        // the slot in cycle 0. One register drove the terms of all four
        // rescalers through a buffer tree, which started the longest path
        // into the reference store. The keep stops synthesis from merging
        // the copies again.
        for (genvar axis = 0; axis < 2; axis++) begin : rescale_copy
            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rescale_half[axis]    <= 1'b0;
                    rescale_quarter[axis] <= 1'b0;
                end else if (stage[0]) begin
                    rescale_half[axis]    <= rescale_half_ahead;
                    rescale_quarter[axis] <= rescale_quarter_ahead;
                end
            end
        end

        reference_rescaler u_rescale_i (
            .first_term    (raw_first_i),
            .half_term     (rescale_half[0]),
            .quarter_terms (rescale_quarter[0]),
            .result        (rescaled[15:0])
        );

        reference_rescaler u_rescale_q (
            .first_term    (raw_first_q),
            .half_term     (rescale_half[1]),
            .quarter_terms (rescale_quarter[1]),
            .result        (rescaled[31:16])
        );

        // An own switch writes every rescaled reference back in place.
        assign rewrite[lane]       = slot_switch && rescale_active;
        assign rewrite_index[lane] = raw_index;
        assign rewrite_value[lane] = rescaled;

        assign first_tap = (lane == 0) && stage[4];

        // Each digit bit selects 17 partial-product bits on each axis, so each
        // axis has its own copy of the digit registers. The keep stops
        // synthesis from merging the copies again.
        for (genvar axis = 0; axis < 2; axis++) begin : digit_copy
            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    operand_digits_i[axis] <= '0;
                    operand_digits_q[axis] <= '0;
                end else begin
                    operand_digits_i[axis] <= next_digits_i;
                    operand_digits_q[axis] <= next_digits_q;
                end
            end
        end

        complex_multiplier #(
            .A_BITS    (16),
            .B_BITS    (16),
            .WIDTH     (ACC_WIDTH),
            .NEGATE_II (1'b1),
            .NEGATE_QQ (1'b0),
            .NEGATE_IQ (1'b1),
            .NEGATE_QI (1'b1)
        ) u_product (
            .a_i     (operand_digits_i),
            .a_q     (operand_digits_q),
            .b_i     (operand_reference[15:0]),
            .b_q     (operand_reference[31:16]),
            .sum_i   (product_sum_i),
            .carry_i (product_carry_i),
            .sum_q   (product_sum_q),
            .carry_q (product_carry_q)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                raw_first_i        <= '0;
                raw_first_q        <= '0;
                raw_index          <= '0;
                operand_reference  <= '0;
                lane_sum_i[lane]   <= '0;
                lane_carry_i[lane] <= '0;
                lane_sum_q[lane]   <= '0;
                lane_carry_q[lane] <= '0;
            end else begin
                raw_first_i        <= 23'($signed({read_value[15:0], 7'd0}) >>> read_shift);
                raw_first_q        <= 23'($signed({read_value[31:16], 7'd0}) >>> read_shift);
                raw_index          <= read_index;
                operand_reference  <= !slot_use ? '0 : (first_tap ? partner_reference : rescaled);
                lane_sum_i[lane]   <= product_sum_i;
                lane_carry_i[lane] <= product_carry_i;
                lane_sum_q[lane]   <= product_sum_q;
                lane_carry_q[lane] <= product_carry_q;
            end
        end
    end

    // The reference of tap 0 is stored for the later taps as it enters
    // lane 0, whether or not this symbol cancels with it.
    assign reference_store_value = partner_reference;

    // BANK EXCHANGE
    // Tap k of group g changes banks at the end of cycle 1 + g, the edge that
    // also writes its last update of the old mode, and the cycle before its
    // filter weight is taken. Cycle 1 uses the live switch flag.
    logic switch_slot;

    assign switch_slot = stage[0] ? symbol_switch : slot_switch;
    assign tap_restores = stage[0] ? swap_restores : slot_restores;

    for (genvar tap = 0; tap < NTAPS; tap++) begin : exchange
        localparam int GROUP = tap_group(tap);

        assign tap_swap[tap] = switch_slot && stage[GROUP];
    end

    // ACCUMULATOR AND COMBINER
    // The accumulator starts from y * 2^15 and the constant at the end of
    // cycle 3, so that no select lies in front of the adder tree. Groups 0 to
    // 2 are accumulated in carry-save form in cycles 4 to 6. Cycle 7 adds
    // group 3, which holds the tap-0 product, and rounds the carry-propagate
    // sum into the combiner register. A symbol that does not cancel
    // multiplies zero references, so the same sum gives z = y.
    logic [ACC_WIDTH-1:0]  acc_sum_i;
    logic [ACC_WIDTH-1:0]  acc_carry_i;
    logic [ACC_WIDTH-1:0]  acc_sum_q;
    logic [ACC_WIDTH-1:0]  acc_carry_q;
    logic [ACC_WIDTH-1:0]  acc_rows_i [2+2*LANES];
    logic [ACC_WIDTH-1:0]  acc_rows_q [2+2*LANES];
    logic [ACC_WIDTH-1:0]  acc_next_sum_i;
    logic [ACC_WIDTH-1:0]  acc_next_carry_i;
    logic [ACC_WIDTH-1:0]  acc_next_sum_q;
    logic [ACC_WIDTH-1:0]  acc_next_carry_q;
    logic [11:0]           combined_i;
    logic [11:0]           combined_q;

    always_comb begin
        acc_rows_i[0] = acc_sum_i;
        acc_rows_i[1] = acc_carry_i;
        acc_rows_q[0] = acc_sum_q;
        acc_rows_q[1] = acc_carry_q;
        for (int lane = 0; lane < LANES; lane++) begin
            acc_rows_i[2+2*lane] = lane_sum_i[lane];
            acc_rows_i[3+2*lane] = lane_carry_i[lane];
            acc_rows_q[2+2*lane] = lane_sum_q[lane];
            acc_rows_q[3+2*lane] = lane_carry_q[lane];
        end
    end

    carry_save_tree #(.ROWS(2 + 2 * LANES), .WIDTH(ACC_WIDTH)) u_accumulate_i (
        .rows  (acc_rows_i),
        .sum   (acc_next_sum_i),
        .carry (acc_next_carry_i)
    );

    carry_save_tree #(.ROWS(2 + 2 * LANES), .WIDTH(ACC_WIDTH)) u_accumulate_q (
        .rows  (acc_rows_q),
        .sum   (acc_next_sum_q),
        .carry (acc_next_carry_q)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_sum_i   <= '0;
            acc_carry_i <= '0;
            acc_sum_q   <= '0;
            acc_carry_q <= '0;
        end else if (stage[2]) begin
            acc_sum_i   <= ACC_WIDTH'($signed(slot_y_i)) << 15;
            acc_carry_i <= ACC_START;
            acc_sum_q   <= ACC_WIDTH'($signed(slot_y_q)) << 15;
            acc_carry_q <= ACC_START;
        end else begin
            acc_sum_i   <= acc_next_sum_i;
            acc_carry_i <= acc_next_carry_i;
            acc_sum_q   <= acc_next_sum_q;
            acc_carry_q <= acc_next_carry_q;
        end
    end

    // Only the bits from 2^15 up are kept, so the low bits serve as carry in,
    // and the result saturates to 12 bits. The range test is worked out
    // beside the add (round_saturate), since this path closes the partner
    // loop.
    round_saturate #(.WIDTH(ACC_WIDTH)) u_round_i (
        .sum    (acc_next_sum_i),
        .carry  (acc_next_carry_i),
        .result (combined_i)
    );

    round_saturate #(.WIDTH(ACC_WIDTH)) u_round_q (
        .sum    (acc_next_sum_q),
        .carry  (acc_next_carry_q),
        .result (combined_q)
    );

    logic [7:0]  output_tags;
    logic [1:0]  output_record;
    logic [2:0]  output_exponent;
    logic        output_fraction;
    logic [11:0] output_outer_edge;
    logic [11:0] output_corner_edge;
    logic [5:0]  output_outer_level;
    logic [5:0]  output_corner_level;
    logic        output_cross;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partner_out_i         <= '0;
            partner_out_q         <= '0;
            partner_out_mode      <= '0;
            partner_out_next_mode <= '0;
            partner_out_valid     <= 1'b0;
            output_tags           <= '0;
            output_record         <= '0;
            output_exponent       <= '0;
            output_fraction       <= 1'b0;
            output_outer_edge     <= '0;
            output_corner_edge    <= '0;
            output_outer_level    <= '0;
            output_corner_level   <= '0;
            output_cross          <= 1'b0;
        end else begin
            partner_out_valid <= stage[6] & combine_paired;
            if (stage[6]) begin
                partner_out_i         <= combined_i;
                partner_out_q         <= combined_q;
                partner_out_mode      <= combine_mode;
                partner_out_next_mode <= combine_next_mode;
                output_tags           <= combine_tags;
                output_record         <= combine_record;
                output_exponent       <= combine_exponent;
                output_fraction       <= combine_fraction;
                output_outer_edge     <= combine_outer_edge;
                output_corner_edge    <= combine_corner_edge;
                output_outer_level    <= combine_outer_level;
                output_corner_level   <= combine_corner_level;
                output_cross          <= combine_cross;
            end
        end
    end

    // SLICER AND OUTPUTS
    logic [7:0] error_i;
    logic [7:0] error_q;

    symbol_slicer u_slicer (
        .clk          (clk),
        .rst_n        (rst_n),
        .decide       (stage[7]),
        .quantize     (stage[8]),
        .combined_i   (partner_out_i),
        .combined_q   (partner_out_q),
        .exponent     (output_exponent),
        .fraction     (output_fraction),
        .outer_edge   (output_outer_edge),
        .corner_edge  (output_corner_edge),
        .outer_level  (output_outer_level),
        .corner_level (output_corner_level),
        .cross_mode   (output_cross),
        .error_i      (error_i),
        .error_q      (error_q)
    );

    assign error_data = {error_i, error_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fec_tdata   <= '0;
            fec_tvalid  <= 1'b0;
            error_valid <= 1'b0;
        end else begin
            fec_tvalid  <= stage[8];
            error_valid <= stage[8];
            if (stage[8]) begin
                fec_tdata <= {output_tags, partner_out_i, partner_out_q};
            end
        end
    end

    // UPDATE RECORDS
    // One record per symbol, indexed by the symbol count modulo 4, holds
    // whether its update is allowed, its step shift and its quantized error.
    // A switch symbol cancels the updates of the three symbols before it.
    logic       record_enable [4];
    logic [3:0] record_base [4];
    logic [4:0] record_correction [4];
    logic [7:0] record_error_i [4];
    logic [7:0] record_error_q [4];

    // The step shift is the table's plus the partner's correction, limited
    // to 0 to 25. Both parts are recorded as they come and added where the
    // record is read, so that the correction port drives only the record. The update product is at most 2^23 in size, so every shift
    // from 25 up rounds it to zero, and the bias of a shift of 25 still fits
    // the update lanes.
    function automatic logic [4:0] step_shift(input logic [3:0] base, input logic [4:0] correction);
        logic signed [5:0] total;
        total = $signed({2'b00, base}) + $signed({correction[4], correction});
        if (total < 6'sd0) begin
            return 5'd0;
        end else if (total > 6'sd25) begin
            return 5'd25;
        end
        return total[4:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < 4; entry++) begin
                record_enable[entry]  <= 1'b0;
                record_base[entry]       <= '0;
                record_correction[entry] <= '0;
                record_error_i[entry] <= '0;
                record_error_q[entry] <= '0;
            end
        end else begin
            if (stage[0]) begin
                for (int entry = 0; entry < 4; entry++) begin
                    if (2'(entry) == record_index) begin
                        record_enable[entry] <= read_paired & cancel_enable & ~adapt_freeze;
                    end else if (symbol_switch) begin
                        record_enable[entry] <= 1'b0;
                    end
                end
            end
            // The step of symbol m waits for cycle 5, since the correction of
            // r(m-1) can arrive as late as that.
            if (stage[4]) begin
                for (int entry = 0; entry < 4; entry++) begin
                    if (2'(entry) == combine_record) begin
                        record_base[entry]       <= slot_step;
                        record_correction[entry] <= partner_step;
                    end
                end
            end
            for (int entry = 0; entry < 4; entry++) begin
                if (stage[9] && output_record == 2'(entry)) begin
                    record_error_i[entry] <= error_i;
                    record_error_q[entry] <= error_q;
                end
            end
        end
    end

    // UPDATE CONTROL
    logic [1:0]  update_record;
    logic        update_enable_slot;
    logic [4:0]  update_step_slot;
    logic [4:0]  update_step;
    logic [4:0]  shift_step;
    logic [UPDATE_WIDTH-1:0] update_correction;
    logic        update_enable;
    logic [11:0] error_digits_i;
    logic [11:0] error_digits_q;
    logic [11:0] record_digits_i;
    logic [11:0] record_digits_q;

    assign update_record = record_index + 2'd1;

    // The error goes into the update multipliers as Booth digits.
    booth_encoder #(.BITS(8)) u_error_digits_i (
        .value  (record_error_i[update_record]),
        .digits (record_digits_i)
    );

    booth_encoder #(.BITS(8)) u_error_digits_q (
        .value  (record_error_q[update_record]),
        .digits (record_digits_q)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_enable_slot <= 1'b0;
            update_step_slot   <= '0;
            update_step        <= '0;
            update_correction  <= '0;
            shift_step         <= '0;
            update_enable      <= 1'b0;
            error_digits_i     <= '0;
            error_digits_q     <= '0;
        end else begin
            if (stage[0]) begin
                update_enable_slot <= record_enable[update_record] & ~symbol_switch;
                update_step_slot   <= step_shift(record_base[update_record], record_correction[update_record]);
                error_digits_i     <= record_digits_i;
                error_digits_q     <= record_digits_q;
            end
            // (p + 2^(s-1)) >>> s, with the Booth offsets taken out
            if (stage[1]) begin
                update_step       <= update_step_slot;
                update_correction <= ((update_step_slot == 5'd0) ? '0 : (UPDATE_WIDTH'(1) << (update_step_slot - 5'd1)))
                                   - UPDATE_WIDTH'(2) * UPDATE_OFFSET;
            end
            if (stage[2]) begin
                shift_step <= update_step;
            end
            if (stage[3]) begin
                update_enable <= update_enable_slot;
            end
        end
    end

    // UPDATE LANES
    localparam logic signed [UPDATE_WIDTH:0] WEIGHT_MAX = 32767;
    localparam logic signed [UPDATE_WIDTH:0] WEIGHT_MIN = -32768;

    function automatic logic [15:0] saturate16(input logic signed [UPDATE_WIDTH:0] value);
        if (value > WEIGHT_MAX) begin
            return 16'h7fff;
        end else if (value < WEIGHT_MIN) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    logic [31:0] lane_new_weight [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : update_lane
        logic [31:0]             operand_reference;
        logic [INDEX_BITS-1:0]   read_index;
        logic                    read_active;
        logic [UPDATE_WIDTH-1:0] product_sum_i;
        logic [UPDATE_WIDTH-1:0] product_carry_i;
        logic [UPDATE_WIDTH-1:0] product_sum_q;
        logic [UPDATE_WIDTH-1:0] product_carry_q;
        logic [UPDATE_WIDTH-1:0] held_sum_i;
        logic [UPDATE_WIDTH-1:0] held_carry_i;
        logic [UPDATE_WIDTH-1:0] held_sum_q;
        logic [UPDATE_WIDTH-1:0] held_carry_q;
        logic [UPDATE_WIDTH-1:0] correction_rows_i [3];
        logic [UPDATE_WIDTH-1:0] correction_rows_q [3];
        logic [UPDATE_WIDTH-1:0] corrected_sum_i;
        logic [UPDATE_WIDTH-1:0] corrected_carry_i;
        logic [UPDATE_WIDTH-1:0] corrected_sum_q;
        logic [UPDATE_WIDTH-1:0] corrected_carry_q;
        logic [UPDATE_WIDTH-1:0] product_i;
        logic [UPDATE_WIDTH-1:0] product_q;
        logic [UPDATE_WIDTH-1:0] product_held_i;
        logic [UPDATE_WIDTH-1:0] product_held_q;
        logic [31:0]             weight_held;
        logic [UPDATE_WIDTH:0]   difference_i;
        logic [UPDATE_WIDTH:0]   difference_q;
        logic [UPDATE_WIDTH-1:0] delta_i;
        logic [UPDATE_WIDTH-1:0] delta_q;
        logic [31:0]             current_weight;

        // Reference read, cycles 1 to 4: r(n-1-D-k) for the update of n-D.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_index  <= '0;
                read_active <= 1'b0;
            end else begin
                read_index  <= '0;
                read_active <= 1'b0;
                for (int group = 0; group < 4; group++) begin
                    if (next_group[group] && lane_tap(lane, group) != NONE) begin
                        read_index  <= index_minus(group == 0 || group == 1 ? symbol_index : slot_index,
                                                   lane_tap(lane, group) + DELAY + 1);
                        read_active <= 1'b1;
                    end
                end
            end
        end

        assign update_read_index[lane] = read_index;

        complex_multiplier #(
            .A_BITS    (8),
            .B_BITS    (16),
            .WIDTH     (UPDATE_WIDTH),
            .NEGATE_II (1'b0),
            .NEGATE_QQ (1'b0),
            .NEGATE_IQ (1'b1),
            .NEGATE_QI (1'b0)
        ) u_product (
            .a_i     ('{error_digits_i, error_digits_i}),
            .a_q     ('{error_digits_q, error_digits_q}),
            .b_i     (operand_reference[15:0]),
            .b_q     (operand_reference[31:16]),
            .sum_i   (product_sum_i),
            .carry_i (product_carry_i),
            .sum_q   (product_sum_q),
            .carry_q (product_carry_q)
        );

        assign correction_rows_i = '{held_sum_i, held_carry_i, update_correction};
        assign correction_rows_q = '{held_sum_q, held_carry_q, update_correction};

        carry_save_tree #(.ROWS(3), .WIDTH(UPDATE_WIDTH)) u_correct_i (
            .rows  (correction_rows_i),
            .sum   (corrected_sum_i),
            .carry (corrected_carry_i)
        );

        carry_save_tree #(.ROWS(3), .WIDTH(UPDATE_WIDTH)) u_correct_q (
            .rows  (correction_rows_q),
            .sum   (corrected_sum_q),
            .carry (corrected_carry_q)
        );

        prefix_adder #(.WIDTH(UPDATE_WIDTH)) u_product_i (
            .a        (corrected_sum_i),
            .b        (corrected_carry_i),
            .carry_in (1'b0),
            .sum      (product_i)
        );

        prefix_adder #(.WIDTH(UPDATE_WIDTH)) u_product_q (
            .a        (corrected_sum_q),
            .b        (corrected_carry_q),
            .carry_in (1'b0),
            .sum      (product_q)
        );

        // The tap is read in cycles 4 to 7 beside the step shift and written
        // a cycle later. Nothing else changes it in between, since updates
        // are off in the slots that exchange banks.
        always_comb begin
            current_weight = '0;
            for (int group = 0; group < 4; group++) begin
                if (stage[group+3] && lane_tap(lane, group) != NONE) begin
                    current_weight = taps[lane_tap(lane, group)];
                end
            end
        end

        // w - delta as w + ~delta + 1, one bit wider than delta
        prefix_adder #(.WIDTH(UPDATE_WIDTH+1)) u_weight_i (
            .a        ({{(UPDATE_WIDTH-15){weight_held[15]}}, weight_held[15:0]}),
            .b        (~{delta_i[UPDATE_WIDTH-1], delta_i}),
            .carry_in (1'b1),
            .sum      (difference_i)
        );

        prefix_adder #(.WIDTH(UPDATE_WIDTH+1)) u_weight_q (
            .a        ({{(UPDATE_WIDTH-15){weight_held[31]}}, weight_held[31:16]}),
            .b        (~{delta_q[UPDATE_WIDTH-1], delta_q}),
            .carry_in (1'b1),
            .sum      (difference_q)
        );

        assign lane_new_weight[lane][15:0]  = saturate16($signed(difference_i));
        assign lane_new_weight[lane][31:16] = saturate16($signed(difference_q));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                operand_reference <= '0;
                held_sum_i        <= '0;
                held_carry_i      <= '0;
                held_sum_q        <= '0;
                held_carry_q      <= '0;
                product_held_i    <= '0;
                product_held_q    <= '0;
                delta_i           <= '0;
                delta_q           <= '0;
                weight_held       <= '0;
            end else begin
                operand_reference <= (read_active && |stage[3:0] && !clear_slot) ? update_read_value[lane] : '0;
                held_sum_i        <= product_sum_i;
                held_carry_i      <= product_carry_i;
                held_sum_q        <= product_sum_q;
                held_carry_q      <= product_carry_q;
                product_held_i    <= product_i;
                product_held_q    <= product_q;
                // The step shift goes by its low four bits and then by 16, which maps
                // to fewer cells than one shift by five bits.
                delta_i           <= shift_step[4] ? UPDATE_WIDTH'(($signed(product_held_i) >>> shift_step[3:0]) >>> 16)
                                                   : UPDATE_WIDTH'($signed(product_held_i) >>> shift_step[3:0]);
                delta_q           <= shift_step[4] ? UPDATE_WIDTH'(($signed(product_held_q) >>> shift_step[3:0]) >>> 16)
                                                   : UPDATE_WIDTH'($signed(product_held_q) >>> shift_step[3:0]);
                weight_held       <= current_weight;
            end
        end
    end

    // TAP WRITES
    for (genvar tap = 0; tap < NTAPS; tap++) begin : tap_write
        localparam int GROUP = tap_group(tap);
        localparam int LANE  = tap_lane(tap);

        assign tap_update_value[tap] = lane_new_weight[LANE];
        assign tap_update_write[tap] = update_enable && stage[GROUP + 4];
    end

    // INVARIANTS
    // The lanes rely on reads at least four cycles apart. Each check passes
    // on unknown values, so a four-state simulation is quiet until reset acts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert ((stage[0] && |stage[3:1]) !== 1'b1);
        end
    end

endmodule
