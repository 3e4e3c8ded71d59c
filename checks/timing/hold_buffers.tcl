# ============================================================================
# hold_buffers.tcl
# Hold buffers of one layout stage
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set layout_file [setting LAYOUT_FILE]
set list_file   [setting LIST_FILE]

# The layout tool reads its own databases, other stages come as DEF
if {[file extension $layout_file] eq ".odb"} {
    if {![file readable $layout_file]} {
        puts "FAIL  no layout at $layout_file"
        exit 2
    }
    read_db $layout_file
    set block_name [[ord::get_db_block] getName]
    if {$block_name ne $design_name} {
        puts "FAIL  $layout_file holds $block_name, not $design_name"
        exit 2
    }
} else {
    read_layout $layout_file
}

set count 0
set out [open $list_file w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match hold* $name]} {
        puts $out "$name [[$inst getMaster] getName]"
        incr count
    }
}
close $out

puts "HOLD  $count hold buffers in [file tail $layout_file], listed in $list_file"
