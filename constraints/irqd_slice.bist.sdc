# ============================================================================
# irqd_slice.bist.sdc : at-speed BIST mode constraints of irqd_slice
# ============================================================================
# BIST runs on main_clk with scan off, as in functional mode. The collar select
# is a register that bist_valid sets, not a static pin, so both sides of every
# collar are timed here and in functional mode alike.
source constraints/irqd_slice.func.sdc
