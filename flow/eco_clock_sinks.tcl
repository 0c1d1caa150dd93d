# Clock sinks of the nets that a metal-only ECO rerouted

source flow/setup.tcl
set ::clock_tree_built 1
set layout $::env(SINKS_LAYOUT)
set file [open $build/rerouted_nets.txt]
set rerouted [split [string trim [read $file]] "\n"]
close $file

# Open the layout with its extracted parasitics
read_db $layout/final/final.odb
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $layout/views/${design}_$corner.spef
}
set block [ord::get_db_block]

# List the arrival at slow and the hold slack at fast of every sink
set report $reports/clock_sinks_[string map {/ _} $layout].txt
set file [open $report w]
puts $file "# clock sinks of the rerouted clock nets in $layout"
set sinks 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [[$iterm getInst] getName]
        set pin [get_pins $cell/[[$iterm getMTerm] getName]]
        set hold [get_property [lindex [find_timing_paths -to [get_cells $cell] -path_delay min -scenes fast] 0] slack]
        set line [format "%s %s arrival %.3f ns at slow, hold slack %.3f ns at fast" $name $cell \
            [get_property $pin arrival_max_rise] $hold]
        puts "clock_sinks: $line"
        puts $file $line
        incr sinks
    }
}
close $file
puts "clock_sinks: $sinks sinks of rerouted clock nets in $layout, written to $report"
