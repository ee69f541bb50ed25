# ============================================================================
# extract.tcl : netlist and parasitics of a routed level for the checks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set level  [input LEVEL channel]
set check  extract_$level
set layout [input LAYOUT $root_dir/build/$level/final.def]
set out    [input OUT_DIR $root_dir/build/owncheck/$level]

set lefs [list $tech_lef $cell_lef {*}$sram_lefs]
if {$level eq "top"} {
    lappend lefs [input PARTITION_LEF $root_dir/build/channel/views/$partition_design.lef]
}
load_layout $check $layout $lefs
require_file $check $rcx_rules "extraction rules"

file mkdir $out
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
write_verilog $out/final.v
foreach file [list $out/final.spef $out/final.v] {
    verdict [expr {[file exists $file] && [file size $file] > 0}] "$layout written to $file"
}
finish $check
