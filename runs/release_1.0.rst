=====================================
Release 1.0
=====================================

Release 1.0 is the layout of the clean-checkout make signoff run of commit
7f94456 (runs/clean_run.txt): a fresh clone with an empty build folder,
started at 11776f6 and moved to 2c7cfaa before its ECO stage and to 7f94456
during it; the flow stages before the ECO were kept by their unchanged
content stamps, and they equal the b259899 run's bit for bit. The commit
that adds this record changes records and documents only.

1 Runs and verdicts
===================

============================================= =================================================
run                                           verdict
============================================= =================================================
make signoff (flow, ECO, GDS, sign-off with   SIGNOFF OPEN: 28 checks pass; open: routing
--record, own checks, views, pad list)        (top_layer, the 'tool:' row); not applicable:
                                              frozen, rebuilt, levels, faults, record
signoff run signoff/lualaba.toml --release,   SIGNOFF FAIL: 29 checks pass (record compared,
same checkout and database, --out             18 of 18 items); failed: routing (top_layer);
build/signoff_release, 66 minutes             not applicable: frozen, rebuilt, levels, faults
make ci, fresh clone of 7f94456, empty HOME   passed in 16.8 minutes
(.ci/run)
============================================= =================================================

The release bars admit no open item, so the release run fails on the one
'tool:' row: the routing check counts the 28 signal bond pads' TopMetal2
pins as nets above Metal5, and the own signal_layers check stands in for it
(0 shapes above Metal5 on 97,292 nets).

2 Own checks of the release layout
==================================

* scan-flush: 11,979 scan flops on 4 chains of 2,995, 2,995, 2,995 and
  2,994, each flushed with its pattern in order.
* xcheck: no control output unknown after reset; scan_out at 0.
* bist-netlist: 15 runs on the final netlist pass in 10,250 core cycles
  (limit 12,000): every macro and both ports of the sample buffers, and
  each faulty-memory case flags its macro alone. The runs are zero-delay;
  Icarus was not used to annotate the sign-off SDF, and static timing
  covers the timing.
* figures: utilization 61.5%, fe_clk insertion 3.465 ns (at most 3.5 ns),
  chain spread 1 flop, DC electromigration worst ratio 0.159 (Metal1), no
  clock-path slew limit set in any SDC, 0 signal shapes above Metal5.
* views: GDS with seal ring and fill, LEF abstract, Liberty at three
  corners, netlists with and without supplies, SPEF at three corners, SDC
  of func, shift and bist, all written into build/views; the pad list
  (doc/pad_list.rst) written again and unchanged.

3 Not run, and weak
===================

* The kit's extra DRC rules (decks.extra_rules is false, as at a release
  above 10,000 cells).
* Gate-level BIST and scan with cell delays: not run (see above).
* fe_clk insertion has 35 ps of margin (runs/closure.rst, class 5).
* The kit's antenna deck without diode credit, run as a probe, finds one
  cell's gates at 200.9 against 200 (runs/antenna_strict.rst).

4 Release run excerpt
=====================

`signoff run signoff/lualaba.toml --release -j 6 --out build/signoff_release`
in the checkout of the make signoff run, after it, on its database (lines
cut at 200 characters, notes left out):

    signoff 1.6d: lualaba (block, ihp-sg13g2); logs in /var/cache/lualaba/release3_build/signoff_release
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  bench        17 of 17 items passed, 112 s
    PASS  placement    3 of 3 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  antenna      1 of 1 items passed, 149 s
    PASS  crossings    22 of 22 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  grid         11 of 11 items passed, 558 s
    PASS  parasitics   3 of 3 items passed, 810 s
    PASS  electrical   28 of 28 items passed, 817 s
    PASS  slack        54 of 54 items passed, 830 s
    PASS  corners      15 of 15 items passed, 835 s
    PASS  power        5 of 5 items passed, 1584 s
    PASS  macros       15 of 15 items passed, 1969 s
    PASS  rtl          7 of 7 items passed, 1987 s
    PASS  constrained  26 of 26 items passed, 2088 s
    PASS  clocks       15 of 15 items passed, 2088 s
    PASS  exceptions   3 of 3 items passed, 2088 s
    PASS  sdc          34 of 34 items passed, 2088 s
    PASS  ir           2 of 2 items passed, 2134 s
    FAIL  routing      4 of 5 items passed, 2186 s
            fail top_layer: 28 nets above Metal5: bist_done on TopMetal2 at 1715.000 2832.000 um, bist_fail on TopMetal2 at 1879.000 2832.000 um, bist_start on TopMetal2 at 1058.000 2832.000 um, core_clk 
    PASS  drc          3 of 3 items passed, 2453 s
    PASS  gatesim      24 of 24 items passed, 2558 s
    PASS  mutants      2 of 2 items passed, 2909 s
    PASS  lvs          25 of 25 items passed, 3930 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL lualaba (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
