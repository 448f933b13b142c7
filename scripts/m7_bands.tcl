# Reserved M7 bands of the top

proc progress {message} {
  puts "m7_bands: $message"
  flush stdout
}

proc stop {message} {
  progress "ERROR $message"
  exit 1
}

# Read the final database
foreach name {BANDS_ODB BANDS_TABLE M7_BAND_PERIOD M7_BAND_TRACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(BANDS_ODB)]} {
  stop "no database at $::env(BANDS_ODB)"
}
read_db $::env(BANDS_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Derive the bands from the M7 track grid
# A band is open to the chip from one minimum spacing outside the wires of its
# first track to one outside those of its last, so that a chip route on every
# band track keeps its spacing to the block's own wires next to the band.
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set period $::env(M7_BAND_PERIOD)
set band_tracks $::env(M7_BAND_TRACKS)
set band_start [expr {($period - $band_tracks) / 2}]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set wide_spacing [$m7 findV55Spacing [$die dx] 0]
set bands {}
for {set first $band_start} {$first + $band_tracks <= $track_count} {incr first $period} {
  set last [expr {$first + $band_tracks - 1}]
  set wire_low [expr {$track_origin + $first * $track_step - $half_width}]
  set wire_high [expr {$track_origin + $last * $track_step + $half_width}]
  lappend bands [list $first $last $wire_low $wire_high [expr {$wire_low - $spacing}] [expr {$wire_high + $spacing}]]
}
progress "[llength $bands] bands of $band_tracks tracks in every $period from track $band_start,\
  M7 width [um [$m7 getWidth]] um, spacing [um $spacing] um, [um $wide_spacing] um beside wide metal"

# Compare with the routing obstructions of the flow
set drawn {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  lappend drawn [list [$box xMin] [$box xMax]]
}
set derived [lmap band $bands {lrange $band 2 3}]
if {[lsort -integer -index 0 $drawn] ne $derived} {
  stop "the database holds [llength $drawn] full-height M7 obstructions that do not match the [llength $derived] bands of the settings"
}
progress "the database's [llength $drawn] M7 band obstructions match"

# Refuse masters with M7 shapes, which are not collected below
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set boxes [concat $boxes [$mpin getGeometry]]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $m7} {
        stop "master [$master getName] has M7 shapes"
      }
    }
  }
}

# Collect the block's M7 shapes as {name x1 x2 width}
set shapes {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # Take a via's own M7 box, because its lower enclosure on M6 reaches
    # further along x.
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          if {[$shape getTechLayer] eq $m7} {
            lappend shapes [list [$net getName] [$shape xMin] [$shape xMax] [expr {min([$shape getDX], [$shape getDY])}]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $m7} continue
          lappend shapes [list [$net getName] [expr {[$point getX] + [$box xMin]}] [expr {[$point getX] + [$box xMax]}] \
            [expr {min([$box getDX], [$box getDY])}]]
        }
      }
    }

    # The path iterator skips the router's patch rectangles, so decode them
    # here. Each is stored as four offsets from the wire point before it.
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_RECT || [$decoder getLayer] ne $m7} continue
      set index [$decoder getJunctionId]
      lassign [$wire getCoord $index] x y
      set x1 [expr {$x + [$wire getData $index]}]
      set x2 [expr {$x + [$wire getData [expr {$index + 2}]]}]
      set y1 [expr {$y + [$wire getData [expr {$index + 1}]]}]
      set y2 [expr {$y + [$wire getData [expr {$index + 3}]]}]
      lappend shapes [list [$net getName] $x1 $x2 [expr {min($x2 - $x1, $y2 - $y1)}]]
    }
  }

  # supply straps and their vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$net getName] [$box xMin] [$box xMax] [expr {min([$box getDX], [$box getDY])}]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] ne $m7} continue
        lappend shapes [list [$net getName] [expr {$x + [$via_box xMin]}] [expr {$x + [$via_box xMax]}] \
          [expr {min([$via_box getDX], [$via_box getDY])}]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend shapes [list [$bterm getName] [$box xMin] [$box xMax] [expr {min([$box getDX], [$box getDY])}]]
      }
    }
  }
}
progress "[llength $shapes] M7 shapes in the block"

# Check every shape against the bands
# A shape wider than the minimum must keep the wide spacing to the band's
# wires, since the abstract states the minimum width for the chip's router.
set band_period [expr {$period * $track_step}]
set first_low [lindex $bands 0 4]
set intruders {}
foreach shape $shapes {
  lassign $shape name x1 x2 width
  set keep_out [expr {$width > [$m7 getWidth] ? $wide_spacing - $spacing : 0}]
  set lowest [expr {max(0, int(floor(double($x1 - $first_low) / $band_period)) - 1)}]
  set highest [expr {min([llength $bands] - 1, int(floor(double($x2 - $first_low) / $band_period)) + 1)}]
  for {set index $lowest} {$index <= $highest} {incr index} {
    lassign [lindex $bands $index] first last wire_low wire_high open_low open_high
    if {$x1 < $open_high + $keep_out && $x2 > $open_low - $keep_out} {
      lappend intruders "$name at x = [um $x1] to [um $x2] um, band $index"
    }
  }
}
if {[llength $intruders]} {
  foreach intruder [lrange $intruders 0 9] {
    progress "in a band: $intruder"
  }
  stop "[llength $intruders] block shapes on M7 lie in a band or too close to it"
}
progress "no block shape on M7 lies in a band"

# Write the table
set table [open $::env(BANDS_TABLE) w]
puts $table "# written by scripts/m7_bands.tcl from the M7 track grid of [file tail $::env(BANDS_ODB)],\
  M7 width [um [$m7 getWidth]] um"
puts $table "band,first_track,last_track,low_um,high_um"
set index 0
foreach band $bands {
  lassign $band first last wire_low wire_high open_low open_high
  puts $table "$index,$first,$last,[um $open_low],[um $open_high]"
  incr index
}
close $table
progress "wrote [llength $bands] bands to $::env(BANDS_TABLE)"
