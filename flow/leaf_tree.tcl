# Clock tree of a leaf net

# Return the tree that a leaf net of the tree builder belongs to, or an
# empty string for any other net. Leaf nets are named clknet_leaf_N_TREE.
proc leaf_tree {net_name} {
  if {[regexp {^clknet_leaf_\d+_(.*)$} $net_name -> tree]} {
    return $tree
  }
  return ""
}

# Whether a leaf net belongs to the register tree of a clock
proc leaf_of_clock {net_name clock_net} {
  set tree [leaf_tree $net_name]
  return [expr {$tree eq $clock_net || $tree eq "${clock_net}_regs"}]
}
