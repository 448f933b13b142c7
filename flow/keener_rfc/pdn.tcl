# Top-level power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Derive the bump array and strap plan from the die
set strap_plan $::env(OBJECTS_DIR)/bump_plan.tcl
exec python3 $::env(BUMP_PLAN) \
  --die 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] \
  --strap-plan $strap_plan >@ stdout
source $strap_plan

# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# M7 straps in the free gaps
# A VDD strap stands in every fourth gap between the reserved M7 bands and a
# VSS strap two gaps further on, each centred in its gap, so that no via
# stack lands in a band.
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set period $::env(M7_BAND_PERIOD)
set band_tracks $::env(M7_BAND_TRACKS)
set band_start [expr {($period - $band_tracks) / 2}]
set gap_centre [expr {($track_origin + ($band_start + $band_tracks + ($period - $band_tracks - 1) / 2.0) * $track_step) / $dbu}]
set period_um [expr {$period * $track_step / double($dbu)}]
set m7_width 0.544
set m7_pitch [expr {4 * $period_um}]
set m7_spacing [expr {2 * $period_um - $m7_width}]
set m7_offset $gap_centre

# Core grid
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {1.50}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {4.32} -offset {1.504}
add_pdn_stripe -grid {top} -layer {M7} -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid {top} -layer {M8} -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid {top} -layer {M9} -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# Vias above M6 need wider cut pitches than pdngen's own, which break the
# deck's V6 spacing (45 nm) and the V8 rules.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tree units
# The units bring their own grid up to M6 straps, which are their supply
# pins. The top's M7 straps cross them and land on them.
define_pdn_grid -macro -name {tree_units} -cells {tree_unit} -voltage_domains {CORE} \
  -grid_over_boundary
add_pdn_connect -grid {tree_units} -layers {M6 M7} -cut_pitch {0.078 0.078}

# Staging SRAMs
# Their supply stripes run on M4 across the macro. A denser M5 grid over each
# SRAM meets every stripe and joins the spine's M6 straps.
define_pdn_grid -macro -name {staging} -cells {fakeram_256x128} -voltage_domains {CORE} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid {staging} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.5}
add_pdn_connect -grid {staging} -layers {M4 M5}
add_pdn_connect -grid {staging} -layers {M5 M6}
