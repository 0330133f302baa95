# Every scan link (QN of flop i to SI of flop i+1) timed for hold at FF on a database
# LINKS_DB database, LINKS_CHAINS chain list, LINKS_REORDER replay the reorder first, LINKS_OUT table
source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set_thread_count 2
read_db $::env(LINKS_DB)
set block [ord::get_db_block]
load_timing
if {[info exists ::env(LINKS_GR)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set chains_file $::env(LINKS_CHAINS)
if {[info exists ::env(LINKS_REORDER)]} {
  set reorder_in $::env(LINKS_REORDER)
  set reorder_out $::env(LINKS_OUT).chains
  source flow/scan_reorder.tcl
  estimate_parasitics -placement
  set chains_file $reorder_out
}
set by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
}
set chains {}
set ch [open $chains_file]
while {[gets $ch line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line chain pos name clock
  dict lappend chains $chain [dict get $by_name $name]
  dict set clocks $chain $clock
}
close $ch
proc hold_hops {iterm} {
  # hold buffers in front of an SI pin, and their names
  set names {}
  set net [$iterm getNet]
  while 1 {
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    if {$drv eq ""} break
    set inst [$drv getInst]
    if {![regexp {^hold\d+$} [$inst getName]]} break
    lappend names [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return $names
}
set out [open $::env(LINKS_OUT) w]
puts $out "chain pos clock same_leaf ss_launch ss_capture ff_launch ff_capture crpr hold_time slack dist_um buffers launch capture"
set tmp $::env(LINKS_OUT).tmp
set limit [expr {[info exists ::env(LINKS_LIMIT)] ? $::env(LINKS_LIMIT) : 1000000}]
dict for {chain order} $chains {
  set previous ""
  set pos 0
  foreach inst $order {
    incr pos
    if {$pos > $limit} break
    if {$previous ne ""} {
      set lname [$previous getName]
      set cname [$inst getName]
      set same [expr {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
      set ssl [get_property [get_pins $lname/CLK] arrival_max_rise]
      set ssc [get_property [get_pins $cname/CLK] arrival_max_rise]
      report_checks -path_delay min -corner FF -from [get_pins $lname/CLK] -to [get_pins $cname/SI] -digits 2 > $tmp
      set f [open $tmp]; set text [read $f]; close $f
      set lat [regexp -all -inline {(-?[\d.]+)\s+-?[\d.]+\s+[\^v]?\s*clock network delay \(propagated\)} $text]
      set launch [lindex $lat 1]; set capture [lindex $lat 3]
      set crpr 0; regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> crpr
      set hold ""; regexp {(-?[\d.]+)\s+-?[\d.]+\s+library hold time} $text -> hold
      set slack ""; regexp {(-?[\d.]+)\s+slack} $text -> slack
      lassign [$previous getLocation] x1 y1; lassign [$inst getLocation] x2 y2
      set dist [expr {(abs($x1-$x2)+abs($y1-$y2))/1000.0}]
      set bufs [llength [hold_hops [$inst findITerm SI]]]
      puts $out [format "%s %d %s %d %.1f %.1f %s %s %s %s %s %.1f %d %s %s" $chain [expr {$pos - 1}] [dict get $clocks $chain] $same $ssl $ssc $launch $capture $crpr $hold $slack $dist $bufs [string map {\\ {}} $lname] [string map {\\ {}} $cname]]
    }
    set previous $inst
  }
}
close $out
