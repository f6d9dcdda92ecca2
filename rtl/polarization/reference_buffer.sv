// Circular store of the partner references that the filter and the update still need.
module reference_buffer #(
    parameter int ENTRIES      = 10,
    parameter int FILTER_PORTS = 2,
    parameter int UPDATE_PORTS = 2,
    parameter int INDEX_BITS   = $clog2(ENTRIES)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  clear,
    input  logic                  store,              // the consumed partner reference
    input  logic [INDEX_BITS-1:0] store_index,
    input  logic [31:0]           store_value,
    input  logic                  rewrite [FILTER_PORTS],   // rescaled value back in place
    input  logic [INDEX_BITS-1:0] rewrite_index [FILTER_PORTS],
    input  logic [31:0]           rewrite_value [FILTER_PORTS],
    input  logic [INDEX_BITS-1:0] filter_index [FILTER_PORTS],
    output logic [31:0]           filter_value [FILTER_PORTS],
    input  logic [INDEX_BITS-1:0] update_index [UPDATE_PORTS],
    output logic [31:0]           update_value [UPDATE_PORTS]
);

    // Reference r(j) sits in entry j mod ENTRIES from the slot of symbol j+1
    // until ENTRIES symbols later, so entries never move and each is written
    // a few times at most. Every entry has its own clock gate.

    logic [31:0] entry [ENTRIES];

    for (genvar index = 0; index < ENTRIES; index++) begin : store_entry
        logic [31:0] value;
        logic        rewrite_hit;
        logic [31:0] rewrite_data;
        logic        write_enable;
        logic        entry_clk;

        logic [$clog2(FILTER_PORTS+2)-1:0] writers;

        always_comb begin
            rewrite_hit  = 1'b0;
            rewrite_data = '0;
            writers      = (store && store_index == INDEX_BITS'(index)) ? 1 : 0;
            for (int port = 0; port < FILTER_PORTS; port++) begin
                if (rewrite[port] && rewrite_index[port] == INDEX_BITS'(index)) begin
                    rewrite_hit  = 1'b1;
                    rewrite_data = rewrite_value[port];
                    writers      = writers + 1;
                end
            end
        end

        // The schedule gives every entry one writer at most in a cycle.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
            end else begin
                assert ((writers > 1) !== 1'b1);
            end
        end

        assign write_enable = clear | (store && store_index == INDEX_BITS'(index)) | rewrite_hit;

        // The gate is open during reset, so that every entry clears even where a
        // simulation starts with the reset already low and sees no edge on it.
        clock_gate u_gate (
            .clk       (clk),
            .enable    (write_enable | ~rst_n),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else if (clear) begin
                value <= '0;
            end else if (store && store_index == INDEX_BITS'(index)) begin
                value <= store_value;
            end else begin
                value <= rewrite_data;
            end
        end

        assign entry[index] = value;
    end

    // READ PORTS
    for (genvar port = 0; port < FILTER_PORTS; port++) begin : filter_read
        assign filter_value[port] = entry[filter_index[port]];
    end

    for (genvar port = 0; port < UPDATE_PORTS; port++) begin : update_read
        assign update_value[port] = entry[update_index[port]];
    end

endmodule
