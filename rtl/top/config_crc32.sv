// CRC-32 register update over a fixed number of bytes, one to four.
module config_crc32 #(
    parameter int BYTES = 4
) (
    input  logic [31:0]          crc,
    input  logic [8*BYTES-1:0]   data,
    output logic [31:0]          next_crc
);

    // MATRIX
    // The update matrix is derived at elaboration from the bit-serial reflected
    // register, in the parallel form of "Parallel cyclic redundancy check algorithm",
    // section 2.1. Section 3.3 of that article pads a short last word with zeros and
    // steps back; we build one matrix per byte count instead, so no extra stage is needed.
    // A data bit enters exactly as the register bit it meets, so the matrix acts on the
    // register with the data bytes added in.
    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    function automatic logic [31:0] serial_update(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        for (int step = 0; step < 8 * BYTES; step++) begin
            if (value[0]) begin
                value = (value >> 1) ^ POLYNOMIAL;
            end else begin
                value = value >> 1;
            end
        end
        return value;
    endfunction

    function automatic logic [31:0] matrix_row(input logic [4:0] row);
        logic [31:0] row_mask;
        logic [31:0] column;
        row_mask = '0;
        for (int column_index = 0; column_index < 32; column_index++) begin
            column = serial_update(32'd1 << column_index);
            row_mask[column_index] = column[row];
        end
        return row_mask;
    endfunction

    // UPDATE
    logic [31:0] register_sum;

    assign register_sum = crc ^ 32'(data);

    for (genvar row = 0; row < 32; row++) begin : g_row
        localparam logic [31:0] ROW_MASK = matrix_row(5'(row));

        assign next_crc[row] = ^(register_sum & ROW_MASK);
    end

endmodule
