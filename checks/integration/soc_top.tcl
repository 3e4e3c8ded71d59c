# ============================================================================
# soc_top.tcl
# Port timing of one view in an SoC test top
# ============================================================================

foreach name {DESIGN_NAME LEF_FILES LIB_FILES SDC_FILES TOP_FILE RESULT_FILE REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Abstract and corner libraries
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

set design    $::env(DESIGN_NAME)
set partition [get_lib_cells */$design]
if {[llength $partition] != 1} {
    puts "FAIL  expected one $design cell in the libraries, found [llength $partition]"
    exit 2
}

# ----------------------------------------------------------------------------
# Test top
# ----------------------------------------------------------------------------

# Every pin of the view becomes a top port of the same name, so buses are
# rebuilt from their bits.
set ports [dict create]
foreach pin [get_lib_pins -of_objects $partition] {
    set name      [get_name $pin]
    set direction [get_property $pin direction]
    set bit       -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    if {[dict exists $ports $name]} {
        set bit [expr {max($bit, [lindex [dict get $ports $name] 1])}]
    }
    dict set ports $name [list $direction $bit]
}

set top [open $::env(TOP_FILE) w]
puts $top "module soc_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
    lassign $port direction msb
    if {$msb >= 0} {
        puts $top "  $direction \[$msb:0\] $name;"
    } else {
        puts $top "  $direction $name;"
    }
}
set connections {}
foreach name [dict keys $ports] {
    lappend connections ".$name\($name\)"
}
puts $top "  $design ENGINE ([join $connections {, }]);"
puts $top "endmodule"
close $top

read_verilog $::env(TOP_FILE)
link_design soc_top

foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}

# ----------------------------------------------------------------------------
# hclk at the AHB registers
# ----------------------------------------------------------------------------

# The view's clock tree arcs give hclk's insertion inside the partition,
# earliest and latest over rise and fall.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -clock [get_clocks hclk]
set latency_report [sta::redirect_string_end]

set insertion {}
foreach {line early late} [regexp -all -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $latency_report] {
    lappend insertion $early $late
}
if {[llength $insertion] != 4} {
    puts "FAIL  no hclk insertion in the clock latency report"
    puts $latency_report
    exit 1
}
set hclk_early [tcl::mathfunc::min {*}$insertion]
set hclk_late  [tcl::mathfunc::max {*}$insertion]
if {$hclk_early <= 0} {
    puts "FAIL  hclk insertion of $hclk_early ps in the view"
    exit 1
}
set_clock_latency -source -early $hclk_early [get_clocks hclk_ports]
set_clock_latency -source -late  $hclk_late  [get_clocks hclk_ports]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set port_groups {
    adc_inputs    input  {adc_i* adc_q*}
    dac_outputs   output {dac_i* dac_q*}
    frame_inputs  input  {frame_ready}
    frame_outputs output {frame_data* frame_valid frame_first}
    ahb_inputs    input  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
    ahb_outputs   output {ahb_hreadyout ahb_hrdata* ahb_hresp}
}

# The AHB slave does not decode htrans[0], so the view gives it no arc
set unread_inputs {ahb_htrans[0]}

proc worst_slack {port direction delay} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100]
    } else {
        set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 100]
    }
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Worst slack of each group
# ----------------------------------------------------------------------------

set results [open $::env(RESULT_FILE) w]
close [open $::env(REPORT_FILE) w]

puts $results [list insertion hclk early $hclk_early late $hclk_late]

foreach {group direction patterns} $port_groups {
    set group_ports [get_ports $patterns]
    set worst [dict create max "" min ""]
    set unconstrained {}
    set counted 0
    foreach port $group_ports {
        set name [get_full_name $port]
        if {$name in $unread_inputs} {
            continue
        }
        incr counted
        foreach delay {max min} {
            set slack [worst_slack $port $direction $delay]
            if {$slack eq ""} {
                lappend unconstrained "$name ($delay)"
                continue
            }
            set group_worst [dict get $worst $delay]
            if {$group_worst eq "" || $slack < $group_worst} {
                dict set worst $delay $slack
            }
        }
    }
    puts $results [list group $group ports $counted setup [dict get $worst max] hold [dict get $worst min] \
                       unconstrained $unconstrained]

    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    report_checks $from_to $group_ports -path_delay min_max -format full_clock_expanded >> $::env(REPORT_FILE)
}

puts $results end
close $results
