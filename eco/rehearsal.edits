# ------------------------------------------------------------------
# rehearsal.edits   metal-only rehearsal on the release 1.3 layout
# ------------------------------------------------------------------

# The D input of cause[3] in the register file is driven again through
# the OR2 spare of its own island, whose input B stays on its tie net.
# An OR2 with one input low passes the other, so the function is
# unchanged, and a real fix would move B onto the new cause term.

join     spare_west_0_0_or2_0               A  u_regfile.cause\[3\]$_SDFF_PP0_  D
cut      u_regfile.cause\[3\]$_SDFF_PP0_    D  eco_cause_3_d
connect  spare_west_0_0_or2_0               Y  eco_cause_3_d
