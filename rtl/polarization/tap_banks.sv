// Active taps and the shadow bank that holds a snapshot on its way in or out.
module tap_banks #(
    parameter int NTAPS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [31:0] update_value [NTAPS],   // Q in 31:16, I in 15:0
    input  logic        update_write [NTAPS],
    input  logic        swap [NTAPS],           // exchange tap and shadow at the end of this cycle
    input  logic        swap_restores,          // the shadow holds the new mode's snapshot
    input  logic [63:0] snapshot_word,          // two taps, as stored in the tap memory
    input  logic        snapshot_load [NTAPS],
    output logic [31:0] taps [NTAPS],
    output logic [31:0] shadow [NTAPS]
);

    // Both banks are clock gated per tap, since a tap changes once a slot at
    // most and a shadow entry only around a mode switch. An update that lands
    // in the exchange cycle goes with the old taps into the shadow, or stays
    // in the tap when the old taps are kept.

    for (genvar tap = 0; tap < NTAPS; tap++) begin : bank
        logic [31:0] tap_value;
        logic [31:0] shadow_value;
        logic        tap_enable;
        logic        shadow_enable;
        logic        tap_clk;
        logic        shadow_clk;

        assign tap_enable    = update_write[tap] | (swap[tap] & swap_restores);
        assign shadow_enable = swap[tap] | snapshot_load[tap];

        // Both gates are open during reset, so that the banks clear even where a
        // simulation starts with the reset already low and sees no edge on it.
        clock_gate u_tap_gate (
            .clk       (clk),
            .enable    (tap_enable | ~rst_n),
            .test_mode (test_mode),
            .gated_clk (tap_clk)
        );

        clock_gate u_shadow_gate (
            .clk       (clk),
            .enable    (shadow_enable | ~rst_n),
            .test_mode (test_mode),
            .gated_clk (shadow_clk)
        );

        // ACTIVE TAP
        always_ff @(posedge tap_clk or negedge rst_n) begin
            if (!rst_n) begin
                tap_value <= '0;
            end else if (swap[tap] && swap_restores) begin
                tap_value <= shadow[tap];
            end else begin
                tap_value <= update_value[tap];
            end
        end

        // SHADOW TAP
        always_ff @(posedge shadow_clk or negedge rst_n) begin
            if (!rst_n) begin
                shadow_value <= '0;
            end else if (swap[tap]) begin
                shadow_value <= update_write[tap] ? update_value[tap] : taps[tap];
            end else begin
                shadow_value <= snapshot_word[32*(tap%2) +: 32];
            end
        end

        assign taps[tap]   = tap_value;
        assign shadow[tap] = shadow_value;

        // A prefetch never loads an entry that is changing banks.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
            end else begin
                assert ((swap[tap] && snapshot_load[tap]) !== 1'b1);
            end
        end
    end

endmodule
