# Self-contained mode SDC

proc progress {message} {
  puts "write_mode_sdc: $::env(MODE_SDC_NAME) $message"
  flush stdout
}

proc stop {message} {
  progress "ERROR $message"
  exit 1
}

# Check the settings
foreach name {MODE_SDC_NAME MODE_SDC_STEP MODE_SDC_ODB MODE_SDC_SPEF MODE_SDC_LIBS MODE_SDC_READ MODE_SDC_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_mode_sdc: ERROR $name is not set"
    exit 1
  }
}
set step $::env(MODE_SDC_STEP)
if {$step ni {write check}} {
  stop "unknown step $step (write or check)"
}
if {$step eq "write" && (![info exists ::env(MODE_SDC_WRITE)] || $::env(MODE_SDC_WRITE) eq "")} {
  stop "MODE_SDC_WRITE is not set"
}
set inputs [concat $::env(MODE_SDC_ODB) $::env(MODE_SDC_SPEF) $::env(MODE_SDC_LIBS) $::env(MODE_SDC_READ)]
if {$step eq "check"} {
  lappend inputs $::env(MODE_SDC_SLACK)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "missing file $path"
  }
}

# Refuse a written SDC that still reads another file
if {$step eq "check"} {
  set handle [open $::env(MODE_SDC_READ)]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s} $line] || [string match */opt/signoff* $line]} {
      stop "$::env(MODE_SDC_READ) is not self-contained: $line"
    }
  }
}

# Read the slow corner and the routed design
# The kit's cell libraries give timing groups on output pins, which would
# print one warning each.
suppress_message STA 1212
progress "reading [llength $::env(MODE_SDC_LIBS)] Liberty files and $::env(MODE_SDC_ODB)"
foreach library $::env(MODE_SDC_LIBS) {
  read_liberty $library
}
read_db $::env(MODE_SDC_ODB)
read_spef $::env(MODE_SDC_SPEF)

# Read the constraints
# The mode SDCs place their port budgets from the clock arrivals of the built
# tree, so the parasitics are read first and read again afterwards. Once an
# SDC has asked for an arrival, the timer keeps each net's reduced model,
# which a later set_load does not reach.
set ::clock_tree_built 1
progress "reading $::env(MODE_SDC_READ)"
if {[catch {read_sdc $::env(MODE_SDC_READ)} message]} {
  stop "read_sdc $::env(MODE_SDC_READ) failed: $message"
}
read_spef $::env(MODE_SDC_SPEF)

# Time as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set slack {}
foreach {check side} {setup max hold min} {
  dict set slack $check [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
set unit [sta::unit_scale_abbrev_suffix time]
progress "worst setup slack [dict get $slack setup] $unit, hold [dict get $slack hold] $unit"

# Write the SDC and its slack
if {$step eq "write"} {
  write_sdc -no_timestamp -digits 6 $::env(MODE_SDC_WRITE)

  # Name the source and state the units, which write_sdc leaves implicit
  set handle [open $::env(MODE_SDC_WRITE)]
  set text [read $handle]
  close $handle
  set source_name [file join [file tail [file dirname $::env(MODE_SDC_READ)]] [file tail $::env(MODE_SDC_READ)]]
  set handle [open $::env(MODE_SDC_WRITE) w]
  puts $handle "# $::env(MODE_SDC_NAME), written from $source_name on [file tail $::env(MODE_SDC_ODB)]"
  puts $handle "set_units -time $unit -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
  puts -nonewline $handle $text
  close $handle

  set record [open $::env(MODE_SDC_SLACK) w]
  dict for {check value} $slack {
    puts $record "$check $value $unit"
  }
  close $record
  progress "wrote $::env(MODE_SDC_WRITE)"
  exit 0
}

# Compare with the slack of the source SDC
set record [open $::env(MODE_SDC_SLACK)]
set expected [read $record]
close $record
set failures 0
foreach check {setup hold} {
  set line [lsearch -inline -index 0 [split [string trim $expected] "\n"] $check]
  if {[llength $line] != 3 || [lindex $line 2] ne $unit} {
    stop "$::env(MODE_SDC_SLACK) has no $check slack in $unit"
  }
  set source_slack [lindex $line 1]
  if {$source_slack eq [dict get $slack $check]} {
    progress "$check slack $source_slack $unit from the source SDC, [dict get $slack $check] $unit read back: same"
  } else {
    progress "$check slack $source_slack $unit from the source SDC, [dict get $slack $check] $unit read back: DIFFERENT"
    incr failures
  }
}
if {$failures} {
  stop "$::env(MODE_SDC_READ) does not reproduce the timing of its source"
}
progress "$::env(MODE_SDC_READ) reads back alone with the same slack"
