# ----------------------------------------------------------------------------
# read_mode.tcl  Mode constraints and parasitics as the sign-off reads them
# ----------------------------------------------------------------------------

# The mode's SDC is sourced from the project root on a built tree, with the
# sign-off's variables set
proc read_mode_constraints {sdc mode corner role} {
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1

  set here [pwd]
  cd $::env(VIEWS_ROOT)
  uplevel #0 [list source $sdc]
  cd $here
}

# The reader takes the extraction's own divider; setting the timer's path
# divider to it as well left 44 drivers half annotated on the final layout
proc read_corner_parasitics {spef} {
  read_spef $spef

  # An extraction of another layout leaves drivers bare or half annotated
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated} $annotation -> bare]
      || ![regexp {Found ([0-9]+) partially} $annotation -> partial]} {
    error "no annotation report for $spef"
  }
  set nets [llength [[ord::get_db_block] getNets]]
  if {$partial > 0 || $bare > 0.05 * $nets} {
    error "$spef does not fit the database, $bare drivers unannotated and $partial in part, of $nets nets"
  }
  puts "Parasitics $spef: $bare drivers unannotated of $nets nets"
}
