# ============================================================================
# scan_swap.tcl : replaces plain flops with scan flops
# ============================================================================
# No ASAP7 scan flop has an asynchronous reset, so only DFFHQN flops are taken.
# Each keeps its name, place and nets. SE goes to the scan enable port, and SI
# is left for scan_stitch.tcl. Flops that match SCAN_SKIP (a synchronizer's
# first stage, say) stay plain.

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_enable"}]
set skip        [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : ""}]

set enable_bterm [$block findBTerm $enable_port]
if {$enable_bterm eq "NULL"} {
  utl::error FLW 900 "scan_swap: no port $enable_port"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_port]
  $enable_bterm connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]

  set inst_name [$inst getName]
  set kept 0
  foreach pattern $skip {
    if {[string match $pattern $inst_name]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 901 "scan_swap: $swapped flops replaced by SDFH flops."
