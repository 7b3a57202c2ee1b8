# =============================================================================
# iecc_scan_shift.sdc: SCAN_SHIFT mode, every chain on scan_clk
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] iecc_grade.sdc]

create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]

# The mux select logic keeps running on both PLL inputs while the chains shift.
create_clock -name ck_hi -period $ck_hi_period [get_ports ck_hi]
create_clock -name ck_lo -period $ck_lo_period [get_ports ck_lo]

# The chains shift in test mode.
set_case_analysis 1 [get_ports scan_mode]

# The AHB clock is held low while the chains shift.
set_case_analysis 0 [get_ports hclk]

# Glitch-free mux
set gate_out(ck_hi) [get_pins u_clk_ctrl/u_gate_hi/g_cell.u_cell/GCLK]
set gate_out(ck_lo) [get_pins u_clk_ctrl/u_gate_lo/g_cell.u_cell/GCLK]

# scan_mode holds both functional gates off. Their clock arcs are cut, because the timer passes a
# clock through a gate whose enable is held low.
set_disable_timing -from CLK -to GCLK [get_cells -of_objects [list $gate_out(ck_hi) $gate_out(ck_lo)]]

# The scan flops select SI while the chains shift. The case goes on the SE pins of the scan flops
# that scan_en reaches, not on the scan_en port: the timer passes no rising clock edge through a
# clock gate whose test enable is held at 1, so a case on the port would leave every register and
# macro behind a register clock gate unclocked and its paths untimed. The gates' SE pins stay
# free, so that each gate passes scan_clk. The pins are found by tracing scan_en's buffer tree,
# inverters counted, from the net of its port; the spare flops, whose SE is tied low, are not
# reached. Any other load of the tree is an error, since its value in shift would be unknown here.
set scan_flop_enables {}
set scan_en_nets [list [get_nets scan_en] 0]
while {[llength $scan_en_nets]} {
    set scan_en_next {}
    foreach {scan_en_net scan_en_inverted} $scan_en_nets {
        foreach scan_en_pin [get_pins -quiet -of_objects $scan_en_net -filter "direction == input"] {
            set scan_en_cell [get_property [get_cells -of_objects $scan_en_pin] ref_name]
            set scan_en_input [get_property $scan_en_pin lib_pin_name]
            if {[regexp {^(BUF|HB|INV|CKINV)} $scan_en_cell]} {
                set scan_en_output [get_pins -of_objects [get_cells -of_objects $scan_en_pin] -filter "direction == output"]
                lappend scan_en_next [get_nets -of_objects $scan_en_output] \
                    [expr {$scan_en_inverted ^ [string match *INV* $scan_en_cell]}]
            } elseif {$scan_en_input eq "SE" && [string match SDF* $scan_en_cell] && !$scan_en_inverted} {
                lappend scan_flop_enables $scan_en_pin
            } elseif {$scan_en_input ne "SE" || ![string match ICG* $scan_en_cell] || $scan_en_inverted} {
                error "scan_en reaches [get_full_name $scan_en_pin] of $scan_en_cell[expr {$scan_en_inverted ? {, inverted} : {}}]"
            }
        }
    }
    set scan_en_nets $scan_en_next
}
if {![llength $scan_flop_enables]} {
    error "scan_en reaches the SE pin of no scan flop"
}
set_case_analysis 1 $scan_flop_enables

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

source [file join [file dirname [info script]] iecc_common.sdc]

# -----------------------------------------------------------------------------
# Tester ports on scan_clk
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set asynchronous_inputs  [get_ports {fc_req fc_lo rst_n}]
set asynchronous_outputs [get_ports {fc_ack irq}]
set tester_inputs  [all_inputs -no_clocks]
set tester_inputs  [delete_from_list $tester_inputs [get_ports {ck_hi ck_lo hclk scan_clk scan_mode}]]
set tester_inputs  [delete_from_list $tester_inputs $asynchronous_inputs]
set tester_outputs [delete_from_list [all_outputs] $asynchronous_outputs]

set_input_delay  {*}$outside -max 4000 $tester_inputs
set_input_delay  {*}$outside -min 0    $tester_inputs
set_output_delay {*}$outside -max 4000 $tester_outputs
set_output_delay {*}$outside -min 0    $tester_outputs

# -----------------------------------------------------------------------------
# Asynchronous ports
# -----------------------------------------------------------------------------

# The rate-change handshake and rst_n enter through synchronizers, so only their wire delay is
# bounded. The input delay on ck_lo only makes the first stages count as timed.
set_input_delay 0 -clock ck_lo $asynchronous_inputs
set_max_delay -ignore_clock_latency $crossing_bound -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# fc_ack and irq are sampled by synchronizers outside, so only their wire delay is bounded.
set_max_delay -ignore_clock_latency $crossing_bound -to $asynchronous_outputs
set_false_path -hold -to $asynchronous_outputs

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# The rate-change handshake passes its own synchronizers between ck_lo and ck_hi, so each crossing
# is bounded instead of timed.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ck_lo] -to [get_clocks ck_hi]
set_false_path -hold -from [get_clocks ck_lo] -to [get_clocks ck_hi]

# Enable state of the ck_hi gate, synchronized into ck_lo.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ck_hi] -to [get_clocks ck_lo]
set_false_path -hold -from [get_clocks ck_hi] -to [get_clocks ck_lo]

# scan_clk drives the ctl_clk tree here, so the mux select into the rate status synchronizer is a
# crossing from ck_lo to scan_clk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ck_lo] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks ck_lo] -to [get_clocks scan_clk]

# Port blocking acknowledge, from the scan_clk tree into its ck_lo synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks scan_clk] -to [get_clocks ck_lo]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ck_lo]
