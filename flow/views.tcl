# =============================================================================
# views.tcl: hand-off views of the block, one kind a run
# =============================================================================

source flow/settings.tcl

set kind   $::env(VIEWS_KIND)
set output $::env(VIEWS_OUT)

# The register files have a typical view only, which serves every corner.
proc read_corner_libraries {corner} {
    global lib_dir macro_libs
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach file {AO_%s_211120.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz INVBUF_%s_220122.lib.gz SEQ_%s_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[format $file ${vt}_${tag}_nldm]
        }
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
}

proc routed_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr count }
    }
    return $count
}

# Signal pins of a DEF, without power and ground.
proc def_signal_pins {def} {
    set file [open $def]
    set text [read $file]
    close $file
    set first [string first "\nPINS " $text]
    set last  [string first "\nEND PINS" $text $first]
    if {$first < 0 || $last < 0} {
        error "$def: no PINS section"
    }
    set pins {}
    foreach entry [split [string range $text $first $last] ";"] {
        if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
        if {[regexp {\+\s+USE\s+(POWER|GROUND)} $entry]} continue
        lappend pins [string map {\\ {}} $name]
    }
    lsort -unique $pins
}

# Pin names of a Liberty view; bus bits stand as pins of their own.
proc liberty_pins {lib} {
    set file [open $lib]
    set pins {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^\s\)"]+)"?\s*\)} $line -> name]} {
            lappend pins [string map {\\ {}} $name]
        }
    }
    close $file
    lsort -unique $pins
}

# Least and largest clock-to-output delay of a Liberty view, over the entries
# of every rising_edge or falling_edge table.
proc clock_to_output {lib} {
    set file [open $lib]
    set values {}
    set edge 0
    set table ""
    set collecting 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set edge 0
        } elseif {[regexp {^\s*timing_type\s*:\s*"?(rising|falling)_edge"?\s*;} $line]} {
            set edge 1
        } elseif {[regexp {^\s*(\w+)\s*\([^\)]*\)\s*\{} $line -> name]} {
            set table $name
        } elseif {[regexp {^\s*values\s*\(} $line]} {
            set collecting [expr {$edge && $table in {cell_rise cell_fall}}]
        }
        if {$collecting} {
            foreach value [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [regsub {^\s*values\s*\(} $line {}]] {
                lappend values $value
            }
            if {[string match *)* $line]} { set collecting 0 }
        }
    }
    close $file
    if {![llength $values]} {
        error "$lib: no clock-to-output arc"
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# -----------------------------------------------------------------------------
# Corner comparison
# -----------------------------------------------------------------------------

# Every mode's views must grow slower from FF over TT to SS. With several
# corners loaded in one session, each view got the slow clock-to-output.
if {$kind eq "compare"} {
    set report [open $output w]
    puts $report [format "%-12s %-7s %13s %13s" mode corner "least (ps)" "largest (ps)"]
    set faults {}
    foreach mode $::env(VIEWS_MODES) {
        set previous {}
        foreach corner {ff tt ss} {
            set lib [string map [list MODE $mode CORNER $corner] $::env(VIEWS_LIB_PATTERN)]
            lassign [clock_to_output $lib] least largest
            puts $report [format "%-12s %-7s %13.1f %13.1f" [string toupper $mode] [string toupper $corner] $least $largest]
            if {[llength $previous]} {
                lassign $previous faster least_faster largest_faster
                if {$least <= $least_faster || $largest <= $largest_faster} {
                    lappend faults "[string toupper $mode] [string toupper $corner] is not slower than [string toupper $faster]"
                }
            }
            set previous [list $corner $least $largest]
        }
    }
    close $report
    set report [open $output]
    puts -nonewline [read $report]
    close $report
    if {[llength $faults]} {
        file rename -force $output $output.failed
        error "clock-to-output does not grow from FF to SS: [join $faults {, }]"
    }
    exit 0
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

read_db $::env(VIEWS_DB)

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

if {$kind eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Taps, fill and decap have supply pins only and stay in the physical netlist.
if {$kind eq "netlist"} {
    read_corner_libraries $::env(VIEWS_CORNER)
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1} }]
            if {![llength $signals] && ![$master isBlock]} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $output
    write_verilog -include_pwr_gnd $::env(VIEWS_OUT_PHYSICAL)
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The platform's rules hold one model, so every corner gets the same extraction.
if {$kind eq "spef"} {
    set routed [routed_nets]
    if {!$routed} {
        error "[file tail $::env(VIEWS_DB)]: no routed nets, so there is nothing to extract"
    }
    puts "views: $routed routed nets"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $output
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

if {$kind eq "lib"} {
    set corner $::env(VIEWS_CORNER)
    set mode   $::env(VIEWS_MODE)
    read_corner_libraries $corner

    # Behind the tree the clocks are propagated and the port budgets count from
    # the registers' mean arrival.
    set ::clock_tree_built [expr {$::env(VIEWS_STAGE) in {cts route_global route_detail finish}}]
    set ::views_no_driver 1

    # Parasitics come before the constraints, because the port budgets look up
    # clock arrivals, and again after them, because a load set later is timed
    # wrongly until the SPEF is read once more.
    set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
    if {$spef eq "" && [routed_nets]} {
        error "a routed database needs its extracted parasitics (VIEWS_SPEF)"
    }
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $rc_script
        estimate_parasitics -placement
    }
    read_sdc $::env(VIEWS_SDC)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {$spef ne ""} {
        read_spef $spef
    }

    write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name $output

    # Port check against the DEF
    set missing {}
    set lib_pins [liberty_pins $output]
    foreach pin [def_signal_pins $::env(VIEWS_DEF)] {
        if {$pin ni $lib_pins} { lappend missing $pin }
    }
    if {[llength $missing]} {
        file rename -force $output $output.failed
        error "$output: [llength $missing] signal pins of the DEF are missing, first [lrange $missing 0 9]"
    }
    puts "views: [llength $lib_pins] pins in [file tail $output]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The integrator gets each mode's constraints as the timer reads them on the
# routed block, with the port budgets resolved to numbers, so that they stand
# without the project's helper procedures.
if {$kind eq "sdc"} {
    read_corner_libraries tt
    set ::clock_tree_built 1
    read_spef $::env(VIEWS_SPEF)
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $output
    puts "views: constraints of [file tail $::env(VIEWS_SDC)] written"
}
