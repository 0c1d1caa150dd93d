# Faults in the release 1.3 change

set database build/sailingship_ce-eco-saturation/final/final.odb
read_db $database
set block [ord::get_db_block]
set fault $::env(FAULT)

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc tie_net {master} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    return [$iterm getNet]
                }
            }
        }
    }
    error "no $master drives a net"
}

# Pick the pin and what it is joined to
switch $fault {
    q_term {
        # Tie the -32768 term of composite_q bit 0 low at its AOI
        set pin ""
        foreach iterm [[named_net eco_q_negative_term] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_a21oi_1"} {
                set pin $iterm
            }
        }
        set target [tie_net sg13g2_tielo]
    }
    clear_open {
        # Leave the kept flag, which carries the clear term, open at the mux that forms the held term
        set gate [driver [named_net eco_saturation_held]]
        set pin [$gate findITerm A0]
        set target ""
    }
    set_unframed {
        # Hold the frame_last input of the framed term high
        set gate [driver [named_net eco_saturation_framed]]
        set pin [$gate findITerm A0]
        set target [tie_net sg13g2_tiehi]
    }
    default {
        error "unknown fault $fault"
    }
}
if {$pin eq ""} {
    error "fault $fault: no pin found"
}
set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
puts "saturation_fault: $fault at $name, was on [[$pin getNet] getName]"
[$pin getInst] setDoNotTouch 0
$pin disconnect
if {$target ne ""} {
    $pin connect $target
    puts "saturation_fault: $name now on [$target getName]"
}
write_db $database
