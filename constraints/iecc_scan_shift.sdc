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

# The chains shift with every scan flop and clock gate in test.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The AHB clock is held low while the chains shift.
set_case_analysis 0 [get_ports hclk]

# Glitch-free mux
set gate_out(ck_hi) [get_pins u_clk_ctrl/u_gate_hi/g_cell.u_cell/GCLK]
set gate_out(ck_lo) [get_pins u_clk_ctrl/u_gate_lo/g_cell.u_cell/GCLK]

# scan_mode holds both functional gates off. Their clock arcs are cut, because the timer passes a
# clock through a gate whose enable is held low.
set_disable_timing -from CLK -to GCLK [get_cells -of_objects [list $gate_out(ck_hi) $gate_out(ck_lo)]]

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
set tester_inputs  [delete_from_list $tester_inputs [get_ports {ck_hi ck_lo hclk scan_clk scan_mode scan_en}]]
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
