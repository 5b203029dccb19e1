# ----------------------------------------------------------------------------
# hold_cells.tcl  Delay cells at endpoints that repair left
# ----------------------------------------------------------------------------

# repair_timing -hold can stop with endpoints short of the margin
# (RSZ-0064), among them input ports whose first register sits deep in a
# clock tree (scan_in to a fe_clk register, -0.13 ns after the tree), and it
# mends no reset pin that misses removal. Each such endpoint at the fast
# corner gets a chain of delay cells right in front of it, as long as the
# setup slack at the slow corner allows. The count is judged once, at
# hold_step ns a cell, so that no timing update is needed between cells.
proc hold_cells {margin tag} {
  set hold_step  0.20
  set setup_step 0.80

  # Paths go stale at the first timing query, so endpoints and slacks are
  # read out first
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                  -slack_max [expr {$margin - 0.005}]] {
    if {$path eq ""} {
      continue
    }
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }

  set made 0
  set mended 0
  set skipped 0
  foreach endpoint $endpoints {
    lassign $endpoint name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set cells [expr {int(ceil(($margin - $slack) / $hold_step))}]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF"} {
      set setup 1e9
    }
    set cells [expr {min($cells, 6, int(floor(($setup - 0.05) / $setup_step)))}]
    if {$cells < 1} {
      incr skipped
      utl::warn FLW 964 [format "Hold cells: %s at %.3f ns has no setup room (%.3f ns)" $name $slack $setup]
      continue
    }
    for {set cell 0} {$cell < $cells} {incr cell} {
      insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name ${tag}_hold_cell_$made -net_name ${tag}_hold_net_$made
      incr made
    }
    incr mended
    utl::info FLW 965 [format "Hold cells: %s at %.3f ns gets %d delay cells" $name $slack $cells]
  }
  utl::info FLW 966 "Hold cells: $made delay cells at $mended endpoints, $skipped endpoints without setup room"
}
