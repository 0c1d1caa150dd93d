# Metal-only ECO on the base

source flow/setup.tcl
set ::clock_tree_built 1
set base $::env(BASE_DIR)

# Open the base with its extracted parasitics
read_db $base/final/final.odb
read_constraints $::env(FUNC_SDC)
source $platform/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/views/${design}_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set log [open $reports/metal_eco.txt w]
proc note {line} {
    puts "metal_eco: $line"
    puts $::log $line
}

proc worst_setup {args} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack {*}$args] 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Free spares of one kind
# A cell of the kind's master is free while its output is open and every input sits on a spare tie net,
# so a cell that an earlier change retired serves as a spare too.
proc free_spares {kind} {
    set index [lsearch -exact $::env(SPARE_CLUSTER) $kind]
    if {$index < 0 || $index % 2} {
        utl::error FLW 73 "no spare kind $kind in SPARE_CLUSTER"
    }
    set master [lindex $::env(SPARE_CLUSTER) [expr {$index + 1}]]
    set spares {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
                set free 0
            }
            if {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || ![regexp {^spare_\d+_low\d+$} [$net getName]])} {
                set free 0
            }
        }
        if {$free} {
            lappend spares $inst
        }
    }
    return $spares
}

proc middle {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {candidates x y} {
    set best ""
    foreach inst $candidates {
        lassign [middle $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return $best
}

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

# Tie an input to the nearest spare tie net that has room
proc tie_low {iterm} {
    lassign [middle [$iterm getInst]] x y
    set best ""
    foreach net [$::block getNets] {
        if {![regexp {^spare_\d+_low\d+$} [$net getName]] || [llength [$net getITerms]] > $::env(SPARE_TIE_FANOUT)} {
            continue
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lassign [middle [$term getInst]] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $net]
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 70 "no spare tie net has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    touch [lindex $best 1]
}

# Put a spare of the same function in place of a cell
# The spare takes the cell's nets pin by pin. The cell stays where it is, with its inputs tied low and its
# output open, and serves as a spare from then on.
proc replace_with_spare {inst kind} {
    lassign [middle $inst] x y
    lassign [nearest [free_spares $kind] $x $y] distance spare
    if {$spare eq ""} {
        utl::error FLW 71 "no free spare of kind $kind for [$inst getName]"
    }
    set moves {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
            lappend moves [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $spare setDoNotTouch 0
    $inst setDoNotTouch 0
    foreach {pin net} $moves {
        set old [$inst findITerm $pin]
        set new [$spare findITerm $pin]
        if {$new eq "NULL"} {
            utl::error FLW 72 "spare [$spare getName] has no pin $pin"
        }
        touch [$new getNet]
        touch $net
        $old disconnect
        $new disconnect
        $new connect $net
        if {[$old getIoType] eq "INPUT"} {
            tie_low $old
        }
    }
    $inst setDoNotTouch 1
    $spare setDoNotTouch 1
    note [format "replaced %s (%s) by %s (%s), %.1f um away" [$inst getName] [[$inst getMaster] getName] \
        [$spare getName] [[$spare getMaster] getName] [expr {$distance / double($::dbu)}]]
    return $spare
}

# Put a spare buffer between a cell and every load of its output
# The spare nearest to the cell is taken, so that the cell's own net stays short and the strong spare
# drives the long part.
proc insert_spare_buffer {inst kind} {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    lassign [middle $inst] x y
    lassign [nearest [free_spares $kind] $x $y] distance spare
    if {$spare eq ""} {
        utl::error FLW 75 "no free spare of kind $kind after [$inst getName]"
    }
    set spare_input ""
    set spare_output ""
    foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            if {[$iterm isOutputSignal]} {
                set spare_output $iterm
            } elseif {[$iterm isInputSignal]} {
                set spare_input $iterm
            }
        }
    }
    $spare setDoNotTouch 0
    touch [$spare_input getNet]
    touch $net
    set buffered [odb::dbNet_create $::block eco_[$spare getName]]
    touch $buffered
    set loads 0
    foreach iterm [$net getITerms] {
        if {$iterm ne $output && [$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $buffered
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $buffered
        incr loads
    }
    $spare_input disconnect
    $spare_input connect $net
    $spare_output connect $buffered
    $spare setDoNotTouch 1
    note [format "inserted %s (%s) after %s (%s) for %d loads, %.1f um away" [$spare getName] \
        [[$spare getMaster] getName] [$inst getName] [[$inst getMaster] getName] $loads [expr {$distance / double($::dbu)}]]
    return $spare
}

# Take the single-strength gates on the worst setup path that drive a large or long net
# A gate counts when its output has at least MIN_FANOUT loads over at least MIN_SPAN_UM, or spans
# LONG_SPAN_UM whatever its loads. A short net gains nothing from a spare that may lie 150 um away.
proc weak_drivers {min_fanout min_span_um long_span_um args} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack {*}$args] 0]
    set drivers {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set output [sta::sta_to_db_pin $pin]
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {![string match *_1 $master] || [regexp {^sg13g2_(s?dfr|slgcp|lgcp|dll)} $master]} {
            continue
        }
        set net [$output getNet]
        set box ""
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr fanout
            }
            lassign [middle [$iterm getInst]] px py
            if {$box eq ""} {
                set box [list $px $py $px $py]
            }
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $px)}] [expr {min($y0, $py)}] [expr {max($x1, $px)}] [expr {max($y1, $py)}]]
        }
        lassign $box x0 y0 x1 y1
        set span [expr {($x1 - $x0 + $y1 - $y0) / double($::dbu)}]
        if {($fanout >= $min_fanout && $span >= $min_span_um) || $span >= $long_span_um} {
            lappend drivers $inst
            note [format "weak driver %s (%s), %d loads over %.0f um" [$inst getName] $master $fanout $span]
        }
    }
    note [format "worst setup path from %s: %d weak drivers" [get_full_name [get_property $path startpoint]] [llength $drivers]]
    return $drivers
}

# Take the cells of one master on the worst setup path, from a pin or over the whole design
proc path_buffers {master args} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack {*}$args] 0]
    set buffers {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[string match $master [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    note [format "worst setup path from %s: %d cells of %s" [get_full_name [get_property $path startpoint]] \
        [llength $buffers] $master]
    return $buffers
}

# Record the timing before the change
lassign [worst_setup] slack startpoint endpoint
note [format "base worst setup slack %.3f ns at slow, from %s to %s" $slack $startpoint $endpoint]

# Note every signal connection before the change, for the change list
proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK}} {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "(open)" : [$net getName]}]
        }
    }
    return [lsort $pins]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [connections $inst]
}

# Apply the change
set change $::env(ECO_CHANGE)
note "applying $change"
source $change

# Connect a spare diode beside each pin where an earlier pass broke the antenna rule
# The route step lists such pins in antenna_pins.txt and asks for another pass.
set antenna_file $build/antenna_pins.txt
if {[file exists $antenna_file]} {
    set file [open $antenna_file]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line " "] net_name pin_name
        set net [$block findNet $net_name]
        lassign [split $pin_name /] inst_name mterm_name
        set iterm [[$block findInst $inst_name] findITerm $mterm_name]
        lassign [middle [$iterm getInst]] x y
        lassign [nearest [free_spares diode0] $x $y] distance diode
        if {$diode eq ""} {
            utl::error FLW 76 "no free spare diode for $pin_name"
        }
        set anode [$diode findITerm A]
        $diode setDoNotTouch 0
        touch [$anode getNet]
        touch $net
        $anode disconnect
        $anode connect $net
        $diode setDoNotTouch 1
        note [format "connected %s to %s for the antenna rule at %s, %.1f um away" [$diode getName] $net_name $pin_name \
            [expr {$distance / double($dbu)}]]
    }
    close $file
}
note "[llength $touched] nets touched"

# Hold every touched net to the fanout limit
foreach net $touched {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $::env(SIGNAL_MAX_FANOUT)} {
        utl::error FLW 77 "[$net getName] has $loads loads after the change, over the limit of $::env(SIGNAL_MAX_FANOUT)"
    }
}

# Write the change list: every cell whose connections changed, with its pins after the change
# A spare that was free is listed as used, and a cell left with its output open as retired.
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set after [connections $inst]
    if {$after eq [dict get $before $name]} {
        continue
    }
    set output_open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output_open 0
        }
    }
    if {[string match spare_* $name]} {
        set kind used
    } elseif {$output_open} {
        set kind retired
    } else {
        set kind rewired
    }
    lappend changes "$kind $name [[$inst getMaster] getName] [join $after { }]"
}
set file [open $reports/change_list.txt w]
puts $file "# Change list of $change, written by flow/metal_eco.tcl"
puts $file [join [lsort $changes] "\n"]
close $file
note "[llength $changes] cells changed, listed in $reports/change_list.txt"

# Unroute the touched nets and list them for the router
set file [open $build/touched_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $file [$net getName]
}
close $file
close $log

write_db $build/patched.odb
write_def $build/patched.def
puts "metal_eco: wrote $build/patched.odb and $build/patched.def"
