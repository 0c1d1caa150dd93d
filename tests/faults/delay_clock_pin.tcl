# Deliberate test bug: one flop clocked through a chain of delay cells

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sailingship_ce"}]
set database ""
foreach candidate [list $build/final/final.odb $build/route.odb $build/cts.odb] {
    if {[file exists $candidate]} {
        set database $candidate
        break
    }
}
if {$database eq ""} {
    puts "fault: no clock tree database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Take the first flop of the block on the clock tree
# Spare flops are clocked from a spare tie net, and delaying such a pin plants nothing: the first flop in
# the databases of release 1.2 is spare_60_flop, and the fault then passed the clock check.
set flop ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [$inst findITerm CLK] ne "NULL"
        && ![string match spare_* [$inst getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        set flop $inst
        break
    }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect

# Put six delay cells between its clock net and its clock pin, at its own place
set master [$db findMaster sg13g2_dlygate4sd3_1]
lassign [$flop getLocation] x y
for {set index 0} {$index < 6} {incr index} {
    set cell [odb::dbInst_create $block $master "fault_clock_delay_$index"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "fault_clock_delay_net_$index"]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "fault: [$flop getName] clocked through six delay cells in $database"

write_db $database
