# ------------------------------------------------------------------
# regfile_rings.sdc   ring control words synthesized alone for proof
# ------------------------------------------------------------------

# Times in ps. The words are synthesized alone only to prove their clock
# gate, so the core clock alone is constrained.
create_clock -name core_clk -period 1000 [get_ports core_clk]
