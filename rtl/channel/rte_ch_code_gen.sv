// ============================================================================
// rte_ch_code_gen.sv : Gold code generator and replica delay line
// ============================================================================

module rte_ch_code_gen #(
    parameter int TAPS = 21
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            restart,
    input  logic            chip_step,
    input  logic [9:0]      code_len,
    input  logic [9:0]      g2_init,
    input  logic [23:0]     chip_init,
    output logic [23:0]     chips,
    output logic [TAPS-1:0] replica
);

    // Two extra stages match the wipe-off pipeline, so tap k meets the
    // sample taken k cycles after its chip.
    localparam int LINE = TAPS + 2;

    logic [9:0]      g1;
    logic [9:0]      g2;
    logic [9:0]      position;
    logic            code_end;
    logic [LINE-1:0] line;

    assign code_end = position >= code_len - 10'd1;

    // Gold code registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1       <= 10'h3FF;
            g2       <= 10'h3FF;
            position <= '0;
            chips    <= '0;
        end else if (restart) begin
            g1       <= 10'h3FF;
            g2       <= g2_init;
            position <= '0;
            chips    <= chip_init;
        end else if (chip_step) begin
            chips <= chips + 24'd1;
            if (code_end) begin
                g1       <= 10'h3FF;
                g2       <= g2_init;
                position <= '0;
            end else begin
                g1       <= {g1[8:0], g1[2] ^ g1[9]};
                g2       <= {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
                position <= position + 10'd1;
            end
        end
    end

    // Replica delay line, 1 stands for -1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line <= '0;
        end else begin
            line <= {line[LINE-2:0], g1[9] ^ g2[9]};
        end
    end

    assign replica = line[LINE-1:2];

endmodule
