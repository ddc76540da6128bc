# ==========================================================================
# macros.tcl  Engine stack and RAM column placement
# ==========================================================================

source $::env(TOP_FLOW)/bumps.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# Origins snap to a grid that keeps block pins on their tracks
proc snap {value grid {direction down}} {
  set steps [expr {round($value / $grid * 1e6) / 1e6}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  expr {$steps * $grid}
}

# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------

# No cells in the square and no signal wires on M1 to M7
lassign [lmap value $::keepout_box {expr {round($value * $dbu)}}] bx1 by1 bx2 by2
odb::dbBlockage_create $block $bx1 $by1 $bx2 $by2
foreach layer $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $layer] $bx1 $by1 $bx2 $by2
}

# Cells keep KEEPOUT_HALO from the square, so that no pin lies within a
# wire's spacing of its obstructions. Cells placed against it left the
# router with shorts at its south-east corner on top runs 33 to 36.
set halo [expr {round($::env(KEEPOUT_HALO) * $dbu)}]
odb::dbBlockage_create $block [expr {$bx1 - $halo}] [expr {$by1 - $halo}] \
  [expr {$bx2 + $halo}] [expr {$by2 + $halo}]
utl::info FLW 942 [format "Keep-out %.3f %.3f %.3f %.3f um." {*}$::keepout_box]

# --------------------------------------------------------------------------
# Engines
# --------------------------------------------------------------------------

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(ENGINE_MASTER)} {
    lappend engines $inst
  }
}
set engines [lsort -command {apply {{a b} {
  regexp {(\d+)} [$a getName] -> ia
  regexp {(\d+)} [$b getName] -> ib
  expr {$ia - $ib}
}}} $engines]
set engine_master [[lindex $engines 0] getMaster]
set engine_w [expr {double([$engine_master getWidth]) / $dbu}]
set engine_h [expr {double([$engine_master getHeight]) / $dbu}]
set engine_count [llength $engines]

# The stack pitch is a whole number of 0.192 um steps and leaves gaps up
# to the channel limit. Height beyond that is split north and south.
set engine_x [snap [expr {$die_w - $::env(ENGINE_EAST_GAP) - $engine_w}] 0.192 up]
set stack_h [expr {$die_h - 2 * $::env(ENGINE_EDGE_GAP)}]
set pitch [snap [expr {min($stack_h / $engine_count, $engine_h + $::env(CHANNEL_MAX))}] 0.192]
if {$pitch < $engine_h} {
  utl::error FLW 949 "The die is too short for $engine_count engines."
}
set south_y [snap [expr {($die_h - ($engine_count - 1) * $pitch - $engine_h) / 2.0}] 0.192]
set index 0
foreach inst $engines {
  set y [expr {$south_y + ($engine_count - 1 - $index) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $engine_x $y] -orientation R0
  utl::info FLW 943 [format "Engine %d %s at %.3f %.3f." $index [$inst getName] $engine_x $y]
  incr index
}

# --------------------------------------------------------------------------
# RAM lanes
# --------------------------------------------------------------------------

# Every RAM has its pins on the west edge, so each lane keeps a channel on
# its west side. R0 and MX only, because pins and straps are on M4.
set ram_w [expr {double([[[ord::get_db] findMaster fakeram_256x128] getWidth]) / $dbu}]
set lanes $::env(RAM_LANES)

# The lanes keep the least channel, and the rest of the width is the strip
# between the last lane and the engines, which holds the engines' interface
# stages (regions.tcl). Channels widen only where the strip would
# pass the channel limit.
set channel [expr {max($::env(RAM_CHANNEL_MIN), ($engine_x - $lanes * $ram_w - $::env(CHANNEL_MAX)) / $lanes)}]
set strip [expr {$engine_x - $lanes * ($ram_w + $channel)}]
if {$strip < $::env(RAM_CHANNEL_MIN)} {
  utl::error FLW 944 "$lanes RAM lanes leave a strip of $strip um beside the engines."
}

# Lanes from the west edge
set lane_x {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_x [snap [expr {$channel + $lane * ($ram_w + $channel)}] 0.054 up]
}
utl::info FLW 954 [format "RAM channels %.3f um, strip beside the engines %.3f um." $channel \
  [expr {$engine_x - [lindex $lane_x end] - $ram_w}]]

# RAMs by lane, in name order within a group. Each lane lists the groups
# it holds from the north edge down, then after the entry south those it
# holds from the south edge up. An entry group:count takes only the next
# count RAMs of its group.
set taken {}
proc take_rams {block group count} {
  upvar taken taken
  lassign $::env(RAM_$group) master pattern
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]
        && [lsearch -exact $taken $name] < 0} {
      lappend found $name
    }
  }
  set found [lsort -dictionary $found]
  if {$count ne ""} {
    set found [lrange $found 0 [expr {$count - 1}]]
  }
  set taken [concat $taken $found]
  return $found
}

# No RAM may reach into the keep-out, or within a channel of it north or south
proc check_keepout {name x y width height channel} {
  lassign $::keepout_box kx1 ky1 kx2 ky2
  if {$x < $kx2 && $x + $width > $kx1 && $y < $ky2 + $channel && $y + $height > $ky1 - $channel} {
    utl::error FLW 947 "RAM $name reaches into the keep-out."
  }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [lindex $lane_x $lane]
  set top [expr {$die_h - $channel}]
  set bottom $channel
  set side north
  foreach entry [expr {[info exists ::env(RAM_LANE_$lane)] ? $::env(RAM_LANE_$lane) : ""}] {
    if {$entry eq "south"} {
      set side south
      continue
    }
    lassign [split $entry :] group count
    foreach name [take_rams $block $group $count] {
      set inst [$block findInst $name]
      set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
      if {$side eq "north"} {
        set y [snap [expr {$top - $height}] 0.048]
        set orient R0
        set top [expr {$y - $channel}]
      } else {
        set y [snap $bottom 0.048 up]
        set orient MX
        set bottom [expr {$y + $height + $channel}]
      }
      if {$top < $bottom - $channel} {
        utl::error FLW 947 "RAM $name does not fit in lane $lane."
      }
      check_keepout $name $x $y $ram_w $height $channel
      place_macro -macro_name $name -location [list $x $y] -orientation $orient
      utl::info FLW 948 [format "RAM %s in lane %d at %.3f %.3f %s." $name $lane $x $y $orient]
      lappend lane_rams($lane) [list $y [expr {$y + $height}]]
    }
  }
  set lane_gap($lane) [list [expr {$bottom - $channel}] [expr {$top + $channel}]]
}

# Where a lane's column is empty beside the pin edge of the next lane's RAM,
# that RAM's pins escape through the gap, so the gap takes cells only up to
# PIN_MOUTH_DENSITY percent. Packed to 49%, with hold buffers, it left the
# router with 68 shorts on M6 at the pins of u_key_power.g_power[6] (top run
# 38a); a hard blockage there pushed the logic into the RAM gaps of the next
# lanes and tripled global-route overflow (run 38b).
for {set lane 0} {$lane < $lanes - 1} {incr lane} {
  lassign $lane_gap($lane) gap_low gap_high
  set next [expr {$lane + 1}]
  foreach span [expr {[info exists lane_rams($next)] ? $lane_rams($next) : ""}] {
    lassign $span ram_low ram_high
    set low [expr {max($gap_low, $ram_low)}]
    set high [expr {min($gap_high, $ram_high)}]
    if {$high - $low < 1.0} {
      continue
    }
    set x [lindex $lane_x $lane]
    set mouth [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round(($x + $ram_w) * $dbu)}] [expr {round($high * $dbu)}]]
    $mouth setMaxDensity $::env(PIN_MOUTH_DENSITY)
    utl::info FLW 964 [format "Pin mouth of lane %d, %.3f %.3f %.3f %.3f um, cells up to %s%%." \
      $next $x $low [expr {$x + $ram_w}] $high $::env(PIN_MOUTH_DENSITY)]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(ENGINE_MASTER)
      && [lsearch -exact $taken [$inst getName]] < 0} {
    utl::error FLW 946 "RAM [$inst getName] has no lane."
  }
}

source $::env(TOP_FLOW)/regions.tcl
