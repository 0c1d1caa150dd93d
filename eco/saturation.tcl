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
    return $spare
}

proc new_net {name} {
    set created [odb::dbNet_create $::block $name]
    if {$created eq "NULL"} {
        utl::error FLW 85 "cannot create net $name"
    }
    return $created
}

# Carry a net towards a far point through spare strong buffers, one every carry_step_um
proc carry {source target name} {
    set start [driver_point $source]
    set length [distance_um $start $target]
    set stages [expr {int(ceil($length / $::carry_step_um)) - 1}]
    set net $source
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set point [list [expr {round([lindex $start 0] + $fraction * ([lindex $target 0] - [lindex $start 0]))}] \
            [expr {round([lindex $start 1] + $fraction * ([lindex $target 1] - [lindex $start 1]))}]]
        set next [new_net ${name}_$stage]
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
set composite_points {}
foreach channel {i q} {
    set worst ""
    for {set bit 0} {$bit < 16} {incr bit} {
        set pin [get_pins "u_accumulator.composite_${channel}\\\[$bit\\\]\$_DFF_PN0_/D"]
        set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
        note [format "before: composite_%s\[%d\] D setup slack %.3f ns at slow" $channel $bit $slack]
        lappend composite_points [middle [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    }
}

# Build the -32768 term of each channel
# Bits 0 to 14 of the frame sum settle well ahead of the clamp, which follows the carry into bits 15 to 19,
# so their zero test runs in parallel and the clamp joins it at the last gate. The term is
# frame[19] AND (negative overflow OR bits 14 to 0 zero), which is the frame sum at or below -32768.
# Gates are placed from the register back to the frame sum, one level of both channels at a time, so that
# the late end of each tree takes the nearest spares. New loads go on the clamp nets ahead of their
# fanout buffers, which are full.
proc root_net {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq "" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return $net
        }
        set net [dict get [input_nets [$iterm getInst]] A]
    }
}

set steps {}
foreach channel {i q} {
    lassign [clamp_of $channel] select in_range not_positive
    set anchor [middle $select]
    set sign [net "u_accumulator.frame_${channel}\[19\]"]
    for {set bit 0} {$bit < 15} {incr bit} {
        set frame($bit) [net "u_accumulator.frame_${channel}\[$bit\]"]
    }
    foreach name {negative_term nonzero low_nonzero low_zero middle_zero} {
        set $name [new_net eco_${channel}_$name]
    }
    for {set pair 0} {$pair < 7} {incr pair} {
        set pair_zero($pair) [new_net eco_${channel}_zero_$pair]
    }
    foreach group {0 1 2} {
        set quad_nonzero($group) [new_net eco_${channel}_nonzero_$group]
    }
    set in_range_root [root_net $in_range]

    # Put an AOI in place of the bit-0 select: NOT((in_range AND frame[0]) OR negative_term)
    set bit_zero_output [output_net $select]
    retire $select
    lappend steps 0 [list spare_gate aoi21 [list a $in_range b $frame(0) c $negative_term] $bit_zero_output $anchor]

    # The sign's complement comes from an inverter that synthesis left on it, or from a spare
    set sign_low ""
    foreach iterm [$sign getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_inv_1"} {
            set sign_low [output_net [$iterm getInst]]
        }
    }
    if {$sign_low eq ""} {
        set sign_low [new_net eco_${channel}_sign_low]
        lappend steps 2 [list spare_gate inv [list a $sign] $sign_low]
    }

    # negative_term = NOT((in_range AND nonzero) OR NOT frame[19])
    lappend steps 1 [list spare_gate aoi21 [list a $in_range_root b $nonzero c $sign_low] $negative_term $anchor]
    lappend steps 2 [list spare_gate or [list a $low_nonzero b $frame(14)] $nonzero $anchor]
    lappend steps 3 [list spare_gate nand [list a $low_zero b $middle_zero] $low_nonzero $anchor]
    lappend steps 4 [list spare_gate nor [list a $quad_nonzero(0) b $quad_nonzero(1)] $low_zero $anchor]
    lappend steps 4 [list spare_gate andnot [list a $pair_zero(6) b $quad_nonzero(2)] $middle_zero $anchor]
    foreach group {2 1 0} {
        lappend steps 5 [list spare_gate nand [list a $pair_zero([expr {2 * $group}]) \
            b $pair_zero([expr {2 * $group + 1}])] $quad_nonzero($group) $anchor]
    }
    for {set pair 6} {$pair >= 0} {incr pair -1} {
        lappend steps 6 [list spare_gate nor [list a $frame([expr {2 * $pair}]) b $frame([expr {2 * $pair + 1}])] \
            $pair_zero($pair)]
    }
    set negative($channel) $negative_term
    set not_positive_root($channel) [root_net $not_positive]
}
for {set level 0} {$level <= 6} {incr level} {
    foreach {step_level command} $steps {
        if {$step_level == $level} {
            {*}$command
        }
    }
}

# Collect the clip of the loaded composite
# set_low = NOT(frame_last AND (negative_i OR negative_q OR positive_i OR positive_q))
set set_anchor [centroid [list [driver_point $negative(i)] [driver_point $negative(q)]]]
set either_negative [new_net eco_either_negative]
set either_positive [new_net eco_either_positive]
set set_low [new_net eco_saturation_set_low]
set frame_last [carry [net u_accumulator.frame_last] $set_anchor eco_frame_last]
spare_gate oai21 [list a $either_negative b $either_positive c $frame_last] $set_low $set_anchor
spare_gate or [list a $negative(i) b $negative(q)] $either_negative $set_anchor
spare_gate nand [list a $not_positive_root(i) b $not_positive_root(q)] $either_positive $set_anchor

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

# Place the flag
set next_state [new_net eco_saturation_next]
set functional [new_net eco_saturation_functional]
set flag [new_net u_control.output_saturated_flag]
set flop_anchor [centroid $composite_points]
lassign [nearest [lmap inst [dict get $spare_pool flop] {expr {[is_free $inst] ? $inst : [continue]}}] {*}$flop_anchor] \
    distance flop
note [format "flag flop %s, %.0f um from the middle of the composite registers" [$flop getName] [expr {$distance / double($dbu)}]]
set flop_point [middle $flop]
$flop setDoNotTouch 0
set output [$flop findITerm Q]
touch [$output getNet]
$output disconnect
$output connect $flag
touch $flag

# Carry the flag to the control registers and its clear term back
# keep_low = NOT(flag AND NOT(write_status AND request_wdata[4])), and the flag's next state is
# NOT(set_low AND keep_low), so a new clip wins over the clear.
set read_point [middle $read_aoi]
set flag_far [carry $flag $read_point eco_saturation_flag]
set keep_low [new_net eco_saturation_keep_low]
spare_gate oai21 [list a $write_status_low b $data_low c $flag_far] $keep_low
set keep_far [carry $keep_low $flop_point eco_saturation_keep]
spare_gate nand [list a $set_low b $keep_far] $functional $flop_point

# Join the flop to a clock leaf, a reset net and a scan-enable net with room
# Each takes the nearest net with at most seven loads, because the fanout limit of 8 holds on clocks too.
# The clock leaf must come from clk without a clock gate, and the reset from the compute reset net.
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

proc nearest_net {point test} {
    set best ""
    foreach candidate [$::block getNets] {
        set loads [load_pins $candidate]
        if {[llength $loads] == 0 || [llength $loads] > 7 || ![{*}$test $candidate $loads]} {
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
foreach {pin test} {CLK is_clock_leaf RESET_B is_compute_reset} {
    lassign [nearest_net $flop_point $test] distance chosen
    if {$chosen eq ""} {
        utl::error FLW 94 "no net with room for the flag flop's $pin"
    }
    note [format "flag flop %s on %s with %d loads, %.0f um away" $pin [$chosen getName] \
        [llength [load_pins $chosen]] $distance]
    dict set flop_nets $pin $chosen
}
set clock_leaf [dict get $flop_nets CLK]
foreach iterm [load_pins $clock_leaf] {
    set name [[$iterm getInst] getName]
    set pin [get_pins $name/CLK]
    set hold [get_property [lindex [find_timing_paths -to [get_cells $name] -path_delay min -scenes fast] 0] slack]
    note [format "before: clock leaf %s sink %s arrival %.3f ns at slow, hold slack %.3f ns at fast" \
        [$clock_leaf getName] $name [get_property $pin arrival_max_rise] $hold]
}

# Stitch the flag into the shortest chain, between the two neighbouring flops whose link it lengthens least
# The flop has no scan input, so a spare mux in front of D takes the chain in shift mode.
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
lassign [nearest_net $flop_point is_scan_enable] distance scan_enable
if {$scan_enable eq ""} {
    utl::error FLW 95 "no scan-enable net with room for the flag's scan mux"
}
note [format "flag scan mux select on %s with %d loads, %.0f um away" [$scan_enable getName] \
    [llength [load_pins $scan_enable]] $distance]
spare_gate mux [list s $scan_enable a $functional b $chain_net] $next_state $flop_point
touch $chain_net
$scan_input disconnect
$scan_input connect $flag

# Connect the flop
$flop setDoNotTouch 0
foreach {pin connection} [list D $next_state CLK $clock_leaf RESET_B [dict get $flop_nets RESET_B]] {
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
