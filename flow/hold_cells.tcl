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
    if {$cells < 1 && $slack < 0} {
      # Without room for a delay cell, the largest smaller cell that keeps
      # 0.05 ns of setup is tried, each judged by the timer
      set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd1_1 \
        -buffer_name ${tag}_hold_cell_$made -net_name ${tag}_hold_net_$made]]
      set kept ""
      foreach master {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set setup_after [get_property $pin slack_max]
        if {$setup_after eq "" || $setup_after eq "INF" || $setup_after >= 0.05} {
          set kept $master
          break
        }
      }
      if {$kept eq ""} {
        # Out again: the load goes back to the buffer's input net
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm X] getNet]
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $input_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        incr skipped
        utl::warn FLW 964 [format "Hold cells: %s at %.3f ns has no setup room (%.3f ns)" $name $slack $setup]
        continue
      }
      incr made
      incr mended
      utl::info FLW 965 [format "Hold cells: %s at %.3f ns gets one %s (setup %.3f ns)" \
        $name $slack $kept [get_property $pin slack_max]]
      continue
    }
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
