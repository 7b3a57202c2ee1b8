# =============================================================================
# long_clock_path_lo.sdc: ctl_clk from ck_lo through a long buffer chain
# =============================================================================

# The periods follow the grade in IECC_GRADE, as in the mode constraints.
source [file join [file dirname [info script]] .. .. .. constraints iecc_grade.sdc]

create_clock -name ck_hi -period $ck_hi_period [get_ports ck_hi]
create_clock -name ck_lo -period $ck_lo_period [get_ports ck_lo]

# The mux is held on ck_lo, so the idle gate's clock arc is cut.
set_disable_timing -from CLK -to GCLK [get_cells clock_gate_hi]

create_generated_clock -name ctl_clk -source [get_ports ck_lo] -master_clock ck_lo -divide_by 1 [get_pins clock_mux/Y]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
