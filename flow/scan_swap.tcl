# ============================================================================
# scan_swap.tcl
# Replace functional flops by their scan twins
# ============================================================================

source [file join [file dirname [info script]] scan_common.tcl]

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [$block findNet scan_en]

set swapped  0
set excluded 0

foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
        incr excluded
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }

    # SI stays open until the chains are stitched after the first placement
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

puts "Scan swap: $swapped flops replaced, $excluded left as they are"
