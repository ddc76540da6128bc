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

# The stage regions keep every other cell out of their boxes, so they stay
# as narrow as the strip was with four lanes, even where a lane is empty.
set engine_x1 [lindex [lsort -integer [lmap engine $engines {[$engine getBBox] xMin}]] 0]
set strip_x1 [expr {max($strip_x1, $engine_x1 - round($::env(STAGE_STRIP_WIDTH) * $dbu))}]

# --------------------------------------------------------------------------
# Record descriptor stage at the north end of the strip
# --------------------------------------------------------------------------

# The rd ports sit on the north edge, above the SRAM lanes, so the nearest
# free rows are the strip's north end. The stage's flops go there, and the
# wire to the record intake gets a cycle of its own.
set north_y [lindex [lsort -integer [lmap engine $engines {[$engine getBBox] yMax}]] end]
set north_engine_x [lindex [lsort -integer [lmap engine $engines {[$engine getBBox] xMin}]] 0]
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
make_region $block descriptor_stage [list $strip_x1 $descriptor_y $north_engine_x $north_y] $members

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

# Each engine's pipes, register stages and reset flop stay in the strip at
# the engine's height, so their engine side is a short wire and the long
# wire to the dispatcher or combiner gets a cycle of its own.
foreach engine $engines {
  regexp {(\d+)$} [$engine getName] -> index
  set pattern "^([join $::env(ENGINE_STAGES) |])(${index}\\.|\\\\\\\[${index}\\\\\\\])"
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 955 "No interface stage of engine $index matches $pattern."
  }
  set box [$engine getBBox]
  set top_y [expr {min([$box yMax], $descriptor_y)}]
  make_region $block engine${index}_stages [list $strip_x1 [$box yMin] [$box xMin] $top_y] $members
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
