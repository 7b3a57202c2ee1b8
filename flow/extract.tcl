# =============================================================================
# extract.tcl: parasitics of a routed DEF for the flow's timer
# =============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The extractor takes the cut resistances from the technology, which has none
# of its own, so they come from the platform's RC settings (kohm there).
set rc_file [open $rc_script]
set cuts 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $rc_file
if {$cuts == 0} {
    error "extract.tcl: no cut resistance found in $rc_script"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
