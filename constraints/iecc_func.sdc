# =============================================================================
# iecc_func.sdc: clocks, ports and crossings of both rate modes
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name ck_hi -period $ck_hi_period [get_ports ck_hi]
create_clock -name ck_lo -period $ck_lo_period [get_ports ck_lo]

# hclk keeps its port clock through the test mux, so its latency counts from the pin.
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Test logic is idle in both rate modes, and the tester holds scan_clk low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# Glitch-free mux
set gate_out(ck_hi) [get_pins u_clk_ctrl/u_gate_hi/g_cell.u_cell/GCLK]
set gate_out(ck_lo) [get_pins u_clk_ctrl/u_gate_lo/g_cell.u_cell/GCLK]
set mux_out         [get_pins u_clk_ctrl/u_ctl_or/g_cell.u_cell/Y]

# The mux is held on the master input. The idle gate's clock arc is cut, because the timer passes a
# clock through a gate whose enable is held low.
set_disable_timing -from CLK -to GCLK [get_cells -of_objects $gate_out($ctl_idle)]

# ctl_clk is the mux output, in phase with the selected input.
create_generated_clock -name ctl_clk -source [get_ports $ctl_master] -master_clock $ctl_master -divide_by 1 $mux_out

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  8                  [all_clocks]

source [file join [file dirname [info script]] iecc_common.sdc]

# -----------------------------------------------------------------------------
# Upstream and downstream ports on ctl_clk
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ctl_clk]

set us_inputs  [get_ports {us_req_valid us_req_cmd* us_req_data* us_req_be* us_rsp_ready}]
set us_outputs [get_ports {us_req_ready us_rsp_valid us_rsp_data* us_rsp_tag* us_rsp_err* us_rsp_last}]
set ds_inputs  [get_ports {ds_rsp_valid ds_rsp_data* ds_cmd_ready}]
set ds_outputs [get_ports {ds_cmd_valid ds_cmd ds_cmd[*] ds_wdata* ds_wmask*}]

set_input_delay  {*}$outside -max [expr {0.45 * $ctl_period}]     $us_inputs
set_input_delay  {*}$outside -min 0                               $us_inputs
set_output_delay {*}$outside -max [expr {0.45 * $ctl_period}]     $us_outputs
set_output_delay {*}$outside -min 0                               $us_outputs

set_input_delay  {*}$outside -max [expr {0.496875 * $ctl_period}] $ds_inputs
set_input_delay  {*}$outside -min 0                               $ds_inputs
set_output_delay {*}$outside -max [expr {0.403125 * $ctl_period}] $ds_outputs
set_output_delay {*}$outside -min 0                               $ds_outputs

# -----------------------------------------------------------------------------
# AHB-Lite ports on hclk
# -----------------------------------------------------------------------------

set bus_outside [at_mean_arrival hclk]

set bus_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]

set_input_delay  {*}$bus_outside -max 1100 $bus_inputs
set_input_delay  {*}$bus_outside -min 0    $bus_inputs
set_output_delay {*}$bus_outside -max 1100 $bus_outputs
set_output_delay {*}$bus_outside -min 0    $bus_outputs

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# The chains shift only in SCAN_SHIFT. Here scan_en is 0, so no SI pin is
# selected, and the SoC ties scan_in low outside test. scan_out is held at 0
# by scan_mode.
set_case_analysis 0 [get_ports {scan_in*}]

# -----------------------------------------------------------------------------
# Asynchronous ports
# -----------------------------------------------------------------------------

# The rate-change handshake and rst_n enter through synchronizers, so only their wire delay is
# bounded. The input delay on ck_lo only makes the first stages count as timed.
set_input_delay 0 -clock ck_lo [get_ports {fc_req fc_lo rst_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {fc_req fc_lo rst_n}]
set_false_path -hold -from [get_ports {fc_req fc_lo rst_n}]

# fc_ack and irq are sampled by synchronizers outside, so only their wire delay is bounded.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports {fc_ack irq}]
set_false_path -hold -to [get_ports {fc_ack irq}]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# The register command word loads only after the ctl_clk side has seen the handshake request fall,
# or while that side is in reset, and hresetn does not cut the request. The word and the request
# change on one hclk edge, and the word is taken at least two ctl_clk periods later, after the
# request's synchronizer, so the data delay is bounded instead of timed.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks ctl_clk]

# Status handshakes from ctl_clk to hclk pass synchronizers and hold their data stable, so the
# data delay is bounded instead of timed.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ctl_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks hclk]

# The rate-change handshake passes its own synchronizers between ck_lo, ck_hi and ctl_clk, so each
# crossing is bounded instead of timed. ctl_clk runs from one of the PLL inputs but its mux select
# logic does not, so the crossings stay in both rate modes.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ck_lo] -to [get_clocks ck_hi]
set_false_path -hold -from [get_clocks ck_lo] -to [get_clocks ck_hi]

# Enable state of the ck_hi gate, synchronized into ck_lo.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ck_hi] -to [get_clocks ck_lo]
set_false_path -hold -from [get_clocks ck_hi] -to [get_clocks ck_lo]

# Mux select, synchronized into ctl_clk as the rate status.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ck_lo] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ck_lo] -to [get_clocks ctl_clk]

# Port blocking acknowledge, synchronized into ck_lo.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ctl_clk] -to [get_clocks ck_lo]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks ck_lo]
