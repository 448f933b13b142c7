# Top-level floorplan check

# read the placed or routed database named by FLOORPLAN_ODB
foreach name {FLOORPLAN_ODB MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

# Every staging SRAM place takes R0 or MY unless FLOORPLAN_SRAM_ORIENTS names
# the orientations of each place, for example
# "west_lower MX west_upper R0 east_lower R180 east_upper MY".
set sram_orients [dict create west_lower {R0 MY} west_upper {R0 MY} east_lower {R0 MY} east_upper {R0 MY}]
if {[info exists ::env(FLOORPLAN_SRAM_ORIENTS)] && $::env(FLOORPLAN_SRAM_ORIENTS) ne ""} {
  set given $::env(FLOORPLAN_SRAM_ORIENTS)
  if {[catch {dict keys $given} places] || [lsort $places] ne [lsort [dict keys $sram_orients]]} {
    puts "FAIL: FLOORPLAN_SRAM_ORIENTS does not give west_lower, west_upper, east_lower and east_upper"
    exit 1
  }
  dict for {place orients} $given {
    foreach orient $orients {
      if {$orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
        puts "FAIL: FLOORPLAN_SRAM_ORIENTS gives $place the unknown orientation $orient"
        exit 1
      }
    }
  }
  set sram_orients $given
}
puts "INFO: staging SRAM orientations: $sram_orients"

if {![file exists $::env(FLOORPLAN_ODB)]} {
  puts "FAIL: no database at $::env(FLOORPLAN_ODB)"
  exit 1
}
read_db $::env(FLOORPLAN_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc result {ok message} {
  if {$ok} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Outline
set width [$die dx]
set height [$die dy]
set aspect [expr {max($width, $height) / double(min($width, $height))}]
result [expr {$aspect >= 1.0 && $aspect <= 1.3}] \
  [format "die %s x %s um, aspect %.3f (1.0 to 1.3)" [um $width] [um $height] $aspect]

# Tree units
set units {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tree_unit"} { lappend units $inst }
  if {[string match fakeram_* $master]} { lappend srams $inst }
}
result [expr {[llength $units] == 4}] "[llength $units] tree units (4)"
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

set columns [dict create west {} east {}]
foreach inst $units {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $die_centre_x ? "west" : "east"}]
  dict lappend columns $side $inst
  set allowed [expr {$side eq "west" ? {R0 MX} : {MY R180}}]
  result [expr {$orient in $allowed}] "[$inst getName] on the $side column is $orient ([join $allowed { or }])"

  # every signal pin on the spine edge, in the half nearer the centre line
  set spine_edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
  set inner_low [expr {[$box yMin] + ([$box yMax] - [$box yMin]) / 2 <= $die_centre_y ? [$box yMin] + ([$box yMax] - [$box yMin]) / 2 : [$box yMin]}]
  set inner_high [expr {[$box yMin] + ([$box yMax] - [$box yMin]) / 2 <= $die_centre_y ? [$box yMax] : [$box yMin] + ([$box yMax] - [$box yMin]) / 2}]
  set pins 0
  set stray {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set edge_distance [expr {abs($x - $spine_edge)}]
    if {$edge_distance > $dbu || $y < $inner_low || $y > $inner_high} {
      lappend stray [[$iterm getMTerm] getName]
    }
  }
  result [expr {[llength $stray] == 0 && $pins > 0}] \
    "[$inst getName]: $pins signal pins on its spine edge at its inner end ([llength $stray] elsewhere[expr {[llength $stray] ? ": [lrange $stray 0 4]" : ""}])"
}

# Channels between the units of a column
foreach side {west east} {
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $side]]
  if {[llength $pair] != 2} {
    result 0 "$side column holds [llength $pair] units (2)"
    continue
  }
  set south [[lindex $pair 0] getBBox]
  set north [[lindex $pair 1] getBBox]
  set x1 [expr {max([$south xMin], [$north xMin])}]
  set x2 [expr {min([$south xMax], [$north xMax])}]
  set y1 [$south yMax]
  set y2 [$north yMin]
  result [expr {$y2 - $y1 <= 12 * $dbu && $y2 > $y1}] "$side channel [um [expr {$y2 - $y1}]] um high (at most 12)"
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} { lappend inside [$inst getName] }
  }
  result [expr {[llength $inside] == 0}] "$side channel holds [llength $inside] instances[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}]"
  set kept 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} { set kept 1 }
  }
  result $kept "$side channel is covered by a placement blockage"
}

# Staging SRAMs
# The SRAMs stand in two columns of two, west and east of their common centre.
result [expr {[llength $srams] == 4}] "[llength $srams] staging SRAMs (4)"
set sram_centre_x 0
foreach inst $srams {
  set box [$inst getBBox]
  set sram_centre_x [expr {$sram_centre_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $srams]}]
}
set sram_columns [dict create west {} east {}]
foreach inst $srams {
  set box [$inst getBBox]
  dict lappend sram_columns [expr {([$box xMin] + [$box xMax]) / 2.0 < $sram_centre_x ? "west" : "east"}] $inst
}
foreach side {west east} {
  set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $sram_columns $side]]
  if {[llength $column] != 2} {
    result 0 "$side column holds [llength $column] staging SRAMs (2)"
    continue
  }
  foreach inst $column place {lower upper} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set allowed [dict get $sram_orients ${side}_$place]
    result [expr {$orient in $allowed}] "[$inst getName], $place on the $side, is $orient ([join $allowed { or }])"

    # The pins are on the master's west edge, so R0 and MX face west, MY and
    # R180 east.
    if {$orient in {MY R180}} {
      set x1 [$box xMax]
      set x2 [expr {[$box xMax] + 8 * $dbu}]
    } else {
      set x1 [expr {[$box xMin] - 8 * $dbu}]
      set x2 [$box xMin]
    }
    set blocked {}
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} continue
      if {[overlaps [$other getBBox] $x1 [$box yMin] $x2 [$box yMax]]} { lappend blocked [$other getName] }
    }
    set inside_die [expr {$x1 >= [$die xMin] && $x2 <= [$die xMax]}]
    result [expr {[llength $blocked] == 0 && $inside_die}] \
      "[$inst getName]: 8 um pin channel from x = [um $x1] to [um $x2] is free of macros"
  }
}

# Pin sides
set spine_low [$die xMin]
set spine_high [$die xMax]
foreach inst [dict get $columns west] { set spine_low [expr {max($spine_low, [[$inst getBBox] xMax])}] }
foreach inst [dict get $columns east] { set spine_high [expr {min($spine_high, [[$inst getBBox] xMin])}] }
set channel_low [$die yMin]
set channel_high [$die yMax]
foreach inst [dict get $columns east] {
  set box [$inst getBBox]
  if {[$box yMax] <= $die_centre_y} { set channel_low [expr {max($channel_low, [$box yMax])}] }
  if {[$box yMin] >= $die_centre_y} { set channel_high [expr {min($channel_high, [$box yMin])}] }
}
set south_wrong {}
set east_wrong {}
set unplaced {}
set south_count 0
set east_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
    lappend unplaced $name
    continue
  }
  if {[regexp {^(m_axi_|reg_|scan_|test_mode$)} $name]} {
    incr south_count
    if {[$box yMin] != [$die yMin] || [$box xMin] < $spine_low || [$box xMax] > $spine_high} {
      lappend south_wrong $name
    }
  } elseif {[string match m_axis_* $name]} {
    incr east_count
    if {[$box xMax] != [$die xMax] || [$box yMin] < $channel_low || [$box yMax] > $channel_high} {
      lappend east_wrong $name
    }
  }
}
result [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports unplaced"
result [expr {$south_count > 0 && [llength $south_wrong] == 0}] \
  "$south_count AXI4, register and test pins on the south edge of the spine ([llength $south_wrong] elsewhere[expr {[llength $south_wrong] ? ": [lrange $south_wrong 0 4]" : ""}])"
result [expr {$east_count > 0 && [llength $east_wrong] == 0}] \
  "$east_count label stream pins on the east edge between y = [um $channel_low] and [um $channel_high] ([llength $east_wrong] elsewhere[expr {[llength $east_wrong] ? ": [lrange $east_wrong 0 4]" : ""}])"

# Routing layers
result [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER) (M7)"
set m7 [$tech findLayer M7]
set top_level [$m7 getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}

# walk every routed signal wire once, and keep its M7 shapes for the band check
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set m7_shapes {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes {}

  # segments and vias
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape xMax]]
    }
  }

  # The path iterator skips the router's patch rectangles, so decode them
  # here. Each is stored as four offsets from the wire point before it.
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_RECT} continue
    set index [$decoder getJunctionId]
    lassign [$wire getCoord $index] x y
    lappend shapes [list [list [$decoder getLayer]] \
      [expr {$x + [$wire getData $index]}] [expr {$x + [$wire getData [expr {$index + 2}]]}]]
  }

  set above 0
  foreach shape $shapes {
    lassign $shape layers x1 x2
    foreach layer $layers {
      if {[$layer getRoutingLevel] > $top_level} { set above 1 }
      if {$layer eq $m7} { lappend m7_shapes [list [$net getName] $x1 $x2] }
    }
  }
  if {$above} { lappend high [$net getName] }
  incr routed
}
puts "INFO: $routed routed signal nets with [llength $m7_shapes] shapes on M7"
result [expr {[llength $high] == 0}] "[llength $high] signal pins or wires above M7[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"

# Reserved M7 bands
# A third of the M7 tracks, spread evenly, must be covered by routing
# obstructions over the whole die height.
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$m7 getWidth] / 2}]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  set first [expr {int(ceil(double([$box xMin] + $half_width - $track_origin) / $track_step))}]
  set last [expr {int(floor(double([$box xMax] - $half_width - $track_origin) / $track_step))}]
  if {$last >= $first} { lappend bands [list $first $last [$box xMin] [$box xMax]] }
}
set bands [lsort -integer -index 0 $bands]
set reserved 0
set gaps {}
set previous ""
foreach band $bands {
  lassign $band first last
  incr reserved [expr {$last - $first + 1}]
  if {$previous ne ""} { lappend gaps [expr {$first - $previous - 1}] }
  set previous $last
}
set share [expr {$track_count ? double($reserved) / $track_count : 0}]
result [expr {[llength $bands] > 0 && abs($share - 1.0 / 3) <= 0.02}] \
  [format "M7 bands: %d bands reserve %d of %d tracks (%.1f%%, a third)" [llength $bands] $reserved $track_count [expr {100 * $share}]]
set widths [lsort -unique [lmap band $bands {expr {[lindex $band 1] - [lindex $band 0] + 1}}]]
set gap_values [lsort -unique $gaps]
result [expr {[llength $widths] == 1 && [llength $gap_values] == 1}] \
  "M7 bands evenly spread: band widths {$widths} tracks, gaps {$gap_values} tracks"

# no shape inside a band: supply wires and vias, signal wires and pins
proc in_band {x1 x2} {
  foreach band $::bands {
    if {$x1 < [lindex $band 3] && $x2 > [lindex $band 2]} { return 1 }
  }
  return 0
}
set intruders {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set touches [expr {[[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7"}]
      } else {
        set touches [expr {[$box getTechLayer] eq $m7}]
      }
      if {$touches && [in_band [$box xMin] [$box xMax]]} { lappend intruders "[$net getName] at x = [um [$box xMin]]" }
    }
  }
}
foreach shape $m7_shapes {
  lassign $shape name x1 x2
  if {[in_band $x1 $x2]} { lappend intruders $name }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && [in_band [$box xMin] [$box xMax]]} { lappend intruders [$bterm getName] }
    }
  }
}
result [expr {[llength $intruders] == 0}] \
  "[llength $intruders] shapes inside the M7 bands[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# Drivers of the tree unit inputs
# Each unit's port budget assumes a BUFx4 next to the pin.
set reach [expr {10 * $dbu}]
set weak {}
set checked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tree_unit"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} continue
    if {[string match *clk* [$mterm getName]]} continue
    incr checked
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {![regexp {^BUFx(4|5|6|8|10|12|16|24)} [$master getName]] || $distance > $reach} {
      lappend weak "[$inst getName]/[$mterm getName] ([$master getName], [um $distance] um)"
    }
  }
}
result [expr {$checked > 0 && [llength $weak] == 0}] \
  "[llength $weak] of $checked tree unit inputs without a BUFx4 or stronger within 10 um[expr {[llength $weak] ? ": [lrange $weak 0 4]" : ""}]"

# Spine utilization, for the record
set cell_area 0
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double(([$box xMax] - [$box xMin])) * ([$box yMax] - [$box yMin])}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {$row_area > 0} {
  puts [format "INFO: standard cells %.0f um2 in %.0f um2 of rows, %.1f%%" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
