# Sign-off sources from the built grid

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]

# List the M9 straps that pdngen built
set straps_csv $::env(OBJECTS_DIR)/m9_straps.csv
set table [open $straps_csv w]
puts $table "net,x0,y0,x1,y1"
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        puts $table [format "%s,%.4f,%.4f,%.4f,%.4f" $net_name \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
}
close $table

# Put the source points on the straps under each pad
# bump_plan.py stops when a pad has no strap of its rail under it.
set sources $::env(OBJECTS_DIR)/keener_rfc.sources.toml
exec python3 $::env(BUMP_PLAN) \
  --die 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}] \
  --straps $straps_csv --sources $sources >@ stdout

# Sign-off feeds the grid at these points, so the committed file must match.
if {[catch {exec cmp -s $sources $::env(BUMP_SOURCES)}]} {
  utl::error FLW 960 "$::env(BUMP_SOURCES) does not match the built grid; run make keener_rfc-bumps"
}
