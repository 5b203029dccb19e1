# ----------------------------------------------------------------------------
# lualaba_clocks.sdc  Clocks, derates and board environment
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Core clock from the north pad
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  0.05                    [get_clocks core_clk]

# Sample and SPI clocks. In test_mode the clock muxes hand both domains to
# core_clk, and these two ports then clock nothing.
if {$test_mode_value ne 1} {
  create_clock -name fe_clk  -period 30.547 [get_ports fe_clk]
  create_clock -name spi_sck -period 50.0   [get_ports spi_sck]
  set_clock_uncertainty -setup 0.9165 [get_clocks fe_clk]
  set_clock_uncertainty -setup 1.5    [get_clocks spi_sck]
  set_clock_uncertainty -hold  0.05   [get_clocks {fe_clk spi_sck}]
}

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Bound on crossings and asynchronous pins, one functional core period
set crossing_bound 8.474

# Clock of the sample logic
if {$test_mode_value ne 1} {
  set fe_logic_clock fe_clk
} else {
  set fe_logic_clock core_clk
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Board
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
