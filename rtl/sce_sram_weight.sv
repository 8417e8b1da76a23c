// Weight buffer macro wrapper
module sce_sram_weight (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [10:0] address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [38:0] macro_read_data;

    // Bits 38 to 32 are written zero and never read
    logic [6:0]  unused_read_data;

    fakeram7_2048x39 macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   ({7'd0, write_data}),
        .rd_out  (macro_read_data)
    );

    assign read_data = macro_read_data[31:0];
    assign unused_read_data = macro_read_data[38:32];

endmodule
