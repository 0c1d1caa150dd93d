# Pad the hold misses left on the routed block
# The repair step of flow/eco.tcl judges hold on the wires of the route stage, and a net that it splits
# keeps its old parasitics on the driver's side until it is routed again: lane 1's A_DIN[20] read over
# 0.12 ns there and 0.006 ns on the routed block of a development build, behind a new long-net buffer.
# This session reads the parasitics extracted from the repaired and routed block, gives each pin under
# HOLD_ROUTED_MARGIN_NS at the fast corner one delay cell where its setup pays for it, and writes the
# patched database with the changed nets unrouted. flow/eco_hold.sh routes them with every other net
# held, because a plain detailed_route here moved the clock trunks (0.400 to 0.641 ns of skew).

source flow/setup.tcl
set ::clock_tree_built 1
set work $::env(ECO_HOLD_DIR)
read_db $work/final/final.odb
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $reports/eco_after_$corner.spef
}
unset_case_analysis [get_ports {scan_en test_mode}]

# Read every path before the next timing query, which leaves the found paths invalid
set found {}
foreach path [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(HOLD_ROUTED_MARGIN_NS)] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set endpoints {}
foreach entry $found {
    lassign $entry name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "eco_hold: $name is a port, left"
        continue
    }
    lappend endpoints [list $pin $slack [get_property $pin slack_max]]
}
puts "eco_hold: [llength $endpoints] pins under $::env(HOLD_ROUTED_MARGIN_NS) ns of hold at fast on the routed block"
set file [open $work/endpoints.txt w]
set padded {}
foreach entry $endpoints {
    lassign $entry pin slack setup
    set name [get_full_name $pin]
    if {$setup eq "" || $setup eq "INF" || $setup < $::env(HOLD_PAD_SETUP_NS)} {
        puts $file [format "%s hold %.3f setup %s: no setup to spare, left" $name $slack $setup]
        continue
    }
    puts $file [format "%s hold %.3f setup %.3f: one delay cell" $name $slack $setup]
    lappend padded [list $pin $slack]
}
close $file
if {![llength $padded]} {
    puts "eco_hold: no pin to pad"
    exit
}

# Put one delay cell at each pin, legalizing the new cells alone
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set touched {}
foreach entry $padded {
    lassign $entry pin slack
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lappend touched [$net getName]
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $::env(HOLD_PAD_CELL) -load_pins $pin -buffer_name eco_hold_routed \
        -net_name eco_hold_routed_net -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    lappend touched [[$iterm getNet] getName]
    puts [format "eco_hold: %s padded, hold slack %.3f ns" [get_full_name $pin] $slack]
}

# Put a diode beside each pin that broke the antenna rule in an earlier pass
# flow/eco_hold.sh lists those pins from the route step of each pass, and every pass starts again from
# the routed ECO database, so the same cells and nets come back under the same names.
set antenna_file $::env(ECO_HOLD_ANTENNA_PINS)
set diodes 0
if {[file exists $antenna_file]} {
    set file [open $antenna_file]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line net_name pin_name
        set net [$block findNet $net_name]
        lassign [split $pin_name /] inst_name mterm_name
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL"} {
            utl::error FLW 80 "antenna pin $pin_name on $net_name is not in the patched design"
        }
        incr diodes
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_HOLD_DIODE)] eco_hold_diode_$diodes]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend touched $net_name
        puts "eco_hold: [$diode getName] joins $net_name beside $pin_name"
    }
    close $file
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
filler_placement $::env(FILL_CELLS)
global_connect

# Unroute the changed nets and list them for the router
set file [open $work/touched_nets.txt w]
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
}
close $file
write_db $work/patched.odb
write_def $work/patched.def
puts "eco_hold: [llength $padded] delay cells, $diodes diodes, [llength [lsort -unique $touched]] nets to route, wrote $work/patched.odb"
