// ============================================================================
// model_check_tb.sv : reference model against the generated vectors
// ============================================================================

module model_check_tb;

    import rte_model_pkg::*;

    localparam int DEPTH = 20000;
    localparam int WIDTH = 708;

    logic [WIDTH-1:0] vectors [DEPTH];
    string            case_dir;
    int               errors;
    int               checked;
    int               loaded;

    // ========================================================================
    // Loading and reporting
    // ========================================================================

    // Every vector starts with the nibble A, so the first line without it
    // ends the file.
    task automatic load(input string name, input int width);
        for (int n = 0; n < DEPTH; n++)
            vectors[n] = '0;
        $readmemh({case_dir, "/", name}, vectors);
        loaded = 0;
        while (loaded < DEPTH && vectors[loaded][width-1 -: 4] == 4'hA)
            loaded++;
        if (loaded == 0) begin
            $display("ERROR %s: no vectors", name);
            errors++;
        end
        if (loaded == DEPTH) begin
            $display("ERROR %s: more than %0d vectors", name, DEPTH - 1);
            errors++;
        end
        checked += loaded;
        $display("%s: %0d vectors", name, loaded);
    endtask

    task automatic mismatch(input string name, input int line, input string detail);
        errors++;
        if (errors <= 40)
            $display("MISMATCH %s vector %0d: %s", name, line, detail);
    endtask

    // ========================================================================
    // Tables and channel arithmetic
    // ========================================================================

    task automatic check_tables();
        logic [3:0]         mark;
        logic [3:0]         table_id;
        logic [7:0]         index;
        logic signed [15:0] expected;
        int                 actual;
        load("model_tables.hex", 32);
        for (int n = 0; n < loaded; n++) begin
            {mark, table_id, index, expected} = vectors[n][31:0];
            case (table_id)
                4'd0:    actual = LOG_T(int'(index));
                4'd1:    actual = SB(int'(index));
                4'd2:    actual = TD(int'(index));
                4'd3:    actual = AT(int'(index));
                4'd4:    actual = cos_t(int'(index));
                default: actual = sin_t(int'(index));
            endcase
            if (actual != int'(expected))
                mismatch("tables", n, $sformatf("table %0d [%0d] = %0d, expected %0d",
                                                table_id, index, actual, expected));
        end
    endtask

    task automatic check_wipe();
        logic [3:0]        mark;
        logic signed [3:0] i;
        logic signed [3:0] q;
        logic [31:0]       phc;
        logic signed [7:0] wi;
        logic signed [7:0] wq;
        wiped_t            actual;
        load("model_wipe.hex", 60);
        for (int n = 0; n < loaded; n++) begin
            {mark, i, q, phc, wi, wq} = vectors[n][59:0];
            actual = carrier_wipe(i, q, phc);
            if (actual.wi !== wi || actual.wq !== wq)
                mismatch("wipe", n, $sformatf("(%0d, %0d) phc %h gives (%0d, %0d), expected (%0d, %0d)",
                                              i, q, phc, actual.wi, actual.wq, wi, wq));
        end
    endtask

    task automatic check_gold();
        logic [3:0]   mark;
        logic [11:0]  code_len;
        logic [11:0]  g2_init;
        logic [15:0]  step;
        logic [11:0]  pos;
        logic [11:0]  g1;
        logic [11:0]  g2;
        logic [3:0]   chip;
        rte_gold_code gold;
        load("model_gold.hex", 84);
        for (int n = 0; n < loaded; n++) begin
            {mark, code_len, g2_init, step, pos, g1, g2, chip} = vectors[n][83:0];
            if (step == 0)
                gold = new(code_len[9:0], g2_init[9:0]);
            else
                gold.next_chip();
            if (gold.pos !== pos[9:0] || gold.g1 !== g1[9:0] || gold.g2 !== g2[9:0]
                || gold.chip() !== chip[0] || gold.replica() != (chip[0] ? -1 : 1))
                mismatch("gold", n, $sformatf("pos %0d g1 %h g2 %h, expected pos %0d g1 %h g2 %h",
                                              gold.pos, gold.g1, gold.g2, pos, g1, g2));
        end
    endtask

    task automatic check_nco();
        logic [3:0]     mark;
        logic [3:0]     op;
        logic [15:0]    cycles;
        logic [23:0]    chip_init;
        logic [11:0]    code_len;
        logic [11:0]    g2_init;
        logic [31:0]    carr_rate;
        logic [31:0]    code_rate;
        logic [11:0]    epoch;
        logic [31:0]    phc;
        logic [31:0]    phk;
        logic [23:0]    chips;
        logic [11:0]    pos;
        logic [11:0]    g1;
        logic [11:0]    g2;
        logic [63:0]    record;
        meas_rec_t      measured;
        rte_channel_nco nco;
        nco = new();
        load("model_nco.hex", 336);
        for (int n = 0; n < loaded; n++) begin
            {mark, op, cycles, chip_init, code_len, g2_init, carr_rate, code_rate, epoch,
             phc, phk, chips, pos, g1, g2, record} = vectors[n][335:0];
            if (op == 4'd0)
                nco.start(chip_init, code_len[9:0], g2_init[9:0]);
            for (int c = 0; c < int'(cycles); c++)
                void'(nco.step(carr_rate, code_rate));
            measured = nco.measure(epoch[9:0]);
            if (nco.phc !== phc || nco.phk !== phk || nco.chips !== chips
                || nco.gold.pos !== pos[9:0] || nco.gold.g1 !== g1[9:0] || nco.gold.g2 !== g2[9:0])
                mismatch("nco", n, $sformatf("phc %h phk %h chips %h, expected %h %h %h",
                                             nco.phc, nco.phk, nco.chips, phc, phk, chips));
            if (pack_meas(measured) !== record || unpack_meas(record) !== measured
                || code_phase(record) !== {chips, phk[31:16]})
                mismatch("nco", n, $sformatf("record %h, expected %h", pack_meas(measured), record));
        end
    endtask

    // ========================================================================
    // Discriminators and loop filters
    // ========================================================================

    task automatic check_lg();
        logic [3:0]         mark;
        logic signed [31:0] x;
        logic [3:0]         zero;
        logic [15:0]        value;
        lns_t               actual;
        load("model_lg.hex", 56);
        for (int n = 0; n < loaded; n++) begin
            {mark, x, zero, value} = vectors[n][55:0];
            actual = lg(x);
            if (actual.zero !== zero[0] || 16'(actual.value) !== value)
                mismatch("lg", n, $sformatf("lg(%0d) = %0d/%0d, expected %0d/%0d",
                                            x, actual.zero, actual.value, zero, value));
        end
    endtask

    task automatic check_magnitude();
        logic [3:0]         mark;
        logic signed [31:0] a;
        logic signed [31:0] b;
        logic [3:0]         zero;
        logic [15:0]        value;
        lns_t               actual;
        load("model_magnitude.hex", 88);
        for (int n = 0; n < loaded; n++) begin
            {mark, a, b, zero, value} = vectors[n][87:0];
            actual = magnitude(a, b);
            if (actual.zero !== zero[0] || 16'(actual.value) !== value)
                mismatch("magnitude", n, $sformatf("M(%0d, %0d) = %0d/%0d, expected %0d/%0d",
                                                   a, b, actual.zero, actual.value, zero, value));
        end
    endtask

    task automatic check_code_error();
        logic [3:0]         mark;
        logic [3:0]         me_zero;
        logic [15:0]        me;
        logic [3:0]         ml_zero;
        logic [15:0]        ml;
        logic signed [15:0] expected;
        logic signed [15:0] actual;
        load("model_code_error.hex", 60);
        for (int n = 0; n < loaded; n++) begin
            {mark, me_zero, me, ml_zero, ml, expected} = vectors[n][59:0];
            actual = code_error('{zero: me_zero[0], value: me[13:0]},
                                '{zero: ml_zero[0], value: ml[13:0]});
            if (actual !== expected)
                mismatch("code_error", n, $sformatf("ME %0d/%0d ML %0d/%0d gives %0d, expected %0d",
                                                    me_zero, me, ml_zero, ml, actual, expected));
        end
    endtask

    task automatic check_carrier_error();
        logic [3:0]         mark;
        logic signed [31:0] pi;
        logic signed [31:0] pq;
        logic signed [15:0] expected;
        logic signed [15:0] actual;
        load("model_carrier_error.hex", 84);
        for (int n = 0; n < loaded; n++) begin
            {mark, pi, pq, expected} = vectors[n][83:0];
            actual = carrier_error(pi, pq);
            if (actual !== expected)
                mismatch("carrier_error", n, $sformatf("(%0d, %0d) gives %0d, expected %0d",
                                                       pi, pq, actual, expected));
        end
    endtask

    task automatic check_discriminators();
        logic [3:0]  mark;
        epl_t        dump;
        disc_t       expected;
        disc_t       actual;
        load("model_discriminators.hex", 228);
        for (int n = 0; n < loaded; n++) begin
            {mark, dump, expected} = vectors[n][227:0];
            actual = discriminate(dump);
            if (actual !== expected)
                mismatch("discriminators", n, $sformatf("e_c %0d e_p %0d, expected %0d %0d",
                                                        actual.e_c, actual.e_p,
                                                        expected.e_c, expected.e_p));
        end
    endtask

    task automatic check_loop();
        logic [3:0]         mark;
        logic [3:0]         closed;
        logic [3:0]         k1;
        logic [3:0]         k2;
        logic [3:0]         kc;
        logic [31:0]        nom;
        logic [15:0]        aid;
        logic [31:0]        integ;
        logic [31:0]        carr_rate;
        logic [31:0]        code_rate;
        logic signed [15:0] e_c;
        logic signed [15:0] e_p;
        logic [31:0]        integ_after;
        logic [31:0]        carr_after;
        logic [31:0]        code_after;
        loop_settings_t     settings;
        rte_loop_filter     filter;
        filter = new();
        load("model_loop.hex", 292);
        for (int n = 0; n < loaded; n++) begin
            {mark, closed, k1, k2, kc, nom, aid, integ, carr_rate, code_rate, e_c, e_p,
             integ_after, carr_after, code_after} = vectors[n][291:0];
            settings = loop_settings({29'd0, closed[1], closed[0], 1'b1},
                                     {12'd0, kc, 4'd0, k2, 4'd0, k1}, nom, {16'd0, aid});
            filter.write_carr_rate(carr_rate);
            filter.integ     = integ;
            filter.code_rate = code_rate;
            filter.update(e_c, e_p, settings);
            if (filter.integ !== integ_after || filter.carr_rate !== carr_after
                || filter.code_rate !== code_after)
                mismatch("loop", n, $sformatf("integ %h carr %h code %h, expected %h %h %h",
                                              filter.integ, filter.carr_rate, filter.code_rate,
                                              integ_after, carr_after, code_after));
        end
    endtask

    // ========================================================================
    // Records, Kalman filter and pairing
    // ========================================================================

    task automatic check_sd();
        logic [3:0]  mark;
        logic [39:0] local_phase;
        logic [39:0] remote_phase;
        logic [43:0] s;
        logic [43:0] d;
        load("model_sd.hex", 172);
        for (int n = 0; n < loaded; n++) begin
            {mark, local_phase, remote_phase, s, d} = vectors[n][171:0];
            if (44'(range_sum(local_phase, remote_phase)) !== s
                || 44'(offset_difference(local_phase, remote_phase)) !== d)
                mismatch("sd", n, $sformatf("L %h R %h gives S %h D %h, expected %h %h",
                                            local_phase, remote_phase,
                                            range_sum(local_phase, remote_phase),
                                            offset_difference(local_phase, remote_phase), s, d));
        end
    endtask

    task automatic check_kalman();
        logic [3:0]       mark;
        logic [3:0]       op;
        logic [3:0]       link;
        logic [3:0]       mask;
        kalman_settings_t settings;
        logic [43:0]      d;
        kalman_state_t    expected;
        rte_kalman        filters [4];
        foreach (filters[l])
            filters[l] = new();
        load("model_kalman.hex", 348);
        for (int n = 0; n < loaded; n++) begin
            {mark, op, link, mask, settings, d, expected} = vectors[n][347:0];
            case (op)
                4'd1: foreach (filters[l]) filters[l].reset(settings.p_init);
                4'd2: foreach (filters[l]) if (mask[l]) filters[l].reset(settings.p_init);
                default: begin
                    if (44'(signed'(d[40:0])) !== d)
                        mismatch("kalman", n, "D does not fit 41 bits");
                    filters[link[1:0]].update(d[40:0], settings);
                    if (filters[link[1:0]].state() !== expected)
                        mismatch("kalman", n, $sformatf("link %0d state %h, expected %h",
                                                        link, filters[link[1:0]].state(), expected));
                end
            endcase
        end
    endtask

    task automatic check_pairing();
        logic [3:0]      mark;
        logic [3:0]      op;
        logic [3:0]      link;
        logic [3:0]      spare;
        logic [15:0]     address;
        logic [31:0]     data;
        logic [63:0]     local_word;
        logic [63:0]     remote_word;
        logic [3:0]      count;
        logic [7:0][63:0] beats;
        result_beats_t   actual;
        result_rec_t     result;
        bit              paired;
        int              queued;
        rte_pairing      pairing;
        pairing = new();
        load("model_pairing.hex", 708);
        for (int n = 0; n < loaded; n++) begin
            {mark, op, link, spare, address, data, local_word, remote_word, count, beats} = vectors[n];
            queued = pairing.results.size();
            paired = 1'b0;
            case (op)
                4'd1: pairing.reset();
                4'd2: pairing.write_register(address, data);
                4'd3: pairing.epoch_strobe(data[9:0]);
                4'd4: paired = pairing.local_record(link[1:0], local_word);
                4'd5: paired = pairing.remote_record(remote_word);
                4'd6: pairing.same_cycle(1'b1, link[1:0], local_word, 1'b1, remote_word);
                4'd7: pairing.mbist_start();
                4'd8: pairing.mbist_done();
                default: begin
                    if (pairing.read_register(address) !== data)
                        mismatch("pairing", n, $sformatf("read %h gives %h, expected %h",
                                                         address, pairing.read_register(address), data));
                end
            endcase

            if (pairing.results.size() - queued != int'(count)
                || ((op == 4'd4 || op == 4'd5) && paired != (count != 0))) begin
                mismatch("pairing", n, $sformatf("op %0d gives %0d results, expected %0d",
                                                 op, pairing.results.size() - queued, count));
                continue;
            end
            for (int r = 0; r < int'(count); r++) begin
                result = pairing.next_result();
                actual = pack_result(result);
                if (!result_well_formed(actual) || unpack_result(actual) !== result)
                    mismatch("pairing", n, "result record packing");
                for (int k = 0; k < 4; k++)
                    if (actual[k] !== beats[7 - 4*r - k])
                        mismatch("pairing", n, $sformatf("result %0d beat %0d %h, expected %h",
                                                         r, k, actual[k], beats[7 - 4*r - k]));
            end
        end
    endtask

    task automatic check_march();
        logic [3:0]  mark;
        logic [3:0]  element;
        logic [3:0]  write;
        logic [3:0]  data;
        logic [11:0] address;
        march_list_t ops;
        ops = march_c_minus();
        load("model_march.hex", 28);
        if (ops.size() != loaded)
            mismatch("march", 0, $sformatf("%0d operations, expected %0d", ops.size(), loaded));
        for (int n = 0; n < loaded && n < ops.size(); n++) begin
            {mark, element, write, data, address} = vectors[n][27:0];
            if (ops[n] !== {element[2:0], write[0], data[0], address[7:0]})
                mismatch("march", n, $sformatf("operation %h, expected %h %h %h %h",
                                               ops[n], element, write, data, address));
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        errors  = 0;
        checked = 0;

        check_tables();
        check_wipe();
        check_gold();
        check_nco();
        check_lg();
        check_magnitude();
        check_code_error();
        check_carrier_error();
        check_discriminators();
        check_loop();
        check_sd();
        check_kalman();
        check_pairing();
        check_march();

        $display("%0d vectors checked, %0d mismatches", checked, errors);
        if (errors != 0) begin
            $display("BENCH FAIL");
            $fatal(1, "reference model differs from the vectors");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
