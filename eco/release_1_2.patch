diff -ruN a/rtl/top/rte_mbist.sv b/rtl/top/rte_mbist.sv
--- a/rtl/top/rte_mbist.sv	2026-12-21 04:41:36.856434708 +0000
+++ b/rtl/top/rte_mbist.sv	2026-12-21 04:41:37.098101369 +0000
@@ -28,6 +28,10 @@
     output logic            mb_expect,
     output logic            mb_clear,
 
+    // March position for the first-fail capture
+    output logic            armed,
+    output logic [2:0]      march_element,
+
     // Channel fail flags
     input  logic [3:0][1:0] channel_fail,
 
@@ -225,6 +229,11 @@
         end
     end
 
+    // A flag can be taken from the first cycle after the settle state, when the
+    // flags of an earlier run have been cleared.
+    assign armed         = (state != ST_IDLE) && (state != ST_SETTLE);
+    assign march_element = element;
+
     // ------------------------------------------------------------------------
     // Tag memory compare
     // ------------------------------------------------------------------------
diff -ruN a/rtl/top/rte_reg_bus.sv b/rtl/top/rte_reg_bus.sv
--- a/rtl/top/rte_reg_bus.sv	2026-12-21 04:41:36.856568616 +0000
+++ b/rtl/top/rte_reg_bus.sv	2026-12-21 10:21:23.243020798 +0000
@@ -43,6 +43,13 @@
     input  logic             mbist_pass,
     input  logic [9:0]       mbist_fail,
 
+    // MBIST first-fail capture
+    input  logic             mbist_clear,
+    input  logic             mbist_armed,
+    input  logic [2:0]       mbist_element,
+    input  logic             mbist_wen,
+    input  logic [7:0]       mbist_addr,
+
     // Tag memory read
     output logic             tag_rd_req,
     output logic             tag_rd_remote,
@@ -87,7 +94,7 @@
     localparam logic [23:0] EPOCH_PERIOD_MIN  = 24'd1024;
 
     // Major in the upper byte, minor in the lower
-    localparam logic [15:0] REVISION_VALUE    = 16'h0101;
+    localparam logic [15:0] REVISION_VALUE    = 16'h0102;
 
     // ------------------------------------------------------------------------
     // Decode
@@ -108,16 +115,13 @@
     assign is_history    = (acc_addr[11:10] == 2'b01);
 
     // ------------------------------------------------------------------------
-    // Revision and spare registers
+    // Revision register
     // ------------------------------------------------------------------------
 
     // Every bit is a flop loaded from a pair of tie cells, so that its read is
-    // timed and a metal-only change can set it. The spare bits use the same
-    // pair held low, so that such a change can also give them a value.
+    // timed and a metal-only change can set it.
     logic [15:0] revision_bit;
-    logic [31:0] eco_spare_bit;
     logic [15:0] revision_q;
-    logic [31:0] eco_spare_q;
 
     for (genvar i = 0; i < 16; i++) begin : g_revision
         rte_revision_bit #(
@@ -127,6 +131,38 @@
         );
     end
 
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            revision_q <= '0;
+        end else begin
+            revision_q <= revision_bit;
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // MBIST first-fail capture
+    // ------------------------------------------------------------------------
+
+    // The capture uses the flops of the reserved word, so the bits that hold
+    // no field keep their tie cells and read 0. VALID is bit 31; the others
+    // of CAPTURE_BITS are the fields.
+    localparam logic [31:0] CAPTURE_BITS = 32'h8F71_00FF;
+    localparam logic [31:0] FIELD_BITS   = 32'h0F71_00FF;
+
+    logic [31:0] eco_spare_bit;
+    logic [31:0] eco_spare_q;
+    logic [31:0] eco_spare_read;
+    logic        fail_low;
+    logic        none_01;
+    logic        none_45;
+    logic        none_67;
+    logic        first_hi;
+    logic        odd_lo;
+    logic [3:0]  fail_index;
+    logic        capture_valid;
+    logic        capture_take;
+    logic [31:0] capture_word;
+
     for (genvar i = 0; i < 32; i++) begin : g_eco_spare
         rte_revision_bit #(
             .VALUE (1'b0)
@@ -135,13 +171,43 @@
         );
     end
 
+    // Index of the lowest flag that is set, in the form of the spare cells
+    // that build it: each bit is right whenever a flag is set, and with no
+    // flag set the index reads 8, which is never taken, since a field is
+    // only read while VALID is 1.
+    assign fail_low  = |mbist_fail[3:0];
+    assign none_01   = !(mbist_fail[0] || mbist_fail[1]);
+    assign none_45   = !(mbist_fail[4] || mbist_fail[5]);
+    assign none_67   = !(mbist_fail[6] || mbist_fail[7]);
+    assign first_hi  = none_01 ? mbist_fail[2] : mbist_fail[0];
+    assign odd_lo    = !mbist_fail[4] && (!none_45 || (!mbist_fail[6] && !(none_67 && mbist_fail[8])));
+    assign fail_index[3] = !fail_low && none_45 && none_67;
+    assign fail_index[2] = !fail_low && !(none_45 && none_67);
+    assign fail_index[1] = none_01 && (fail_low || (none_45 && !none_67));
+    assign fail_index[0] = !first_hi && (fail_low || odd_lo);
+
+    // VALID rises in the cycle after a flag is first seen armed, and falls in
+    // the cycle after the clear. Until it rises, the fields follow the
+    // controller and the flags every cycle, so that they hold the values of
+    // that cycle; from then on they hold. While VALID is 0 the fields read 0.
+    assign capture_valid = eco_spare_q[31];
+    assign capture_take  = mbist_armed && (mbist_fail != '0);
+    assign capture_word  = {1'b0, 3'd0, fail_index, 1'b0, mbist_element, 3'd0, mbist_wen, 8'd0, mbist_addr};
+    assign eco_spare_read = capture_valid ? eco_spare_q : (eco_spare_q & ~FIELD_BITS);
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            revision_q  <= '0;
             eco_spare_q <= '0;
         end else begin
-            revision_q  <= revision_bit;
-            eco_spare_q <= eco_spare_bit;
+            for (int i = 0; i < 32; i++) begin
+                if (!CAPTURE_BITS[i]) begin
+                    eco_spare_q[i] <= eco_spare_bit[i];
+                end else if (i == 31) begin
+                    eco_spare_q[i] <= !mbist_clear && (capture_valid || capture_take);
+                end else if (!capture_valid) begin
+                    eco_spare_q[i] <= capture_word[i];
+                end
+            end
         end
     end
 
@@ -175,7 +241,7 @@
                 ADDR_KF_P_INIT:    top_read = kf_p_init;
                 ADDR_MBIST_FAIL:   top_read = {22'd0, mbist_fail};
                 ADDR_REVISION:     top_read = {16'd0, revision_q};
-                ADDR_ECO_SPARE:    top_read = eco_spare_q;
+                ADDR_ECO_SPARE:    top_read = eco_spare_read;
                 default:           top_read = '0;
             endcase
         end
diff -ruN a/rtl/top/rte_top.sv b/rtl/top/rte_top.sv
--- a/rtl/top/rte_top.sv	2026-12-21 04:41:36.856805547 +0000
+++ b/rtl/top/rte_top.sv	2026-12-21 04:41:57.870320438 +0000
@@ -99,6 +99,11 @@
     logic             mbist_done;
     logic             mbist_pass;
     logic [9:0]       mbist_fail;
+    logic             mbist_armed;
+    logic [2:0]       mbist_element;
+    logic             mb_clear;
+    logic             mb_wen;
+    logic [7:0]       mb_addr;
 
     logic             tag_rd_req;
     logic             tag_rd_remote;
@@ -166,6 +171,11 @@
         .mbist_done       (mbist_done),
         .mbist_pass       (mbist_pass),
         .mbist_fail       (mbist_fail),
+        .mbist_clear      (mb_clear),
+        .mbist_armed      (mbist_armed),
+        .mbist_element    (mbist_element),
+        .mbist_wen        (mb_wen),
+        .mbist_addr       (mb_addr),
         .tag_rd_req       (tag_rd_req),
         .tag_rd_remote    (tag_rd_remote),
         .tag_rd_addr      (tag_rd_addr),
@@ -205,13 +215,10 @@
     logic            mb_active;
     logic            mb_bist_en;
     logic            mb_men;
-    logic            mb_wen;
     logic            mb_ren;
-    logic [7:0]      mb_addr;
     logic            mb_din;
     logic            mb_check;
     logic            mb_expect;
-    logic            mb_clear;
     logic [3:0][1:0] mb_fail;
     logic            tags_idle;
     logic            tags_clear;
@@ -219,31 +226,33 @@
     logic [31:0]     tag_remote_rdata;
 
     rte_mbist u_mbist (
-        .clk          (clk_smp),
-        .rst_n        (smp_rst_n),
-        .start        (mbist_start),
-        .done_clear   (mbist_done_clear),
-        .pass_clear   (mbist_pass_clear),
-        .busy         (mbist_busy),
-        .busy_next    (mbist_busy_next),
-        .done         (mbist_done),
-        .pass         (mbist_pass),
-        .fail         (mbist_fail),
-        .mb_active    (mb_active),
-        .mb_bist_en   (mb_bist_en),
-        .mb_men       (mb_men),
-        .mb_wen       (mb_wen),
-        .mb_ren       (mb_ren),
-        .mb_addr      (mb_addr),
-        .mb_din       (mb_din),
-        .mb_check     (mb_check),
-        .mb_expect    (mb_expect),
-        .mb_clear     (mb_clear),
-        .channel_fail (mb_fail),
-        .tags_idle    (tags_idle),
-        .local_rdata  (tag_local_rdata),
-        .remote_rdata (tag_remote_rdata),
-        .tags_clear   (tags_clear)
+        .clk           (clk_smp),
+        .rst_n         (smp_rst_n),
+        .start         (mbist_start),
+        .done_clear    (mbist_done_clear),
+        .pass_clear    (mbist_pass_clear),
+        .busy          (mbist_busy),
+        .busy_next     (mbist_busy_next),
+        .done          (mbist_done),
+        .pass          (mbist_pass),
+        .fail          (mbist_fail),
+        .mb_active     (mb_active),
+        .mb_bist_en    (mb_bist_en),
+        .mb_men        (mb_men),
+        .mb_wen        (mb_wen),
+        .mb_ren        (mb_ren),
+        .mb_addr       (mb_addr),
+        .mb_din        (mb_din),
+        .mb_check      (mb_check),
+        .mb_expect     (mb_expect),
+        .mb_clear      (mb_clear),
+        .armed         (mbist_armed),
+        .march_element (mbist_element),
+        .channel_fail  (mb_fail),
+        .tags_idle     (tags_idle),
+        .local_rdata   (tag_local_rdata),
+        .remote_rdata  (tag_remote_rdata),
+        .tags_clear    (tags_clear)
     );
 
     // ------------------------------------------------------------------------
diff -ruN a/tb/rte_sram_fault_pkg.sv b/tb/rte_sram_fault_pkg.sv
--- a/tb/rte_sram_fault_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/rte_sram_fault_pkg.sv	2026-12-21 04:51:04.417404199 +0000
@@ -0,0 +1,17 @@
+// ============================================================================
+// rte_sram_fault_pkg.sv : stuck SRAM cells set by the top testbench
+// ============================================================================
+
+// The ECO bench's copy of the SRAM core model reads these at every write. A
+// fault applies to the instances whose %m path contains fault_instance.
+package rte_sram_fault_pkg;
+
+    localparam int FAULTS = 4;
+
+    bit    fault_on       [FAULTS] = '{default: 1'b0};
+    string fault_instance [FAULTS] = '{default: ""};
+    int    fault_address  [FAULTS] = '{default: 0};
+    int    fault_bit      [FAULTS] = '{default: 0};
+    bit    fault_value    [FAULTS] = '{default: 1'b0};
+
+endpackage
diff -ruN a/tb/rte_top_bench_pkg.sv b/tb/rte_top_bench_pkg.sv
--- a/tb/rte_top_bench_pkg.sv	2026-12-21 04:41:36.857230613 +0000
+++ b/tb/rte_top_bench_pkg.sv	2026-12-21 05:55:39.121335639 +0000
@@ -5,12 +5,13 @@
 package rte_top_bench_pkg;
 
     import rte_model_pkg::*;
+    import rte_sram_fault_pkg::*;
 
     // ========================================================================
     // Register map
     // ========================================================================
     localparam logic [31:0] ID_VALUE         = 32'h5254_4531;
-    localparam logic [31:0] REVISION_VALUE   = 32'h0000_0101;
+    localparam logic [31:0] REVISION_VALUE   = 32'h0000_0102;
 
     localparam logic [15:0] TOP_ID           = 16'h0000;
     localparam logic [15:0] TOP_CTRL         = 16'h0001;
@@ -68,6 +69,114 @@
     } remote_item_t;
 
     // ========================================================================
+    // MBIST first-fail capture
+    // ========================================================================
+    localparam int SRAMS           = 10;
+    localparam int MARCH_COMMANDS  = 2560;
+    localparam int HISTORY_LATENCY = 4;
+    localparam int TAG_LATENCY     = 3;
+
+    // The first command follows the fall of rmt_ready by the controller's
+    // four waiting cycles and its idle cycle before A_BIST_EN. Both slacks
+    // cover the unstated settle state and the register port's latency.
+    localparam int MARCH_PREAMBLE  = 6;
+    localparam int CAPTURE_SLACK   = 16;
+    localparam int SWITCH_MARGIN   = 48;
+
+    typedef struct {
+        int sram;
+        int address;
+        int bit_index;
+        bit value;
+        int on_at;
+    } sram_fault_t;
+
+    typedef struct {
+        logic [31:0] eco_spare;
+        logic [31:0] fail_flags;
+        int          position;
+    } capture_t;
+
+    typedef struct {
+        longint      req;
+        longint      ack;
+        logic [31:0] data;
+    } timed_read_t;
+
+    // Data read by each element, and written by it (-1 for none)
+    localparam int MARCH_READ  [6] = '{-1, 0, 1, 0, 1, 0};
+    localparam int MARCH_WRITE [6] = '{0, 1, 0, 1, 0, -1};
+
+    function automatic int march_position(input int element, input int address, input bit write);
+        case (element)
+            0:       return address;
+            1:       return 256 + 2 * address + int'(write);
+            2:       return 768 + 2 * address + int'(write);
+            3:       return 1280 + 2 * (255 - address) + int'(write);
+            4:       return 1792 + 2 * (255 - address) + int'(write);
+            default: return 2304 + address;
+        endcase
+    endfunction
+
+    // Fields of the command at a position. After the last command they stay
+    // on it.
+    function automatic logic [31:0] capture_word(input int sram, input int position);
+        int element;
+        int address;
+        bit write;
+        if (position > MARCH_COMMANDS - 1)
+            position = MARCH_COMMANDS - 1;
+        if (position < 256) begin
+            element = 0;
+            address = position;
+            write   = 1'b1;
+        end else if (position < 2304) begin
+            element = 1 + (position - 256) / 512;
+            address = ((position - 256) % 512) / 2;
+            write   = 1'(position % 2);
+            if (element >= 3)
+                address = 255 - address;
+        end else begin
+            element = 5;
+            address = position - 2304;
+            write   = 1'b0;
+        end
+        return {1'b1, 3'd0, 4'(sram), 1'b0, 3'(element), 3'd0, write, 8'd0, 8'(address)};
+    endfunction
+
+    function automatic int compare_latency(input int sram);
+        return sram < 8 ? HISTORY_LATENCY : TAG_LATENCY;
+    endfunction
+
+    // Part of the %m path of the SRAM behind each MBIST_FAIL bit
+    function automatic string sram_instance(input int sram);
+        string half;
+        if (sram >= 8)
+            return sram == 8 ? string'("u_epoch_tags.u_local_sram.") : string'("u_epoch_tags.u_remote_sram.");
+        half = sram % 2 ? "odd" : "even";
+        return $sformatf("u_ch%0d.u_history.u_sram_%s.", sram / 2, half);
+    endfunction
+
+    // A stuck cell that the read of the given element finds first. Elements
+    // 1 and 2 find a cell stuck from before the start. A later element finds
+    // it when the cell sticks between the write of the same value two
+    // elements earlier and the write of the element before.
+    function automatic sram_fault_t fault_found_in(input int sram, input int element,
+                                                  input int address, input int bit_index);
+        sram_fault_t fault;
+        fault.sram      = sram;
+        fault.address   = address;
+        fault.bit_index = bit_index;
+        fault.value     = !MARCH_READ[element];
+        if (element < 3)
+            fault.on_at = -1;
+        else
+            fault.on_at = (march_position(element - 3, address, 1'b1)
+                           + march_position(element - 1, address, 1'b1)) / 2;
+        return fault;
+    endfunction
+
+    // ========================================================================
     // Scoreboard
     // ========================================================================
     // Results of each link are compared in their own order, because the
@@ -285,6 +394,7 @@
             beat                 = 0;
             records_cut          = 0;
             gold_len             = 1023;
+            faults_clear();
             sig_amp              = 2.0;
             sig_noise            = 1.0;
             for (int k = 0; k < 4; k++) begin
@@ -797,6 +907,7 @@
                 ch_expect(0, CH_SAMPLE_COUNT, data, "SAMPLE_COUNT moved during MBIST");
                 ch_read(3, CH_DUMP_COUNT, data);
                 ch_expect(3, CH_DUMP_COUNT, data, "DUMP_COUNT moved during MBIST");
+                reg_expect(TOP_ECO_SPARE, 32'd0, "ECO_SPARE during a passing MBIST");
                 reg_write(TOP_MBIST_CTRL, 32'd1);
             end
             busy_until = start_ack;
@@ -842,6 +953,305 @@
             if (status[3:2] != 2'b11)
                 fail($sformatf("MBIST STATUS 0x%08h: done or pass missing", status));
             reg_expect(TOP_MBIST_FAIL, 32'd0, "MBIST_FAIL");
+            reg_expect(TOP_ECO_SPARE, 32'd0, "ECO_SPARE after a passing MBIST");
+        endtask
+
+        // ========================================================================
+        // MBIST with stuck cells
+        // ========================================================================
+        function void faults_clear();
+            for (int n = 0; n < FAULTS; n++) begin
+                fault_on[n]       = 1'b0;
+                fault_instance[n] = "";
+                fault_address[n]  = 0;
+                fault_bit[n]      = 0;
+                fault_value[n]    = 1'b0;
+            end
+        endfunction
+
+        // Both tables of march positions against each other
+        function void check_march_table();
+            int position;
+            position = 0;
+            for (int element = 0; element < 6; element++)
+                for (int step = 0; step < 256; step++)
+                    for (int write = 0; write < 2; write++) begin
+                        int address;
+                        logic [31:0] word;
+                        if ((write ? MARCH_WRITE[element] : MARCH_READ[element]) < 0)
+                            continue;
+                        address = (element == 3 || element == 4) ? 255 - step : step;
+                        word    = capture_word(0, position);
+                        if (march_position(element, address, 1'(write)) != position
+                            || word[22:20] != 3'(element) || word[16] != 1'(write) || word[7:0] != 8'(address))
+                            fail($sformatf("march table: element %0d, address %0d, write %0d is not position %0d",
+                                           element, address, write, position));
+                        position++;
+                    end
+            if (position != MARCH_COMMANDS)
+                fail($sformatf("march table: %0d commands", position));
+        endfunction
+
+        // The capture that the specification gives for a set of stuck cells,
+        // each switched on shift positions after its nominal time
+        function capture_t march_capture(input sram_fault_t faults [$], input int shift);
+            capture_t capture;
+            int       first_read [SRAMS];
+            int       flag_position;
+            int       first_sram;
+
+            foreach (first_read[s])
+                first_read[s] = -1;
+            foreach (faults[f]) begin
+                logic stored;
+                int   position;
+                bit   found;
+                stored   = 1'bx;
+                position = 0;
+                found    = 1'b0;
+                for (int element = 0; element < 6 && !found; element++)
+                    for (int step = 0; step < 256 && !found; step++) begin
+                        int address;
+                        address = (element == 3 || element == 4) ? 255 - step : step;
+                        if (MARCH_READ[element] >= 0) begin
+                            if (address == faults[f].address && stored !== 1'(MARCH_READ[element])) begin
+                                found = 1'b1;
+                                if (first_read[faults[f].sram] < 0 || position < first_read[faults[f].sram])
+                                    first_read[faults[f].sram] = position;
+                            end
+                            position++;
+                        end
+                        if (MARCH_WRITE[element] >= 0) begin
+                            if (address == faults[f].address)
+                                stored = (faults[f].on_at < 0 || position >= faults[f].on_at + shift)
+                                       ? faults[f].value : 1'(MARCH_WRITE[element]);
+                            position++;
+                        end
+                    end
+            end
+
+            // The earliest flag, the lowest bit among flags of one cycle
+            capture.eco_spare  = 32'd0;
+            capture.fail_flags = 32'd0;
+            capture.position   = -1;
+            first_sram         = -1;
+            for (int s = 0; s < SRAMS; s++) begin
+                if (first_read[s] < 0)
+                    continue;
+                capture.fail_flags[s] = 1'b1;
+                flag_position = first_read[s] + compare_latency(s);
+                if (first_sram < 0 || flag_position < capture.position) begin
+                    first_sram       = s;
+                    capture.position = flag_position;
+                end
+            end
+            if (first_sram >= 0)
+                capture.eco_spare = capture_word(first_sram, capture.position);
+            return capture;
+        endfunction
+
+        // Plants the faults, nominal capture, and checks that a switch time
+        // off by the margin finds the same cells
+        task faults_plant(input string what, input sram_fault_t faults [$], output capture_t expected);
+            capture_t early;
+            capture_t late;
+            if (faults.size() > FAULTS)
+                fail($sformatf("%s: %0d faults, the model takes %0d", what, faults.size(), FAULTS));
+            early    = march_capture(faults, -SWITCH_MARGIN);
+            late     = march_capture(faults, SWITCH_MARGIN);
+            expected = march_capture(faults, 0);
+            if (early.eco_spare != expected.eco_spare || late.eco_spare != expected.eco_spare
+                || early.fail_flags != expected.fail_flags || late.fail_flags != expected.fail_flags)
+                fail($sformatf("%s: a stuck cell switches on too close to a write of it", what));
+            faults_clear();
+            foreach (faults[f]) begin
+                fault_instance[f] = sram_instance(faults[f].sram);
+                fault_address[f]  = faults[f].address;
+                fault_bit[f]      = faults[f].bit_index;
+                fault_value[f]    = faults[f].value;
+                fault_on[f]       = faults[f].on_at < 0;
+            end
+        endtask
+
+        // Waits for the busy fall of rmt_ready, then switches the timed faults on
+        task faults_switch(input sram_fault_t faults [$], output longint fall_cycle);
+            longint limit;
+            int     pending;
+            limit = vif.cycle + 4 * REG_TIMEOUT;
+            while (vif.rmt_ready !== 1'b0 && vif.cycle < limit)
+                @(negedge vif.clk_smp);
+            fall_cycle = vif.cycle;
+            if (vif.rmt_ready !== 1'b0) begin
+                fail("rmt_ready never fell after the MBIST start");
+                return;
+            end
+            pending = 0;
+            foreach (faults[f])
+                if (faults[f].on_at >= 0)
+                    pending++;
+            while (pending > 0) begin
+                @(negedge vif.clk_smp);
+                foreach (faults[f])
+                    if (faults[f].on_at >= 0 && !fault_on[f]
+                        && vif.cycle >= fall_cycle + MARCH_PREAMBLE + faults[f].on_at) begin
+                        fault_on[f] = 1'b1;
+                        pending--;
+                    end
+            end
+        endtask
+
+        function string capture_text(input logic [31:0] word);
+            return $sformatf("0x%08h (valid %0d, SRAM %0d, element %0d, %s, address %0d)", word, word[31],
+                             word[27:24], word[22:20], word[16] ? "write" : "read", word[7:0]);
+        endfunction
+
+        // Every read of ECO_SPARE during a run, against the capture's time
+        function void check_capture_reads(input string what, input timed_read_t reads [$],
+                                          input capture_t expected, input longint fall_cycle);
+            longint capture_cycle;
+            bit     seen;
+            capture_cycle = fall_cycle + MARCH_PREAMBLE + expected.position;
+            seen          = 1'b0;
+            foreach (reads[n]) begin
+                if (reads[n].data === expected.eco_spare && expected.position >= 0) begin
+                    if (reads[n].ack < capture_cycle - CAPTURE_SLACK)
+                        fail($sformatf("%s: ECO_SPARE %s read at cycle %0d, before the compare of cycle %0d",
+                                       what, capture_text(reads[n].data), reads[n].ack, capture_cycle));
+                    seen = 1'b1;
+                end else if (reads[n].data === 32'd0) begin
+                    if (seen)
+                        fail($sformatf("%s: ECO_SPARE cleared during the run, at cycle %0d", what, reads[n].ack));
+                    else if (expected.position >= 0 && reads[n].req > capture_cycle + CAPTURE_SLACK)
+                        fail($sformatf("%s: ECO_SPARE still 0 at cycle %0d, after the compare of cycle %0d",
+                                       what, reads[n].req, capture_cycle));
+                end else begin
+                    fail($sformatf("%s: ECO_SPARE %s during the run, expected 0 or %s", what,
+                                   capture_text(reads[n].data), capture_text(expected.eco_spare)));
+                end
+            end
+        endfunction
+
+        // One MBIST run with stuck cells, polled to the end. With restart set,
+        // a second start and an ECO_SPARE write follow the capture.
+        task capture_run(input string what, input sram_fault_t faults [$], input bit restart = 1'b0);
+            capture_t    expected;
+            timed_read_t reads [$];
+            timed_read_t read;
+            longint      fall_cycle;
+            longint      start_ack;
+            logic [31:0] status;
+            logic [31:0] flags;
+            logic [31:0] expected_status;
+            bit          restarted;
+
+            faults_plant(what, faults, expected);
+            @(negedge vif.clk_smp);
+            if (vif.rmt_ready !== 1'b1)
+                fail($sformatf("%s: rmt_ready is %b before the start", what, vif.rmt_ready));
+            restarted = 1'b0;
+            fork
+                faults_switch(faults, fall_cycle);
+                begin
+                    reg_write(TOP_MBIST_CTRL, 32'd1);
+                    start_ack = ack_cycle;
+                    forever begin
+                        reg_read(TOP_ECO_SPARE, read.data);
+                        read.req = req_cycle;
+                        read.ack = ack_cycle;
+                        reads.push_back(read);
+                        reg_read(TOP_MBIST_FAIL, flags);
+                        if ((flags & ~expected.fail_flags) != 32'd0)
+                            fail($sformatf("%s: MBIST_FAIL 0x%08h during the run, expected at most 0x%08h",
+                                           what, flags, expected.fail_flags));
+                        if (restart && !restarted && read.data === expected.eco_spare) begin
+                            reg_write(TOP_MBIST_CTRL, 32'd1);
+                            reg_write(TOP_ECO_SPARE, 32'hFFFF_FFFF);
+                            restarted = 1'b1;
+                        end
+                        reg_read(TOP_STATUS, status);
+                        if (!status[1])
+                            break;
+                        if (status !== 32'd2)
+                            fail($sformatf("%s: STATUS 0x%08h during the run", what, status));
+                        if (vif.cycle - start_ack > 4 * MARCH_COMMANDS) begin
+                            fail($sformatf("%s: MBIST never finished", what));
+                            break;
+                        end
+                    end
+                end
+            join
+
+            check_capture_reads(what, reads, expected, fall_cycle);
+            if (restart && !restarted)
+                fail($sformatf("%s: the capture was never read during the run", what));
+            expected_status = expected.fail_flags == 32'd0 ? 32'hC : 32'h4;
+            if (status !== expected_status)
+                fail($sformatf("%s: STATUS 0x%08h after the run, expected 0x%08h", what, status, expected_status));
+            reg_read(TOP_MBIST_FAIL, flags);
+            if (flags !== expected.fail_flags)
+                fail($sformatf("%s: MBIST_FAIL 0x%08h after the run, expected 0x%08h", what, flags,
+                               expected.fail_flags));
+            reg_read(TOP_ECO_SPARE, read.data);
+            if (read.data !== expected.eco_spare)
+                fail($sformatf("%s: ECO_SPARE %s after the run, expected %s", what, capture_text(read.data),
+                               capture_text(expected.eco_spare)));
+            $display("%s: ECO_SPARE %s, MBIST_FAIL 0x%03h, %0d reads during the run", what,
+                     capture_text(read.data), flags, reads.size());
+
+            // Held, whatever the idle time, a write or a tag read
+            faults_clear();
+            wait_cycles(500);
+            reg_write(TOP_ECO_SPARE, ~expected.eco_spare);
+            reg_read(TOP_LOCAL_TAG + 16'd77, read.data);
+            reg_read(TOP_REMOTE_TAG + 16'd178, read.data);
+            reg_expect(TOP_ECO_SPARE, expected.eco_spare, {what, ": ECO_SPARE held after the run"});
+            reg_expect(TOP_STATUS, expected_status, {what, ": STATUS held after the run"});
+            reg_expect(TOP_MBIST_FAIL, expected.fail_flags, {what, ": MBIST_FAIL held after the run"});
+        endtask
+
+        // A failing run cut by rst_smp_n once its capture has been read
+        task capture_reset_run(input string what, input sram_fault_t faults [$]);
+            capture_t    expected;
+            longint      fall_cycle;
+            longint      start_ack;
+            logic [31:0] data;
+
+            faults_plant(what, faults, expected);
+            fork
+                faults_switch(faults, fall_cycle);
+                begin
+                    reg_write(TOP_MBIST_CTRL, 32'd1);
+                    start_ack = ack_cycle;
+                    do begin
+                        reg_read(TOP_ECO_SPARE, data);
+                        if (data !== 32'd0 && data !== expected.eco_spare)
+                            fail($sformatf("%s: ECO_SPARE %s during the run, expected 0 or %s", what,
+                                           capture_text(data), capture_text(expected.eco_spare)));
+                    end while (data !== expected.eco_spare && vif.cycle - start_ack < MARCH_COMMANDS);
+                end
+            join
+            if (data !== expected.eco_spare)
+                fail($sformatf("%s: capture %s never read", what, capture_text(expected.eco_spare)));
+            reg_expect(TOP_STATUS, 32'd2, {what, ": STATUS before the reset"});
+            if (vif.cycle > fall_cycle + MARCH_PREAMBLE + MARCH_COMMANDS - 200)
+                fail($sformatf("%s: the reset comes too late in the run", what));
+
+            smp_reset_begin();
+            $display("%s: rst_smp_n at march position %0d", what, vif.cycle - fall_cycle - MARCH_PREAMBLE);
+            wait_cycles(8);
+            smp_reset_end();
+            wait_cycles(16);
+            reg_expect(TOP_ECO_SPARE, 32'd0, {what, ": ECO_SPARE after rst_smp_n"});
+            reg_expect(TOP_MBIST_FAIL, 32'd0, {what, ": MBIST_FAIL after rst_smp_n"});
+            reg_expect(TOP_STATUS, 32'd0, {what, ": STATUS after rst_smp_n"});
+
+            // Nothing of the cut run goes on with the stuck cells left in place
+            wait_cycles(MARCH_COMMANDS);
+            if (vif.rmt_ready !== 1'b1)
+                fail($sformatf("%s: rmt_ready is %b long after rst_smp_n", what, vif.rmt_ready));
+            reg_expect(TOP_ECO_SPARE, 32'd0, {what, ": ECO_SPARE a march after rst_smp_n"});
+            reg_expect(TOP_MBIST_FAIL, 32'd0, {what, ": MBIST_FAIL a march after rst_smp_n"});
+            faults_clear();
         endtask
 
         // ========================================================================
@@ -1969,6 +2379,56 @@
         endtask
 
         // ========================================================================
+        // Tests: MBIST first-fail capture
+        // ========================================================================
+        // History SRAMs, and passing runs alone and after a failure
+        task test_mbist_history();
+            sram_fault_t none [$];
+            watchdog_cycles = 100000;
+            check_march_table();
+            reg_expect(TOP_ECO_SPARE, 32'd0, "ECO_SPARE reset");
+
+            capture_run("no stuck cell", none);
+
+            // The read of address 255 closing element 1 is caught in element 2
+            capture_run("history SRAM, ascending", '{fault_found_in(5, 1, 255, 37)});
+            capture_run("passing run after a failing one", none);
+
+            // A lower bit that fails later leaves the capture as it is
+            capture_run("history SRAM, descending", '{fault_found_in(0, 5, 7, 63), fault_found_in(2, 4, 40, 0)});
+        endtask
+
+        // Tag SRAMs, flags of one cycle and the end of the march
+        task test_mbist_tags();
+            watchdog_cycles = 100000;
+            capture_run("tag SRAM, ascending", '{fault_found_in(9, 2, 60, 12)}, 1'b1);
+
+            // The read of address 0 closing element 3 is caught in element 4
+            capture_run("tag SRAM, descending", '{fault_found_in(8, 3, 0, 31)});
+
+            // Two history SRAMs and a tag SRAM flag in the same cycle
+            capture_run("flags in one cycle", '{fault_found_in(9, 5, 101, 3), fault_found_in(7, 5, 100, 50),
+                                                fault_found_in(6, 5, 100, 1)});
+            capture_run("last reads of the march", '{fault_found_in(8, 5, 254, 0)});
+        endtask
+
+        // rst_smp_n with a capture held and in mid-run
+        task test_mbist_reset();
+            sram_fault_t none [$];
+            watchdog_cycles = 100000;
+            capture_run("capture before a reset", '{fault_found_in(3, 1, 10, 5)});
+            smp_reset_begin();
+            wait_cycles(8);
+            smp_reset_end();
+            wait_cycles(16);
+            reg_expect(TOP_ECO_SPARE, 32'd0, "ECO_SPARE after rst_smp_n with a capture held");
+
+            capture_reset_run("reset in mid-run", '{fault_found_in(4, 1, 128, 20)});
+            capture_run("failing run after the reset", '{fault_found_in(8, 2, 200, 7)});
+            capture_run("passing run after the reset", none);
+        endtask
+
+        // ========================================================================
         // Test: vif.rst_smp_n alone
         // ========================================================================
         task test_reset_smp();
@@ -2228,6 +2688,9 @@
                 "remote":    test_remote();
                 "aging":     test_aging();
                 "mbist":     test_mbist();
+                "mbist_history": test_mbist_history();
+                "mbist_tags":    test_mbist_tags();
+                "mbist_reset":   test_mbist_reset();
                 "reset_smp": test_reset_smp();
                 "reset_reg": test_reset_reg();
                 default:     fail({"unknown test ", test_name});
