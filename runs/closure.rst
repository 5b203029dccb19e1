=====================================
Closure by class of violation
=====================================

This record follows each class of miss of the previous layouts (eco-1's
whole run, runs/signoff_final.txt, the clean-checkout run of 2a9dc11,
runs/release_run.txt, and that of b259899, runs/clean_run_b259899.txt) to
the clean-checkout run of 7f94456 (runs/clean_run.txt). The flow changes that every class shares are the
fitted wire RC (runs/rc_correlation.rst), which brought the estimate before
routing near the extraction, and the ECO in rounds on its own extraction
(runs/eco.rst). The figures after are the sign-off's unless a line says
otherwise.

1 Figures before and after
==========================

The following table gives each class's worst figure on eco-1, on the
2a9dc11 and b259899 runs and on this run.

====================================== =============== =============== =============== ===============
class                                  eco-1           2a9dc11 run     b259899 run     this run
====================================== =============== =============== =============== ===============
setup, func, slow (ns)                 -1.593          -2.859          +0.013          +0.045
hold, every mode, fast (ns)            -0.091          -0.318 (shift)  +0.020          +0.043
removal, fast (ns)                     -0.046          -0.059          met             met
slew pins, func, slow / typ / fast     173 / 50 / 38   162 / 56 / 42   36 / 27 / 26    0 / 0 / 0
capacitance pins, func, slow           138             118             1               0
clock pin slew, typ (ps)               303.5           370.2           met             met
fe_clk insertion, slow (ns)            4.387           4.287           3.167           3.465
DRC markers                            1 (NW.b1)       1 (NW.b1)       0               0
scan_out output delay, func and bist   not constrained not constrained met             met
====================================== =============== =============== =============== ===============

2 Classes
=========

1. Setup on core_clk. The routed database read -0.200 ns on the ECO's own
   extraction before the ECO (the b259899 and this run's route are the same
   database, bit for bit), where route-2 had read -3.685 ns and the 2a9dc11
   route -3.732 ns: with the fitted wire RC the repair before routing saw
   nearly the routed delays. The ECO's rounds then took it to +0.045 ns on
   their own extraction. No register stage was added to the host read
   paths, and no multicycle path was made. After: +0.045 ns at sign-off.
2. Crossing bound from bist_active to fe_capture's buffer data
   (-0.260 ns on eco-1). After: met, as every bound of the slack check.
3. Macro pin drivers. Tie cells stand beside their memory pins in every ECO
   round (692 made, 642 removed in round 1). The collars and fe_capture's
   write registers were held in fences beside the sample buffers in a
   trial (runs/fe_clk_region.rst), which lost 6 ns of placed slack without
   timing-driven placement and was not taken. The drivers stay where the
   placer puts them; instead, each ECO round splits every net whose load
   is slow on the extraction with sg13g2_buf_8 repeaters every 250 um, the
   last beside the memory pins (runs/eco.rst, Section 4; 289, 7 and 2
   repeaters in rounds 1 to 3). After: no memory input over its limit.
4. Slew and capacitance. The ECO repairs at a 25% slew margin at the slow
   corner, which covers the SRAM inputs' typical and fast limits where the
   wire is as estimated; the nets that the resizer's estimate misses (long
   or detoured on the extraction) get the repeater chains of class 3 at
   the same margin. The b259899 run left 36 / 27 / 26 slew pins and one
   capacitance pin on such nets. After: none in any mode or corner (the
   output pads' own pins are held to their tables' range by the
   sign-off).
5. fe_clk insertion. Fences took it to 3.190 ns at the clock tree on the
   estimate and were not taken (class 3). After: 3.465 ns (make figures),
   35 ps under the bound, against 3.167 ns on the b259899 run. The worst
   register is still g_sbuf[1]'s collar A (dout_sample[16]), fed by the
   first ECO round's repeater chain; two of that chain's nets
   (eco_clock_repeater_74 to 73 and 73 to 72) were routed longer in this
   run's first ECO routing session, beside the new signal repeaters, and
   read 0.183 and 0.234 pF against 0.087 and 0.109 pF, which adds 0.27 ns
   (clock path read on both runs' final databases with their sign-off
   extraction, slow corner). The margin is thin; registers of the domain
   held beside the fe_clk root would remove the chain.
6. Clock slew at the registers. The ECO's first round gives each group of
   far clock loads over 0.15 ns at the slow corner its own repeater chain
   (81 repeaters on 21 nets). After: met.
7. Hold and removal. The flow view no longer bounds scan_in's paths to
   fe_clk and spi_sck registers, so the first flops' hold delay has setup
   room, and delay cells mend endpoints that repair leaves after the tree
   and in each ECO round (none were needed in this run). The tree repair
   ended at +0.025 ns at the fast corner (1,426 hold buffers, against 2,036
   on the 2a9dc11 run). After: +0.043 ns.
8. NW.b1. The ECO's first round extends the well strip a row beyond each
   macro end (1 cell moved). After: 0.
9. scan_out pads. sg13g2_IOPadOut16mA behind AND gates on scan_en
   (runs/scan_out_pads.rst); func and bist give scan_out the
   specification's budget. After: constrained, met.
10. Signal layers. The sign-off's routing check counts the 28 signal bond
    pads on TopMetal2; the own check signal_layers (make figures) stands
    in. After: 0 shapes above Metal5 on 97,292 nets on the own check; the
    sign-off's row is a 'tool:' row, tried again with signoff 1.6d.
11. Record. make signoff runs the sign-off with --record, and
    runs/signoff.csv is that run's. After: runs/signoff.csv written by
    this run (16 figures).
