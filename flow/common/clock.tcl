# ==========================================================================
# clock.tcl  Clock tree queries on the loaded database
# ==========================================================================

# Nets of the tree below the root net that reach registers through
# buffers alone, as {net x y} for each register clock pin on them. Branches
# behind clock gates and inverters are left out.
proc clock_ungated_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match BUF* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  return $leaves
}

# The net of the register clock pin nearest to x y (database units).
proc clock_nearest_leaf {leaves x y} {
  set best_net NULL
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  return $best_net
}

# A buffer of the given master at x y (database units) that drives the
# pins given from the net feeding the leaf net's driver, so that it sits at
# the leaf's level of the tree. Returns the new instance.
proc clock_branch_buffer {leaf_net master_name name x y pins} {
  set block [ord::get_db_block]
  set driver NULL
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set parent_net NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set parent_net [$iterm getNet]
    }
  }

  set net [clock_new_buffer $master_name $name $parent_net $x $y]
  foreach pin $pins {
    $pin connect $net
  }
  return [$block findInst $name]
}

# A buffer of the given master at x y (database units), driven from
# input_net, that drives a new clock net NAME_clk. Returns that net.
proc clock_new_buffer {master_name name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}
