// ============================================================================
// rte_reg_port.sv : register port with four-phase clock crossing
// ============================================================================

module rte_reg_port (
    // Register clock side
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Sample clock side
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    output logic        acc_start,
    output logic        acc_we,
    output logic [15:0] acc_addr,
    output logic [31:0] acc_wdata,
    input  logic        acc_done,
    input  logic [31:0] acc_rdata
);

    // ------------------------------------------------------------------------
    // Register clock side
    // ------------------------------------------------------------------------

    logic        req_level;
    logic        hold_we;
    logic [15:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        busy_seen;
    logic        ack_seen;
    logic        smp_busy;
    logic        smp_ack;

    // The busy copy resets to busy so that no request leaves before the
    // sample side has been seen idle.
    rte_sync2 #(.RESET_VALUE(1'b1)) u_busy_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (smp_busy),
        .q     (busy_seen)
    );

    rte_sync2 #(.RESET_VALUE(1'b0)) u_ack_sync (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .d     (smp_ack),
        .q     (ack_seen)
    );

    // Read data is taken on the first edge that sees the acknowledge and kept
    // only if the acknowledge is still seen two edges later, which proves it
    // was high when the data was taken. A sample reset clears the acknowledge
    // but not the read data, so data taken on an acknowledge is the data that
    // was read; after a sample reset in between the request waits for the
    // sample side to serve it again.
    logic [1:0] confirm;
    logic       raise;

    assign raise = !req_level && !reg_ack && reg_req && !busy_seen && !ack_seen;

    always_ff @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            req_level <= 1'b0;
            confirm   <= '0;
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
        end else if (!req_level && !reg_ack) begin
            if (raise) begin
                req_level <= 1'b1;
            end
        end else if (req_level) begin
            if (!ack_seen) begin
                confirm <= '0;
            end else if (confirm == 2'd0) begin
                confirm   <= 2'd1;
                reg_rdata <= acc_rdata;
            end else if (confirm == 2'd1) begin
                confirm <= 2'd2;
            end else begin
                confirm   <= '0;
                req_level <= 1'b0;
                reg_ack   <= 1'b1;
            end
        end else if (!reg_req) begin
            reg_ack <= 1'b0;
        end
    end

    // The held command has no reset: it is loaded only as the request rises
    // and read by the sample side only on that rise, so a register reset in
    // flight leaves the command that the sample side may be taking intact.
    // After the reset the busy copy holds the next load back until the sample
    // side has been seen idle.
    always_ff @(posedge clk_reg) begin
        if (raise) begin
            hold_we    <= reg_we;
            hold_addr  <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Sample clock side
    // ------------------------------------------------------------------------

    logic req_seen;
    logic req_prev;

    rte_sync2 #(.RESET_VALUE(1'b0)) u_req_sync (
        .clk   (clk_smp),
        .rst_n (rst_smp_n),
        .d     (req_level),
        .q     (req_seen)
    );

    // The held command is sampled only on the rising request, while the
    // register side keeps it stable.
    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            req_prev  <= 1'b0;
            smp_busy  <= 1'b0;
            smp_ack   <= 1'b0;
            acc_start <= 1'b0;
            acc_we    <= 1'b0;
            acc_addr  <= '0;
            acc_wdata <= '0;
        end else begin
            req_prev  <= req_seen;
            acc_start <= 1'b0;

            if (!smp_busy) begin
                if (req_seen && !req_prev) begin
                    smp_busy  <= 1'b1;
                    acc_start <= 1'b1;
                    acc_we    <= hold_we;
                    acc_addr  <= hold_addr;
                    acc_wdata <= hold_wdata;
                end
            end else if (!smp_ack) begin
                if (acc_done) begin
                    smp_ack <= 1'b1;
                end
            end else if (!req_seen) begin
                smp_ack  <= 1'b0;
                smp_busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Each domain uses the other's data only if it had been stable for a
    // whole cycle of the sampling clock when it was taken, a reset of the
    // holding domain included. The sample side acts on every command it
    // takes. Read data is checked when its take is confirmed, two edges
    // later, since a take resting on an acknowledge from before a sample
    // reset is discarded.
    property command_stable_at_take;
        @(posedge clk_smp) disable iff (!rst_smp_n)
            ($past(rst_smp_n) && !smp_busy && req_seen && !req_prev) |->
                $stable({hold_we, hold_addr, hold_wdata});
    endproperty
    assert property (command_stable_at_take);

    property read_data_stable_at_confirmed_take;
        @(posedge clk_reg) disable iff (!rst_reg_n)
            ($past(rst_reg_n, 3) && req_level && ack_seen && (confirm == 2'd2)) |->
                ($past(acc_rdata, 2) == $past(acc_rdata, 3));
    endproperty
    assert property (read_data_stable_at_confirmed_take);

endmodule
