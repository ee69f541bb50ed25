// ============================================================================
// scan_shift_tb.sv : shift test through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    parameter int CHAINS = 8;

    localparam int    MAX_LENGTH = 1024;
    localparam int    MAX_CYCLES = 2 * MAX_LENGTH;
    localparam int    MIN_CHECKED = 64;
    localparam realtime   PERIOD = 50ns;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int   length [CHAINS];
    logic sent [CHAINS][MAX_CYCLES];
    logic seen [CHAINS][MAX_CYCLES];
    int   cycles;
    int   failed;

    scan_dut #(.CHAINS(CHAINS)) dut (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // ========================================================================
    // Chain lengths from the netlist trace
    // ========================================================================
    task automatic read_lengths();
        string path;
        int    file;
        int    index;
        int    count;
        int    fields;
        int    longest;

        if (!$value$plusargs("lengths=%s", path))
            $fatal(1, "no +lengths=FILE given");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);

        for (int chain = 0; chain < CHAINS; chain++)
            length[chain] = 0;
        while (!$feof(file)) begin
            fields = $fscanf(file, "%d %d\n", index, count);
            if (fields <= 0)
                break;
            if (fields != 2 || index < 0 || index >= CHAINS || count < 1 || count > MAX_LENGTH)
                $fatal(1, "%s: bad line for chain %0d", path, index);
            if (length[index] != 0)
                $fatal(1, "%s: chain %0d listed twice", path, index);
            length[index] = count;
        end
        $fclose(file);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0)
                $fatal(1, "%s: no length for chain %0d", path, chain);
            if (length[chain] > longest)
                longest = length[chain];
        end
        cycles = longest + (longest > MIN_CHECKED ? longest : MIN_CHECKED);
    endtask

    // ========================================================================
    // Comparison at one latency
    // ========================================================================
    // After clock edge k the last flop of a chain of n holds the bit that
    // went in before edge k - n + 1.
    function automatic int mismatches(int chain, int latency, output int unknown, output int checked);
        int errors = 0;
        unknown = 0;
        checked = 0;
        for (int cycle = latency - 1; cycle < cycles; cycle++) begin
            checked++;
            if ($isunknown(seen[chain][cycle]))
                unknown++;
            else if (seen[chain][cycle] !== sent[chain][cycle - latency + 1])
                errors++;
        end
        return errors + unknown;
    endfunction

    // ========================================================================
    // Shift
    // ========================================================================
    initial begin
        logic [31:0] lfsr [CHAINS];

        read_lengths();
        failed = 0;

        // Each chain gets its own stream from a 32-bit Galois LFSR
        for (int chain = 0; chain < CHAINS; chain++)
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));

        $display("shifting %0d cycles into %0d chains", cycles, CHAINS);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
                scan_in[chain] = lfsr[chain][0];
                sent[chain][cycle] = lfsr[chain][0];
            end
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++)
                seen[chain][cycle] = scan_out[chain];
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            int unknown;
            int checked;
            int errors;
            int found;

            errors = mismatches(chain, length[chain], unknown, checked);
            if (errors == 0) begin
                $display("chain %2d: %4d flops, %4d bits out intact", chain, length[chain], checked);
                continue;
            end

            // Look for the latency the chain really has, for the report
            found = 0;
            for (int latency = 1; latency + MIN_CHECKED <= cycles && found == 0; latency++) begin
                int other_unknown;
                int other_checked;
                if (mismatches(chain, latency, other_unknown, other_checked) == 0)
                    found = latency;
            end
            if (found != 0)
                $error("chain %2d: expected %0d flops, the stream leaves after %0d", chain, length[chain], found);
            else
                $error("chain %2d: expected %0d flops, %0d of %0d bits wrong (%0d unknown), no latency fits",
                       chain, length[chain], errors, checked, unknown);
            failed++;
        end

        if (failed == 0)
            $display("SCAN SHIFT PASS: %0d of %0d chains", CHAINS, CHAINS);
        else
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD * (MAX_CYCLES + 100));
        $fatal(1, "scan shift did not finish");
    end

endmodule
