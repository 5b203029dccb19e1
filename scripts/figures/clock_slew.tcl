# ----------------------------------------------------------------------------
# clock_slew.tcl  Clock-path slew against the SDC's own limit
# ----------------------------------------------------------------------------

# Run with tclsh. Each mode and corner is measured in an openroad session
# of its own, with one corner's views loaded.

source [file join [file dirname [info script]] common.tcl]

set sdc_dir $::env(FIGURES_SDC_DIR)
set modes   $::env(FIGURES_MODES)

# ============================================================================
# SDC files that set a clock-path limit
# ============================================================================

set limited {}
foreach path [lsort [glob -nocomplain -directory $sdc_dir *.sdc]] {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {(^|[\s;\[\{])set_max_transition\M[^;#]*\s-clock_path\M} $line]} {
      lappend limited [file tail $path]
      break
    }
  }
}

if {[llength $limited] == 0} {
  figure_line clock_path_slew_ns - "SDC limit" PASS \
    "no SDC under $sdc_dir sets set_max_transition -clock_path, so no clock-path limit applies"
  exit 0
}
puts "clock-path limits in [join $limited {, }]"

# ============================================================================
# Every mode at every corner
# ============================================================================

set failed 0
set limits_read 0
set measure [file join [file dirname [info script]] clock_slew_measure.tcl]
foreach mode $modes {
  foreach corner [dict keys $corner_views] {
    set ::env(FIGURES_MODE)   $mode
    set ::env(FIGURES_CORNER) $corner
    if {[catch {exec openroad -exit -no_init -no_splash -threads 1 $measure 2>@ stderr} output]} {
      set failed 1
    }
    foreach line [split $output "\n"] {
      if {[string match "clock_path_slew_*" $line]} {
        puts $line
      }
      if {[regexp {^clock path limits read: ([0-9]+)} $line -> count]} {
        incr limits_read $count
      }
    }
  }
}

# A limit that the text holds but no mode reads means that the SDC was
# read in a way that this check does not see
if {$limits_read == 0} {
  figure_line clock_path_slew_ns - "SDC limit" FAIL \
    "[join $limited {, }] set a clock-path limit, but no mode read one"
  set failed 1
}
exit $failed
