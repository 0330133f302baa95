set db [odb::dbDatabase_create]
odb::read_db $db $::env(COUNT_DB)
set block [[$db getChip] getBlock]
set by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
}
set links 0; set buffered 0; set buffers 0; set changes 0; set change_buf 0
array set per_clock {}
set ch [open $::env(COUNT_CHAINS)]
set prevchain ""
while {[gets $ch line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line chain pos name clock
  set inst [dict get $by_name $name]
  if {$chain eq $prevchain} {
    incr links
    set n 0
    set other 0
    set net [[$inst findITerm SI] getNet]
    while 1 {
      set drv ""
      foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
      if {$drv eq "" || ![regexp {^(BUF|HB)} [[[$drv getInst] getMaster] getName]]} break
      if {[regexp {^hold\d+$} [[$drv getInst] getName]]} { incr n } else { incr other }
      set net [[[$drv getInst] findITerm A] getNet]
    }
    if {[$drv getInst] ne $prev} { error "link $prevname -> $name not driven by its launch flop" }
    if {$n} { incr buffered; incr buffers $n; if {![info exists per_clock($clock)]} {set per_clock($clock) 0}; incr per_clock($clock) $n }
    if {[[$inst findITerm CLK] getNet] ne [[$prev findITerm CLK] getNet]} { incr changes; if {$n} { incr change_buf } }
  }
  set prev $inst; set prevname $name; set prevchain $chain
}
puts "links $links, leaf changes $changes, buffered links $buffered (of them leaf changes $change_buf), hold buffers on links $buffers"
puts "by clock: [array get per_clock]"
