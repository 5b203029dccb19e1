=====================================
Repeatability of the flow
=====================================

The clean-checkout run of commit 2a9dc11 (runs/release_run.txt) did not
rebuild the stage-by-stage database eco-1. Synthesis, floorplan and
placement gave the same 3_place.odb, but the hold repair after the clock
tree ended differently::

    stage by stage   [INFO RSZ-0032] Inserted 2039 hold buffers.
    clean checkout   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
                     [INFO RSZ-0032] Inserted 2036 hold buffers.

1 Clock tree run twice
======================

The clock tree stage (make do-4_1_cts) ran twice, side by side, at eight
threads, from the clean-checkout run's 3_place.odb in two build folders of
its own. Both wrote the same database, and it equals the clean-checkout
run's:

=============================== ==========================================
database                        sha1sum of 4_1_cts.odb (first 20 digits)
=============================== ==========================================
first run                       9414459a30f54955d9e2
second run                      9414459a30f54955d9e2
clean-checkout run of 2a9dc11   9414459a30f54955d9e2
stage-by-stage build (eco-1)    f1452e899a7ac68ce1e2
=============================== ==========================================

So the stage repeats exactly at a fixed thread count, and the thread count
was eight in all four runs (ORD-0030). The two logs differ only in their
paths and in two lines of run time.

2 Cause
=======

The stage-by-stage log has one line that the others lack::

    [WARNING STA-1010] No common period was found between clocks fe_clk and spi_sck.

The stage-by-stage clock tree was built before the scan joins between
fe_clk and spi_sck became bounded paths (commit 3ad008e), and it was never
built again: the flow's make targets hand each stage to ORFS, which judges
a stage by the dates of its databases only, so a changed constraint file or
hook did not make the stage again. Every later stage of eco-1 stood on that
older clock tree.

3 Fix
=====

flow/flow.mk now keeps a stamp for each stage: the sha1 of the files that
the stage reads (RTL, constraints and settings for synthesis, then the
hooks of each stage) and of the thread count. Each flow target first
compares the stamps; the first stage whose stamp changed, and every later
stage, lose their results, so ORFS makes them again. The project's own
rules (global-route repair, ECO, final GDS) depend on the stamp files,
which change only with their content, so a checkout laid anew over a kept
build folder remakes nothing whose inputs are unchanged. Every openroad
and yosys session of the flow runs at FLOW_CORES (eight), detailed routing
included, and the thread count is part of every stamp.
