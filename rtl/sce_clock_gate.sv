// Clock gate wrapper, open during reset and scan shift
module sce_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset_n,
    input  logic scan_en,
    output logic gated_clk
);

    // Forced open in reset so that gated flops see their reset edges
    logic gate_enable;

    assign gate_enable = enable | ~reset_n;

    ICGx2_ASAP7_75t_L gate (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
