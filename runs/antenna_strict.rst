=====================================
Antennas by the stricter deck
=====================================

The sign-off's antenna check passes on the final layout, and the kit's
antenna deck counts a diode that only a higher metal joins. As a probe, the
kit's antenna.drc was run on the final GDS of the clean-checkout run of
7f94456 (runs/clean_run.txt) with its diode credit taken out, in the form
that the sign-off tool's closing notes give for the kit (diode area not
counted in the ratios; has_diode always 0): klayout in batch mode,
topcell lualaba_chip, one thread, 63 minutes. This is a probe, not one of
the project's checks: no script of it is committed and no make target runs
it.

Result: 8 markers, all at the same two gates, at (1680.4, 707.5) and
(1680.2, 708.9) um, inside u_core/g_lane[2].u_lane/u_context_io/_3693_
(sg13g2_mux2_1): the cumulative ratio (Ant.b) reads 200.9 against 200 on
Metal4, Metal5, TopMetal1 and TopMetal2. Which of the cell's input nets
(A0, A1 or S) they belong to was not traced. The
closing notes let a ratio up to 220 stand under this stricter reading. The
net was not repaired; it is listed as a weakness in the README.

Probe of the clean-checkout run of 7fb8de8
==========================================

The same probe, in the same form, was run on the final GDS of
runs/clean_run_7fb8de8.txt (klayout in batch mode, one thread, 45 minutes).
The mux2 of 1.0 is not in that layout. Result: 20 markers at two gates'
inputs, on Metal2 to TopMetal2, with the cumulative ratio over 200:

* 201.7 at (1,403.7, 977.2) um, the input of
  u_core/g_lane[0].u_lane/u_code_nco/hold44789 (sg13g2_dlygate4sd3_1),
  net u_code_nco/_0976_, from Metal2 up;
* 202.1 at (1,628.7, 1,966.6) and (1,630.1, 1,968.5) um, inputs of
  u_core/u_discriminator/_2619_ (sg13g2_a22oi_1), from Metal4 up.

Which of the a22oi's inputs carries the marker was not traced. The global
route's antenna repair keeps a 10% ratio margin (flow/grt_final.tcl); the
ECO's repair after each round's routing had none, and now keeps the same
margin (flow/eco_cells.tcl, commit 538b1af). That change has not yet been
through a run, so the probe has not been run on a layout made with it.

Probe of release 1.1, the clean-checkout run of 4d39de5
========================================================

The same probe, in the same form, was run on the final GDS of
runs/clean_run_4d39de5.txt, the release 1.1 layout (klayout in batch mode,
one thread, 47 minutes). That layout was made with the ECO's antenna
repair at a 10% ratio margin. Result: 34 markers at four cells' inputs,
each a pair of gate shapes, on Metal3 or Metal4 to TopMetal2, with the
cumulative ratio over 200:

* 200.86 at (1,313.0, 2,077.3) and (1,313.2, 2,075.8) um, in
  u_core/u_discriminator/u_queue/held[191] (sg13g2_sdfrbpq_1), from
  Metal4 up;
* 200.79 at (1,801.0, 947.6) and (1,801.6, 945.5) um, in
  u_core/u_discriminator/_2077_ (sg13g2_a22oi_1), from Metal3 up;
* 200.47 at (1,262.3, 1,818.8) and (1,263.1, 1,820.2) um, in
  u_core/g_lane[0].u_lane/u_context_io/_3093_ (sg13g2_mux2_1), from
  Metal4 up;
* 200.46 at (1,694.1, 1,300.9) and (1,694.1, 1,302.8) um, in
  u_core/u_host_if.u_reg_file/_2338_ (sg13g2_nor4_1), from Metal4 up.

The cells were found from the markers' places in the final database;
which of each cell's inputs carries the marker was not traced. The worst
ratio fell from 202.1 (7fb8de8) to 200.86, and no gate is more than 0.5%
over; the sign-off's antenna check passes, and the sign-off command's
notes for the kit (signoff help closing, ihp-sg13g2) let a ratio up to 220
stand under this reading. The flow's repair and its
ten-percent margin act on OpenROAD's own antenna check, which read no
violation after the ECO's last routing; how its ratio for these nets
differs from the deck's was not traced, and the nets were not repaired
further.
