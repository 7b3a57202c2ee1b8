# =============================================================================
# scan_swap.tcl: functional flops to scan flops
# =============================================================================

source flow/common.tcl

open_stage pdn

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]

proc kept_plain {name} {
    global scan_keep_plain
    foreach pattern $scan_keep_plain {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# SDFH has the pins of DFFHQN plus SI and SE, and the same QN, so the swap keeps
# the logic. The database swaps only masters with equal pins, so each flop is
# built anew under its own name. Flops of other kinds have no scan twin.
proc swap_to_scan {inst twin scan_en} {
    set block [$inst getBlock]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
}

set swapped 0
set plain   0
set orphans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[kept_plain $name]} {
        incr plain
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
            lappend orphans "$name ([$master getName])"
        }
        continue
    }
    swap_to_scan $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $scan_en
    incr swapped
}

puts "scan swap: $swapped flops swapped, $plain kept plain"
if {[llength $orphans]} {
    error "scan swap: [llength $orphans] flops have no scan twin, such as [lrange $orphans 0 4]"
}

save_stage scan_swap
