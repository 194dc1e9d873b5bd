# ============================================================================
# window.tcl : register window between the top and the slices, routed
# ============================================================================
# Run through ORFS's run target with WINDOW_ODB, WINDOW_SPEF, WINDOW_PLAN,
# WINDOW_SLICE_EXTRA and CORNERS = slow typical fast. It changes no
# database: it writes a plan that pin_hold.tcl carries out in the same
# session as its own delay buffers, under one incremental route.
#
# The top's registers must see main_clk within 10 ps of the slices' at
# every corner (Specification, section 2.1 Clocks). The top's
# register tree scales 1.742 from fast to slow and the slices' path (trunk
# and own tree) 1.681 (flat run F6 on T10), so the top is early by more at
# fast (-26.4 ps) than at slow (-17.0 ps), and no delay added on one side
# alone closes both: a plain buffer moves the slow arrival about 1.65 times
# as much as the fast one, a Vt swap about 3 times (timer what-if on T10,
# record T10 section 4.1). The plan therefore takes both: whole levels of
# the top's register tree, counted from its root, swapped to a faster Vt,
# and LVT delay buffers added to the chain between the port and the tree.
#
# The slices' register arrival is the edge at their clock pin plus their
# own insertion delay from the views' latency file, plus what flat timing
# adds to it (WINDOW_SLICE_EXTRA, per corner): the SDC's 5% late derate on
# the slice's tree, which the views leave out, and the slice's own
# parasitics behind the pin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WINDOW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(IRQD_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(WINDOW_SPEF)
}
source $::env(IRQD_BLOCK)/reports.tcl
source $::env(IRQD_BLOCK)/window_lib.tcl

set block [ord::get_db_block]
set window 10.0

foreach corner {slow typical fast} {
  if {$corner ni $::env(CORNERS)} { utl::error FLW 980 "window: corner $corner is not loaded" }
}

# ----------------------------------------------------------------------------
# Tree levels
# ----------------------------------------------------------------------------
lassign [window_chain] chain tree_net
set levels [window_tree_levels $tree_net]
utl::info FLW 981 [format "window: delay chain of %d buffers, register tree of %d levels (%s buffers)" \
  [llength $chain] [llength $levels] [join [lmap level $levels {llength $level}] /]]

# Settings: none, or levels 1 to L-1 in SLVT and level L in LVT or SLVT. The
# last level drives the registers and is left as repaired.
set settings [list {}]
for {set depth 1} {$depth < [llength $levels]} {incr depth} {
  foreach last {_L _SL} {
    set swaps {}
    for {set level 0} {$level < $depth} {incr level} {
      set flavour [expr {$level == $depth - 1 ? $last : "_SL"}]
      foreach inst [lindex $levels $level] {
        set master [[$inst getMaster] getName]
        set to [window_flavour $master $flavour]
        if {$to ne $master} { lappend swaps [$inst getName] $to }
      }
    }
    lappend settings $swaps
  }
}

# ----------------------------------------------------------------------------
# Effect of each setting, and of one delay buffer
# ----------------------------------------------------------------------------
set start [window_errors]
utl::info FLW 982 "window: registers less slices (ps) as routed: [window_format $start]"

set measured {}
foreach swaps $settings {
  set undo [window_apply $swaps]
  lappend measured [window_errors]
  window_apply $undo
}

set added [window_add_delay $chain 1]
set step [dict map {corner error} [window_errors] {expr {$error - [dict get $start $corner]}}]
utl::info FLW 983 "window: one delay buffer moves the registers (ps): [window_format $step]"

# Best pair, the delay buffers counted linearly from the one measured
set best ""
foreach swaps $settings errors $measured {
  for {set delays 0} {$delays <= 16} {incr delays} {
    set predicted [dict map {corner error} $errors {expr {$error + $delays * [dict get $step $corner]}}]
    set worst [window_worst $predicted]
    set edits [expr {[llength $swaps] / 2 + $delays}]
    if {$best eq "" || $worst < [lindex $best 0] - 0.5 || ($worst < [lindex $best 0] + 0.5 && $edits < [lindex $best 3])} {
      set best [list $worst $swaps $delays $edits $predicted]
    }
  }
}
lassign $best worst swaps delays edits predicted

# ----------------------------------------------------------------------------
# Check on the timer
# ----------------------------------------------------------------------------
# The chosen setting with one delay buffer fewer, as many and one more,
# counted again on the timer; the best of the three is the plan. Buffers are
# only ever added here, one after another (the one measured above is the
# first), and the database is not written.
set setting_errors [lindex $measured [lsearch -exact $settings $swaps]]
window_apply $swaps
set counted {}
foreach count [list [expr {$delays - 1}] $delays [expr {$delays + 1}]] {
  if {$count < 0} continue
  if {$count == 0} {
    dict set counted 0 $setting_errors
    continue
  }
  while {[llength $added] < $count} {
    set added [concat $added [window_add_delay $chain 1]]
  }
  dict set counted $count [window_errors]
}
set delays ""
dict for {count counted_errors} $counted {
  if {$delays eq "" || [window_worst $counted_errors] < [window_worst $errors]} {
    set delays $count
    set errors $counted_errors
  }
}

set plan [open $::env(WINDOW_PLAN) w]
puts $plan "# Register window plan (window.tcl), registers less slices in ps"
puts $plan "# as routed:  [window_format $start]"
puts $plan "# predicted:  [window_format $predicted]"
puts $plan "# on timer:   [window_format $errors]"
puts $plan "delays $delays [window_anchor $chain]"
foreach {name master} $swaps { puts $plan "swap $name $master" }
close $plan
utl::info FLW 984 [format "window: %d Vt swaps and %d delay buffers, registers less slices (ps): %s" \
  [expr {[llength $swaps] / 2}] $delays [window_format $errors]]
if {[window_worst $errors] > $window / 2} {
  utl::warn FLW 985 [format "window: the plan leaves the registers %.1f ps apart" [window_worst $errors]]
}
