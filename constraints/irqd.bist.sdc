# ============================================================================
# irqd.bist.sdc : at-speed BIST mode constraints of irqd
# ============================================================================
# BIST runs on both clocks with test_mode and test_scan_enable low, as in
# functional mode. The collar select is a register, not a static pin, so
# both sides of every collar are timed here and in functional mode alike.
source constraints/irqd.func.sdc
