# ------------------------------------------------------------------
# settings_spares.tcl   layout settings of release 1.3
# ------------------------------------------------------------------

# flow/settings.tcl sources this file after the grade's settings when
# FLOW_VARIANT names it, so it holds only what differs from the grade,
# by the same stages.

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Spare cells of every unit region island, by kind, master and count
# (the specification, section 14). ASAP7 has no two-input mux, so the
# mux kind is an AO22 whose select complement comes from the island's
# inverters.
set spare_kinds {
    nand2    NAND2x1_ASAP7_75t_L    2
    nor2     NOR2x1_ASAP7_75t_L     2
    and2     AND2x2_ASAP7_75t_L     1
    or2      OR2x2_ASAP7_75t_L      1
    nand3    NAND3x1_ASAP7_75t_L    1
    nor3     NOR3x1_ASAP7_75t_L     1
    aoi21    AOI21x1_ASAP7_75t_L    1
    oai21    OAI21x1_ASAP7_75t_L    1
    aoi22    AOI22x1_ASAP7_75t_L    1
    oai22    OAI22x1_ASAP7_75t_L    1
    xor2     XOR2x1_ASAP7_75t_L     1
    xnor2    XNOR2x1_ASAP7_75t_L    1
    mux2     AO22x1_ASAP7_75t_L     1
    inv      INVx2_ASAP7_75t_L      2
    buf      BUFx2_ASAP7_75t_L      1
    buf4     BUFx4_ASAP7_75t_L      1
    nand2s   NAND2x1_ASAP7_75t_SL   1
    nor2s    NOR2x1_ASAP7_75t_SL    1
    aoi21s   AOI21x1_ASAP7_75t_SL   1
    oai21s   OAI21x1_ASAP7_75t_SL   1
    invs     INVx2_ASAP7_75t_SL     1
    bufs     BUFx2_ASAP7_75t_SL     1
    flop     SDFHx1_ASAP7_75t_L     2
    gate     ICGx1_ASAP7_75t_R      1
}

# Islands of the ring node's two stages and of the time base, by name,
# clock and side of the core.
set spare_domains {
    ring_in    rr_clk  west
    ring_out   rr_clk  east
    time_base  tb_clk  west
}
set spare_domain_kinds {
    nand2    NAND2x1_ASAP7_75t_L    1
    nor2     NOR2x1_ASAP7_75t_L     1
    xor2     XOR2x1_ASAP7_75t_L     1
    mux2     AO22x1_ASAP7_75t_L     1
    inv      INVx2_ASAP7_75t_L      1
    buf      BUFx2_ASAP7_75t_L      1
    flop     SDFHx1_ASAP7_75t_L     2
}

set spare_pitch       24.0
set spare_search      10.0
set spare_reach       36.0
set island_rows       4
set spare_tie         TIELOx1_ASAP7_75t_L
set spare_tie_fanout  8

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# A shift-mode Liberty view at each corner, and M8 obstructed over the
# supply straps alone, so that the chip's router can use the M8 tracks
# between them.
set view_modes            {func shift}
set abstract_shape_layers {M8}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The completion-data capture registers sit behind the two entry clock
# gates. The gates are hung early enough that the registers arrive about
# 18 ps (FF) ahead of the mean, which covers the early and late derates
# between them and the register the port budgets count from. A gate's
# offset is that of its registers.
lappend skew_groups S5 {-32 -18} {u_fetch_path.u_desc_cache.g_entry*.u_entry_gate.u_cell}

# Hold is repaired in the session that built the tree again, and every
# later stage reads its constraints once its parasitics stand, so that
# the port budgets count from the register that the sign-off takes.
set hold_own_session  0
set budgets_after_parasitics 1
