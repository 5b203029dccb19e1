# ----------------------------------------------------------------------------
# lualaba.toml  Sign-off configuration of the flat chip
# ----------------------------------------------------------------------------

include  = "signoff/lualaba.limits.toml"
design   = "design.json"
patience = 4

# The final layout is the ECO variant, and its GDS carries the seal ring
# and fill
[files]
synth = "build/flow/results/ihp-sg13g2/lualaba/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/lualaba/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/lualaba/eco/lualaba.gds"

# The kit's extra rules are left out, as a release leaves them out above
# 10,000 cells. On the first routed layout two of their six slices ran
# 2.6 hours and over 2.7 hours, which a whole run cannot carry.
[decks]
extra_rules = false

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lualaba_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lualaba_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/lualaba_bist.sdc"]

# ============================================================================
# Corners
# ============================================================================

# The kit's corners, with the pad ring's Liberty at each

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ============================================================================
# Pads
# ============================================================================

[[timing.macro_pin]]
name   = ["u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad",
          "u_pad_epoch_stb/pad", "u_pad_scan_out_*/pad"]
reason = """The output pads' own capacitance limit lies below the 10 pF board load, while their \
delay tables reach 15 pF, so the board load is held to the tables' range."""

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = """Scan flops replace the plain ones after the floorplan and the chains are stitched \
after global placement, so the RTL ties scan_out low and leaves scan_in unread."""

# ============================================================================
# Crossings
# ============================================================================

# Synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["*block_toggle"]
reason = "The block toggle flips once a block, 125 us apart, and the core takes it through sync_2ff."

[[crossing]]
scheme = "synchroniser"
from   = ["fe_en", "time_mark"]
reason = "Asynchronous pins held for four core cycles, taken into the fe domain through sync_2ff."

[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
reason = "Asynchronous pin held for four core cycles, taken into the core through sync_2ff."

[[crossing]]
scheme = "synchroniser"
from   = ["*meas_enable"]
reason = "A register bit that the host changes, taken into the fe domain through sync_2ff."

[[crossing]]
scheme = "synchroniser"
from   = ["*request_toggle"]
reason = "The SPI request toggle flips once a word, at least 1.6 us apart, and the core takes it through sync_2ff."

[[crossing]]
scheme = "synchroniser"
from   = ["*acknowledge_toggle"]
reason = "The read acknowledge toggle flips once a word, and the SPI side takes it through sync_2ff."

# Data qualified by a synchronized toggle
[[crossing]]
scheme = "qualified"
from   = ["*record_valid", "*record_source", "*record_index"]
reason = "The block record is written before the toggle flips and is held for the whole next block."

[[crossing]]
scheme = "qualified"
from   = ["*hold_write", "*hold_late", "*hold_address", "*hold_data"]
reason = "The holding register is written with its request toggle and is stable until the next word, 1.6 us later."

[[crossing]]
scheme = "qualified"
from   = ["*read_data"]
reason = "The read data register is loaded with the acknowledge toggle and is held until the next read."

# Static signals
[[crossing]]
scheme = "static"
from   = ["*meas_source", "*meas_period"]
reason = """The register file ignores writes to CONTROL.meas_source and MEAS_PERIOD while meas_enable is 1. \
The fe domain uses them only while its synchronized meas_enable is 1 and on the fe_clk edge at which that \
rises, which comes at least one fe_clk period after meas_enable rises; it falls within three fe_clk periods \
of meas_enable. Host writes land at least 1.6 us apart, so neither changes while the fe domain uses it."""

[[crossing]]
scheme = "static"
from   = ["*bist_active"]
reason = "bist_active rises only in test_mode, where the fe domain runs on core_clk, so it stays low in func."

[[crossing]]
scheme = "static"
from   = ["*u_mbist*"]
to     = ["*u_collar_a*"]
reason = "The controls of the port A collars stay idle while test_mode is low."

[[crossing]]
scheme = "static"
from   = ["*u_collar_a.fail_flag"]
reason = "The port A fail flags change only during BIST, on core_clk through the clock mux, and are read after it."

# Resets
[[crossing]]
scheme = "reset"
from   = ["*fe_reset"]
reason = "CONTROL.fe_reset joins rst_n ahead of the fe reset synchronizer."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["*u_host_if*", "*spi_miso*"]
modes  = ["func"]
reason = """The SPI side has no reset synchronizer. spi_cs_n must be high while rst_n rises, so spi_sck \
is stopped at the release and no flop sees an edge near it."""

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["*block_toggle", "*record_valid", "*record_source", "*record_index"]
modes  = ["func"]
reason = """The block toggle and record are reset by rst_n alone. They keep their reset value for at \
least a block after the release, because capture starts only after the fe reset synchronizer \
releases, so a late release changes nothing."""

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts at once and is released through each domain's reset_sync."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "bist"]
reason = "In test modes the pin bypasses the reset synchronizers so that the tester controls every reset."

# ============================================================================
# Extra bench runs
# ============================================================================

# The twelve runs of design.json are the bench's limit. The bump-jump-off
# case runs as the bumpjump run from its own case root, where an E1-C
# channel in every lane has bj_enable low and must keep its counter and
# code phase.
[[extra_bench]]
top       = "lualaba_tb"
files     = ["tb/spi_master.sv", "tb/fe_driver.sv", "tb/program_runner.sv", "tb/lualaba_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=bumpjump +case_root=tests/cases/bumphold"]

# ============================================================================
# Power
# ============================================================================

[power]
mode     = "func"
workload = "test=workload"

# ============================================================================
# Faults
# ============================================================================

# The BIST fe reset synchronizer stuck in reset shows only with a faulty
# memory, which the bench's good models never are, so the fault bench
# carries it
[[fault]]
name    = "mbist_fe_reset_stuck"
patch   = "tests/faults/mbist_fe_reset_stuck.patch"
command = "make bist-fault"
says    = "BENCH FAIL BIST_RESULT is 0x00000400 with fault u_sbuf_0:A"

# A very-early or prompt power that loses its Q term changes a bump-jump
# step only where that correlation lies mostly in Q. Channels 1 and 14 of
# the bumpjump case jump forward on such a very-early power, and channel
# 18 holds its counter on such a prompt power, so the bench's bumpjump run
# carries both.
[[fault]]
name    = "disc_very_early_dot"
patch   = "tests/faults/disc_very_early_dot.patch"
fails   = "bench:run/test=bumpjump"

[[fault]]
name    = "disc_prompt_dot"
patch   = "tests/faults/disc_prompt_dot.patch"
fails   = "bench:run/test=bumpjump"
