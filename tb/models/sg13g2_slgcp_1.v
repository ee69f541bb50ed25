// ============================================================================
// sg13g2_slgcp_1.v : clock gate cell model for bench runs
// ============================================================================

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    // Latch open while CLK is low
    always @(*) begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
