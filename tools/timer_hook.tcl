# =============================================================================
# timer_hook.tcl: laypnr timer settings read by the layout flow
# =============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together; OpenSTA in sign-off times them one by one, which read 3 ps
# better on the worst FUNC_HI path of release 1.1 at the same parasitics.
set_joint_inputs 0
