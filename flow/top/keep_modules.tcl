# Slang names each instance's module after its path (bse_reset_register$bse_top.u_sum_in...), which
# SYNTH_KEEP_MODULES cannot match, so the reset registers are kept here by pattern.
setattr -mod -set keep_hierarchy 1 bse_reset_register*
