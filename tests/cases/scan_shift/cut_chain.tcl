# leaves the scan input after the 500th flop of chain 1 floating
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
          return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "case: no scan flop after net [$net getName]"
}

set net [[[ord::get_db_block] findBTerm "scan_in\[1\]"] getNet]
for {set step 0} {$step < 500} {incr step} {
  set net [[[next_scan_flop $net] findITerm QN] getNet]
}
set victim [next_scan_flop $net]
[$victim findITerm SI] disconnect
puts "case: chain 1 cut at the scan input of [$victim getName]"
