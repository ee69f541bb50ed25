# ============================================================================
# handoff_fail_cases.sh : each hand-off check run on a broken view must fail
# ============================================================================

set -u

views=$HANDOFF_DIR
out=$HANDOFF_DIR/work/check/bad
mkdir -p "$out"
missed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print a
# FAIL line that matches the pattern
expect() {
    local name=$1 pattern=$2
    shift 2
    local log=$out/$name.log
    local status=0
    "$@" > "$log" 2>&1 || status=$?
    local line
    line=$(grep -E "^FAIL  .*$pattern" "$log" | head -1)
    if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        echo "PASS  $name failed as it should: $line"
    else
        echo "FAIL  $name: status $status, no line matching '$pattern', see $log"
        missed=1
    fi
}

channel_layout() {
    python3 checks/handoff_layout.py --level rte_channel --gds "$1" --lef "$2" \
        --netlist "$views/rte_channel.v" --sdc "$views/rte_channel.func.sdc"
}

# ============================================================================
# Layout
# ============================================================================
# Pin ep_strobe moved one track north in the abstract
awk '/^  PIN ep_strobe$/ { inside = 1 } inside && $1 == "RECT" { $3 += 0.42; $5 += 0.42; inside = 0 }
     { print }' "$views/rte_channel.lef" > "$out/moved_pin.lef"
expect moved_pin 'LEF pins with .* shapes match' \
    channel_layout "$views/rte_channel.gds" "$out/moved_pin.lef"

# Clock pin written as a signal, as the layout tool does by itself
awk '/^  PIN clk$/ { inside = 1 } inside && $1 == "USE" { $2 = "SIGNAL"; inside = 0 } { print }' \
    "$views/rte_channel.lef" > "$out/signal_clock.lef"
expect signal_clock 'USE CLOCK on clk' \
    channel_layout "$views/rte_channel.gds" "$out/signal_clock.lef"

# Top GDS with the partition cell left empty, as before the merge
python3 - "$views/rte_top.gds" "$out/unmerged.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
partition = layout.cell("rte_channel")
partition.prune_subcells()
partition.clear_shapes()
layout.write(sys.argv[2])
EOF
expect unmerged 'unmerged.gds holds .* NOT equal' \
    python3 checks/handoff_layout.py --level rte_top --gds "$out/unmerged.gds" --lef "$views/rte_top.lef" \
    --netlist "$views/rte_top.v" --sdc "$views/rte_top.func.sdc" \
    --block rte_channel --block-gds "$views/rte_channel.gds" --block-count "$HANDOFF_BLOCKS"

# ============================================================================
# Constraints, parasitics and models
# ============================================================================
channel_views() {
    env LEVEL=rte_channel HANDOFF_DIR="$views" "$@" $STA_RUN checks/handoff_views.tcl
}

# One port misspelt
sed '0,/\[get_ports {ep_strobe}\]/s//[get_ports {ep_strobe_x}]/' "$views/rte_channel.func.sdc" > "$out/misspelt.sdc"
expect misspelt_port 'misspelt.sdc is read against' channel_views HANDOFF_SDC_func="$out/misspelt.sdc"

# The sign-off command's SDC file sourced again
{ echo 'source /opt/signoff/sdc.tcl'; cat "$views/rte_channel.func.sdc"; } > "$out/sourced.sdc"
expect sourced_file 'sourced.sdc sources nothing' channel_views HANDOFF_SDC_func="$out/sourced.sdc"

# A port delay left as an expression
sed '0,/^set_input_delay 4.510800 /s//set_input_delay [expr {0.6 * 7.518}] /' \
    "$views/rte_channel.func.sdc" > "$out/expression.sdc"
expect expression_delay 'expression.sdc gives' channel_views HANDOFF_SDC_func="$out/expression.sdc"

# One loaded net taken out of the SPEF
net=$(awk '$1 == "*D_NET" && $2 ~ /^\*/ { print $2; exit }' "$views/rte_channel_slow.spef")
awk -v net="$net" '$1 == "*D_NET" { skip = ($2 == net) } !skip { print } $1 == "*END" { skip = 0 }' \
    "$views/rte_channel_slow.spef" > "$out/short.spef"
expect missing_net 'short.spef annotates' \
    channel_views HANDOFF_SPEF_slow="$out/short.spef"

# The slow model handed off under the fast one's name
sed 's/^library (rte_channel_func_slow)/library (rte_channel_func_fast)/' \
    "$views/rte_channel_func_slow.lib" > "$out/rte_channel_func_fast.lib"
expect wrong_corner 'rte_channel_func_fast.lib: cell' \
    channel_views HANDOFF_LIB_func_fast="$out/rte_channel_func_fast.lib"

# The slow model under the typical corner's name and conditions, against
# flat timing at the typical corner
sed -e 's/nom_temperature : 125.0;/nom_temperature : 25.0;/' -e 's/nom_voltage : 1.08;/nom_voltage : 1.20;/' \
    "$views/rte_channel_func_slow.lib" > "$out/relabelled.lib"
env LEVEL=rte_channel MODE=func CORNER=typical SIDE=flat HANDOFF_DIR="$views" WORK_DIR="$out" \
    $STA_RUN checks/handoff_arcs.tcl > "$out/relabelled_flat.log" 2>&1
expect relabelled_model 'rte_channel func typical: .* port slacks compared' \
    env LEVEL=rte_channel MODE=func CORNER=typical SIDE=model HANDOFF_DIR="$views" WORK_DIR="$out" \
    MODEL_LIB="$out/relabelled.lib" $STA_RUN checks/handoff_arcs.tcl

exit $missed
