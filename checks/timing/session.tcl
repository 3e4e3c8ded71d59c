# ============================================================================
# session.tcl
# Layout, corner libraries, constraints and parasitics for checks
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "FAIL  $name is not set"
        exit 2
    }
    return $default
}

set project_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set sdc_dir      [setting SDC_DIR $project_dir/constraints]
set design_name  [setting DESIGN_NAME]
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir [setting FLOW_HOME]/platforms/asap7
}

# Kit table warnings
suppress_message STA 1212

# Asynchronous hclk
suppress_message STA 1010

proc verdict {failures {text ""}} {
    if {$failures} {
        puts "FAIL  $text, $failures failed"
        exit 1
    }
    puts "PASS  $text"
    exit 0
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

proc read_layout {def_file} {
    set lef_dir $::platform_dir/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram7_256x32.lef
    read_lef $lef_dir/fakeregfile_64x64.lef
    if {![file readable $def_file]} {
        puts "FAIL  no layout at $def_file"
        exit 2
    }
    read_def $def_file
    set block_name [[ord::get_db_block] getName]
    if {$block_name ne $::design_name} {
        puts "FAIL  $def_file holds $block_name, not $::design_name"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------

# The 250407 SIMPLE view at FF is left out, as the platform does, so that
# each cell has one model.
proc read_corner {corner} {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach file [list \
            asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty $lib_dir/$file
        }
    }
    # SRAMs, typical only
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_liberty $lib_dir/fakeregfile_64x64.lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc tree_built {stage} {
    expr {$stage in {cts route final}}
}

# Exceptions, groups and slew limits as set
set recorded_exceptions {}
set recorded_groups     {}
set recorded_slew       {}

proc record_commands {} {
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
        rename $command ::session_original_$command
        proc $command {args} [string map [list COMMAND $command] {
            lappend ::recorded_exceptions [list COMMAND $args]
            set call [linsert $args 0 ::session_original_COMMAND]
            uplevel 1 $call
        }]
    }
    rename set_clock_groups ::session_original_set_clock_groups
    proc set_clock_groups {args} {
        lappend ::recorded_groups $args
        set call [linsert $args 0 ::session_original_set_clock_groups]
        uplevel 1 $call
    }
    rename set_max_transition ::session_original_set_max_transition
    proc set_max_transition {args} {
        lappend ::recorded_slew $args
        set call [linsert $args 0 ::session_original_set_max_transition]
        uplevel 1 $call
    }
}

proc read_mode {mode stage} {
    set ::clock_tree_built [tree_built $stage]
    record_commands
    set sdc_file $::sdc_dir/$::design_name.$mode.sdc
    if {![file readable $sdc_file]} {
        puts "FAIL  no constraints at $sdc_file"
        exit 2
    }
    read_sdc $sdc_file

    # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
    # in shift mode every gated register would lose its clock. The gates are
    # open then, so SE is taken as low at the gates alone.
    if {$mode eq "shift"} {
        suppress_message STA 1521
        set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
        if {[llength $gates]} {
            set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {stage} {
    if {$stage in {route final}} {
        set spef [setting SPEF_FILE none]
        if {[file readable $spef]} {
            read_spef $spef
            return "SPEF $spef"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        return "extracted with the platform's rules"
    }
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    return "estimated from placement"
}
