# ============================================================================
# spare_faults.tcl : layouts with spares moved, resized, removed or re-tied
# ============================================================================
# Generates the bad inputs of the spare check's own test from a routed DEF.

set level $::env(SPARE_LEVEL)
source [file join [file dirname [info script]] .. .. flow $level settings.tcl]
set out_dir $::env(FAULT_DIR)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$level eq "top"} {
    read_lef $partition_lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# The first spare NAND2 whose input A is still on its tie takes each fault
# in turn: in release 1.1 the first of the first set; on the changed top the
# first that the change leaves unused, since a used spare's connected pins
# are no longer the spare list's
set victim NULL
foreach inst [spare_instances $block] {
    if {[string match *nand2* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && [string match *tie* [$net getName]]} {
            set victim $inst
            break
        }
    }
}
if {$victim eq "NULL"} {
    error "no spare NAND2 on its tie in $::env(SPARE_DEF)"
}
set name [$victim getName]
set master [$victim getMaster]
lassign [$victim getLocation] x y
set input [$victim findITerm A]
set tie_net [$input getNet]
puts "faults planted on $name"
$victim setPlacementStatus PLACED

# Moved by one site
$victim setLocation [expr {$x + 480}] $y
write_def $out_dir/moved.def
$victim setLocation $x $y

# Resized to the next drive strength
$victim swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
write_def $out_dir/resized.def
$victim swapMaster $master

# Input moved off its tie net
$input disconnect
write_def $out_dir/retied.def
$input connect $tie_net

# Channel: twenty extra spares over the area budget. Top: one spare moved
# into the west margin.
if {$level eq "channel"} {
    set extra {}
    for {set index 0} {$index < 20} {incr index} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] ${spare_prefix}extra_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend extra $inst
    }
    write_def $out_dir/crowded.def
    foreach inst $extra {
        odb::dbInst_destroy $inst
    }
} else {
    set margin_row NULL
    foreach row [$block getRows] {
        if {[string match MARGIN_ROW_* [$row getName]]} {
            set margin_row $row
            break
        }
    }
    $victim setLocation [[$margin_row getBBox] xMin] [[$margin_row getBBox] yMin]
    write_def $out_dir/margin.def
    $victim setLocation $x $y
}

# Removed
odb::dbInst_destroy $victim
write_def $out_dir/removed.def
