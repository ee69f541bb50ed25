# ============================================================================
# fail_cases.sh : each own check run on a broken input must fail
# ============================================================================

set -u

out=$OWNCHECK_DIR/bad
mkdir -p "$out"
channel=$OWNCHECK_DIR/channel
missed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print a
# FAIL line that matches the pattern
expect() {
    local name=$1 pattern=$2
    shift 2
    local log=$out/$name.log
    local status=0
    env "$@" > "$log" 2>&1 || status=$?
    local line
    line=$(grep -E "^FAIL  $pattern" "$log" | head -1)
    if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        echo "PASS  $name failed as it should: $line"
    else
        echo "FAIL  $name: status $status, no line matching '$pattern', see $log"
        missed=1
    fi
}

# Partition u_ch2 moved 10 um north
sed 's/^\(    - u_ch2 rte_channel + FIXED ( [0-9]*\) \([0-9]*\) )/\1 MOVE\2 )/' "$TOP_DEF" \
    | awk '{ if (match($0, /MOVE[0-9]+/)) { y = substr($0, RSTART + 4, RLENGTH - 4) + 10000;
             $0 = substr($0, 1, RSTART - 1) y substr($0, RSTART + RLENGTH) } print }' \
    > "$out/moved_partition.def"
expect moved_partition 'channel u_ch2 to u_ch3' \
    TOP_DEF="$out/moved_partition.def" $OPENROAD_RUN checks/floorplan_top.tcl

# The two western taps of the north edge swapped
awk '
    /^    - VDD \+ NET VDD/ { net = "VDD" } /^    - VSS \+ NET VSS/ { net = "VSS" }
    /^    - / && !/ \+ NET (VDD|VSS) / { net = "" }
    /^END PINS/ { net = "" }
    net != "" && /FIXED/ { count[net]++ }
    { lines[NR] = $0; where[NR] = net; order[NR] = count[net] }
    END {
        for (i = 1; i <= NR; i++) {
            if (lines[i] ~ /FIXED/ && order[i] == 1 && where[i] != "") first[where[i]] = i
        }
        split(lines[first["VDD"]], a, /FIXED/); split(lines[first["VSS"]], b, /FIXED/)
        lines[first["VDD"]] = a[1] "FIXED" b[2]; lines[first["VSS"]] = b[1] "FIXED" a[2]
        for (i = 1; i <= NR; i++) print lines[i]
    }' "$TOP_DEF" > "$out/swapped_taps.def"
expect swapped_taps 'north taps' \
    TOP_DEF="$out/swapped_taps.def" $OPENROAD_RUN checks/floorplan_top.tcl

# Second trunk level without its wide rule
sed 's/^\(    - clknet_0_clk .*\) + NONDEFAULTRULE clock_double/\1/' "$CHANNEL_DEF" > "$out/narrow_trunk.def"
expect narrow_trunk 'trunk net clknet_0_clk' \
    LEVEL=channel LAYOUT="$out/narrow_trunk.def" $OPENROAD_RUN checks/clock_trunk.tcl

# One leaf clock net loaded with 0.5 pF more
leaf=$(awk '$2 ~ /^clknet_.*_f_clk$/ { print $1; exit }' "$channel/final.spef")
awk -v net="$leaf" '
    $1 == "*D_NET" { inside = ($2 == net) } $1 == "*CAP" && inside { cap = 1; print; next }
    cap && inside && NF == 3 && !done { $3 = $3 + 0.5; done = 1 }
    $1 == "*RES" { cap = 0 } { print }' "$channel/final.spef" > "$out/heavy_leaf.spef"
expect heavy_leaf_channel 'spread' \
    CHANNEL_SPEF="$out/heavy_leaf.spef" $STA_RUN checks/clock_channel.tcl
expect heavy_leaf_flat 'nominal spread' \
    FLAT_TOP=rte_channel FLAT_NETLISTS="$channel/final.v" FLAT_TOP_SPEF="$out/heavy_leaf.spef" \
    FLAT_PARTITIONS= FLAT_SDC=constraints/rte_channel.func.sdc FLAT_CLOCK=clk \
    $STA_RUN checks/clock_flat.tcl

# Clock period cut from 7.518 to 5 ns
sed 's/^set period_ns .*/set period_ns        5.0/' constraints/rte_channel.func.sdc > "$out/fast_clock.sdc"
expect fast_clock 'func slow setup' \
    MODE=func CORNER=slow FLAT_TOP=rte_channel FLAT_NETLISTS="$channel/final.v" \
    FLAT_TOP_SPEF="$channel/final.spef" FLAT_PARTITIONS= FLAT_SDC="$out/fast_clock.sdc" \
    REPORT_DIR="$out" $STA_RUN checks/timing_flat.tcl

# Power runs altered from the partition's own tracking run
power=$OWNCHECK_DIR/power/channel_tracking
grid=(LEVEL=channel LAYOUT="$CHANNEL_DEF" TOP_DEF="$TOP_DEF" WORKLOAD=tracking
      BENCH_RUN=test=track_noisy POWER_COPIES=u_ch0 OUT_DIR="$out/power")
rm -rf "$out/raised_power" "$out/pin_link" "$out/no_table" "$out/renamed_row"

# raise_power NAME CELL MW: a copy of the run in which the first CELL of the
# table draws MW more, with the report's total to match
raise_power() {
    local name=$1 cell=$2 milliwatts=$3
    mkdir -p "$out/$name/power"
    awk -F'\t' -v OFS='\t' -v cell="$cell" -v milliwatts="$milliwatts" \
        'NR > 1 && $2 == cell && !done { $6 += milliwatts / 1000; done = 1 } { print }' \
        "$power/power/instances.tsv" > "$out/$name/power/instances.tsv"
    python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += float(sys.argv[3])
json.dump(report, open(sys.argv[2], "w"))' "$power/report.json" "$out/$name/report.json" "$milliwatts"
}

# One clock buffer drawing 5 mW more
raise_power raised_power sg13g2_buf_16 5
expect raised_power 'tracking [0-9.]+ mW: VDD static drop' \
    "${grid[@]}" POWER_RUN="$out/raised_power" $OPENROAD_RUN checks/power_grid.tcl
grep -E '^FAIL  tracking .*(Metal|Via)' "$out/raised_power.log" | head -3

# One clock buffer drawing 0.2 mW more, which overloads a pin link beside it
# at the width of its pin shapes while the rails and the drop still pass
raise_power pin_link sg13g2_buf_8 0.2
expect pin_link 'tracking [0-9.]+ mW: Metal1 pin links worst' \
    "${grid[@]}" POWER_RUN="$out/pin_link" $OPENROAD_RUN checks/power_grid.tcl

# The run's instance table missing
mkdir -p "$out/no_table"
cp "$power/report.json" "$out/no_table/"
expect no_table 'power_grid_channel_tracking: cannot run, instance power table' \
    "${grid[@]}" POWER_RUN="$out/no_table" $OPENROAD_RUN checks/power_grid.tcl

# One row of the table renamed
mkdir -p "$out/renamed_row/power"
cp "$power/report.json" "$out/renamed_row/"
awk -F'\t' -v OFS='\t' 'NR == 2 { $1 = $1 "_renamed" } { print }' \
    "$power/power/instances.tsv" > "$out/renamed_row/power/instances.tsv"
expect renamed_row 'power_grid_channel_tracking: cannot run, 1 instances of the layout have no row' \
    "${grid[@]}" POWER_RUN="$out/renamed_row" $OPENROAD_RUN checks/power_grid.tcl

# A missing input
expect missing_input 'timing_flat_func_slow: cannot run' \
    FLAT_TOP_SPEF="$out/none.spef" $STA_RUN checks/timing_flat.tcl

exit $missed
