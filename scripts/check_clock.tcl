# Clock insertion delay and skew

source flow/setup.tcl

set report $reports/clock.txt
set latency_limit_ns 2.7
set skew_limit_ns 0.6
file delete -force $report

proc give_up {text} {
    puts "FAIL clock: $text"
    set file [open $::report w]
    puts $file "FAIL clock: $text"
    close $file
    exit 1
}

# Pick the latest clock tree database
if {[info exists ::env(CLOCK_DB)]} {
    set candidates [list $::env(CLOCK_DB)]
} else {
    set candidates [list $build/final/final.odb $build/route.odb $build/cts.odb]
}
set database ""
foreach candidate $candidates {
    if {[file exists $candidate]} {
        set database $candidate
        break
    }
}
if {$database eq ""} {
    give_up "no clock tree database, looked for [join $candidates {, }]"
}
puts "check_clock: reading $database"
read_db $database
set block [ord::get_db_block]

# Constrain the functional mode with propagated clocks
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Annotate parasitics: the final views' corner SPEFs, else extraction of the routed wires, else placement estimates
# The views scale the extracted capacitance by corner, as the slow corner is the one judged.
set views_spef [file join [file dirname [file dirname $database]] views $::env(DESIGN)]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file tail $database] eq "final.odb" && [file exists ${views_spef}_slow.spef]} {
    set parasitics "extracted, read from ${views_spef}_CORNER.spef"
    foreach corner $::env(CORNERS) {
        if {![file exists ${views_spef}_$corner.spef]} {
            give_up "${views_spef}_$corner.spef is missing"
        }
        if {[catch {read_spef -corner $corner ${views_spef}_$corner.spef} message]} {
            give_up "cannot read ${views_spef}_$corner.spef: $message"
        }
    }
} elseif {$routed} {
    set parasitics "extracted with OpenRCX from the routed wires"
    if {[catch {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    } message]} {
        give_up "extraction failed: $message"
    }
} else {
    set parasitics "estimated from placement with the platform RC"
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
puts "check_clock: parasitics $parasitics"
sta::worst_slack_cmd max

# Arrival of a clock edge at a pin in one corner, in ns from that edge at the clock port
# The path tags of a vertex name the corner, the min or max side, the clock and its edge.
proc arrival {pin clock corner edge side} {
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set edge_time [[sta::find_clock $clock] time $edge]
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_corner tag_clock tag_mark]
            && $tag_corner eq $corner && $tag_clock eq $clock && $tag_mark eq $mark} {
            set found [expr {([$path arrival] - $edge_time) * 1e9}]
        }
    }
    $paths finish
    return $found
}

# Measure every register and RAM clock pin of each clock
# Latency is the latest (late) arrival, and skew is the spread of the late arrivals over the same pins.
set lines [list "database $database" "parasitics $parasitics" "mode func, [file tail $::env(FUNC_SDC)]"]
set failures 0
foreach corner {slow fast} {
    foreach clock {clk hclk} {
        set late {}
        set early {}
        set missing 0
        foreach edge {rise fall} {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
                set max [arrival $pin $clock $corner $edge max]
                set min [arrival $pin $clock $corner $edge min]
                if {$max eq "" || $min eq ""} {
                    incr missing
                    continue
                }
                lappend late [list $max [get_full_name $pin]]
                lappend early $min
            }
        }
        if {[llength $late] == 0} {
            give_up "no clock pin of $clock has an arrival at the $corner corner"
        }
        set late [lsort -real -index 0 $late]
        lassign [lindex $late end] latest latest_pin
        lassign [lindex $late 0] earliest earliest_pin
        set latency $latest
        set skew [expr {$latest - $earliest}]
        set early_min [tcl::mathfunc::min {*}$early]
        puts [format "check_clock: %s at %s, %d clock pins, %d without an arrival" $clock $corner [llength $late] $missing]
        puts [format "  latest   %.3f ns at %s" $latest $latest_pin]
        puts [format "  earliest %.3f ns at %s (early analysis %.3f ns)" $earliest $earliest_pin $early_min]
        if {$missing > 0} {
            incr failures
            lappend lines "FAIL clock: $missing clock pins of $clock have no arrival at $corner"
        }
        lappend lines [format "FIGURE clock_latency_%s_%s_ns %.3f" $clock $corner $latency]
        lappend lines [format "FIGURE clock_skew_%s_%s_ns %.3f" $clock $corner $skew]
        if {$corner eq "slow"} {
            lappend lines [format "FIGURE clock_pins_%s %d" $clock [llength $late]]
            set ok [expr {$latency <= $latency_limit_ns && $skew <= $skew_limit_ns}]
            if {!$ok} {
                incr failures
            }
            lappend lines [format "%s clock %s: insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) at slow" \
                [expr {$ok ? "PASS" : "FAIL"}] $clock $latency $latency_limit_ns $skew $skew_limit_ns]
        } else {
            lappend lines [format "INFO clock %s: insertion delay %.3f ns, skew %.3f ns at fast, not judged" $clock $latency $skew]
        }
    }
}

# Report
lappend lines [expr {$failures ? "FAIL clock: $failures failures" : "PASS clock"}]
set file [open $report w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
if {$failures} {
    exit 1
}
