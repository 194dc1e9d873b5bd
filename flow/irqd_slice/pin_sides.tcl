# ============================================================================
# pin_sides.tcl : pin sides of the redistributor slice
# ============================================================================

# Clock, reset, top interfaces and test on the north edge
set_io_pin_constraint -region top:* \
  -pin_names {main_clk main_rst_n update_* notify_* bist_* scan_* test_mode}

# Cluster link on the south edge
set_io_pin_constraint -region bottom:* -pin_names {cluster_*}
