# ----------------------------------------------------------------------------
# lualaba_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# Mode
set mode                   func
set core_period            8.474
set core_setup_uncertainty 0.2543
set test_mode_value        0
set scan_en_value          0

# Shared files. ORFS reads a copy of this file from its results folder,
# so there they are found through SDC_FILE.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir lualaba_clocks.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

source [file join $constraints_dir lualaba_clocks.sdc]
source [file join $constraints_dir lualaba_test.sdc]
source [file join $constraints_dir lualaba_frontend.sdc]
source [file join $constraints_dir lualaba_host.sdc]
source [file join $constraints_dir lualaba_control.sdc]
source [file join $constraints_dir lualaba_crossings.sdc]
