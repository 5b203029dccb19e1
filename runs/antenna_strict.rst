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
