# Clock tree hold for the timing repairs after the tree is built.
# Repair may neither buffer a clock net nor size the buffers and inverters that drive one:
# either moves the tree's arrivals away from what the tree builder balanced, and a buffer
# sized up on a clock net draws its extra power in every cycle. Other drivers of nets typed
# as clock (a register that drives a clock gate's select logic, say) stay free, since hold
# repair may need to buffer their outputs. Cells that were held already stay held.

# hold the nets and their buffer and inverter drivers; returns the drivers held here
proc hold_clock_tree {nets} {
  set held {}
  foreach net $nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]
          && [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  return $held
}

# release the nets and the drivers that hold_clock_tree held
proc release_clock_tree {nets held} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
