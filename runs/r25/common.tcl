source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set_thread_count 2
read_db $::env(LINKS_DB)
set block [ord::get_db_block]
load_timing
estimate_parasitics -placement
proc driver_of {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
  return ""
}
# clock nets from a leaf up to the port, each with the FF early arrival at its driver output
proc ancestry {net} {
  set list {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set drv [driver_of $net]
    if {$drv eq ""} { lappend list $net 0.0; return $list }
    set inst [$drv getInst]
    set arrival [get_property [get_pins "[$inst getName]/[[$drv getMTerm] getName]"] arrival_min_rise]
    lappend list $net $arrival
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { error "no clock input on [$inst getName]" }
    set net [$input getNet]
  }
  error "deep"
}
set by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
}
set out [open $::env(LINKS_OUT) w]
puts $out "launch capture eA eB eC depthA depthB"
set ch [open $::env(LINKS_CHAINS)]
set prev ""; set prevchain ""
while {[gets $ch line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line chain pos name clock
  set inst [dict get $by_name $name]
  if {$prev ne "" && $chain eq $prevchain} {
    set na [[$prev findITerm CLK] getNet]; set nb [[$inst findITerm CLK] getNet]
    if {$na ne $nb} {
      if {![info exists anc($na)]} { set anc($na) [ancestry $na] }
      if {![info exists anc($nb)]} { set anc($nb) [ancestry $nb] }
      set a [dict create {*}$anc($na)]
      set eC ""; set db 0
      foreach {n arr} $anc($nb) { if {[dict exists $a $n]} { set eC $arr; break }; incr db }
      set eA [get_property [get_pins [$prev getName]/CLK] arrival_min_rise]
      set eB [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
      set da [lsearch [dict keys $a] $n]
      puts $out "[string map {\\ {}} [$prev getName]] [string map {\\ {}} [$inst getName]] $eA $eB $eC $da $db"
    }
  }
  set prev $inst; set prevchain $chain
}
close $out
