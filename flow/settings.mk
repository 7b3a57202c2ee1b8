# =============================================================================
# settings.mk: inputs, outputs and threads of the layout flow
# =============================================================================

FLOW_DESIGN        ?= iecc
FLOW_NETLIST       ?= build/iecc/synth/iecc_synth.v
FLOW_SDC           ?= constraints/iecc_func_hi.sdc
FLOW_SDC_SECOND    ?= constraints/iecc_func_lo.sdc
FLOW_SDC_SHIFT     ?= constraints/iecc_scan_shift.sdc
FLOW_PINS          ?= flow/iecc.pins
FLOW_OUT           ?= build/iecc
FLOW_THREADS       ?= 8
FLOW_PICTURE_WIDTH ?= 1200

# The faster grade binds, so synthesis and every layout stage time at its
# periods; the final reports judge both grades.
FLOW_GRADE         ?= 8533

export FLOW_NETLIST FLOW_SDC FLOW_SDC_SECOND FLOW_SDC_SHIFT FLOW_PINS FLOW_OUT FLOW_THREADS

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

FLOW_FLOORPLAN_STAGES = floorplan pins macros tapcell pdn
FLOW_PLACE_STAGES     = scan_swap place_global
FLOW_CTS_STAGES       = scan_stitch spares place_detail cts
FLOW_ROUTE_STAGES     = route_global route_detail timing_eco eco
FLOW_FINAL_STAGES     = finish
FLOW_STAGES           = $(FLOW_FLOORPLAN_STAGES) $(FLOW_PLACE_STAGES) $(FLOW_CTS_STAGES) \
                        $(FLOW_ROUTE_STAGES) $(FLOW_FINAL_STAGES)

FLOW_COMMON           = flow/common.tcl flow/settings.tcl flow/settings.mk flow/extract.tcl
