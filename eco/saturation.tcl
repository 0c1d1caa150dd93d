# Release 1.3 change

# Spare functions
# Each function lists the spare kinds that can serve it, with the operand on each input pin. An input
# marked low goes to a spare tie net, and an operand named on two pins drives both.
set spare_functions {
    nor    {nor2 {A a B b} aoi21 {A1 a A2 a B1 b}}
    nand   {nand2 {A a B b} oai21 {A1 a A2 low B1 b} aoi21 {A1 a A2 b B1 low}}
    and    {mux2 {S a A0 low A1 b}}
    or     {mux2 {S a A0 b A1 a}}
    andnot {mux2 {S b A0 a A1 low}}
    aoi21  {aoi21 {A1 a A2 b B1 c}}
    oai21  {oai21 {A1 a A2 b B1 c}}
    mux    {mux2 {S s A0 a A1 b}}
    inv    {inv {A a} xnor2 {A a B low}}
    buf    {buf {A a}}
}
set carry_step_um 450.0

# Find a net or instance by its name, in which the database may keep the brackets escaped
proc find_named {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set found [$::block find$kind $candidate]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return "NULL"
}

proc net {name} {
    set found [find_named Net $name]
    if {$found eq "NULL"} {
        utl::error FLW 80 "net $name is not in the database"
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_point {net} {
    set iterm [driver $net]
    if {$iterm ne ""} {
        return [middle [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    utl::error FLW 81 "net [$net getName] has no driver"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Follow a net up through buffers and inverters to the cell or port that drives it
proc source_of {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq ""} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            return [list cell $inst]
        }
        set net [dict get [input_nets $inst] A]
    }
}

proc distance_um {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Free spares of many kinds, listed once and checked again on each use
proc spare_master {kind} {
    set index [lsearch -exact $::env(SPARE_CLUSTER) $kind]
    if {$index < 0 || $index % 2} {
        utl::error FLW 82 "no spare kind $kind in SPARE_CLUSTER"
    }
    return [lindex $::env(SPARE_CLUSTER) [expr {$index + 1}]]
}

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            return 0
        }
        if {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || ![regexp {^spare_\d+_low\d+$} [$net getName]])} {
            return 0
        }
    }
    return 1
}

# Leave out the spares whose pins the router could not reach, those listed with the change and those that
# an earlier pass of this build named
set blocked {}
foreach list [list eco/saturation.blocked $build/blocked_spares.txt] {
    if {[file exists $list]} {
        set file [open $list]
        foreach line [split [read $file] "\n"] {
            if {[string trim $line] ne "" && ![string match #* $line]} {
                lappend blocked [string trim $line]
            }
        }
        close $file
    }
}
set blocked [lsort -unique $blocked]
note "leaving out [llength $blocked] spares: [join $blocked { }]"
set spare_pool {}
foreach {kind master} $::env(SPARE_CLUSTER) {
    dict set spare_pool $kind {}
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getName] in $blocked} {
        continue
    }
    foreach {kind spare} $::env(SPARE_CLUSTER) {
        if {$master eq $spare && [is_free $inst]} {
            dict lappend spare_pool $kind $inst
        }
    }
}

# Tie an input to the nearest spare tie net with room
# The tie nets are listed once. This is the choice that tie_low makes, which searches every net.
set tie_nets [lmap net [$block getNets] {expr {[regexp {^spare_\d+_low\d+$} [$net getName]] ? $net : [continue]}}]
proc tie_input {iterm} {
    set point [middle [$iterm getInst]]
    set best ""
    foreach net $::tie_nets {
        if {[llength [$net getITerms]] > $::env(SPARE_TIE_FANOUT)} {
            continue
        }
        set distance [distance_um $point [driver_point $net]]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        utl::error FLW 83 "no spare tie net has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    touch [lindex $best 1]
}

# Connect the nearest free spare that can serve a function
# The spare's output drives the given net. The target point defaults to the middle of the operands' drivers.
proc spare_gate {function operands output {target ""}} {
    if {[string match home:* $target]} {
        set target $::home([string range $target 5 end])
    }
    if {$target eq ""} {
        set target [centroid [lmap {name operand} $operands {driver_point $operand}]]
    }
    set best ""
    foreach {kind pins} [dict get $::spare_functions $function] {
        foreach inst [dict get $::spare_pool $kind] {
            if {![is_free $inst]} {
                continue
            }
            set distance [distance_um $target [middle $inst]]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst $kind $pins]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 84 "no free spare can serve $function for [$output getName]"
    }
    lassign $best distance spare kind pins
    $spare setDoNotTouch 0
    foreach {pin operand} $pins {
        set iterm [$spare findITerm $pin]
        if {$operand ne "low"} {
            touch [$iterm getNet]
        }
        if {$operand eq "low"} {
            if {[$iterm getNet] eq "NULL" || ![regexp {^spare_\d+_low\d+$} [[$iterm getNet] getName]]} {
                tie_input $iterm
            }
        } else {
            $iterm disconnect
            $iterm connect [dict get $operands $operand]
            touch [dict get $operands $operand]
        }
    }
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    touch $output
    $spare setDoNotTouch 1
    note [format "%-7s %s (%s) drives %s, %.0f um from its target" $function [$spare getName] \
        [[$spare getMaster] getName] [$output getName] $distance]
    if {$function ne "buf"} {
        strengthen $spare $output
    }
    return $spare
}

# Give a size-1 spare a strong buffer where its loads lie far away
# A spare strong buffer within strong_reach_um of the gate takes every load of a net that reaches further
# than strong_span_um, so that the size-1 gate drives a short stub.
set strong_span_um 150.0
set strong_reach_um 60.0
proc strengthen {spare net} {
    set point [middle $spare]
    set farthest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set farthest [expr {max($farthest, [distance_um $point [middle [$iterm getInst]]])}]
        }
    }
    if {$farthest <= $::strong_span_um} {
        return
    }
    set best ""
    foreach inst [dict get $::spare_pool buf] {
        set distance [distance_um $point [middle $inst]]
        if {[is_free $inst] && $distance <= $::strong_reach_um && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        return
    }
    set strong [new_net [$net getName]_strong]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $strong
            $load setDoNotTouch $kept
        }
    }
    spare_gate buf [list a $net] $strong $point
}

proc new_net {name} {
    set created [odb::dbNet_create $::block $name]
    if {$created eq "NULL"} {
        utl::error FLW 85 "cannot create net $name"
    }
    return $created
}

# Carry a net towards a far point through spare strong buffers
# The first buffer sits beside the driver, so that a size-1 gate or flop drives a short stub, and the
# others follow along the line at most carry_step_um apart.
proc carry {source target name} {
    set start [driver_point $source]
    set length [distance_um $start $target]
    set stages [expr {max(1, int(ceil($length / $::carry_step_um)))}]
    set net $source
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set point [list [expr {round([lindex $start 0] + $fraction * ([lindex $target 0] - [lindex $start 0]))}] \
            [expr {round([lindex $start 1] + $fraction * ([lindex $target 1] - [lindex $start 1]))}]]
        set next [new_net ${name}_[expr {$stage + 1}]]
        spare_gate buf [list a $net] $next $point
        set net $next
    }
    note [format "carried %s over %.0f um through %d spare buffers" [$source getName] $length $stages]
    return $net
}

# Take a cell out of the logic and leave it as a spare
proc retire {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        touch [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        } else {
            tie_input $iterm
        }
    }
    $inst setDoNotTouch 1
    note "retired [$inst getName] ([[$inst getMaster] getName])"
}

# Find the clamp in front of bit 0 of one composite register
# Synthesis gives each of bits 0 to 14 D = NAND(NAND(in_range, frame[b]), not_positive), where in_range
# is low only for a negative overflow and not_positive is low only for a positive one.
proc clamp_of {channel} {
    set flop [find_named Inst "u_accumulator.composite_${channel}\[0\]\$_DFF_PN0_"]
    if {$flop eq "NULL"} {
        utl::error FLW 86 "no composite_${channel}\[0\] register"
    }
    set bit [net "u_accumulator.frame_${channel}\[0\]"]
    set output [[driver [[$flop findITerm D] getNet]] getInst]
    if {[[$output getMaster] getName] ne "sg13g2_nand2_1"} {
        utl::error FLW 87 "composite_${channel}\[0\] D comes from [[$output getMaster] getName], not a NAND2"
    }
    set select ""
    foreach {pin input} [input_nets $output] {
        set gate [[driver $input] getInst]
        set inputs [dict values [input_nets $gate]]
        if {[string match sg13g2_nand2_* [[$gate getMaster] getName]] && [lsearch -exact $inputs $bit] >= 0} {
            set select $gate
            set in_range [lindex [lsearch -all -inline -not -exact $inputs $bit] 0]
        } else {
            set not_positive $input
        }
    }
    if {$select eq "" || ![info exists not_positive]} {
        utl::error FLW 88 "bit 0 of composite_$channel has no NAND2 of frame_${channel}\[0\] in front"
    }
    note "composite_$channel bit 0: select [$select getName], in range [$in_range getName], not positive [$not_positive getName]"
    return [list $select $in_range $not_positive]
}

# Record the composite slack before the change
foreach channel {i q} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set pin [get_pins "u_accumulator.composite_${channel}\\\[$bit\\\]\$_DFF_PN0_/D"]
        set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
        note [format "before: composite_%s\[%d\] D setup slack %.3f ns at slow" $channel $bit $slack]
    }
}

# Count the free spares by kind within 200 um of the accumulator's output logic
# The region holds the composite registers and the gates that drive the two frame sums.
set cells [lmap inst [$block getInsts] {expr {[string match u_accumulator.composite_* [$inst getName]] ? $inst : [continue]}}]
foreach channel {i q} {
    for {set bit 0} {$bit < 20} {incr bit} {
        lappend cells [[driver [net "u_accumulator.frame_${channel}\[$bit\]"]] getInst]
    }
}
set box ""
foreach inst $cells {
    set cell [$inst getBBox]
    if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
}
lassign $box x0 y0 x1 y1
note [format "composite registers and frame sum gates within (%.0f %.0f) to (%.0f %.0f) um" [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
foreach {kind master} $::env(SPARE_CLUSTER) {
    set count 0
    foreach inst [dict get $spare_pool $kind] {
        lassign [middle $inst] x y
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        if {[is_free $inst] && $dx + $dy <= 200 * $dbu} {
            incr count
        }
    }
    note [format "before: %-6s %-18s %d free within 200 um" $kind $master $count]
}

# Build the -32768 term of each channel
# The term is frame[19] AND (negative overflow OR bits 14 to 0 of the frame sum zero), the frame sum at or
# below -32768. Bits 0 to 7 settle first (about 5.0 to 6.2 ns at slow on the release 1.2 layout) and
# bits 8 to 14 with the clamp (6.1 to 7.0 ns), so the early bits get a zero test of their own, which
# may sit farther away, and the late bits join it two gates ahead of the clamp:
#   t = NOT((nonzero_a OR nonzero_b) AND in_range), negative_term = frame[19] AND t
# Gates are placed from the register back to the frame sum, one level of both channels at a time, so
# that the late end takes the nearest spares. New loads go on the clamp nets ahead of their fanout
# buffers, which are full.
proc root_net {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq "" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return $net
        }
        set net [dict get [input_nets [$iterm getInst]] A]
    }
}

# Keep the late end of each channel's term beside its AOI, the channel's home
proc place_home {channel args} {
    set spare [spare_gate {*}$args]
    set ::home($channel) [middle $spare]
}

# The channel whose bit-0 select lies nearer a free AOI goes first, so that each keeps its own cluster
set order {}
foreach channel {i q} {
    lassign [clamp_of $channel] select in_range not_positive
    set clamp($channel) [list $select $in_range $not_positive]
    lassign [nearest [lmap inst [dict get $spare_pool aoi21] {expr {[is_free $inst] ? $inst : [continue]}}] \
        {*}[middle $select]] distance
    lappend order [list $distance $channel]
}
set channels [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]
note "channels in the order $channels"

set steps {}
foreach channel $channels {
    lassign $clamp($channel) select in_range not_positive
    set anchor [middle $select]
    set sign [net "u_accumulator.frame_${channel}\[19\]"]
    for {set bit 0} {$bit < 15} {incr bit} {
        set frame($bit) [net "u_accumulator.frame_${channel}\[$bit\]"]
    }
    foreach name {negative_term term nonzero_a nonzero_b early_zero low_zero late_zero_0 late_zero_1 late_zero_2} {
        set $name [new_net eco_${channel}_$name]
    }
    for {set pair 0} {$pair < 4} {incr pair} {
        set pair_zero($pair) [new_net eco_${channel}_zero_$pair]
    }
    foreach group {0 1} {
        set quad_nonzero($group) [new_net eco_${channel}_nonzero_$group]
    }

    # Put an AOI in place of the bit-0 select: NOT((in_range AND frame[0]) OR negative_term)
    set bit_zero_output [output_net $select]
    retire $select
    lappend steps 0 [list place_home $channel aoi21 [list a $in_range b $frame(0) c $negative_term] $bit_zero_output $anchor]

    # Late end: the sign selects the term, and the clamp joins the late and early zero tests
    lappend steps 1 [list spare_gate and [list a $sign b $term] $negative_term home:$channel]
    lappend steps 2 [list spare_gate oai21 [list a $nonzero_a b $nonzero_b c [root_net $in_range]] $term home:$channel]
    lappend steps 3 [list spare_gate nand [list a $late_zero_0 b $late_zero_1] $nonzero_a home:$channel]
    lappend steps 3 [list spare_gate nand [list a $late_zero_2 b $early_zero] $nonzero_b home:$channel]
    lappend steps 4 [list spare_gate nor [list a $frame(9) b $frame(10)] $late_zero_0]
    lappend steps 4 [list spare_gate nor [list a $frame(11) b $frame(12)] $late_zero_1]
    lappend steps 4 [list spare_gate nor [list a $frame(13) b $frame(14)] $late_zero_2]
    lappend steps 4 [list spare_gate andnot [list a $low_zero b $frame(8)] $early_zero home:$channel]

    # Early end: bits 0 to 7
    set early_point [centroid [lmap bit {0 1 2 3 4 5 6 7} {driver_point $frame($bit)}]]
    lappend steps 5 [list spare_gate nor [list a $quad_nonzero(0) b $quad_nonzero(1)] $low_zero $early_point]
    foreach group {1 0} {
        lappend steps 6 [list spare_gate nand [list a $pair_zero([expr {2 * $group}]) \
            b $pair_zero([expr {2 * $group + 1}])] $quad_nonzero($group) $early_point]
    }
    for {set pair 3} {$pair >= 0} {incr pair -1} {
        lappend steps 7 [list spare_gate nor [list a $frame([expr {2 * $pair}]) b $frame([expr {2 * $pair + 1}])] \
            $pair_zero($pair)]
    }
    set negative($channel) $negative_term
    set not_positive_root($channel) [root_net $not_positive]
}
proc run_levels {first last} {
    for {set level $first} {$level <= $last} {incr level} {
        foreach {step_level command} $::steps {
            if {$step_level == $level} {
                {*}$command
            }
        }
    }
}
run_levels 0 2

# Place the flag and the two gates that its -32768 terms pass
# The flop takes the nearest free spare flop to the two terms, ahead of the rest of the zero tests.
set flag [new_net u_control.output_saturated_flag]
set term_point [centroid [list [driver_point $negative(i)] [driver_point $negative(q)]]]
lassign [nearest [lmap inst [dict get $spare_pool flop] {expr {[is_free $inst] ? $inst : [continue]}}] {*}$term_point] \
    distance flop
note [format "flag flop %s, %.0f um from the middle of the -32768 terms" [$flop getName] [expr {$distance / double($dbu)}]]
set flop_point [middle $flop]
$flop setDoNotTouch 0
set output [$flop findITerm Q]
touch [$output getNet]
$output disconnect
$output connect $flag
touch $flag
foreach name {next negative_low rest_low framed positive held} {
    set $name [new_net eco_saturation_$name]
}
spare_gate nand [list a $negative_low b $rest_low] $next $flop_point
spare_gate oai21 [list a $negative(i) b $negative(q) c $framed] $negative_low $flop_point

run_levels 3 7

# Find the clear terms of the control registers
# The sticky flags share NOT write_status, an input of the OAI that holds slot_error_flag beside the flag
# itself and the complement of request_wdata[0].
set flag_flop [find_named Inst {u_control.slot_error_flag$_DFF_PN0_}]
set flag_next [[driver [[$flag_flop findITerm D] getNet]] getInst]
set write_status_low ""
foreach {pin input} [input_nets $flag_next] {
    set gate [[driver $input] getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_o21ai_1"} {
        continue
    }
    foreach {gate_pin gate_input} [input_nets $gate] {
        if {$gate_input eq [[$flag_flop findITerm Q] getNet]} {
            continue
        }
        lassign [source_of $gate_input] kind cell
        if {$kind eq "cell" && [string match {*request_wdata?[0?]*} [$cell getName]]} {
            continue
        }
        set write_status_low $gate_input
    }
}
if {$write_status_low eq ""} {
    utl::error FLW 89 "no OAI holds slot_error_flag"
}
set data_low ""
foreach iterm [[net "request_wdata\[4\]"] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        set data_low [output_net [$iterm getInst]]
    }
}
if {$data_low eq ""} {
    utl::error FLW 90 "request_wdata\[4\] has no inverter"
}
note "write_status low on [$write_status_low getName], request_wdata\[4\] low on [$data_low getName]"

# Find bit 4 of the register read
# request_rdata[4] = NAND(x, AOI22(param_capture[4], parameter_access, select, data)), where select is
# NOR3(parameter_access, status_word, not_group_0) and data is bit 4 of words 0, 2 and 3 of group 0.
set read_or [[driver [net "request_rdata\[4\]"]] getInst]
set read_aoi ""
foreach {pin input} [input_nets $read_or] {
    set gate [[driver $input] getInst]
    if {[[$gate getMaster] getName] eq "sg13g2_a22oi_1"} {
        set read_aoi $gate
    }
}
if {$read_aoi eq ""} {
    utl::error FLW 91 "request_rdata\[4\] has no AOI22 in front"
}
set aoi_inputs [input_nets $read_aoi]
set capture [net "u_control.param_capture\[4\]"]
foreach {first second} {A1 A2 A2 A1} {
    if {[dict get $aoi_inputs $first] eq $capture} {
        set parameter_access [dict get $aoi_inputs $second]
    }
}
foreach {first second} {B1 B2 B2 B1} {
    set gate [[driver [dict get $aoi_inputs $first]] getInst]
    if {[[$gate getMaster] getName] eq "sg13g2_nor3_2" || [[$gate getMaster] getName] eq "sg13g2_nor3_1"} {
        set select_pin $first
        set data_pin $second
        set select_gate $gate
    }
}
if {![info exists parameter_access] || ![info exists select_gate]} {
    utl::error FLW 92 "the AOI22 of request_rdata\[4\] is not the expected read select"
}
set status_word ""
set not_group ""
foreach {pin input} [input_nets $select_gate] {
    if {$input eq $parameter_access} {
        continue
    }
    lassign [source_of $input] kind cell
    if {$kind ne "cell"} {
        continue
    }
    if {[lsearch -exact [dict values [input_nets $cell]] [net "request_word\[1\]"]] >= 0} {
        set status_word $input
    } else {
        set not_group $input
    }
}
if {$status_word eq "" || $not_group eq ""} {
    utl::error FLW 93 "the read select of request_rdata\[4\] has no status word term"
}
note "read of bit 4: [$read_aoi getName] $select_pin select, $data_pin data, status word on [$status_word getName]"

# Join the flop to a clock leaf, a reset net and a scan-enable net with room
# Each takes the nearest net with room for its new pins, at most 8 loads after the change, because the
# fanout limit of 8 holds on clocks too. The clock leaf must come from clk without a clock gate, and the
# reset from the compute reset net.
proc ungated_clk {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq ""} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [dict get [input_nets $inst] A]
    }
}

proc load_pins {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc nearest_net {point test room} {
    set best ""
    foreach candidate [$::block getNets] {
        set loads [load_pins $candidate]
        if {[llength $loads] == 0 || [llength $loads] > 8 - $room || ![{*}$test $candidate $loads]} {
            continue
        }
        set distance [distance_um $point [centroid [lmap iterm $loads {middle [$iterm getInst]}]]]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
        }
    }
    return $best
}

proc is_clock_leaf {net loads} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return [ungated_clk $net]
}

proc is_compute_reset {net loads} {
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "RESET_B"} {
            return 0
        }
    }
    return [expr {[[root_net $net] getName] eq "compute_rst_n"}]
}

proc is_scan_enable {net loads} {
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "SCE"} {
            return 0
        }
    }
    lassign [source_of $net] kind port
    return [expr {$kind eq "port" && $port eq "scan_en"}]
}

set flop_nets {}
foreach {pin test room} {CLK is_clock_leaf 1 RESET_B is_compute_reset 1 SCE is_scan_enable 2} {
    lassign [nearest_net $flop_point $test $room] distance chosen
    if {$chosen eq ""} {
        utl::error FLW 94 "no net with room for the flag's $pin"
    }
    note [format "flag %s on %s with %d loads, %.0f um away" $pin [$chosen getName] \
        [llength [load_pins $chosen]] $distance]
    dict set flop_nets $pin $chosen
}
set clock_leaf [dict get $flop_nets CLK]
set scan_enable [dict get $flop_nets SCE]
foreach iterm [load_pins $clock_leaf] {
    set name [[$iterm getInst] getName]
    set pin [get_pins $name/CLK]
    set hold [get_property [lindex [find_timing_paths -to [get_cells $name] -path_delay min -scenes fast] 0] slack]
    note [format "before: clock leaf %s sink %s arrival %.3f ns at slow, hold slack %.3f ns at fast" \
        [$clock_leaf getName] $name [get_property $pin arrival_max_rise] $hold]
}

# Stitch the flag into the shortest chain, between the two neighbouring flops whose link it lengthens least
# The flop has no scan input, so a spare mux ahead of its D takes the chain while scan_en is high.
set chains {}
set file [open $::env(SCAN_CHAINS_IN)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (.* length) (\d+)(.*)$} $line -> chain head length tail]} {
        dict set chains $chain length $length
        dict set chains $chain head $head
        dict set chains $chain tail $tail
        dict set chains $chain flops {}
    } elseif {[regexp {^\s+(\d+) (\d+) (\S+) (\S+) (\S+) (\S+)} $line -> chain position name clock x y]} {
        dict with chains $chain {
            lappend flops [list $name $clock [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        }
    }
}
close $file
set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {dict get $chains $chain length}]]
set best ""
dict for {chain entry} $chains {
    if {[dict get $entry length] != $shortest} {
        continue
    }
    set flops [dict get $entry flops]
    for {set position 0} {$position + 1 < [llength $flops]} {incr position} {
        lassign [lindex $flops $position] before_name before_clock bx by
        lassign [lindex $flops $position+1] after_name after_clock ax ay
        if {$before_clock ne "clk" || $after_clock ne "clk"} {
            continue
        }
        set cost [expr {[distance_um [list $bx $by] $flop_point] + [distance_um $flop_point [list $ax $ay]] \
            - [distance_um [list $bx $by] [list $ax $ay]]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $chain $position]
        }
    }
}
lassign $best cost scan_chain scan_position
set after_name [string map {\\ {}} [lindex [dict get $chains $scan_chain flops] $scan_position+1 0]]
set after [find_named Inst $after_name]
set scan_input [$after findITerm SCD]
set chain_net [$scan_input getNet]
note [format "flag flop joins chain %d after position %d, before %s, %.0f um more wire" $scan_chain $scan_position \
    $after_name $cost]
touch $chain_net
$scan_input disconnect
$scan_input connect $flag

# Carry the flag to the control registers and its clear term back
# keep = flag AND NOT(write_status AND request_wdata[4]) is formed beside the control registers.
set read_point [middle $read_aoi]
set flag_far [carry $flag $read_point eco_saturation_flag]
set keep_low [new_net eco_saturation_keep_low]
set keep [new_net eco_saturation_keep]
spare_gate oai21 [list a $write_status_low b $data_low c $flag_far] $keep_low
spare_gate inv [list a $keep_low] $keep
set keep_far [carry $keep $flop_point eco_saturation_keep]
set frame_last [carry [net u_accumulator.frame_last] $flop_point eco_frame_last]

# Form the rest of the next state
# D = NAND(NOT(framed AND (negative_i OR negative_q)), NOT((framed AND positive) OR held)), where framed is
# frame_last with scan_en low and held is the kept flag, or the chain while scan_en is high. The -32768
# terms, which settle last, pass two gates, and a new clip wins over the clear.
spare_gate aoi21 [list a $framed b $positive c $held] $rest_low $flop_point
spare_gate andnot [list a $frame_last b $scan_enable] $framed $flop_point
spare_gate mux [list s $scan_enable a $keep_far b $chain_net] $held $flop_point
spare_gate nand [list a $not_positive_root(i) b $not_positive_root(q)] $positive

# Connect the flop
foreach {pin connection} [list D $next CLK $clock_leaf RESET_B [dict get $flop_nets RESET_B]] {
    set iterm [$flop findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $connection
    touch $connection
}
$flop setDoNotTouch 1

# Write the chain report with the flag in its place
set file [open $reports/scan_chains.txt w]
dict for {chain entry} $chains {
    set flops [dict get $entry flops]
    if {$chain == $scan_chain} {
        set flops [linsert $flops $scan_position+1 [list [$flop getName] clk {*}$flop_point]]
    }
    puts $file "chain $chain [dict get $entry head] [llength $flops][dict get $entry tail]"
    set position 0
    foreach item $flops {
        lassign $item name clock x y
        puts $file [format "  %d %d %s %s %.2f %.2f" $chain $position $name $clock [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]]
        incr position
    }
}
close $file
note "wrote $reports/scan_chains.txt"

# Give bit 4 of STATUS the flag
# The select loses its status-word term, and the data becomes the flag when the status word is read.
set group_select [new_net eco_status_group_select]
set status_data [new_net eco_status_bit_4]
spare_gate nor [list a [root_net $parameter_access] b $not_group] $group_select $read_point
spare_gate mux [list s [root_net $status_word] a [dict get $aoi_inputs $data_pin] b $flag_far] $status_data $read_point
foreach {pin connection} [list $select_pin $group_select $data_pin $status_data] {
    set iterm [$read_aoi findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $connection
}
