# ============================================================================
# global_connect.tcl : joins new cells to the supplies
# ============================================================================
# Buffers and resized cells added after the grid have unconnected supply pins
# until global_connect runs again, so every stage that adds cells ends here.

global_connect
