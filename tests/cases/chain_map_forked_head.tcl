# deliberate fault: the first scan flop of chain 3 takes its scan input from the head of chain 4,
# so chain 4's head feeds two chains and chain 3 ends at its head
set block [ord::get_db_block]
set nets [list [[[$block findInst scan_head_3] findITerm Q] getNet]]
set scan_input {}
while {$scan_input eq "" && [llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set scan_input $iterm
    } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate4sd\d)_} $master]} {
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "D" && [regexp {^sg13g2_dllrq_} $master]} {
      lappend nets [[[$iterm getInst] findITerm Q] getNet]
    }
  }
}
if {$scan_input eq ""} {
  error "no scan flop follows scan_head_3"
}
$scan_input disconnect
$scan_input connect [[[$block findInst scan_head_4] findITerm Q] getNet]
