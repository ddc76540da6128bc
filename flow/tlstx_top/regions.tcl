# ==========================================================================
# regions.tcl  Placement regions beside and behind the engines
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Members of a region stay inside its box, and the placer keeps every other
# cell out of a region that holds cells. The regions hold through global
# placement only (release_regions.tcl).
proc make_region {block name box members} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign $box x1 y1 x2 y2
  set box_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  utl::info FLW 956 [format "Region %s: %d cells, %.1f um2 in a box of %.1f um2." \
    $name [llength $members] $area $box_area]
}

# --------------------------------------------------------------------------
# Engines and the strip beside them
# --------------------------------------------------------------------------

set strip_x1 0
set engines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $::env(ENGINE_MASTER)} {
    lappend engines $inst
  } else {
    set strip_x1 [expr {max($strip_x1, [[$inst getBBox] xMax])}]
  }
}
set strip_x1 [expr {$strip_x1 + round($::env(MACRO_ROW_HALO) * $dbu)}]
set lane_x2 $strip_x1

# The stage regions keep every other cell out of their boxes, so they stay
# as narrow as the strip was with four lanes, even where a lane is empty.
set engine_x1 [lindex [lsort -integer [lmap engine $engines {[$engine getBBox] xMin}]] 0]
set strip_x1 [expr {max($strip_x1, $engine_x1 - round($::env(STAGE_STRIP_WIDTH) * $dbu))}]

# --------------------------------------------------------------------------
# Record descriptor stage at the north end of the corridor
# --------------------------------------------------------------------------

# The rd ports sit on the north edge, above the SRAM lanes, so the nearest
# free rows are the corridor's north end. The stage's flops go there, and the
# wire to the record intake gets a cycle of its own. The strip beside
# engine 0 stays free for that engine's context stages, whose pins face the
# same rows (top_place_15).
set north_y [lindex [lsort -integer [lmap engine $engines {[$engine getBBox] yMax}]] end]
set descriptor_y [expr {$north_y - round($::env(DESCRIPTOR_STAGE_HEIGHT) * $dbu)}]
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^u_rd_pipe[./]} [$inst getName]]} {
    lappend members $inst
  }
}
if {[llength $members] == 0} {
  utl::error FLW 957 "No instance of the record descriptor stage u_rd_pipe."
}
if {$lane_x2 >= $strip_x1} {
  utl::error FLW 958 "No corridor between the RAM lanes and the engine strip."
}
make_region $block descriptor_stage [list $lane_x2 $descriptor_y $strip_x1 $north_y] $members

# --------------------------------------------------------------------------
# Table BIST beside its RAM
# --------------------------------------------------------------------------

# Each power table's BIST drives its RAM's enables from the channel on the
# RAM's pin side, not from the key power logic, which sits with the
# southern tables.
set bist_cells [dict create]
set tables [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_key_power\.g_power\\\[(\d+)\\\]\.u_bist[./]} $name -> table]} {
    dict lappend bist_cells $table $inst
  } elseif {[regexp {^u_key_power\.g_power\\\[(\d+)\\\]\.u_sram\.u_macro$} $name -> table]} {
    dict set tables $table $inst
  }
}
set channel_dbu [expr {round($channel * $dbu)}]
dict for {table ram} $tables {
  if {![dict exists $bist_cells $table]} {
    utl::error FLW 959 "No BIST instance of power table $table."
  }
  set box [$ram getBBox]
  make_region $block power${table}_bist [list [expr {[$box xMin] - $channel_dbu}] [$box yMin] \
    [$box xMin] [$box yMax]] [dict get $bist_cells $table]
}

# --------------------------------------------------------------------------
# Interface stages in the strip
# --------------------------------------------------------------------------

# Each engine's pipes, register stages and reset flop stay in the strip
# beside the engine pins that they drive or read, so their engine side is a
# short wire and the long wire to the dispatcher or combiner gets a cycle of
# its own. Held anywhere along the engine, they strayed up to 60 um from
# their pins and filled the strip with wires along it, and global routing
# then crossed the engines on blocked layers (top_place_17). A stage whose
# cells would fill its box beyond STAGE_DENSITY widens it to the west.
# The stage's flops reach the engine pins directly or through a few gates
# (SDFH has only QN). Clock, reset and test nets reach every stage, so only
# nets of a few pins count. A box too short for its cells at STAGE_DENSITY
# grows north and south, then west.
proc small_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] <= 16} {
      lappend nets $net
    }
  }
  return $nets
}

proc stage_box {engine members strip_width density} {
  set nets {}
  set area 0.0
  set front {}
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    lappend front $inst
  }
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach inst $front {
      foreach net [small_nets $inst] {
        if {[dict exists $nets [$net getId]]} {
          continue
        }
        dict set nets [$net getId] 1
        foreach iterm [$net getITerms] {
          set gate [$iterm getInst]
          if {![[$gate getMaster] isBlock] && ![[$gate getMaster] isSequential]} {
            lappend next $gate
          }
        }
      }
    }
    set front $next
  }
  set pin_ys {}
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $nets [$net getId]]} {
      lappend pin_ys [[$iterm getBBox] yCenter]
    }
  }
  if {[llength $pin_ys] == 0} {
    return ""
  }
  set box [$engine getBBox]
  set pin_ys [lsort -integer $pin_ys]
  set count [llength $pin_ys]
  set y1 [lindex $pin_ys [expr {$count / 10}]]
  set y2 [lindex $pin_ys [expr {$count - 1 - $count / 10}]]
  set dbu [[$engine getBlock] getDbUnitsPerMicron]
  set short [expr {max($area / $strip_width / $density, 5.0 * $dbu) - ($y2 - $y1)}]
  if {$short > 0} {
    set y1 [expr {max([$box yMin], round($y1 - $short / 2))}]
    set y2 [expr {min([$box yMax], round($y2 + $short / 2))}]
  }
  set width [expr {max($strip_width, round($area / ($y2 - $y1) / $density))}]
  list [expr {[$box xMin] - $width}] $y1 [$box xMin] $y2
}

set strip_width [expr {[lindex [lsort -integer [lmap engine $engines {[$engine getBBox] xMin}]] 0] - $strip_x1}]
foreach engine $engines {
  regexp {(\d+)$} [$engine getName] -> index
  set stage_boxes {}
  foreach stage $::env(ENGINE_STAGES) {
    set pattern "^${stage}(${index}\\.|\\\\\\\[${index}\\\\\\\])"
    set members {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lappend members $inst
      }
    }
    if {[llength $members] == 0} {
      utl::error FLW 955 "No interface stage of engine $index matches $pattern."
    }
    set box [stage_box $engine $members $strip_width $::env(STAGE_DENSITY)]
    if {$box eq ""} {
      utl::error FLW 960 "Stage $stage of engine $index reaches no engine pin."
    }
    lappend stage_boxes [list $stage $box $members]
  }

  # Where two boxes overlap, the stage with less area gives way and keeps
  # its height beside the other
  set stage_boxes [lsort -integer -index {1 1} $stage_boxes]
  for {set i 1} {$i < [llength $stage_boxes]} {incr i} {
    lassign [lindex $stage_boxes [expr {$i - 1}]] - lower lower_cells
    lassign [lindex $stage_boxes $i] - upper upper_cells
    set overlap [expr {[lindex $lower 3] - [lindex $upper 1]}]
    if {$overlap <= 0} {
      continue
    }
    set engine_box [$engine getBBox]
    if {[llength $lower_cells] < [llength $upper_cells]} {
      set height [expr {[lindex $lower 3] - [lindex $lower 1]}]
      lset stage_boxes [expr {$i - 1}] 1 1 [expr {max([$engine_box yMin], [lindex $upper 1] - $height)}]
      lset stage_boxes [expr {$i - 1}] 1 3 [lindex $upper 1]
    } else {
      set height [expr {[lindex $upper 3] - [lindex $upper 1]}]
      lset stage_boxes $i 1 1 [lindex $lower 3]
      lset stage_boxes $i 1 3 [expr {min([$engine_box yMax], [lindex $lower 3] + $height)}]
    }
  }

  foreach entry $stage_boxes {
    lassign $entry stage box members
    make_region $block engine${index}_$stage $box $members
  }
}

# --------------------------------------------------------------------------
# Ciphertext side in the east gap
# --------------------------------------------------------------------------

# The gap holds the ciphertext port buffers and the top logic that reads an
# engine's ciphertext handshake, up to and including its first register.
# No top wire crosses an engine from east to west, so this logic would
# otherwise reach the column only round the engine stack, within the cycle
# that the port budget leaves. The port buffers are put in here and kept,
# because the placer moves no cell from outside into a region.
foreach engine $engines {
  regexp {(\d+)$} [$engine getName] -> index
  set box [$engine getBBox]
  set gap_x [expr {([$box xMax] + [$die xMax]) / 2.0 / $dbu}]

  set nets {}
  set members {}
  foreach bterm [$block getBTerms] {
    if {![string match "ct${index}_*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set engine_pin [$engine findITerm "ct_[string range [$bterm getName] [string length ct${index}_] end]"]
    set pin_y [expr {double([[$engine_pin getBBox] yCenter]) / $dbu}]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
                  -location [list $gap_x $pin_y] -buffer_name ct_port]
    set buffer [$block findInst [get_full_name $buffer]]
    $buffer setDoNotTouch 1
    lappend members $buffer
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]
          || [$inst getGroup] ne "NULL" || [lsearch -exact $members $inst] >= 0} {
        continue
      }
      lappend members $inst
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  make_region $block engine${index}_ciphertext [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]] $members
}
