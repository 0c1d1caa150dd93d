# Spare cell clusters

set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$build/final/final.odb"}]
set report $build/reports/spares.txt
set share_min_pct 1.0
set share_max_pct 2.0
set distance_limit_um 150.0
file mkdir [file dirname $report]
file delete -force $report

set reasons {}

proc give_up {text} {
    puts "FAIL spares: $text"
    set file [open $::report w]
    puts $file "FAIL spares: $text"
    close $file
    exit 1
}

proc judge {ok item text} {
    if {$ok} {
        puts "PASS spares $item: $text"
    } else {
        puts "FAIL spares $item: $text"
        lappend ::reasons $text
    }
}

proc names {items {limit 5}} {
    set text [join [lrange $items 0 [expr {$limit - 1}]] ", "]
    if {[llength $items] > $limit} {
        append text " and [expr {[llength $items] - $limit}] more"
    }
    return $text
}

# Read the settings
foreach name {SPARE_CLUSTER SPARE_TIE SPARE_TIE_FANOUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "make variable $name is not set"
    }
}
set cluster_spec [regexp -all -inline {\S+} $::env(SPARE_CLUSTER)]
if {[llength $cluster_spec] == 0 || [llength $cluster_spec] % 2} {
    give_up "SPARE_CLUSTER is not a list of kind and master pairs ($::env(SPARE_CLUSTER))"
}
set kinds {}
foreach {kind master} $cluster_spec {
    if {[dict exists $kinds $kind] || [regexp {^tie\d+$} $kind]} {
        give_up "SPARE_CLUSTER names kind $kind twice or as a tie"
    }
    dict set kinds $kind $master
}
lassign [regexp -all -inline {\S+} $::env(SPARE_TIE)] tie_master tie_port
set fanout $::env(SPARE_TIE_FANOUT)
if {$tie_port eq "" || ![string is integer -strict $fanout] || $fanout < 1} {
    give_up "SPARE_TIE ($::env(SPARE_TIE)) or SPARE_TIE_FANOUT ($fanout) cannot be read"
}

# Open the database
if {![file exists $database]} {
    give_up "database $database is missing"
}
puts "check_spares: reading $database"
if {[catch {read_db $database} message]} {
    give_up "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc area_um2 {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
}

# Count the signal inputs that one cluster ties off
set cluster_inputs 0
foreach {kind master_name} $cluster_spec {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        give_up "SPARE_CLUSTER names $master_name, which no library holds"
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr cluster_inputs
        }
    }
}
set tie_cell [$db findMaster $tie_master]
if {$tie_cell eq "NULL" || [$tie_cell findMTerm $tie_port] eq "NULL"} {
    give_up "tie cell $tie_master with port $tie_port is not in the libraries"
}
set ties_needed [expr {($cluster_inputs + $fanout - 1) / $fanout}]

# Sort the spare instances into clusters
set clusters {}
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_(\d+)_(\w+)$} $name -> number kind]} {
        lappend strays $name
        continue
    }
    set number [scan $number %d]
    if {[regexp {^tie\d+$} $kind]} {
        dict set clusters $number ties $kind $inst
    } elseif {[dict exists $kinds $kind]} {
        dict set clusters $number cells $kind $inst
    } else {
        lappend strays $name
    }
}
if {[dict size $clusters] == 0} {
    give_up "no spare clusters in $database"
}
judge [expr {[llength $strays] == 0}] names [expr {[llength $strays] ?
    "[llength $strays] spare_* instances of no kind in SPARE_CLUSTER: [names $strays]" :
    "every spare_* instance is of a kind in SPARE_CLUSTER or a tie"}]

# Find the spare tie nets and what they drive
set tie_nets {}
set tie_faults {}
set other_loads 0
foreach net [$block getNets] {
    if {![regexp {^spare_(\d+)_low(\d+)$} [$net getName] -> number index]} {
        continue
    }
    set tie_name [format spare_%s_tie%s $number $index]
    set drivers {}
    set spare_loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lappend drivers "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[string match spare_* [$inst getName]]} {
            incr spare_loads
        } else {
            incr other_loads
        }
    }
    if {$drivers ne [list $tie_name/$tie_port]} {
        lappend tie_faults "[$net getName] driven by [expr {[llength $drivers] ? [join $drivers { and }] : "nothing"}]"
    } elseif {$spare_loads > $fanout} {
        lappend tie_faults "[$net getName] ties $spare_loads spare pins, limit $fanout"
    } else {
        dict set tie_nets [$net getName] 1
    }
}

# Judge each cluster and each spare cell
set complete {}
set all_free {}
set incomplete {}
set used {}
set neither {}
set used_flops {}
set counts {}
set free_counts {}
set spare_area 0.0
foreach number [lsort -integer [dict keys $clusters]] {
    set cluster [dict get $clusters $number]
    set cells [expr {[dict exists $cluster cells] ? [dict get $cluster cells] : {}}]
    set ties [expr {[dict exists $cluster ties] ? [dict get $cluster ties] : {}}]
    set faults {}
    set free_kinds 0
    set x0 {}
    set y0 {}
    set x1 {}
    set y1 {}

    # Check the kinds and masters
    dict for {kind master_name} $kinds {
        if {![dict exists $cells $kind]} {
            lappend faults "$kind missing"
            continue
        }
        set inst [dict get $cells $kind]
        if {[[$inst getMaster] getName] ne $master_name} {
            lappend faults "$kind is [[$inst getMaster] getName], not $master_name"
        }
    }
    for {set index 0} {$index < $ties_needed} {incr index} {
        if {![dict exists $ties tie$index]} {
            lappend faults "tie$index missing"
        }
    }
    dict for {kind inst} $ties {
        set master [$inst getMaster]
        if {[$master getName] ne $tie_master} {
            lappend faults "$kind is [$master getName], not $tie_master"
            continue
        }
        set net [[$inst findITerm $tie_port] getNet]
        set expected [format spare_%02d_low%s $number [string range $kind 3 end]]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend faults "$kind does not drive $expected"
        }
        dict incr counts tie
        dict incr free_counts tie
        set spare_area [expr {$spare_area + [area_um2 $master]}]
    }

    # Tell free cells from used ones
    dict for {kind inst} $cells {
        set master [$inst getMaster]
        set name [$inst getName]
        set spare_area [expr {$spare_area + [area_um2 $master]}]
        dict incr counts $kind
        set floating {}
        set off_ties 0
        set outputs 0
        set drives 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL"} {
                    lappend floating [$mterm getName]
                } elseif {![dict exists $tie_nets [$net getName]]} {
                    incr off_ties
                }
            } else {
                incr outputs
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    incr drives
                }
            }
        }
        if {[llength $floating]} {
            lappend neither "$name with [join $floating {, }] unconnected"
        } elseif {$off_ties == 0 && $drives == 0} {
            dict incr free_counts $kind
            incr free_kinds
        } elseif {$drives > 0 || ($outputs == 0 && $off_ties > 0)} {
            lappend used $name
            if {[regexp {^sg13g2_s?df} [$master getName]]} {
                lappend used_flops $inst
            }
        } else {
            lappend neither "$name with inputs off the ties and no load"
        }
    }

    # Take the cluster outline over every cell and tie
    foreach inst [concat [dict values $cells] [dict values $ties]] {
        set box [$inst getBBox]
        lappend x0 [$box xMin]
        lappend y0 [$box yMin]
        lappend x1 [$box xMax]
        lappend y1 [$box yMax]
    }
    set outline [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
    if {[llength $faults]} {
        lappend incomplete [format "spare_%02d (%s)" $number [join $faults ", "]]
    } else {
        lappend complete $outline
        if {$free_kinds == [dict size $kinds]} {
            lappend all_free $outline
        }
    }
}

# Report the clusters
set cluster_count [dict size $clusters]
puts [format "check_spares: %d clusters, %d complete, %d with every kind free, %d ties each" \
    $cluster_count [llength $complete] [llength $all_free] $ties_needed]
judge [expr {[llength $incomplete] == 0}] clusters [expr {[llength $incomplete] ?
    "[llength $incomplete] of $cluster_count clusters incomplete: [names $incomplete 3]" :
    "$cluster_count clusters, each with one cell of every kind and $ties_needed ties"}]
judge [expr {[llength $tie_faults] == 0}] ties [expr {[llength $tie_faults] ? [names $tie_faults 3] :
    "[dict size $tie_nets] tie nets, each driven by its own tie and at most $fanout spare pins"}]
if {$other_loads > 0} {
    puts "check_spares: $other_loads input pins of other cells are on spare tie nets"
}

# Report the used spares
set spare_cells [expr {[tcl::mathop::+ 0 {*}[dict values $counts]] - ([dict exists $counts tie] ? [dict get $counts tie] : 0)}]
puts "check_spares: [llength $used] of $spare_cells spare cells used"
foreach name [lsort $used] {
    puts "  used $name"
}
judge [expr {[llength $neither] == 0}] state [expr {[llength $neither] ?
    "[llength $neither] spare cells neither free nor used: [names $neither 3]" :
    "every spare cell is free or used"}]

# Print the mix
puts [format "  %-8s %-18s %6s %6s %10s" kind master count free "area um2"]
foreach {kind master_name} [concat $cluster_spec [list tie $tie_master]] {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set free [expr {[dict exists $free_counts $kind] ? [dict get $free_counts $kind] : 0}]
    puts [format "  %-8s %-18s %6d %6d %10.1f" $kind $master_name $count $free \
        [expr {$count * [area_um2 [$db findMaster $master_name]]}]]
}
puts [format "  %-8s %-18s %6d %6s %10.1f" total "" [tcl::mathop::+ 0 {*}[dict values $counts]] "" $spare_area]

# Compare the spare area with every standard cell but fill
set cell_area 0.0
set placed {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    lappend placed [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set share [expr {100.0 * $spare_area / $cell_area}]
judge [expr {$share >= $share_min_pct && $share <= $share_max_pct}] area \
    [format "%.0f of %.0f um2 of standard cells without fill, %.2f%%, limits %.0f%% to %.0f%%" \
        $spare_area $cell_area $share $share_min_pct $share_max_pct]

# Find the worst distance from a cell to the nearest cluster
# Each cell is measured from its centre to the nearest point of a cluster's outline, in database units.
proc worst_distance {cells outlines} {
    set worst -1
    set worst_name ""
    foreach cell $cells {
        lassign $cell name x y
        set best -1
        foreach outline $outlines {
            lassign $outline x0 y0 x1 y1
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
            set distance [expr {$dx + $dy}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                if {$best <= $worst} {
                    break
                }
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_name $name
        }
    }
    return [list $worst_name $worst]
}

puts "check_spares: measuring [llength $placed] placed standard cells against [llength $complete] complete clusters"
if {$unplaced > 0} {
    puts "check_spares: $unplaced standard cells are not placed and are left out"
}
if {[llength $complete] == 0 || [llength $placed] == 0} {
    set worst_name none
    set worst_um -1
    judge 0 distance "no complete cluster or no placed cell to measure"
} else {
    lassign [worst_distance $placed $complete] worst_name worst
    set worst_um [expr {$worst / double($dbu)}]
    judge [expr {$worst_um <= $distance_limit_um}] distance \
        [format "worst distance %.2f um from %s to a complete cluster, limit %.0f um" $worst_um $worst_name $distance_limit_um]
}
# Measure against the clusters with every kind left too
# The limit holds on the clusters as placed, used cells included, because a metal-only change can move
# no cluster. A change takes its spares where its logic sits, and the distance to a cluster with every
# kind still free shows how far the next change may have to reach.
if {[llength $used]} {
    puts "check_spares: [llength $used] spares used, so the distance limit holds on the clusters as placed"
}
if {[llength $all_free]} {
    lassign [worst_distance $placed $all_free] free_name free_worst
    puts [format "check_spares: worst distance %.2f um from %s to a cluster with every kind free" \
        [expr {$free_worst / double($dbu)}] $free_name]
} else {
    puts "check_spares: no cluster has every kind free"
}

# Keep the free spare flops off the scan chains
# Each spare Q is followed through buffers and delay cells, since a chain reaches its next SCD pin that way.
# A used flop may be stitched into a chain by its change, which check-scan then shifts through.
set scan_faults {}
set free_flops 0
foreach number [lsort -integer [dict keys $clusters]] {
    dict for {kind inst} [expr {[dict exists $clusters $number cells] ? [dict get $clusters $number cells] : {}}] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set is_used [expr {$inst in $used_flops}]
        if {!$is_used} {
            incr free_flops
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set scan_port [lsearch -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_*]
            if {[string match scan_* [$net getName]] || $scan_port ne ""} {
                lappend scan_faults "$name/$pin on scan net [$net getName]"
            }
            if {[$iterm isInputSignal] && !$is_used} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} {
                        lappend scan_faults "$name/$pin fed by [[$driver getInst] getName]"
                    }
                }
            }
            if {[$iterm isOutputSignal] && !$is_used} {
                set nets [list $net]
                set seen {}
                while {[llength $nets]} {
                    set net [lindex $nets 0]
                    set nets [lrange $nets 1 end]
                    if {[dict exists $seen $net]} {
                        continue
                    }
                    dict set seen $net 1
                    foreach bterm [$net getBTerms] {
                        if {[string match scan_out* [$bterm getName]]} {
                            lappend scan_faults "$name/$pin reaches [$bterm getName]"
                        }
                    }
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal]} {
                            continue
                        }
                        set master [[$load getInst] getMaster]
                        if {[[$load getMTerm] getName] eq "SCD"} {
                            lappend scan_faults "$name/$pin reaches [[$load getInst] getName]/SCD"
                        } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                            foreach next [[$load getInst] getITerms] {
                                if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
                                    lappend nets [$next getNet]
                                }
                            }
                        }
                    }
                }
            }
        }
        set clock [$inst findITerm CLK]
        set clock_net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
        if {$is_used} {
            puts "check_spares: used flop $name is clocked from [expr {$clock_net eq "NULL" ? "nothing" : [$clock_net getName]}]"
        } elseif {$clock_net eq "NULL" || ![dict exists $tie_nets [$clock_net getName]]} {
            lappend scan_faults "$name clock not on a spare tie net"
        }
    }
}
judge [expr {[llength $scan_faults] == 0}] scan [expr {[llength $scan_faults] ? [names $scan_faults 3] :
    "$free_flops free spare flops clocked from a spare tie, no spare flop on a scan net or chain"}]

# Write the figures and the verdict
set lines [list "database $database" \
    "FIGURE spare_clusters $cluster_count" \
    [format "FIGURE spare_area_pct %.3f" $share] \
    [format "FIGURE spare_worst_distance_um %.2f" $worst_um] \
    [expr {[llength $reasons] ? "FAIL spares: [join $reasons {; }]" : "PASS spares"}]]
set file [open $report w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
if {[llength $reasons]} {
    exit 1
}
