// ============================================================================
// rte_meas_collect.sv : local measurement holders, one per link
// ============================================================================

module rte_meas_collect (
    input  logic             clk,
    input  logic             rst_n,

    // Start of a run of the time base: the records of the previous run that
    // still wait are dropped
    input  logic             run_start,

    // Channel records
    input  logic [3:0]       ms_valid,
    input  logic [3:0][63:0] ms_data,

    // Holders towards the arbiter
    output logic [3:0]       local_valid,
    output logic [3:0][63:0] local_data,
    input  logic [3:0]       local_take,

    // Record arriving at a full holder, or dropped at the start of a run
    output logic [3:0]       overflow
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_valid <= '0;
            local_data  <= '0;
            overflow    <= '0;
        end else begin
            for (int link = 0; link < 4; link++) begin
                overflow[link] <= 1'b0;
                if (run_start) begin
                    overflow[link]    <= local_valid[link] || ms_valid[link];
                    local_valid[link] <= 1'b0;
                end else if (ms_valid[link]) begin
                    if (local_valid[link] && !local_take[link]) begin
                        overflow[link] <= 1'b1;
                    end else begin
                        local_valid[link] <= 1'b1;
                        local_data[link]  <= {2'(link), ms_data[link][61:0]};
                    end
                end else if (local_take[link]) begin
                    local_valid[link] <= 1'b0;
                end
            end
        end
    end

endmodule
