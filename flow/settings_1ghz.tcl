# ------------------------------------------------------------------
# settings_1ghz.tcl   layout settings of the 1 GHz grade
# ------------------------------------------------------------------

# flow/settings.tcl sources this file last when FLOW_GRADE names it, so
# it holds only what differs from release 1.0, by the same stages.

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------

# SLVT cells join for the critical cones (specification section 13).
# Flops, latches and clock gates keep their flavours, so the trees and
# the hold of every flop stay as in release 1.0.
set vt_flavors        {L R SL}
lappend dont_use_cells *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICGx*_SL DHLx*_SL DLLx*_SL

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline, unit regions, macro places and pins of release 1.0.
set floorplan_reference 2_floorplan.def
