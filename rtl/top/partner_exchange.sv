// Partner exchange of one carrier, carrying each stream's cancelled output to the other.
module partner_exchange #(
    parameter int TAPS = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic [9:0][3:0]       scale_table,

    // partner_out_ of the two partitions
    input  logic [1:0][11:0]      out_i,
    input  logic [1:0][11:0]      out_q,
    input  logic [1:0][3:0]       out_mode,
    input  logic [1:0][3:0]       out_next_mode,
    input  logic [1:0]            out_valid,
    input  logic                  paired,

    // partner_in_ of the two partitions
    output logic [1:0][15:0]      in_i,
    output logic [1:0][15:0]      in_q,
    output logic [1:0][4:0]       in_step,
    output logic [1:0]            in_valid
);

    // STEP EXPONENTS
    // g is log2 of the mean |u|^2 of a mode's odd level indices, rounded. Codes 10 to 15
    // never reach the exchange.
    function automatic logic [3:0] step_exponent(input logic [3:0] mode);
        case (mode)
            4'd0:    return 4'd1;
            4'd1:    return 4'd3;
            4'd2:    return 4'd4;
            4'd3:    return 4'd5;
            4'd4:    return 4'd6;
            4'd5:    return 4'd7;
            4'd6:    return 4'd8;
            4'd7:    return 4'd9;
            4'd8:    return 4'd10;
            4'd9:    return 4'd11;
            default: return 4'd0;
        endcase
    endfunction

    // PAIR FORMATION
    // A formation clears the delay lines, so the step window starts again with it.
    logic paired_q;
    logic window_restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            paired_q <= 1'b0;
        end else begin
            paired_q <= paired;
        end
    end

    assign window_restart = paired & ~paired_q;

    // Stream 1 of the pair receives from stream 0, and stream 0 from stream 1.
    for (genvar receiver = 0; receiver < 2; receiver++) begin : g_direction
        localparam int SENDER = 1 - receiver;

        exchange_rescale u_rescale (
            .clk             (clk),
            .rst_n           (rst_n),
            .test_mode       (test_mode),
            .scale_table     (scale_table),
            .sample_i        (out_i[SENDER]),
            .sample_q        (out_q[SENDER]),
            .sample_mode     (out_mode[SENDER]),
            .sample_valid    (out_valid[SENDER]),
            .receiver_mode   (out_next_mode[receiver]),
            .reference_i     (in_i[receiver]),
            .reference_q     (in_q[receiver]),
            .reference_valid (in_valid[receiver])
        );

        // PARTNER MODE WINDOW
        // A filter's references span the last TAPS partner symbols. Frames are longer than
        // that, so only the partner's previous mode can share the window, and the larger
        // exponent of the two keeps the update stable just after a partner switch.
        logic [3:0] sample_exponent;
        logic [3:0] current_exponent_q;
        logic [3:0] previous_exponent_q;
        logic [3:0] since_switch_q;  // partner symbols since its mode changed, up to TAPS - 1
        logic       mode_changed;
        logic [3:0] window_exponent;
        logic       window_empty_q;

        assign sample_exponent = step_exponent(out_mode[SENDER]);
        assign mode_changed    = sample_exponent != current_exponent_q;

        always_comb begin
            window_exponent = sample_exponent;
            if (window_empty_q) begin
                window_exponent = sample_exponent;
            end else if (mode_changed) begin
                if (current_exponent_q > sample_exponent) begin
                    window_exponent = current_exponent_q;
                end
            end else if (since_switch_q < 4'(TAPS - 2) && previous_exponent_q > sample_exponent) begin
                window_exponent = previous_exponent_q;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                current_exponent_q  <= 4'd1;
                previous_exponent_q <= 4'd1;
                since_switch_q      <= 4'(TAPS - 1);
                window_empty_q      <= 1'b1;
            end else if (window_restart) begin
                window_empty_q <= 1'b1;
            end else if (out_valid[SENDER]) begin
                current_exponent_q <= sample_exponent;
                window_empty_q     <= 1'b0;
                if (window_empty_q) begin
                    since_switch_q <= 4'(TAPS - 1);
                end else if (mode_changed) begin
                    previous_exponent_q <= current_exponent_q;
                    since_switch_q      <= '0;
                end else if (since_switch_q != 4'(TAPS - 1)) begin
                    since_switch_q <= since_switch_q + 4'd1;
                end
            end
        end

        // STEP CORRECTION
        // Registered beside the exchange register on the ungated clock, so it takes none of
        // the useful skew of the rescale registers' gates.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                in_step[receiver] <= '0;
            end else if (out_valid[SENDER]) begin
                in_step[receiver] <= 5'(window_exponent) - 5'(step_exponent(out_next_mode[receiver]));
            end
        end
    end

endmodule
