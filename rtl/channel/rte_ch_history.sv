// ============================================================================
// rte_ch_history.sv : dump history SRAMs and read arbitration
// ============================================================================

module rte_ch_history (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        mb_active,

    // Dump writes
    input  logic        dump_write,
    input  logic [3:0]  pair,
    input  logic        last_pair,
    input  logic        odd_present,
    input  logic [47:0] dump_even,
    input  logic [47:0] dump_odd,
    output logic [3:0]  newest_slot,
    output logic        history_valid,

    // Register reads
    input  logic        read_start,
    input  logic [3:0]  read_slot,
    input  logic [4:0]  read_tap,
    output logic        read_done,
    output logic [63:0] read_word,

    // BIST port
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [63:0] bist_din,
    output logic [63:0] data_even,
    output logic [63:0] data_odd
);

    logic [3:0]  write_slot;
    logic        read_pending;
    logic        read_go;
    logic        read_issued;
    logic        bist_read;
    logic        odd_selected;
    logic        even_men;
    logic        even_wen;
    logic        even_ren;
    logic [7:0]  even_addr;
    logic        odd_men;
    logic        odd_wen;
    logic        odd_ren;
    logic [7:0]  odd_addr;
    logic [63:0] even_din;
    logic [63:0] even_dout;
    logic [63:0] odd_din;
    logic [63:0] odd_dout;

    // MBIST exit clears the slot count even when the channel stays disabled
    logic mb_active_prev;
    logic mb_exit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mb_active_prev <= 1'b0;
        end else begin
            mb_active_prev <= mb_active;
        end
    end

    assign mb_exit = mb_active_prev && !mb_active;

    // Slot of the dump being written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot    <= '0;
            newest_slot   <= '0;
            history_valid <= 1'b0;
        end else if (start || mb_exit) begin
            write_slot    <= '0;
            newest_slot   <= '0;
            history_valid <= 1'b0;
        end else if (dump_write && last_pair) begin
            write_slot    <= write_slot + 4'd1;
            newest_slot   <= write_slot;
            history_valid <= 1'b1;
        end
    end

    // A register read takes the first cycle with no dump write, and is dropped
    // once MBIST owns the SRAMs.
    assign read_go = read_pending && !dump_write && !mb_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            odd_selected <= 1'b0;
        end else if (read_start) begin
            read_pending <= 1'b1;
            odd_selected <= read_tap[0];
        end else if (read_go || mb_active) begin
            read_pending <= 1'b0;
        end
    end

    // SRAM 0 holds even taps, SRAM 1 odd taps, as words {I[31:0], Q[31:0]}
    assign even_din = {{8{dump_even[47]}}, dump_even[47:24], {8{dump_even[23]}}, dump_even[23:0]};
    assign odd_din  = {{8{dump_odd[47]}}, dump_odd[47:24], {8{dump_odd[23]}}, dump_odd[23:0]};

    assign even_wen  = dump_write;
    assign even_ren  = read_go && !odd_selected;
    assign even_men  = even_wen || even_ren;
    assign even_addr = dump_write ? {write_slot, pair} : {read_slot, read_tap[4:1]};

    assign odd_wen  = dump_write && odd_present;
    assign odd_ren  = read_go && odd_selected;
    assign odd_men  = odd_wen || odd_ren;
    assign odd_addr = dump_write ? {write_slot, pair} : {read_slot, read_tap[4:1]};

    rte_sram_256x64 u_sram_even (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (even_men),
        .wen       (even_wen),
        .ren       (even_ren),
        .addr      (even_addr),
        .din       (even_din),
        .dout      (even_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    rte_sram_256x64 u_sram_odd (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (odd_men),
        .wen       (odd_wen),
        .ren       (odd_ren),
        .addr      (odd_addr),
        .din       (odd_din),
        .dout      (odd_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // Read data registers beside the SRAMs, loaded only after a read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            bist_read   <= 1'b0;
            read_done   <= 1'b0;
        end else begin
            read_issued <= read_go;
            bist_read   <= bist_en && bist_men && bist_ren;
            read_done   <= read_issued;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_even <= '0;
            data_odd  <= '0;
        end else if (read_issued || bist_read) begin
            data_even <= even_dout;
            data_odd  <= odd_dout;
        end
    end

    assign read_word = odd_selected ? data_odd : data_even;

endmodule
