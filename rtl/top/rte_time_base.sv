// ============================================================================
// rte_time_base.sv : local time, epoch strobe and broadcast
// ============================================================================

module rte_time_base (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic [23:0] epoch_period,
    output logic [63:0] local_time,
    output logic        run_start,
    output logic        epoch_strobe,
    output logic [9:0]  epoch_number,
    output logic        bcast_strobe,
    output logic [9:0]  bcast_number
);

    logic        run_prev;
    logic [23:0] epoch_count;

    // The cycle in which run rises: the time base starts again, and the top
    // discards every record of the previous run.
    assign run_start = run && !run_prev;

    // Counter and strobe
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_prev     <= 1'b0;
            local_time   <= '0;
            epoch_count  <= '0;
            epoch_strobe <= 1'b0;
            epoch_number <= '0;
        end else begin
            run_prev     <= run;
            epoch_strobe <= 1'b0;

            if (run_start) begin
                local_time   <= '0;
                epoch_count  <= 24'd1;
                epoch_number <= '0;
            end else if (run) begin
                local_time <= local_time + 64'd1;
                if (epoch_count >= epoch_period) begin
                    epoch_count  <= 24'd1;
                    epoch_strobe <= 1'b1;
                    epoch_number <= epoch_number + 10'd1;
                end else begin
                    epoch_count <= epoch_count + 24'd1;
                end
            end
        end
    end

    // One register between the time base and the partition inputs, so that
    // every channel takes the strobe in the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bcast_strobe <= 1'b0;
            bcast_number <= '0;
        end else begin
            bcast_strobe <= epoch_strobe;
            bcast_number <= epoch_number;
        end
    end

endmodule
