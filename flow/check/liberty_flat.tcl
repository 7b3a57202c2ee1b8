# =============================================================================
# liberty_flat.tcl: port arcs of a Liberty view against flat timing
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set design_name  iecc
set side         [expr {[info exists ::env(CHECK_SIDE)] ? $::env(CHECK_SIDE) : "flat"}]
set work         $::env(CHECK_WORK)

# -----------------------------------------------------------------------------
# Tolerance
# -----------------------------------------------------------------------------

# In ps, derived in the Integration Notes
set tolerance(setup) 0.2
set tolerance(hold)  0.2
set tolerance(late)  2.3
set tolerance(early) 2.3

# Arcs listed in the log besides the worst of each kind
set listed_arcs 25

# -----------------------------------------------------------------------------
# Port figures
# -----------------------------------------------------------------------------

# Inputs give the required times of their setup and hold checks, outputs
# their late and early arrival, by clock edge and data transition, in ps from
# the clock edge at the pin. The clock is the fourth word of a path's tag, so
# a tag of another form is an unparsed figure.
proc port_figures {ports masters} {
    sta::find_requireds
    set figures {}
    set unparsed {}
    foreach port $ports {
        set name [get_full_name $port]
        set pin  [sta::get_port_pin $port]
        set direction [sta::port_direction $port]
        set found {}
        foreach vertex [$pin vertices] {
            if {$direction eq "input"} {
                set edges [$vertex out_edge_iterator]
                set loaded [$edges has_next]
                $edges finish
                if {!$loaded} continue
            }
            foreach side {max min} {
                foreach transition {rise fall} {
                    set paths [$vertex path_iterator $transition $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        set words [split [$path tag]]
                        set clock [lindex $words 3]
                        set edge  [lindex $words 4]
                        if {$clock eq "unclocked"} continue
                        if {$edge ni {^ v} || ![llength [get_clocks -quiet $clock]]} {
                            lappend unparsed "$name: tag [$path tag]"
                            continue
                        }
                        if {[dict exists $masters $clock]} {
                            set clock [dict get $masters $clock]
                        }
                        set key [list $side $transition $clock$edge]
                        set arrival [sta::time_sta_ui [$path arrival]]
                        if {[dict exists $found $key]} {
                            set arrival [tcl::mathfunc::$side $arrival [dict get $found $key]]
                        }
                        dict set found $key $arrival
                    }
                    $paths finish
                }
            }
        }
        set launch_clocks [lsort -unique [lmap key [dict keys $found] { lindex $key 2 }]]
        if {$direction eq "input" && [llength $launch_clocks] > 1} {
            lappend unparsed "$name: launched by [join $launch_clocks {, }]"
            continue
        }
        dict for {key arrival} $found {
            lassign $key side transition clock
            if {$direction eq "output"} {
                set kind [expr {$side eq "max" ? "late" : "early"}]
                lappend figures [list $name $kind $transition $clock $arrival]
                continue
            }
            # One launch clock per input, so the port's worst slack belongs to
            # it. Hold slack counts from the required time to the arrival.
            set slack [get_property $pin slack_${side}_$transition]
            if {$slack eq "INF" || $slack eq "-INF"} continue
            if {![string is double -strict $slack]} {
                lappend unparsed "$name: slack '$slack'"
                continue
            }
            if {$side eq "max"} {
                lappend figures [list $name setup $transition $clock [expr {$arrival + $slack}]]
            } else {
                lappend figures [list $name hold $transition $clock [expr {$arrival - $slack}]]
            }
        }
    }
    list $figures $unparsed
}

proc write_lines {file lines} {
    set channel [open $file w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

proc read_lines {file} {
    set channel [open $file]
    set lines [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
    close $channel
    return $lines
}

# -----------------------------------------------------------------------------
# View side
# -----------------------------------------------------------------------------

# The view's cell alone in a wrapper with the netlist's ports. It is timed
# twice: first under the mode's driving cells, which gives the transition at
# each input pin, then with exactly these transitions, which the flat side
# uses as well, so that the driver's delay into an extracted net against a
# lumped pin capacitance plays no part.
if {$side in {drive view}} {
    foreach file [read_lines $work/libraries.txt] {
        read_liberty $file
    }
    read_liberty $::env(VIEW_LIB)
    read_verilog $work/wrapper.v
    link_design iecc_view
    read_sdc $work/wrapper.sdc

    # Transitions of the mode's drivers
    if {$side eq "drive"} {
        read_sdc $work/drive.sdc
        set lines {}
        foreach port [all_inputs] {
            set pin [sta::get_port_pin $port]
            foreach side {max min} {
                foreach transition {rise fall} {
                    set slew [get_property $pin slew_${side}_$transition]
                    if {![string is double -strict $slew]} {
                        error "no $side $transition transition at [get_full_name $port]: '$slew'"
                    }
                    lappend lines "set_input_transition -$transition -$side $slew \[get_ports [list [get_full_name $port]]\]"
                }
            }
        }
        write_lines $work/transitions.sdc $lines
        exit 0
    }

    # Wrapper ports against the view's pins
    read_sdc $work/transitions.sdc
    set pins [lsort [lmap pin [get_pins -quiet u_view/*] { string range [get_full_name $pin] 7 end }]]
    set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
    set only {}
    foreach pin $pins {
        if {$pin ni $ports} { lappend only "port $pin is only in the view" }
    }
    foreach port $ports {
        if {$port ni $pins} { lappend only "port $port is only in the netlist" }
    }
    write_lines $work/view_ports.txt $only

    # Figures
    set launched [lmap name [read_lines $work/launches.txt] { get_ports $name }]
    lassign [port_figures [concat $launched [all_outputs]] {}] figures unparsed
    write_lines $work/view_unparsed.txt $unparsed
    write_lines $work/view.txt $figures
    exit 0
}

proc run_side {name} {
    global work
    set command [list [info nameofexecutable] -exit -no_init -no_splash -threads 1 [info script]]
    set ::env(CHECK_SIDE) $name
    set status [catch {exec {*}$command > $work/$name.log 2>@1}]
    unset ::env(CHECK_SIDE)
    return [expr {!$status}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set view_lib $::env(VIEW_LIB)
set netlist  $::env(VIEW_NETLIST)
set spef     $::env(VIEW_SPEF)
set sdc      $::env(VIEW_SDC)
set corner   [string toupper $::env(VIEW_CORNER)]
set grade    $::env(IECC_GRADE)
set label    [format "%-27s grade %s" [file tail $view_lib] $grade]

foreach file [list $view_lib $netlist $spef $sdc] {
    if {![file readable $file]} {
        puts "FAIL  $label: cannot read $file"
        exit 1
    }
}
file mkdir $work
foreach file [glob -nocomplain $work/*.txt $work/*.sdc $work/*.log] {
    file delete $file
}
set started [clock seconds]

# -----------------------------------------------------------------------------
# Flat side: design and parasitics
# -----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_211120.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz INVBUF_%s_220122.lib.gz SEQ_%s_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $pattern ${vt}_${corner}_nldm]
    }
}
# The register files have a typical view only, which serves every corner.
foreach lib [glob $lib_dir/fakeregfile_*.lib] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_name
read_spef $spef

# -----------------------------------------------------------------------------
# Flat side: the mode's constraints
# -----------------------------------------------------------------------------

# The view carries no port delay, uncertainty or path exception, so these are
# held back while the constraints are read. Driving cells are held back for
# the wrapper, and loads and derates are recorded for it as they are applied.
# The budgets are read as before the tree, which saves their timing update.
set ::clock_tree_built 0
set port_clocks {}
set masters     {}
set exceptions  {}
set drives      {}
set boundary    {}
set held        {set_input_delay set_output_delay set_clock_uncertainty set_false_path set_max_delay set_min_delay
                 set_multicycle_path set_driving_cell}
set recorded    {create_generated_clock set_load set_input_transition set_timing_derate}

proc port_names {objects} {
    lmap object $objects {
        if {[sta::object_type $object] ne "Port"} {
            return -code error "[get_full_name $object] is not a port"
        }
        get_full_name $object
    }
}

proc hold_back {command args} {
    global port_clocks exceptions drives
    switch -- $command {
        set_input_delay - set_output_delay {
            set at [lsearch -exact $args -clock]
            if {$at < 0} {
                error "$command without a clock"
            }
            set clock [lindex $args $at+1]
            foreach name [port_names [lindex $args end]] {
                if {[dict exists $port_clocks $name] && [dict get $port_clocks $name] ne $clock} {
                    error "$name has port delays on [dict get $port_clocks $name] and $clock"
                }
                dict set port_clocks $name $clock
            }
        }
        set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
            lappend exceptions [list $command {*}$args]
        }
        set_driving_cell {
            lappend drives [list $command {*}[lrange $args 0 end-1] [port_names [lindex $args end]]]
        }
    }
}

proc record {command args} {
    global masters boundary
    switch -- $command {
        create_generated_clock {
            dict set masters [lindex $args [lsearch -exact $args -name]+1] [lindex $args [lsearch -exact $args -master_clock]+1]
        }
        set_timing_derate {
            # Derates on library cells concern cells of the flat netlist only.
            if {![regexp {^_[0-9a-f]+_p_} [lindex $args end 0]]} {
                lappend boundary [list $command {*}$args]
            }
        }
        default {
            lappend boundary [list $command {*}[lrange $args 0 end-1] [port_names [lindex $args end]]]
        }
    }
    uplevel 1 [list sdc_$command {*}$args]
}

foreach command [concat $held $recorded] {
    rename ::$command ::sdc_$command
    if {$command in $held} {
        proc ::$command {args} "hold_back $command {*}\$args"
    } else {
        proc ::$command {args} "record $command {*}\$args"
    }
}
set sdc_status [catch {read_sdc $sdc} sdc_error]
foreach command [concat $held $recorded] {
    rename ::$command {}
    rename ::sdc_$command ::$command
}
if {$sdc_status} {
    puts "FAIL  $label: $sdc ends in an error: $sdc_error"
    exit 1
}
set_propagated_clock [all_clocks]

# The view leaves out the hold arcs that the constraints declare false at
# ports, so these stay.
foreach exception $exceptions {
    if {[lindex $exception 0] ne "set_false_path" || "-hold" ni $exception} continue
    set ports_only 1
    foreach option {-from -to} {
        set at [lsearch -exact $exception $option]
        if {$at >= 0 && [catch {port_names [lindex $exception $at+1]}]} {
            set ports_only 0
        }
    }
    if {$ports_only} {
        {*}$exception
    }
}

# Every input launches at the rising edge of its clock's pin, a generated
# clock's inputs at its master's.
set launches {}
dict for {name clock} $port_clocks {
    if {[dict exists $masters $clock]} {
        set clock [dict get $masters $clock]
    }
    set port [get_ports $name]
    if {[sta::port_direction $port] eq "input"} {
        set_input_delay 0 -clock $clock $port
        dict set launches $name $clock
    }
}

# -----------------------------------------------------------------------------
# Wrapper of the view
# -----------------------------------------------------------------------------

# Ports of the netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set names {}
set declarations {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
    lappend names $name
    lappend declarations "  $direction $range$name;"
}
unset text
set lines [list "module iecc_view ([join $names {, }]);" {*}$declarations]
lappend lines "  $design_name u_view ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);" endmodule
write_lines $work/wrapper.v $lines

# Clocks, launches, loads and derates
set lines {}
foreach clock [all_clocks] {
    if {[sta::Clock_is_generated $clock]} continue
    set waveform [lmap edge [sta::Clock_waveform $clock] { sta::time_sta_ui $edge }]
    set sources [lmap pin [sta::Clock_sources $clock] { get_full_name $pin }]
    lappend lines "create_clock -name [get_name $clock] -period [sta::time_sta_ui [sta::Clock_period $clock]] -waveform [list $waveform] \[get_ports [list $sources]\]"
}
lappend lines "set_propagated_clock \[all_clocks\]"
dict for {name clock} $launches {
    lappend lines "set_input_delay 0 -clock $clock \[get_ports [list $name]\]"
}
foreach command $boundary {
    if {[lindex $command 0] eq "set_timing_derate"} {
        lappend lines [join $command]
    } else {
        lappend lines "[join [lrange $command 0 end-1]] \[get_ports [list [lindex $command end]]\]"
    }
}
write_lines $work/wrapper.sdc $lines

# Driving cells and their libraries
set libraries {}
set lines {}
foreach command $drives {
    set cell [lindex [get_lib_cells */[lindex $command [lsearch -exact $command -lib_cell]+1]] 0]
    lappend libraries [get_property [get_property $cell library] filename]
    lappend lines "[join [lrange $command 0 end-1]] \[get_ports [list [lindex $command end]]\]"
}
write_lines $work/drive.sdc $lines
write_lines $work/libraries.txt [lsort -unique $libraries]
write_lines $work/launches.txt [dict keys $launches]

# Same transitions on both sides
if {![run_side drive] || ![file exists $work/transitions.sdc]} {
    puts "FAIL  $label: no input transitions from the wrapper, see $work/drive.log"
    exit 1
}
read_sdc $work/transitions.sdc
puts "flat side: [llength [get_ports *]] ports, [dict size $launches] inputs with a launch clock, read in [expr {[clock seconds] - $started}] s"

# Figures of both sides
set launched [lmap name [dict keys $launches] { get_ports $name }]
lassign [port_figures [concat $launched [all_outputs]] $masters] flat_figures flat_unparsed
write_lines $work/flat.txt $flat_figures
puts "flat side: [llength $flat_figures] figures after [expr {[clock seconds] - $started}] s"

if {![run_side view] || ![file exists $work/view.txt]} {
    puts "FAIL  $label: the wrapper of the view was not timed, see $work/view.log"
    exit 1
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# Faults
set faults [read_lines $work/view_ports.txt]
foreach item [concat $flat_unparsed [read_lines $work/view_unparsed.txt]] {
    lappend faults "unparsed figure, $item"
}

# Figures by port, kind, transition and clock
set flat {}
foreach figure $flat_figures {
    dict set flat [lrange $figure 0 3] [lindex $figure 4]
}
set view {}
foreach line [read_lines $work/view.txt] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
        lappend faults "unparsed figure, view line '$line'"
        continue
    }
    dict set view [lrange $line 0 3] [lindex $line 4]
}

# A positive difference is a view that is later than flat timing. Optimistic
# means a smaller setup or hold requirement or a narrower arrival window.
set compared {}
set ports {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
    lassign $key name kind transition clock
    if {![dict exists $view $key]} {
        lappend faults "arc missing from the view: $name $kind $transition from $clock, flat [format %.2f [dict get $flat $key]] ps"
        continue
    }
    if {![dict exists $flat $key]} {
        lappend faults "arc missing from flat timing: $name $kind $transition from $clock, view [format %.2f [dict get $view $key]] ps"
        continue
    }
    set difference [expr {[dict get $view $key] - [dict get $flat $key]}]
    set optimistic [expr {$kind in {setup early} ? $difference > 0 : $difference < 0}]
    lappend compared [list [expr {abs($difference)}] $difference $optimistic {*}$key [dict get $view $key] [dict get $flat $key]]
    dict set ports $name 1
}
set compared [lsort -real -decreasing -index 0 $compared]

# Arcs beyond tolerance
set beyond {}
foreach arc $compared {
    lassign $arc size difference optimistic name kind
    if {$size > $tolerance($kind)} {
        lappend beyond $arc
    }
}

proc arc_text {arc} {
    lassign $arc size difference optimistic name kind transition clock view flat
    format "%-18s %-5s %-4s %-9s view %9.2f  flat %9.2f  view-flat %+7.2f ps  %s" \
        $name $kind $transition $clock $view $flat $difference [expr {$optimistic ? "optimistic" : "pessimistic"}]
}

# Report
puts ""
foreach arc [lrange $beyond 0 [expr {$listed_arcs - 1}]] {
    puts "beyond  [arc_text $arc]"
}
if {[llength $beyond] > $listed_arcs} {
    puts "beyond  ... and [expr {[llength $beyond] - $listed_arcs}] more arcs"
}
foreach fault $faults {
    puts "fault   $fault"
}
foreach kind {setup hold late early} {
    set arcs [lsearch -all -inline -exact -index 4 $compared $kind]
    if {[llength $arcs]} {
        puts [format "kind    %-5s %5d arcs, tolerance %.1f ps, worst %s" $kind [llength $arcs] $tolerance($kind) [arc_text [lindex $arcs 0]]]
    }
}

# Verdict
set summary [format "%s  %4d arcs of %4d ports" $label [llength $compared] [dict size $ports]]
if {[llength $compared]} {
    lassign [lindex $compared 0] size difference optimistic name kind transition clock
    append summary [format ", worst %+6.2f ps at %s %s %s from %s" $difference $name $kind $transition $clock]
}
set elapsed [expr {[clock seconds] - $started}]
if {![llength $compared]} {
    puts "FAIL  $summary: no arc was compared ($elapsed s)"
    exit 1
}
if {[llength $beyond] || [llength $faults]} {
    puts "FAIL  $summary: [llength $beyond] arcs beyond tolerance, [llength $faults] faults ($elapsed s)"
    exit 1
}
puts "PASS  $summary: every arc within tolerance ($elapsed s)"
exit 0
