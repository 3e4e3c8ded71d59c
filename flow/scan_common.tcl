# ============================================================================
# scan_common.tcl
# Scan swap rules and clock domain tracing
# ============================================================================

# Flops left off the chains: reset synchronizers and synchronizer first stages
proc scan_excluded {inst_name} {
    foreach pattern $::env(DDC_SCAN_EXCLUDE) {
        if {[string match $pattern $inst_name]} {
            return 1
        }
    }
    return 0
}

# SDFH twin of a DFFHQN, both with QN only, so the swap keeps polarity
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return "SDFHx${drive}_ASAP7_75t_${vt}"
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock domain of a clock pin: the named source found first upstream, through
# buffers, inverters and clock gates
proc clock_domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            set name [$bterm getName]
            if {[$bterm getIoType] eq "INPUT"} {
                if {[dict exists $::env(DDC_CLOCK_SOURCES) $name]} {
                    return [dict get $::env(DDC_CLOCK_SOURCES) $name]
                }
                return ""
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $::env(DDC_CLOCK_SOURCES) [$inst getName]]} {
            return [dict get $::env(DDC_CLOCK_SOURCES) [$inst getName]]
        }
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set pin [[$input getMTerm] getName]
                if {$pin in {CLK A}} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}
