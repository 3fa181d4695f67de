# ======================================================================
# drop_reset.sed  axi_bvalid flop left without its reset
# ======================================================================

# The first match is the assignment in the reset branch of
# rse_axi_slave.sv, and the one that clears the flag on b_take stays.
0,/^      axi_bvalid <= 1'b0;$/{//d}
