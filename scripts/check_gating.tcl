# Clock gating share

source flow/setup.tcl

set netlist [expr {[info exists ::env(GATING_NETLIST)] ? $::env(GATING_NETLIST) : "$build/synth/synth.v"}]
set report $reports/gating.txt
set limit_pct 85.0
set gate_cells {sg13g2_slgcp_1}
file delete -force $report

proc give_up {text} {
    puts "FAIL gating: $text"
    set file [open $::report w]
    puts $file "FAIL gating: $text"
    close $file
    exit 1
}

# Read the netlist
if {![file exists $netlist]} {
    give_up "netlist $netlist is missing"
}
puts "check_gating: reading $netlist"
foreach lef $lefs {
    read_lef $lef
}
if {[catch {read_verilog $netlist; link_design $design} message]} {
    give_up "cannot link $netlist: $message"
}
set block [ord::get_db_block]

# Sort masters into buffers, inverters and the rest once
set pass_through {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set pass_through [get_name $lib_cell] 1
    }
}

# Follow a clock net back through buffers and inverters to what drives it
# Results are kept per net, because every flop of one gate shares the same path.
set sources {}
proc clock_source {net} {
    set start [$net getName]
    if {[dict exists $::sources $start]} {
        return [dict get $::sources $start]
    }
    set result ""
    while {$result eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            set result [expr {[llength $ports] ? "port [lindex $ports 0]" : "undriven [$net getName]"}]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::gate_cells} {
            set result gate
        } elseif {[dict exists $::pass_through $master]} {
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "NULL"} {
                set result "undriven input of [$inst getName]"
            }
        } else {
            set result "cell $master"
        }
    }
    dict set ::sources $start $result
    return $result
}

# Count the flops by the source of their clock
# Registers come from Liberty, and RAM macros are left out because they are not flops.
set flops 0
set gated 0
set ungated {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
    }

    # Count free spare flops apart, because their clocks stay tied low until a metal change uses them
    # A spare flop that a change has clocked is a functional flop like any other.
    set net [[sta::sta_to_db_pin $pin] getNet]
    set tied [expr {$net eq "NULL" || [regexp {^spare_\d+_low\d+$} [$net getName]]}]
    if {[string match spare_*_flop [get_full_name $cell]] && $tied} {
        incr spare_flops
        continue
    }
    incr flops
    set source [expr {$net eq "NULL" ? "unconnected" : [clock_source $net]}]
    if {$source eq "gate"} {
        incr gated
    } else {
        set unit [lindex [split [get_full_name $cell] .] 0]
        dict incr ungated "$source, $unit"
    }
}
if {$flops == 0} {
    give_up "no flops found in $netlist"
}
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $gate_cells} {
        incr gate_count
    }
}

# Report
set share [expr {100.0 * $gated / $flops}]
puts "check_gating: $gate_count clock gates, $flops flops, $gated behind a gate"
puts "check_gating: $spare_flops free spare flops (spare_*_flop), left out of the flop count and the share"
puts "check_gating: flops without a gate, by clock source and unit"
dict for {key count} $ungated {
    puts [format "  %6d  %s" $count $key]
}
set verdict [expr {$share >= $limit_pct ? "PASS" : "FAIL"}]
set lines [list \
    "netlist $netlist" \
    "FIGURE clock_gates $gate_count" \
    "FIGURE flops $flops" \
    "FIGURE gated_flops $gated" \
    [format "FIGURE gated_flop_pct %.2f" $share] \
    [format "%s gating: %.2f%% of flops behind clock gates, limit %.0f%%" $verdict $share $limit_pct]]
set file [open $report w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
if {$verdict ne "PASS"} {
    exit 1
}
