# ------------------------------------------------------------------
# settings.tcl   layout settings, by stage of the flow
# ------------------------------------------------------------------

set design_top        massasauga_tas
set thread_count      $::env(FLOW_THREADS)

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------

set platform          $::env(PLATFORM_DIR)
set vt_flavors        {L R}
set macro_masters     {fakeram7_128x64 fakeram7_256x32}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICGx* DHLx* DLLx*}
set signal_layers     {M1 M7}
set clock_layers      {M4 M7}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set core_utilization  0.54
set core_aspect       4.5
set core_margin       1.08
set site_name         asap7sc7p5t
set row_height        0.27
set site_width        0.054

# Keep-out around every macro, in um.
set macro_halo        2.0
set least_channel     14.0

# Unit regions, west to east, by instance name. The ring node has its
# input stage at the west edge and its output stage at the east edge,
# so it stays out of every region. The per-ring registers sit with the
# arbiter that reads them: in the west they sent some 350 nets over
# the gate lists, where only M6 runs east to west.
set regions {
    west     {u_regfile.* u_schedule.u_time_base.* u_reset_*}
    gates    {u_schedule.*}
    pick     {u_issue_path.* u_issue_path.u_arbiter.* u_issue_path.u_done.* u_regfile.u_rings.*}
    cache    {u_fetch_path.* u_fetch_path.u_desc_cache.* u_issue_path.u_issue.*}
    fetch    {u_fetch_path.u_prefetch.*}
}

# Channels of tapped rows that each region must hold beside its
# macros: one between the cache pairs, and one west of the ring
# context towards the cache.
set macro_channels    {gates 0 cache 1 fetch 1}
set free_margin       1.6

# A floorplan DEF whose outline, regions, macros and pins a grade
# takes, in the folder that FLOW_REFERENCE names; empty for a floorplan
# of its own.
set floorplan_reference ""

set pin_horizontal    M4
set pin_vertical      M5
set clock_pin_span    12.0
set tap_distance      25

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_pitch          5.4
set m6_width          0.288
set m6_pitch          5.4
set m7_width          0.544
set m7_pitch          10.8
set m8_width          1.6
set m8_pitch          10.8

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density     0.62

# The rows under these macros take no cells, so that the nets that
# cross the gate lists have M2 and M4 there as well as M6 above them.
set crossing_macros   {*u_list_a.u_macro *u_list_b.u_macro}
set scan_chains       12
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Flops that keep no scan: the first stage of every two-flop
# synchronizer (tas_sync2), by instance name.
set scan_held_out     {\.u_sync[^.]*\.stage1}
set lockup_cell       DLLx1_ASAP7_75t_L
set scan_home_clock   core_clk

# Spare cell islands by kind, master and count; none unless a variant
# plans them.
set spare_kinds       {}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set clock_wire_layer  M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers     {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set macro_buffers     {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set group_buffers     {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set delay_buffers     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set skew_tolerance    5.0

# Scheduled groups, each with its offsets from the mean arrival of the
# other core_clk registers at SS and at FF, in ps, and its instances.
# Every offset is early.
set skew_groups {
    S1 {-100 -55} {u_fetch_path.u_desc_cache.u_bank_*.u_macro}
    S2 {-80  -44} {u_fetch_path.u_prefetch.u_ctx_ram.u_macro}
    S3 {-60  -33} {u_schedule.u_gate_control.u_list_*.u_macro}
    S4 {-60  -33} {u_issue_path.u_arbiter.eligible* u_issue_path.u_arbiter.ring_after* u_issue_path.u_arbiter.issue_ok*}
}

set hold_margin       10.0
# Hold repair behind the tree in a session of its own.
set hold_own_session  0
# Constraints read again once each later stage's parasitics stand.
set budgets_after_parasitics 0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Signals reach the cell pins on M1, but the router's own wires start
# at M2, as in the platform's stock flow: its M1 jogs over cell pins
# broke the V0 width rule of the GDS check (V0.M1.AUX.3).
set route_layers       {M2 M7}
set routing_adjustment 0.25

# Worst slack in ps, setup or hold in any scene, past which global
# routes do not go on to detailed routing.
set route_slack_limit  12.0

# ------------------------------------------------------------------
# ECO and fill
# ------------------------------------------------------------------

set eco_hold_margin    5.0
# Port nets longer than this many times the distance to their loads,
# plus 10 um, are routed again on the routed layout; empty for none.
set port_detour_limit  ""

# Fill of every threshold flavour, since the rows hold both implants.
set fill_masters       {FILLER FILLERxp5}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Modes with a Liberty view of their own, and layers that the LEF
# abstract obstructs over the block's shapes instead of the outline.
set view_modes            {func}
set abstract_shape_layers {}

# ------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------

# A grade's settings file, named by FLOW_GRADE, follows the same stages
# and holds only what differs from the settings above. A variant of that
# grade, named by FLOW_VARIANT, holds only what differs from the grade.
foreach name {FLOW_GRADE FLOW_VARIANT} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        source $::env($name)
    }
}
