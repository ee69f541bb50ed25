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

# The partition's extraction already scaled for the slow corner, as the flow
# writes it, which would be scaled a second time
awk '$1 == "*C_UNIT" { $2 = $2 * 1.12 } { print }' "$channel/final.spef" > "$out/scaled_twice.spef"
expect scaled_twice 'timing_flat_func_slow: cannot run, .* already scaled' \
    MODE=func CORNER=slow FLAT_TOP=rte_channel FLAT_NETLISTS="$channel/final.v" \
    FLAT_TOP_SPEF="$out/scaled_twice.spef" FLAT_PARTITIONS= FLAT_SDC=constraints/rte_channel.func.sdc \
    REPORT_DIR="$out" $STA_RUN checks/timing_flat.tcl

# 2 pF more on the first net without ports, at a pin that no cell has. The
# timer drops it, so it holds less than the fast factor times the extraction.
awk '$1 == "*D_NET" { port = 0 } $1 == "*P" { port = 1 }
     $1 == "*CAP" && !port && !done { print; print "1 no_such_cell:A 2.0"; done = 1; next }
     { print }' "$channel/final.spef" > "$out/lost_capacitance.spef"
expect lost_capacitance 'rte_channel parasitics at [0-9.]+ x extracted capacitance, fast factor 0.88' \
    MODE=func CORNER=fast FLAT_TOP=rte_channel FLAT_NETLISTS="$channel/final.v" \
    FLAT_TOP_SPEF="$out/lost_capacitance.spef" FLAT_PARTITIONS= FLAT_SDC=constraints/rte_channel.func.sdc \
    REPORT_DIR="$out" $STA_RUN checks/timing_flat.tcl

# Power runs altered from the partition's own tracking runs. The typical
# run is altered and the slow run read as it stands.
power=$OWNCHECK_DIR/power/channel_tracking
power_slow=$OWNCHECK_DIR/power/channel_tracking_slow
bench=$(python3 -c 'import json, re, sys
items = json.load(open(sys.argv[1]))["checks"]["power"]["items"]
print(next(re.search(r"on the run (\S+),", item["text"]).group(1) for item in items if item["name"] == "total"))' \
    "$power/report.json")
grid=(LEVEL=channel LAYOUT="$CHANNEL_DEF" TOP_DEF="$TOP_DEF" WORKLOAD=tracking
      BENCH_RUN="$bench" POWER_COPIES=u_ch0 OUT_DIR="$out/power")
rm -rf "$out/raised_power" "$out/pin_link" "$out/rail_load" "$out/rail_load_grid" "$out/no_table" \
    "$out/renamed_row"

# raise_power NAME MW: a copy of the typical run in which the instances
# listed in NAME.txt draw MW more in all, with the report's total to match
raise_power() {
    local name=$1 milliwatts=$2
    mkdir -p "$out/$name/power"
    awk -F'\t' -v OFS='\t' -v milliwatts="$milliwatts" '
        NR == FNR { picked[$1] = 1; count++; next }
        FNR > 1 && ($1 in picked) { $6 += milliwatts / 1000 / count }
        { print }' "$out/$name.txt" "$power/power/instances.tsv" > "$out/$name/power/instances.tsv"
    python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += float(sys.argv[3])
json.dump(report, open(sys.argv[2], "w"))' "$power/report.json" "$out/$name/report.json" "$milliwatts"
}

# first_cell CELL: the first instance of CELL in the typical run
first_cell() {
    awk -F'\t' -v cell="$1" 'FNR > 1 && $2 == cell { print $1; exit }' "$power/power/instances.tsv"
}

# One clock buffer drawing 5 mW more
first_cell sg13g2_buf_16 > "$out/raised_power.txt"
raise_power raised_power 5
expect raised_power 'tracking [0-9.]+ mA: VDD static drop' \
    "${grid[@]}" POWER_RUNS="$out/raised_power $power_slow" $OPENROAD_RUN checks/power_grid.tcl
grep -E '^FAIL  tracking .*(Metal|Via)' "$out/raised_power.log" | head -3

# One clock buffer drawing 0.5 mW more, which overloads a pin link beside it
# at the width of its pin shapes, while the drop passes
first_cell sg13g2_buf_8 > "$out/pin_link.txt"
raise_power pin_link 0.5
expect pin_link 'tracking [0-9.]+ mA: Metal1 pin links worst' \
    "${grid[@]}" POWER_RUNS="$out/pin_link $power_slow" $OPENROAD_RUN checks/power_grid.tcl
grep -E '^FAIL  ' "$out/pin_link.log" | grep -v 'pin links' | head -3

# 0.25 mW shared by the cells of one row between two adjacent via stacks of
# a VDD rail near the middle of the partition. No cell draws enough to
# overload its own pins, but the stretch of rail between the stacks is
# bounded at more than half the limit.
python3 - "$CHANNEL_DEF" > "$out/rail_load.txt" <<'PYTHON'
import re, sys
cut_vias, rails, taps, cells = set(), {}, {}, []
section, net = None, None
for line in open(sys.argv[1]):
    if line.startswith(("VIAS", "COMPONENTS", "SPECIALNETS")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "VIAS" and "LAYERS Metal1 Via1 Metal2" in line:
        cut_vias.add(line.split()[1])
    elif section == "COMPONENTS":
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            cells.append((match[1].replace("\\", ""), int(match[3]), int(match[4])))
    elif section == "SPECIALNETS":
        match = re.match(r"\s*- (\S+) ", line)
        if match:
            net = match[1]
        if net != "VDD":
            continue
        match = re.search(r"Metal1 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+) \S+ \)", line)
        if match:
            rails.setdefault(int(match[2]), []).append((int(match[1]), int(match[3])))
        match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)\s*;?\s*$", line)
        if match and match[3] in cut_vias:
            taps.setdefault(int(match[2]), []).append(int(match[1]))
rows = sorted(y for y in rails if len(taps.get(y, [])) >= 2)
y = rows[len(rows) // 2]
stacks = sorted(taps[y])
middle = len(stacks) // 2
left, right = stacks[middle - 1], stacks[middle]
for name, x, bottom in cells:
    if bottom == y and left + 3000 < x < right - 15000:
        print(name)
PYTHON
if [ ! -s "$out/rail_load.txt" ]; then
    echo "FAIL  rail_load: no cells found between two via stacks of a VDD rail in $CHANNEL_DEF"
    missed=1
fi
raise_power rail_load 0.25
expect rail_load 'tracking [0-9.]+ mA: VDD Metal1 rail bound' \
    "${grid[@]}" POWER_RUNS="$out/rail_load $power_slow" OUT_DIR="$out/rail_load_grid" \
    $OPENROAD_RUN checks/power_grid.tcl
grep -E '^(PASS|FAIL)  tracking .*(drop|Metal1 worst|pin links|cell pin)' "$out/rail_load.log"

# The report of that failed grid, and of its summary cut short
rm -rf "$out/ir_em"
expect ir_em_failed 'ir_em_report: .*ir_em_channel.txt' \
    python3 checks/ir_em_report.py --out "$out/ir_em" "$out/rail_load_grid/summary.tsv"
head -5 "$out/rail_load_grid/summary.tsv" > "$out/cut_summary.tsv"
expect ir_em_cut 'ir_em_report: cannot run' \
    python3 checks/ir_em_report.py --out "$out/ir_em" "$out/cut_summary.tsv"

# The run's instance table missing
mkdir -p "$out/no_table"
cp "$power/report.json" "$out/no_table/"
expect no_table 'power_grid_channel_tracking: cannot run, instance power table' \
    "${grid[@]}" POWER_RUNS="$out/no_table $power_slow" $OPENROAD_RUN checks/power_grid.tcl

# One row of the table renamed
mkdir -p "$out/renamed_row/power"
cp "$power/report.json" "$out/renamed_row/"
awk -F'\t' -v OFS='\t' 'NR == 2 { $1 = $1 "_renamed" } { print }' \
    "$power/power/instances.tsv" > "$out/renamed_row/power/instances.tsv"
expect renamed_row 'power_grid_channel_tracking: cannot run, 1 instances of the layout have no row' \
    "${grid[@]}" POWER_RUNS="$out/renamed_row $power_slow" $OPENROAD_RUN checks/power_grid.tcl

# The slow run left out
expect no_slow_run 'power_grid_channel_tracking: cannot run, no run at slow_1p08V_125C' \
    "${grid[@]}" POWER_RUNS="$power" $OPENROAD_RUN checks/power_grid.tcl

# A missing input
expect missing_input 'timing_flat_func_slow: cannot run' \
    FLAT_TOP_SPEF="$out/none.spef" $STA_RUN checks/timing_flat.tcl

exit $missed
