// Free-running symbol slot counter shared by both pair controllers.
module slot_counter (
    input  logic clk,
    input  logic rst_n,
    output logic slot_decide   // last cycle of the slot, reads are decided here
);

    // A read register loads in the decide cycle and is seen by the partition in the
    // first cycle of the next slot (T). The decide cycle is then T+3, the first cycle
    // whose status includes that read, and the next read lands at T+4.
    logic [1:0] slot_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase  <= '0;
            slot_decide <= 1'b0;
        end else begin
            slot_phase  <= slot_phase + 2'd1;
            slot_decide <= (slot_phase == 2'd2);
        end
    end

endmodule
