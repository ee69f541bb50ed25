// ============================================================================
// rte_model_pkg.sv : bit-exact reference model of Dikdik-RTE
// ============================================================================

package rte_model_pkg;

    // ========================================================================
    // Types
    // ========================================================================

    // Log value with its zero flag, unsigned with 8 fraction bits
    typedef struct packed {
        logic        zero;
        logic [13:0] value;
    } lns_t;

    typedef struct packed {
        logic signed [7:0] wi;
        logic signed [7:0] wq;
    } wiped_t;

    // Early, prompt and late sums of one dump
    typedef struct packed {
        logic signed [31:0] ei;
        logic signed [31:0] eq;
        logic signed [31:0] pi;
        logic signed [31:0] pq;
        logic signed [31:0] li;
        logic signed [31:0] lq;
    } epl_t;

    typedef struct packed {
        logic signed [15:0] e_c;
        logic signed [15:0] e_p;
    } disc_t;

    typedef struct packed {
        logic        carrier_closed;
        logic        code_closed;
        logic [3:0]  k1;
        logic [3:0]  k2;
        logic [3:0]  kc;
        logic [31:0] code_rate_nom;
        logic [15:0] code_aid;
    } loop_settings_t;

    // Field order matches the record bits 63:0
    typedef struct packed {
        logic [1:0]  link;
        logic [9:0]  epoch;
        logic [23:0] chips;
        logic [15:0] chip_frac;
        logic [11:0] carrier;
    } meas_rec_t;

    typedef struct packed {
        logic [1:0]         link;
        logic [9:0]         epoch;
        logic [40:0]        s;
        logic signed [40:0] d;
        logic signed [31:0] x0;
        logic signed [31:0] x1;
    } result_rec_t;

    // Beat k of a result record is beats[k]
    typedef logic [3:0][63:0] result_beats_t;

    typedef struct packed {
        logic signed [31:0] q0;
        logic signed [31:0] q1;
        logic signed [31:0] r;
        logic signed [31:0] p_init;
    } kalman_settings_t;

    typedef struct packed {
        logic signed [31:0] x0;
        logic signed [31:0] x1;
        logic signed [31:0] p00;
        logic signed [31:0] p01;
        logic signed [31:0] p11;
    } kalman_state_t;

    typedef struct packed {
        logic [2:0] element;
        logic       write;
        logic       data;
        logic [7:0] address;
    } march_op_t;

    typedef march_op_t march_list_t[$];

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real PI = 3.14159265358979323846;

    localparam int unsigned TAG_SLOTS  = 128;
    localparam int unsigned SRAM_WORDS = 256;

    // ========================================================================
    // Tables
    // ========================================================================

    function automatic int round_away(input real x);
        if (x >= 0.0)
            return int'($floor(x + 0.5));
        return -int'($floor(-x + 0.5));
    endfunction

    function automatic int LOG_T(input int f);
        return round_away(256.0 * $ln(1.0 + (real'(f) + 0.5) / 64.0) / $ln(2.0));
    endfunction

    function automatic int SB(input int i);
        real ratio;
        ratio = $pow(2.0, -2.0 * (real'(i) + 0.5) / 16.0);
        return round_away(128.0 * $ln(1.0 + ratio) / $ln(2.0));
    endfunction

    // tanh written out through exp, so the simulator needs no $tanh
    function automatic int TD(input int j);
        real x;
        real e2x;
        x   = (real'(j) / 16.0) * $ln(2.0) / 2.0;
        e2x = $exp(2.0 * x);
        return round_away(16384.0 * (e2x - 1.0) / (e2x + 1.0));
    endfunction

    function automatic int AT(input int j);
        return round_away(65536.0 / (2.0 * PI) * $atan($pow(2.0, -real'(j) / 16.0)));
    endfunction

    function automatic int cos_t(input int n);
        return round_away(7.0 * $cos(2.0 * PI * (real'(n) + 0.5) / 64.0));
    endfunction

    function automatic int sin_t(input int n);
        return round_away(7.0 * $sin(2.0 * PI * (real'(n) + 0.5) / 64.0));
    endfunction

    // ========================================================================
    // Carrier and code NCOs
    // ========================================================================

    function automatic logic [5:0] phase_index(input logic [31:0] phc);
        return phc[31:26];
    endfunction

    function automatic wiped_t carrier_wipe(input logic signed [3:0] i,
                                            input logic signed [3:0] q,
                                            input logic [31:0]       phc);
        int     c;
        int     s;
        wiped_t w;
        c    = cos_t(int'(phc[31:26]));
        s    = sin_t(int'(phc[31:26]));
        w.wi = 8'(int'(i) * c + int'(q) * s);
        w.wq = 8'(int'(q) * c - int'(i) * s);
        return w;
    endfunction

    function automatic logic [31:0] carrier_nco_step(input logic [31:0] phc,
                                                     input logic [31:0] carr_rate);
        return phc + carr_rate;
    endfunction

    // Bit 32 of the result is the carry that moves the code to the next chip
    function automatic logic [32:0] code_nco_step(input logic [31:0] phk,
                                                  input logic [31:0] code_rate);
        return {1'b0, phk} + {1'b0, code_rate};
    endfunction

    class rte_gold_code;
        logic [9:0] g1;
        logic [9:0] g2;
        logic [9:0] pos;
        logic [9:0] code_len;
        logic [9:0] g2_init;

        function new(input logic [9:0] code_len = 10'd1023,
                     input logic [9:0] g2_init  = 10'h3FF);
            this.code_len = code_len;
            this.g2_init  = g2_init;
            restart();
        endfunction

        function void restart();
            pos = '0;
            g1  = 10'h3FF;
            g2  = g2_init;
        endfunction

        function logic chip();
            return g1[9] ^ g2[9];
        endfunction

        function int replica();
            return chip() ? -1 : 1;
        endfunction

        function void next_chip();
            if (pos == code_len - 10'd1) begin
                restart();
            end else begin
                pos = pos + 10'd1;
                g1  = {g1[8:0], g1[2] ^ g1[9]};
                g2  = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
            end
        endfunction
    endclass

    // Carrier NCO, code NCO, chip count and code generator of one channel
    class rte_channel_nco;
        logic [31:0]  phc;
        logic [31:0]  phk;
        logic [23:0]  chips;
        rte_gold_code gold;

        function new();
            gold = new();
            start(24'd0, 10'd1023, 10'h3FF);
        endfunction

        // State set when CTRL.enable rises
        function void start(input logic [23:0] chip_init,
                            input logic [9:0]  code_len,
                            input logic [9:0]  g2_init);
            phc           = '0;
            phk           = '0;
            chips         = chip_init;
            gold.code_len = code_len;
            gold.g2_init  = g2_init;
            gold.restart();
        endfunction

        // One cycle, 1 on a chip step
        function bit step(input logic [31:0] carr_rate,
                          input logic [31:0] code_rate);
            logic [32:0] sum;
            phc = carrier_nco_step(phc, carr_rate);
            sum = code_nco_step(phk, code_rate);
            phk = sum[31:0];
            if (sum[32]) begin
                gold.next_chip();
                chips = chips + 24'd1;
            end
            return sum[32];
        endfunction

        function meas_rec_t measure(input logic [9:0] epoch);
            return make_meas(2'd0, epoch, chips, phk, phc);
        endfunction
    endclass

    // ========================================================================
    // Discriminators
    // ========================================================================

    function automatic lns_t lg(input logic signed [31:0] x);
        logic [31:0] m;
        logic [37:0] scaled;
        int          k;
        int          f;
        lns_t        result;
        m = x[31] ? 32'(-x) : x;
        if (m == 32'd0)
            return '{zero: 1'b1, value: 14'd0};

        k = 31;
        while (!m[k])
            k--;

        scaled       = ({6'd0, m} << 6) >> k;
        f            = int'(scaled[5:0]);
        result.zero  = 1'b0;
        result.value = 14'(256 * k + LOG_T(f));
        return result;
    endfunction

    function automatic lns_t magnitude(input logic signed [31:0] a,
                                       input logic signed [31:0] b);
        lns_t la;
        lns_t lb;
        int   high;
        int   diff;
        int   i;
        lns_t result;
        la = lg(a);
        lb = lg(b);
        if (la.zero)
            return lb;
        if (lb.zero)
            return la;

        high = (la.value > lb.value) ? int'(la.value) : int'(lb.value);
        diff = int'(la.value) - int'(lb.value);
        if (diff < 0)
            diff = -diff;
        i = diff >> 4;
        if (i > 63)
            i = 63;
        result.zero  = 1'b0;
        result.value = 14'(high + SB(i));
        return result;
    endfunction

    function automatic logic signed [15:0] code_error(input lns_t me,
                                                      input lns_t ml);
        int d;
        int j;
        if (me.zero && ml.zero)
            return 16'sd0;
        if (me.zero)
            return -16'sd16383;
        if (ml.zero)
            return 16'sd16383;

        d = int'(me.value) - int'(ml.value);
        j = ((d < 0) ? -d : d) >> 4;
        if (j > 127)
            j = 127;
        return 16'((d < 0) ? -TD(j) : TD(j));
    endfunction

    function automatic logic signed [15:0] carrier_error(input logic signed [31:0] pi,
                                                         input logic signed [31:0] pq);
        lns_t li;
        lns_t lq;
        int   r;
        int   j;
        int   t;
        int   e;
        li = lg(pi);
        lq = lg(pq);

        // First-quadrant angle
        if (lq.zero) begin
            t = 0;
        end else if (li.zero) begin
            t = 16384;
        end else begin
            r = int'(lq.value) - int'(li.value);
            j = ((r < 0) ? -r : r) >> 4;
            if (j > 127)
                j = 127;
            t = (r <= 0) ? AT(j) : 16384 - AT(j);
        end

        // Quadrant correction
        if (!pi[31] && !pq[31])
            e = t;
        else if (pi[31] && !pq[31])
            e = 32768 - t;
        else if (pi[31] && pq[31])
            e = t - 32768;
        else
            e = -t;
        return 16'(e);
    endfunction

    function automatic disc_t discriminate(input epl_t dump);
        disc_t result;
        result.e_c = code_error(magnitude(dump.ei, dump.eq), magnitude(dump.li, dump.lq));
        result.e_p = carrier_error(dump.pi, dump.pq);
        return result;
    endfunction

    // ========================================================================
    // Loop filters
    // ========================================================================

    function automatic loop_settings_t loop_settings(input logic [31:0] ctrl,
                                                     input logic [31:0] gains,
                                                     input logic [31:0] code_rate_nom,
                                                     input logic [31:0] code_aid);
        loop_settings_t s;
        s.carrier_closed = ctrl[1];
        s.code_closed    = ctrl[2];
        s.k1             = gains[3:0];
        s.k2             = gains[11:8];
        s.kc             = gains[19:16];
        s.code_rate_nom  = code_rate_nom;
        s.code_aid       = code_aid[15:0];
        return s;
    endfunction

    class rte_loop_filter;
        logic [31:0] integ;
        logic [31:0] carr_rate;
        logic [31:0] code_rate;

        function new();
            integ     = '0;
            carr_rate = '0;
            code_rate = '0;
        endfunction

        function void write_carr_rate(input logic [31:0] value);
            integ     = value;
            carr_rate = value;
        endfunction

        // One update a dump
        function void update(input logic signed [15:0] e_c,
                             input logic signed [15:0] e_p,
                             input loop_settings_t     s);
            logic signed [31:0] e_p_wide;
            logic signed [31:0] e_c_wide;
            logic signed [48:0] aid_product;
            logic signed [31:0] aid;
            e_p_wide = 32'(e_p);
            e_c_wide = 32'(e_c);

            if (s.carrier_closed) begin
                integ     = integ + (e_p_wide << s.k2);
                carr_rate = integ + (e_p_wide << s.k1);
            end

            aid_product = 49'(signed'(carr_rate)) * signed'({33'd0, s.code_aid});
            aid         = 32'(aid_product >>> 16);
            code_rate   = s.code_rate_nom + aid;
            if (s.code_closed)
                code_rate = code_rate + (e_c_wide << s.kc);
        endfunction
    endclass

    // ========================================================================
    // Records
    // ========================================================================

    function automatic logic [63:0] pack_meas(input meas_rec_t rec);
        return rec;
    endfunction

    function automatic meas_rec_t unpack_meas(input logic [63:0] word);
        return word;
    endfunction

    // Record latched by a channel at the epoch strobe
    function automatic meas_rec_t make_meas(input logic [1:0]  link,
                                            input logic [9:0]  epoch,
                                            input logic [23:0] chips,
                                            input logic [31:0] phk,
                                            input logic [31:0] phc);
        meas_rec_t rec;
        rec.link      = link;
        rec.epoch     = epoch;
        rec.chips     = chips;
        rec.chip_frac = phk[31:16];
        rec.carrier   = phc[31:20];
        return rec;
    endfunction

    function automatic logic [39:0] code_phase(input logic [63:0] word);
        return word[51:12];
    endfunction

    function automatic logic [40:0] range_sum(input logic [39:0] local_phase,
                                              input logic [39:0] remote_phase);
        logic [39:0] sum;
        sum = local_phase + remote_phase;
        return {1'b0, sum};
    endfunction

    function automatic logic signed [40:0] offset_difference(input logic [39:0] local_phase,
                                                             input logic [39:0] remote_phase);
        logic [39:0] difference;
        difference = local_phase - remote_phase;
        return {difference[39], difference};
    endfunction

    function automatic result_beats_t pack_result(input result_rec_t rec);
        result_beats_t beats;
        beats[0] = {1'b1, rec.link, rec.epoch, 10'd0, rec.s};
        beats[1] = {23'd0, rec.d};
        beats[2] = {32'd0, rec.x0};
        beats[3] = {32'd0, rec.x1};
        return beats;
    endfunction

    function automatic result_rec_t unpack_result(input result_beats_t beats);
        result_rec_t rec;
        rec.link  = beats[0][62:61];
        rec.epoch = beats[0][60:51];
        rec.s     = beats[0][40:0];
        rec.d     = beats[1][40:0];
        rec.x0    = beats[2][31:0];
        rec.x1    = beats[3][31:0];
        return rec;
    endfunction

    // Start bit on beat 0 only, reserved bits 0
    function automatic bit result_well_formed(input result_beats_t beats);
        return beats[0][63] == 1'b1 && beats[0][50:41] == '0
            && beats[1][63:41] == '0 && beats[2][63:32] == '0
            && beats[3][63:32] == '0;
    endfunction

    // ========================================================================
    // Kalman filter
    // ========================================================================

    function automatic kalman_settings_t kalman_defaults();
        kalman_settings_t s;
        s.q0     = 32'sd16;
        s.q1     = 32'sd1;
        s.r      = 32'sd256;
        s.p_init = 32'sh0010_0000;
        return s;
    endfunction

    function automatic logic signed [31:0] sat32(input logic signed [127:0] value);
        if (value > 128'sh7FFF_FFFF)
            return 32'sh7FFF_FFFF;
        if (value < -128'sh8000_0000)
            return 32'sh8000_0000;
        return value[31:0];
    endfunction

    // Quotient truncated toward zero. A zero divisor gives 0 rather than an
    // unknown value, so the gains fall to 0 and the update keeps the prediction.
    function automatic logic signed [127:0] divide_trunc(input logic signed [127:0] num,
                                                         input logic signed [127:0] den);
        if (den == 0)
            return '0;
        return num / den;
    endfunction

    class rte_kalman;
        logic signed [31:0] x0;
        logic signed [31:0] x1;
        logic signed [31:0] p00;
        logic signed [31:0] p01;
        logic signed [31:0] p11;

        function new(input logic signed [31:0] p_init = 32'sh0010_0000);
            reset(p_init);
        endfunction

        function void reset(input logic signed [31:0] p_init);
            x0  = '0;
            x1  = '0;
            p00 = p_init;
            p01 = '0;
            p11 = p_init;
        endfunction

        function kalman_state_t state();
            return '{x0: x0, x1: x1, p00: p00, p01: p01, p11: p11};
        endfunction

        function void update(input logic signed [40:0] d,
                             input kalman_settings_t  s);
            logic signed [127:0] z;
            logic signed [127:0] s_sum;
            logic signed [127:0] k0;
            logic signed [127:0] k1;
            logic signed [127:0] y;
            logic signed [127:0] p00_pred;
            logic signed [127:0] p01_pred;
            logic signed [127:0] p11_pred;

            // Measurement
            z = 128'(sat32(128'(d) >>> 9));

            // Prediction
            x0       = sat32(128'(x0) + (128'(x1) >>> 16));
            p00_pred = 128'(sat32(128'(p00) + 2 * 128'(p01) + 128'(p11) + 128'(s.q0)));
            p01_pred = 128'(sat32(128'(p01) + 128'(p11)));
            p11_pred = 128'(sat32(128'(p11) + 128'(s.q1)));

            // Update
            s_sum = p00_pred + 128'(s.r);
            k0    = 128'(sat32(divide_trunc(p00_pred <<< 16, s_sum)));
            k1    = 128'(sat32(divide_trunc(p01_pred <<< 16, s_sum)));
            y     = 128'(sat32(z - 128'(x0)));
            x0    = sat32(128'(x0) + ((k0 * y) >>> 16));
            x1    = sat32(128'(x1) + k1 * y);
            p00   = sat32(p00_pred - ((k0 * p00_pred) >>> 16));
            p01   = sat32(p01_pred - ((k0 * p01_pred) >>> 16));
            p11   = sat32(p11_pred - ((k1 * p01_pred) >>> 16));
        endfunction
    endclass

    // ========================================================================
    // Tag pairing, Kalman update and result stream
    // ========================================================================

    class rte_pairing;
        logic [63:0]      local_tag  [TAG_SLOTS];
        logic [63:0]      remote_tag [TAG_SLOTS];
        bit               local_valid  [TAG_SLOTS];
        bit               remote_valid [TAG_SLOTS];
        logic [3:0]       link_en;
        bit               mbist_busy;
        logic [31:0]      drop_count;
        logic [31:0]      pair_count;
        kalman_settings_t kf;
        rte_kalman        kalman [4];
        result_rec_t      results [$];

        function new();
            foreach (kalman[l])
                kalman[l] = new();
            reset();
        endfunction

        // rst_smp_n, tag SRAM contents kept
        function void reset();
            foreach (local_valid[slot]) begin
                local_valid[slot]  = 1'b0;
                remote_valid[slot] = 1'b0;
            end
            link_en    = '0;
            mbist_busy = 1'b0;
            drop_count = '0;
            pair_count = '0;
            kf         = kalman_defaults();
            foreach (kalman[l])
                kalman[l].reset(kf.p_init);
            results.delete();
        endfunction

        function void kf_reset(input logic [3:0] mask);
            foreach (kalman[l])
                if (mask[l])
                    kalman[l].reset(kf.p_init);
        endfunction

        function void epoch_strobe(input logic [9:0] number);
            logic [4:0] aged;
            aged = 5'(number + 10'd16);
            for (int l = 0; l < 4; l++) begin
                local_valid[{l[1:0], aged}]  = 1'b0;
                remote_valid[{l[1:0], aged}] = 1'b0;
            end
        endfunction

        // A March C- run ends with 0 in every word
        function void mbist_start();
            mbist_busy = 1'b1;
        endfunction

        function void mbist_done();
            mbist_busy = 1'b0;
            foreach (local_valid[slot]) begin
                local_valid[slot]  = 1'b0;
                remote_valid[slot] = 1'b0;
                local_tag[slot]    = '0;
                remote_tag[slot]   = '0;
            end
        endfunction

        // Tag window read, address = {link, epoch[4:0], word}
        function logic [31:0] tag_word(input bit remote, input logic [7:0] address);
            logic [63:0] word;
            word = remote ? remote_tag[address[7:1]] : local_tag[address[7:1]];
            return address[0] ? word[63:32] : word[31:0];
        endfunction

        // Arbiter takes one record, 1 when it formed a pair
        function bit take(input bit is_remote, input logic [63:0] record);
            logic [1:0]  link;
            logic [6:0]  slot;
            logic [63:0] other;
            logic [39:0] local_phase;
            logic [39:0] remote_phase;
            result_rec_t result;
            link = record[63:62];
            slot = {link, record[56:52]};

            if (!link_en[link]) begin
                drop_count = drop_count + 32'd1;
                return 1'b0;
            end

            if (is_remote ? local_valid[slot] : remote_valid[slot]) begin
                other = is_remote ? local_tag[slot] : remote_tag[slot];
                if (other[61:52] == record[61:52]) begin
                    if (is_remote) begin
                        local_valid[slot] = 1'b0;
                        local_phase       = code_phase(other);
                        remote_phase      = code_phase(record);
                    end else begin
                        remote_valid[slot] = 1'b0;
                        local_phase        = code_phase(record);
                        remote_phase       = code_phase(other);
                    end
                    pair_count = pair_count + 32'd1;
                    result.link  = link;
                    result.epoch = record[61:52];
                    result.s     = range_sum(local_phase, remote_phase);
                    result.d     = offset_difference(local_phase, remote_phase);
                    kalman[link].update(result.d, kf);
                    result.x0 = kalman[link].x0;
                    result.x1 = kalman[link].x1;
                    results.push_back(result);
                    return 1'b1;
                end
            end

            if (is_remote) begin
                remote_tag[slot]   = record;
                remote_valid[slot] = 1'b1;
            end else begin
                local_tag[slot]   = record;
                local_valid[slot] = 1'b1;
            end
            return 1'b0;
        endfunction

        // Channel record, link field filled in by the top
        function bit local_record(input logic [1:0] link, input logic [63:0] record);
            if (mbist_busy) begin
                drop_count = drop_count + 32'd1;
                return 1'b0;
            end
            return take(1'b0, {link, record[61:0]});
        endfunction

        // rmt_ready is low during MBIST, so no remote record is taken then
        function bit remote_record(input logic [63:0] record);
            if (mbist_busy)
                return 1'b0;
            return take(1'b1, record);
        endfunction

        // Local record first when both are offered in one cycle
        function void same_cycle(input bit          local_offered,
                                 input logic [1:0]  link,
                                 input logic [63:0] local_rec,
                                 input bit          remote_offered,
                                 input logic [63:0] remote_rec);
            if (local_offered)
                void'(local_record(link, local_rec));
            if (remote_offered)
                void'(remote_record(remote_rec));
        endfunction

        // Writes to the top registers that this class models
        function void write_register(input logic [15:0] address, input logic [31:0] data);
            case (address)
                16'h0001: link_en = data[7:4];
                16'h0008: drop_count = '0;
                16'h0009: pair_count = '0;
                16'h0010: kf.q0 = data;
                16'h0011: kf.q1 = data;
                16'h0012: if (data != '0) kf.r = data;
                16'h0013: kf.p_init = data;
                16'h0014: kf_reset(data[3:0]);
                default: ;
            endcase
        endfunction

        function logic [31:0] read_register(input logic [15:0] address);
            if (address >= 16'h0018 && address <= 16'h001F)
                return address[0] ? kalman[address[2:1]].x1 : kalman[address[2:1]].x0;
            if (address >= 16'h0200 && address <= 16'h03FF)
                return mbist_busy ? '0 : tag_word(address[8], address[7:0]);
            case (address)
                16'h0008: return drop_count;
                16'h0009: return pair_count;
                16'h0010: return kf.q0;
                16'h0011: return kf.q1;
                16'h0012: return kf.r;
                16'h0013: return kf.p_init;
                default:  return '0;
            endcase
        endfunction

        function bit result_pending();
            return results.size() != 0;
        endfunction

        function result_rec_t next_result();
            return results.pop_front();
        endfunction
    endclass

    // ========================================================================
    // March C-
    // ========================================================================

    // up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)
    function automatic march_list_t march_c_minus(input int words = SRAM_WORDS);
        march_list_t ops;
        int          address;
        for (int element = 0; element < 6; element++) begin
            for (int step = 0; step < words; step++) begin
                address = (element == 3 || element == 4) ? words - 1 - step : step;
                case (element)
                    0: ops.push_back('{3'd0, 1'b1, 1'b0, 8'(address)});
                    1: begin
                        ops.push_back('{3'd1, 1'b0, 1'b0, 8'(address)});
                        ops.push_back('{3'd1, 1'b1, 1'b1, 8'(address)});
                    end
                    2: begin
                        ops.push_back('{3'd2, 1'b0, 1'b1, 8'(address)});
                        ops.push_back('{3'd2, 1'b1, 1'b0, 8'(address)});
                    end
                    3: begin
                        ops.push_back('{3'd3, 1'b0, 1'b0, 8'(address)});
                        ops.push_back('{3'd3, 1'b1, 1'b1, 8'(address)});
                    end
                    4: begin
                        ops.push_back('{3'd4, 1'b0, 1'b1, 8'(address)});
                        ops.push_back('{3'd4, 1'b1, 1'b0, 8'(address)});
                    end
                    default: ops.push_back('{3'd5, 1'b0, 1'b0, 8'(address)});
                endcase
            end
        end
        return ops;
    endfunction

endpackage
