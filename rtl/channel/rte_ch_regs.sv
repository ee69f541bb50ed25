// ============================================================================
// rte_ch_regs.sv : channel register slave
// ============================================================================

module rte_ch_regs #(
    parameter int TAPS = 21
) (
    input  logic        clk,
    input  logic        rst_n,

    // Register bus
    input  logic        rb_req,
    input  logic        rb_we,
    input  logic [11:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,

    // Settings
    output logic        enable,
    output logic        enable_rise,
    output logic        carrier_closed,
    output logic        code_closed,
    output logic [15:0] coh_len,
    output logic [9:0]  code_len,
    output logic [9:0]  g2_init,
    output logic [31:0] code_rate_nom,
    output logic [15:0] code_aid,
    output logic [3:0]  gain_k1,
    output logic [3:0]  gain_k2,
    output logic [3:0]  gain_kc,
    output logic [4:0]  prompt,
    output logic [1:0]  spacing,
    output logic [23:0] chip_init,
    output logic        rate_write,
    output logic [31:0] write_data,

    // Status
    input  logic        mb_active,
    input  logic [3:0]  newest_slot,
    input  logic        history_valid,
    input  logic [31:0] carr_rate,
    input  logic [31:0] code_rate,
    input  logic [31:0] disc,
    input  logic [63:0] record,
    input  logic        running,
    input  logic        tap0_close,

    // History reads
    output logic        read_start,
    output logic [3:0]  read_slot,
    output logic [4:0]  read_tap,
    input  logic        read_done,
    input  logic [63:0] read_word
);

    localparam logic [11:0] ADDR_CTRL          = 12'h000;
    localparam logic [11:0] ADDR_STATUS        = 12'h001;
    localparam logic [11:0] ADDR_COH_LEN       = 12'h002;
    localparam logic [11:0] ADDR_CODE_LEN      = 12'h003;
    localparam logic [11:0] ADDR_CODE_G2_INIT  = 12'h004;
    localparam logic [11:0] ADDR_CARR_RATE     = 12'h005;
    localparam logic [11:0] ADDR_CODE_RATE_NOM = 12'h006;
    localparam logic [11:0] ADDR_CODE_AID      = 12'h007;
    localparam logic [11:0] ADDR_GAINS         = 12'h008;
    localparam logic [11:0] ADDR_EPL           = 12'h009;
    localparam logic [11:0] ADDR_CHIP_INIT     = 12'h00A;
    localparam logic [11:0] ADDR_CODE_RATE     = 12'h00B;
    localparam logic [11:0] ADDR_DISC          = 12'h00C;
    localparam logic [11:0] ADDR_MEAS_LO       = 12'h00D;
    localparam logic [11:0] ADDR_MEAS_HI       = 12'h00E;
    localparam logic [11:0] ADDR_DUMP_COUNT    = 12'h00F;
    localparam logic [11:0] ADDR_SAMPLE_COUNT  = 12'h010;
    localparam logic [11:0] ADDR_TAPS          = 12'h011;

    logic        request;
    logic        write;
    logic [11:0] address;
    logic        waiting;
    logic        refused;
    logic [31:0] meas_hi;
    logic [31:0] history_q;
    logic [31:0] dump_count;
    logic [31:0] sample_count;
    logic        history_access;
    logic        history_allowed;
    logic        history_fetch;
    logic        write_ctrl;
    logic        bad_coh_len;
    logic        bad_code_len;
    logic        bad_epl;
    logic [1:0]  new_spacing;
    logic [5:0]  new_high;
    logic [31:0] read_value;

    // Bus input registers, held for the whole access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request    <= 1'b0;
            write      <= 1'b0;
            address    <= '0;
            write_data <= '0;
        end else begin
            request <= rb_req;
            if (rb_req) begin
                write      <= rb_we;
                address    <= rb_addr;
                write_data <= rb_wdata;
            end
        end
    end

    // Decode
    assign history_access  = address[11:10] == 2'b01;
    assign history_allowed = !mb_active && int'(address[5:1]) < TAPS;
    assign history_fetch   = request && !write && history_access && history_allowed && !address[0];
    assign read_start      = history_fetch;
    assign read_slot       = address[9:6];
    assign read_tap        = address[5:1];

    assign write_ctrl    = request && write && address == ADDR_CTRL;
    assign enable_rise   = write_ctrl && write_data[0] && !enable;
    assign rate_write    = request && write && address == ADDR_CARR_RATE;

    // Refused settings
    assign new_spacing  = write_data[9:8];
    assign new_high     = {1'b0, write_data[4:0]} + {4'b0, new_spacing};
    assign bad_coh_len  = write_data[15:0] < 16'd64;
    assign bad_code_len = write_data[9:0] < 10'd2;
    assign bad_epl      = (new_spacing != 2'd1 && new_spacing != 2'd2) || write_data[4:0] < 5'(new_spacing) || int'(new_high) > TAPS - 1;

    // Settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable         <= 1'b0;
            carrier_closed <= 1'b0;
            code_closed    <= 1'b0;
            coh_len        <= 16'd1000;
            code_len       <= 10'd1023;
            g2_init        <= 10'h3FF;
            code_rate_nom  <= '0;
            code_aid       <= '0;
            gain_k1        <= '0;
            gain_k2        <= '0;
            gain_kc        <= '0;
            prompt         <= 5'(TAPS / 2);
            spacing        <= 2'd1;
            chip_init      <= '0;
            refused        <= 1'b0;
        end else if (request && write) begin
            case (address)
                ADDR_CTRL: begin
                    enable         <= write_data[0];
                    carrier_closed <= write_data[1];
                    code_closed    <= write_data[2];
                end
                ADDR_STATUS: begin
                    if (write_data[0]) begin
                        refused <= 1'b0;
                    end
                end
                ADDR_COH_LEN: begin
                    if (bad_coh_len) begin
                        refused <= 1'b1;
                    end else begin
                        coh_len <= write_data[15:0];
                    end
                end
                ADDR_CODE_LEN: begin
                    if (bad_code_len) begin
                        refused <= 1'b1;
                    end else begin
                        code_len <= write_data[9:0];
                    end
                end
                ADDR_CODE_G2_INIT: begin
                    g2_init <= write_data[9:0];
                end
                ADDR_CODE_RATE_NOM: begin
                    code_rate_nom <= write_data;
                end
                ADDR_CODE_AID: begin
                    code_aid <= write_data[15:0];
                end
                ADDR_GAINS: begin
                    gain_k1 <= write_data[3:0];
                    gain_k2 <= write_data[11:8];
                    gain_kc <= write_data[19:16];
                end
                ADDR_EPL: begin
                    if (bad_epl) begin
                        refused <= 1'b1;
                    end else begin
                        prompt  <= write_data[4:0];
                        spacing <= new_spacing;
                    end
                end
                ADDR_CHIP_INIT: begin
                    chip_init <= write_data[23:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Counters since enable
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_count   <= '0;
            sample_count <= '0;
        end else if (enable_rise) begin
            dump_count   <= '0;
            sample_count <= '0;
        end else begin
            if (tap0_close) begin
                dump_count <= dump_count + 32'd1;
            end
            if (running) begin
                sample_count <= sample_count + 32'd1;
            end
        end
    end

    // Read multiplexer
    always_comb begin
        case (address)
            ADDR_CTRL:          read_value = {29'd0, code_closed, carrier_closed, enable};
            ADDR_STATUS:        read_value = {23'd0, history_valid, newest_slot, 2'd0, mb_active, refused};
            ADDR_COH_LEN:       read_value = {16'd0, coh_len};
            ADDR_CODE_LEN:      read_value = {22'd0, code_len};
            ADDR_CODE_G2_INIT:  read_value = {22'd0, g2_init};
            ADDR_CARR_RATE:     read_value = carr_rate;
            ADDR_CODE_RATE_NOM: read_value = code_rate_nom;
            ADDR_CODE_AID:      read_value = {16'd0, code_aid};
            ADDR_GAINS:         read_value = {12'd0, gain_kc, 4'd0, gain_k2, 4'd0, gain_k1};
            ADDR_EPL:           read_value = {22'd0, spacing, 3'd0, prompt};
            ADDR_CHIP_INIT:     read_value = {8'd0, chip_init};
            ADDR_CODE_RATE:     read_value = code_rate;
            ADDR_DISC:          read_value = disc;
            ADDR_MEAS_LO:       read_value = record[31:0];
            ADDR_MEAS_HI:       read_value = meas_hi;
            ADDR_DUMP_COUNT:    read_value = dump_count;
            ADDR_SAMPLE_COUNT:  read_value = sample_count;
            ADDR_TAPS:          read_value = 32'(TAPS);
            default:            read_value = '0;
        endcase
        if (history_access) begin
            read_value = history_allowed ? history_q : 32'd0;
        end
    end

    // Answer. An I-half history read waits for the SRAM, and MBIST cuts the
    // wait short with 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting      <= 1'b0;
            rb_ack       <= 1'b0;
            rb_rdata     <= '0;
            meas_hi      <= '0;
            history_q    <= '0;
        end else begin
            rb_ack   <= 1'b0;
            rb_rdata <= '0;
            if (history_fetch) begin
                waiting <= 1'b1;
            end else if (waiting && read_done) begin
                waiting      <= 1'b0;
                rb_ack       <= 1'b1;
                rb_rdata     <= read_word[63:32];
                history_q    <= read_word[31:0];
            end else if (waiting && mb_active) begin
                waiting <= 1'b0;
                rb_ack  <= 1'b1;
            end else if (request) begin
                rb_ack <= 1'b1;
                if (!write) begin
                    rb_rdata <= read_value;
                    if (address == ADDR_MEAS_LO) begin
                        meas_hi <= record[63:32];
                    end
                end
            end
        end
    end

endmodule
