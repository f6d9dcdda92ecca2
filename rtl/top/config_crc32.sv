// CRC-32 register update over one word of one to four bytes.
module config_crc32 (
    input  logic [31:0] crc,
    input  logic [31:0] data,
    input  logic [1:0]  last_byte,  // index of the last valid byte
    output logic [31:0] next_crc
);

    // MATRICES
    // The update matrices are derived at elaboration from the bit-serial reflected
    // register, in the parallel form of "Parallel cyclic redundancy check algorithm",
    // section 2.1. Section 3.3 of that article pads a short last word with zeros and
    // steps back; we use one matrix per byte count instead, so no extra stage is needed.
    // A data bit below the last valid byte enters exactly as the register bit it meets,
    // so each matrix acts on the register with the valid data bytes added in.
    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    function automatic logic [31:0] serial_update(input logic [31:0] state, input int bytes);
        logic [31:0] value;
        value = state;
        for (int step = 0; step < 8 * bytes; step++) begin
            if (value[0]) begin
                value = (value >> 1) ^ POLYNOMIAL;
            end else begin
                value = value >> 1;
            end
        end
        return value;
    endfunction

    function automatic logic [31:0] matrix_row(input int bytes, input logic [4:0] row);
        logic [31:0] row_mask;
        logic [31:0] column;
        row_mask = '0;
        for (int column_index = 0; column_index < 32; column_index++) begin
            column = serial_update(32'd1 << column_index, bytes);
            row_mask[column_index] = column[row];
        end
        return row_mask;
    endfunction

    // ONE UPDATE PER BYTE COUNT
    logic [3:0][31:0] register_sum;
    logic [3:0][31:0] candidate;

    for (genvar count = 0; count < 4; count++) begin : g_count
        localparam logic [31:0] BYTE_MASK = 32'hFFFFFFFF >> (8 * (3 - count));

        assign register_sum[count] = crc ^ (data & BYTE_MASK);

        for (genvar row = 0; row < 32; row++) begin : g_row
            localparam logic [31:0] ROW_MASK = matrix_row(count + 1, 5'(row));

            assign candidate[count][row] = ^(register_sum[count] & ROW_MASK);
        end
    end

    assign next_crc = candidate[last_byte];

endmodule
