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

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Hold repair in the session that built the tree padded the port inputs
# to about twice the margin, and the port cause went over its budget
# (specification section 13.3). A new session on the saved tree pads
# them as the extracted layout needs.
set hold_own_session  1

# ------------------------------------------------------------------
# ECO and fill
# ------------------------------------------------------------------

# Two completion-data port nets were routed around the cache macros, 60
# and 70 um for 16 and 22 um, and the views of one of them differ from
# the flat block by up to 3.4 ps.
set port_detour_limit  2.0
