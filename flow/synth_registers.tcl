# ------------------------------------------------------------------------------
# synth_registers.tcl
# Keeps every RTL flip-flop through synthesis
# ------------------------------------------------------------------------------

# The RTL holds some registers twice on purpose, such as the arbiter's class
# choice beside its copy in every group, the BIST compare stage of every SRAM
# wrapper, and pipeline twins like a4_qid and rf_qid. opt_merge folds flops
# with equal inputs, and the sign-off rtl check then finds RTL registers with
# no partner. A flop marked keep is never folded into another. The Liberty
# models are boxes, which the selection leaves out.
setattr -set keep 1 {t:$*dff*}
