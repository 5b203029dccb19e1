=======================================
Lualaba-TRK integration notes
=======================================

Lualaba-TRK is a flat chip in a 56-pad ring on a die of 2,937.12 x 2,937.12 um,
with a core of 2,187.36 x 2,188.62 um. It needs a core supply of 1.2 V (1.08 V
to 1.32 V) and a pad supply of 3.3 V (3.0 V to 3.6 V). The pins and registers
are specified in the Lualaba-TRK interface, and every pad with its place and
bond-pad centre is listed in the Lualaba-TRK pad list, which is generated from
the final layout.

The layout figures below are those of the last finished layout, release
1.2 (the clean-checkout make signoff run of 72698c0). Its RTL lacks the six
repairs of release 1.3 (Lualaba-TRK design review, Section 2), whose layout
is not yet signed off. Release 1.3 adds 10 scan flops (12,148 in all on
its last layout), so its chains are longer than those given here.

1 Pads
======

1.1 Signal pads
---------------

Each side holds 14 places, with the signal pads in the middle. The signal pads
of each side are as follows.

====== ============================================================ =====================
side   signals                                                      pad cells
====== ============================================================ =====================
west   fe_en, fe_q[0], fe_q[1], fe_clk, fe_i[1], fe_i[0]            sg13g2_IOPadIn
east   epoch_stb, irq, spi_miso                                     sg13g2_IOPadOut16mA
       spi_mosi, spi_cs_n, spi_sck                                  sg13g2_IOPadIn
north  bist_start, time_mark, core_clk, rst_n                       sg13g2_IOPadIn
       bist_done, bist_fail                                         sg13g2_IOPadOut16mA
south  scan_in[3:0], test_mode, scan_en                             sg13g2_IOPadIn
       scan_out[3:0]                                                sg13g2_IOPadOut16mA
====== ============================================================ =====================

Every output is timed into a 10 pF board load, which lies within the 15 pF
range of the output pad's delay tables. In function mode the board must hold
test_mode, scan_en and scan_in[3:0] low. scan_out[3:0] may be left open.

1.2 Supply pads
---------------

The other 28 places hold seven core pairs (VDD, VSS) and seven pad pairs
(IOVDD, IOVSS). They are placed as follows, counting places from the lower or
left end of each side.

====== ===================== ===================== ================================
side   core pairs (places)   pad pairs (places)    note
====== ===================== ===================== ================================
west   2 (3-4, 11-12)        2 (1-2, 13-14)
north  2 (3-4, 11-12)        2 (1-2, 13-14)
east   2 (3-4, 11-12)        2 (1-2, 13-14)
south  1 (2, 13)             1 (1, 14)             VDD and VSS at opposite ends
====== ===================== ===================== ================================

The four rails of the ring run through every pad, filler and corner cell, so
each supply pad feeds the whole ring. The core pairs feed the core ring and the
TopMetal1 and TopMetal2 mesh (specification, Section 6). The IR analysis of
Section 5 takes every core pair as bonded.

1.3 Scan outputs
----------------

Each scan_out pad is an sg13g2_IOPadOut16mA fed by an sg13g2_and2_2
(u_scan_out_gate_0 to u_scan_out_gate_3) of the chain's last flop and
scan_en. The pad drives 0 whenever scan_en is low, so it is low in function
mode and in BIST. The pad carries the 10 pF board load and the bond pad with
its wire, 10.24 pF in all. A tri-state pad is not used, because every
tri-state output pad of the kit stops at 10 pF.

2 Board timing
==============

2.1 Sample interface
--------------------

The front end launches fe_i and fe_q on the fe_clk rise. Its slow 3.3 V outputs
and trace take 65% of the 30.547 ns sample period, which the constraints place
at the fe_clk pad as an input delay of 19.9 ns maximum. The remaining 10.6 ns
cover the input pad, the wire to the capture register and the setup
uncertainty of 0.916 ns (3% of the period). A late fe_clk at the capture
register adds to this room and takes from the hold room.

At the fast corner a sample can change 2.0 ns after the fe_clk rise (the
minimum input delay). The data path through the pad must therefore be longer
than the fe_clk insertion delay less 2.0 ns, plus the 50 ps hold uncertainty
and the register's hold time. The specification bounds the insertion delay at
3.5 ns, so the delay that the pad and wire must add is at most 1.55 ns plus
the hold time.

2.2 Assumptions at the pins
---------------------------

The constraints assume the following at the pins. Inputs are driven by an
sg13g2_buf_4 as a model of the board's driver.

======================================= ========================================================
pins                                    assumption
======================================= ========================================================
fe_i, fe_q                              launched on the fe_clk rise, input delay 19.9 ns
                                        maximum and 2.0 ns minimum at the fe_clk pad
spi_mosi                                launched on the spi_sck fall, settled within 22.5 ns
                                        (45% of the 50 ns period)
spi_cs_n                                falls after the spi_sck fall ahead of the first rise,
                                        settled within 22.5 ns (45% of the period), and
                                        is high while rst_n rises
spi_miso                                launched on the spi_sck rise, needed by the host 22.5 ns
                                        before the next rise
fe_en, time_mark, bist_start            asynchronous, each level held at least four core
                                        cycles (34 ns at 118 MHz)
irq, epoch_stb, bist_done, bist_fail    levels read asynchronously, each path to its pad bounded
                                        by one core period (8.474 ns)
rst_n                                   asynchronous, low for at least 100 ns
scan_in, scan_out                       40% of the 40 ns shift period each way (16 ns), against
                                        core_clk
test_mode, scan_en                      static within each mode
======================================= ========================================================

3 Clocks
========

The three clocks are mutually asynchronous. Their periods and the insertion
delays measured on the final layout are as follows.

========= ============================== ============= ============================================
clock     period                         from          insertion delay, slow corner
========= ============================== ============= ============================================
core_clk  8.474 ns, 40 ns in shift       north pad     not reported
fe_clk    30.547 ns                      west pad      2.387 ns (at most 3.5 ns)
spi_sck   50 ns or longer, within frames east pad      not reported
========= ============================== ============= ============================================

The fe_clk figure is the latest arrival at a register or macro clock pin of
the domain, with 5% OCV and the sign-off extraction (make figures, the
clean-checkout make signoff run of 72698c0, release 1.2). No check reports
the latest arrival of core_clk and spi_sck; the sign-off's figures
clock_arrival_* of that run were not kept in its record.

The func constraints time core_clk at 118 MHz. In the func mode it may run
slower, down to the lowest rate of the interface, Section 1.1, below which
blocks of samples can be dropped.

4 Start-up and reset
====================

A reset asserts at once and is released on each domain's own clock, so a
domain whose clock has not started stays in reset until it does. The start-up
sequence is as follows.

1. Hold rst_n low and spi_cs_n high while the supplies come up, with test_mode,
   scan_en, scan_in[3:0] and fe_en low.
2. With the supplies in range, hold rst_n low for at least 100 ns more, then
   release it with spi_cs_n still high.
3. Start SPI frames at any time after rst_n is high. In the first 40 core cycles
   the lanes clear the enable and staging words of their slots, so a state
   memory access can wait up to 40 core cycles.
4. Load the E1-C codes, set the loop gains and DISC_SHIFT, and set MEAS_PERIOD
   and meas_enable while capture is stopped.
5. Start channels for a target block at least two blocks ahead (interface,
   Section 7), then raise fe_en to start capture.

A core or fe reset alone is given through CONTROL (interface, Section 2). rst_n
is the only reset of the register file and the BIST results. After BIST, a chip
or core reset must be given before the function is used (Lualaba-TRK BIST and
scan access, Section 1).

5 Power and supply integrity
============================

The chip draws 24.9 mW in the func mode on the bench's workload at 118 MHz
(power check, the clean-checkout make signoff run of 72698c0, release 1.2).
The activity comes from a simulation without cell delays, so glitch power is
not included.

Static IR drop is 0.144% on VDD and 0.113% on VSS at
that power, against the specification's 3% per rail (ir check, same run). The
check takes the seven TopMetal2 pin shapes of each net at the core pads as
ideal supplies, so the pads' own current, the bond wires and the package are
left to the package and board analysis. IOVDD and IOVSS feed no core cell and
are not analysed.

The largest ratio of DC current to the LEF's limit over the grid's layers and
vias is 0.121 (Metal1) (make figures on the ir check's currents, same run).

6 Timing modes
==============

Three modes are signed off, each at the slow (1.08 V, 125 C), typical (1.2 V,
25 C) and fast (1.32 V, -40 C) corners with extracted parasitics and 5% OCV.
Each mode holds its mode pins and the pins that the tester or board keeps still
by case analysis, as follows.

====== =================== =========================== ===================================================
mode   core_clk            other clocks                held by case analysis
====== =================== =========================== ===================================================
func   8.474 ns            fe_clk 30.547 ns,           test_mode 0, scan_en 0, scan_in 0
                           spi_sck 50 ns
shift  40 ns               none                        test_mode 1, scan_en 1, fe_i, fe_q, spi_mosi and
                                                       spi_cs_n 0
bist   8.474 ns            none                        test_mode 1, scan_en 0, scan_in, fe_i, fe_q and
                                                       spi_mosi 0, spi_cs_n 1
====== =================== =========================== ===================================================

Setup uncertainty is 3% of each period (0.254 ns on core_clk at 8.474 ns,
1.2 ns at 40 ns) and hold uncertainty is 50 ps. In test_mode the clock muxes
hand the sample and SPI logic to core_clk, so the shift and bist modes define
core_clk alone. The bounds between the asynchronous clocks, one core period with
hold false, apply in the func mode only. In func and bist, scan_out keeps the
shift budget of 16 ns against core_clk, so every output stays constrained
although no path reaches it.

The constraints are in the constraints folder of the repository, arranged by
clock and interface. Each mode file sets its period and pin values and sources
the common files. The files are as follows.

============================ ================================================================
file                         content
============================ ================================================================
lualaba_func.sdc             func mode period and pin values, with the crossings
lualaba_shift.sdc            shift mode period and pin values
lualaba_bist.sdc             bist mode period and pin values
lualaba_clocks.sdc           clocks, uncertainty, derates, board driver and load
lualaba_test.sdc             mode pins, scan ports, scan joins between clock domains
lualaba_frontend.sdc         sample inputs and fe_en
lualaba_host.sdc             SPI, irq and epoch_stb
lualaba_control.sdc          rst_n, time_mark and the BIST pins
lualaba_crossings.sdc        bounds between the functional clocks
lualaba_flow.sdc             the flow's own view with both mode pins free, not a sign-off mode
============================ ================================================================

Every exception carries its reason in the file. make views writes each mode
flat, as the sign-off reads it on the final layout (Section 7), and that form
is the one to read into a top-level tool.

7 Hand-off views
================

make views writes the views of the final layout to build/views. It reads the
extraction of the whole sign-off run, so it runs after that run, and make
signoff runs it last. The views are as follows.

=================================== =====================================================================
file                                content
=================================== =====================================================================
lualaba_chip.gds                    final GDS with the kit's seal ring and the flow's fill (make final-gds)
lualaba_chip.lef                    LEF abstract, every layer that the layout uses blocked
lualaba_chip.v                      netlist without supplies
lualaba_chip_pg.v                   netlist with supply pins
lualaba_chip_CORNER.lib             Liberty timing model, from the func constraints and the corner's
                                    extraction
lualaba_chip_CORNER.spef            sign-off extraction
lualaba_chip_MODE.sdc               flat constraints of the func, shift or bist mode
=================================== =====================================================================

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C. The netlists leave
out fill, pad fillers, corners and bond pads, and keep the antenna diodes,
which LVS must find. The Liberty models leave the board's driving cell out of
the input arcs. The fast model reads the SRAMs' fast view at -55 C, the only
fast view of the kit's SRAMs. The flat SDC files are written on the slow
corner's libraries. The pad list is made by its own target, make pad-list.

make gds-picture draws runs/gds.png from the final GDS (GDS_OUT) and never
builds that GDS. The committed picture is drawn from release 1.0's final GDS,
made by the clean-checkout make signoff run of commit 7f94456. It shows the
SRAM macros outlined, the TopMetal1 and TopMetal2 grid, the signal routing on
Metal2 to Metal5, the pad openings and the seal ring. Metal1 and the fill are
left out.
