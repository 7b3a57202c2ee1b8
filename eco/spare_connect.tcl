# =============================================================================
# spare_connect.tcl: release 1.2 logic wired onto spare gates
# =============================================================================

source flow/settings.tcl

set start_def $::env(ECO_START_DEF)
set out_dir   $::env(ECO_STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $start_def

set block [ord::get_db_block]

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "$inst_name/$pin is not connected" }
    return $net
}

# -----------------------------------------------------------------------------
# Sources of the patch
# -----------------------------------------------------------------------------

# The registers have QN only, so the sources are the inverted register values,
# but for in_valid_q, which comes from its inverter nearest the far cluster.
set sources [dict create \
    second_n    [pin_net {u_req_in/second_q$_SDFFE_PP0P_}   QN] \
    in_write_n  [pin_net {u_req_in/in_write_q$_DFFE_PP_}    QN] \
    ready_n     [pin_net {u_req_in/ready_q$_SDFF_PP0_}      QN] \
    s2_valid_n  [pin_net {u_rpath/s2_valid_q$_SDFF_PP0_}    QN] \
    s2_kind0_n  [pin_net {u_rpath/s2_kind_q[0]$_DFFE_PP_}   QN] \
    s2_kind1_n  [pin_net {u_rpath/s2_kind_q[1]$_DFFE_PP_}   QN]]

proc distance {inst_a inst_b} {
    lassign [[instance $inst_a] getLocation] xa ya
    lassign [[instance $inst_b] getLocation] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

set in_valid {}
foreach iterm [[pin_net {u_req_in/in_valid_q$_SDFF_PP0_} QN] getITerms] {
    set inst [$iterm getInst]
    if {![string match INV* [[$inst getMaster] getName]]} continue
    set reach [distance [$inst getName] spare_u_sched_0_xor2]
    if {$in_valid eq "" || $reach < [lindex $in_valid 0]} {
        set in_valid [list $reach [$inst getName]]
    }
}
if {$in_valid eq ""} { error "in_valid_q drives no inverter" }
puts "in_valid_q: inverter [lindex $in_valid 1], [format %.1f [expr {[lindex $in_valid 0] / 1000.0}]] um from the far cluster"
dict set sources in_valid [pin_net [lindex $in_valid 1] Y]

# The port gate is the one logic load of ready_q; the other is the next scan input.
set ready_n [dict get $sources ready_n]
set port_gate {}
foreach iterm [$ready_n getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match SDF* [$master getName]]} continue
    lappend port_gate $iterm
}
if {[llength $port_gate] != 1} {
    error "ready_q drives [llength $port_gate] logic pins, expected the port gate alone"
}
set port_gate [lindex $port_gate 0]
puts "port gate: [[$port_gate getInst] getName] ([[[$port_gate getInst] getMaster] getName]) pin [[$port_gate getMTerm] getName]"

# -----------------------------------------------------------------------------
# Patch table
# -----------------------------------------------------------------------------

# gate, then pin and net pairs; a net named here and not a source is a new net
#   write_open  = in_valid_q ? in_write_q & ~second_q : second_q
#               = (in_valid_q ^ second_q) & (second_q | in_write_q)
#   merge_due   = s2_valid_q & s2_kind_q == 1
#   ready       = ready_q | write_open & ~merge_due
# The far cluster forms ~ready = ~ready_q & (open_same | second_held) in one
# gate behind the register values, and the near cluster sends the early term
# second_q | in_write_q across with an inverter of twice the drive.
set patch {
    spare_u_req_in_0_nand2_0 {A second_n B in_write_n Y patch_open_kind}
    spare_u_req_in_0_inv_0   {A patch_open_kind Y patch_open_neither}
    spare_u_sched_0_inv_1    {A patch_open_neither Y patch_open_kind_far}
    spare_u_sched_0_nor2_0   {A s2_valid_n B s2_kind0_n Y patch_merge_kind}
    spare_u_sched_0_nand2_0  {A patch_merge_kind B s2_kind1_n Y patch_merge_due_n}
    spare_u_sched_0_nand2_1  {A patch_open_kind_far B patch_merge_due_n Y patch_second_held}
    spare_u_sched_0_xor2     {A in_valid B second_n Y patch_open_same}
    spare_u_sched_0_ao22     {A1 ready_n A2 patch_open_same B1 ready_n B2 patch_second_held Y patch_ready_n}
}

set changed [dict create]
proc mark {net} {
    global changed
    dict set changed [$net getName] $net
}

proc net_of {name} {
    global sources block
    if {[dict exists $sources $name]} { return [dict get $sources $name] }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

foreach {gate pins} $patch {
    set inst [instance $gate]
    foreach {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "no pin $pin on $gate" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {![string match spare_*_low [$old getName]]} {
                error "$gate/$pin is on [$old getName], not on its cluster's tie net"
            }
            mark $old
            $iterm disconnect
        }
        set net [net_of $name]
        $iterm connect $net
        mark $net
        puts [format "%-26s %-3s %s" $gate $pin $name]
    }
}

set ready_n_new [net_of patch_ready_n]
$port_gate disconnect
$port_gate connect $ready_n_new
mark $ready_n
mark $ready_n_new
puts [format "%-26s %-3s %s" [[$port_gate getInst] getName] [[$port_gate getMTerm] getName] patch_ready_n]

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------

# The router keeps the wires of the nets that the patch joins and adds the new
# branches; stubs to pins that left a net are removed with them.
set list_file [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $list_file $name
}
close $list_file
puts "changed nets: [dict size $changed]"

set list_file [open $out_dir/spares_used.txt w]
foreach {gate pins} $patch {
    puts $list_file $gate
}
close $list_file

write_def $out_dir/$design_name.def
