=====================================
Release 1.3
=====================================

Release 1.3 repairs five faults that release 1.2 shows at its pins and
gives spi_cs_n the requirements' SPI budget again. Each repair has a check
in the bench that fails on release 1.2's RTL and passes on the repaired
RTL. The repaired design is laid out by a new run from synthesis in the
frozen outline and die. This record holds the checks of the repairs, the
exploration runs of their layout and what is still open. No clean-checkout
make signoff of release 1.3 has ended yet (Sections 5 and 7).

1 Faults and repairs
====================

Each fault fails a rule of the specification, the interface or the
requirements on an input given in its row. The design review keeps the
same list (Lualaba-TRK design review, Section 2).

=== ============================== ================================================ ===========================
id  rule                           repair                                           unit
=== ============================== ================================================ ===========================
F1  carrier aid, specification     CARRIER_AID is 2,788,940, the nearest integer    lualaba_pkg, loop_filter
    Section 1.4                    to 2^32 / 1,540; the product is 28 x 1,301 w +
                                   21 x 2^17 w in the same four stages
F2  saved context, interface       one more swap once a block's tenth pass has      lane_ctrl, context_io
    Section 4.2                    settled, so slot 9 is written back with its own
                                   block, and the next block's first pass starts
                                   with slot 0 active
F3  carrier_cycles, specification  each quad adds the exact sum's upper bits,       carrier_nco
    Sections 1.3 and 1.5           floor((P + 4 W) / 2^32), as a signed count;
                                   the instant adds floor((P + k W) / 2^32)
F4  meas_source, interface         CONTROL writes leave meas_source unchanged       reg_file, fe_capture
    Sections 5 and 8               while meas_enable is 1; the record keeps the
                                   source latched at its own instant
F5  irq held four core cycles,     irq moves to a new level only after four cycles  reg_file
    requirements                   at the last one, and follows STATUS &
                                   IRQ_ENABLE within three
F6  SPI budget, requirements       spi_cs_n releases one frame start flop; the bit  spi_slave,
                                   counter and shift register read as cleared       lualaba_host.sdc
                                   until its first rise; spi_cs_n is timed with
                                   -clock_fall -max 22.5 again
=== ============================== ================================================ ===========================

The repairs add 13 flops: block_turn and turned in each lane_ctrl, load_deferred
in each context_io, instant_source in fe_capture, irq_held[1:0] in reg_file
and frame_active in spi_slave. The loop filter's aid stages hold 4 bits
fewer. Synthesis counts 62,421 cells, against 61,666 for release 1.2
(run x4 below). No block takes longer: the bench's workload reads busy_pct
70.09, epoch latency 18 cycles and BIST 10,250 cycles, as in release 1.2.

2 Bench checks
==============

The sign-off's bench check allows twelve runs, and release 1.2 already had
twelve. The five checks therefore follow the run of their interface, each
from its own chip reset: irq_hold after +test=spi, meas_source and
slot9_writeback after +test=capture, carrier_aid and carrier_wraps after
+test=overrun. Each computes its expected values from the rule (for
example the aid from 2,788,940 and the wrap counts quad by quad), not from
the RTL. An irq monitor in the bench also counts every irq level shorter
than four core cycles in every run. The one existing check that changed is
the register pass of +test=spi: it wrote CONTROL patterns back to back, so
that meas_source was written while meas_enable was 1, and it now writes
CONTROL = 0 before each pattern.

On release 1.2's RTL with +keep_going, each check fails (first line of
each shown, cut at 150 characters):

::

    spi      ERROR irq_hold, STATUS.meas_ready1 cleared 0 core cycles ahead of meas_ready0 being set: irq was 0 for
             8.474 ns (1.0 core cycles) ...
    capture  ERROR meas_source, epoch instant, then meas_source set: MEAS_SET0 after block 1: 0x0006 reads 0x00010f9f,
             expected 0x00010f9d ...
    capture  ERROR slot9_writeback, engine idle after block 3: channel 9 carrier_phase is 0x003e8000, expected
             0x007d0000 ...
    capture  ERROR slot9_writeback, after a core reset given once block 3 was processed: channel 9 carrier_phase is
             0x003e8000, channel 8 held 0x007d0000 after the block ...
    overrun  ERROR carrier_aid: channel 0 with carrier_rate 4040943: code_rate is 0x08000a40 (aid 2624) after its
             epoch, expected 0x08000a3f (aid 2623) ...
    overrun  ERROR carrier_wraps: channel 1 with carrier_rate -2147483648 after 8192 samples: carrier_cycles is
             -2048, expected -4096 ...

The irq_hold check of release 1.2 saw lows of 1, 2 and 3 core cycles and
highs of 1, 2 and 3. On the repaired RTL every run of make bench passes,
and every irq level lasts four core cycles or more.

The irq check reads the pin and places a register change from the SPI
frame alone, so its latency limit is four cycles, one looser than the
rule's three. The three-cycle bound rests on the RTL's next-state compare
(reg_file, irq), which no other check measures.

3 Model and cases
=================

The reference model saves slot 9 after its own pass, and its pass gaps
are those of the specification, Section 8.2: 8 cycles, 11 after a pass
with an enabled channel, q - 1,009 after an instant in quad q and e -
1,016 after an update in effect in cycle e, with BUSY one less than the
sum. Its workload figure now reads busy_pct 70.09, the bench's value,
where it read 69.90. The case generator now checks slot 9's context too,
so the regenerated startphase, timemark and meassets cases fail on
release 1.2's RTL (their reads of slot 9's words, for example 0x25B0) and
pass on the repaired RTL. make model-test passes 59 tests. The aid and
the wrap counts are held by new model tests, and two proofs join make
equiv: the aid stages against the exact sums (loop_filter.sby) and the
carrier NCO's phase and cycle counts (carrier_nco_wraps.sby), each with a
self-test that fails on a wrong constant or on one wrap a quad.

The bumpjump case now starts channels 1 and 14 with carrier phase errors
of 0.45 and 0.2 cycles, so that their forward jumps need the Q term of
the very-early power, and adds channel 18 on its main peak, whose counter
stays at 0 only with the Q term of the prompt power. This catches two
mutants of the discriminator's dot-sum select that every bench run
passed before (stage 5 or stage 3 without its dot sum), and the [[fault]]
entries disc_very_early_dot and disc_prompt_dot keep them in every whole
sign-off run (runs/mutants.rst, Section 5). make model-test now passes 62
tests.

4 spi_cs_n
==========

Release 1.2 cleared the bit counter and shift register (39 flops) from
spi_cs_n, which at placement missed the 45% budget, and it was then timed
25 ns before the first rise, which left the host none of its budget. The
fall of spi_cs_n now releases one flop, frame_active, and the counter,
field and shift register keep rst_n as their only reset and read as
cleared until that flop is set by the first rise. Their next state comes
from frame_active's output, which has been low since the frame before, so
no path from spi_cs_n reaches them.

Run x3 (release 1.2's RTL with this change alone, to global route) gives
the recovery check from spi_cs_n with the host's budget, at the func view:

=============== ============ ============
stage           slow corner  fast corner
=============== ============ ============
placement       +1.350 ns    +0.932 ns
global route    +1.074 ns    +1.086 ns
=============== ============ ============

spi_mosi's worst path was +0.487 ns at global route. The bench's spi,
resets and BIST fault runs pass with the change.

5 Layout exploration
====================

The runs below are explorations, each built stage by stage in a scratch
checkout at eight threads. None of their figures is a release figure.

x3: release 1.2's RTL with the SPI change. It reached the final global
route with setup +0.001 ns at the slow corner and hold -0.081 ns (one
endpoint) at the fast corner after the final repair, with no overflow.

x4: every repair. Synthesis counts 62,421 cells. After the clock tree,
setup read -1.659 ns at the slow corner, on a chain of 61 rebuffer cells
that the tree stage's repair strung between meas_offset[1] and
meas_words[69] in lane 0's lane_ctrl. The flow removes such chains only
at global route. The first global route then stopped with overflow:

::

    Metal2          451110        185705           41.17%             0 /  1 /  2
    Metal4         1097078        313629           28.59%             0 /  4 /  7
    Total          3824276       1196058           31.28%             0 /  5 /  9
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed gcell lay in the pad clearance west of the turned state
memories, at their ends (y about 650 and 1,480 um). The fe_en, fe_q_0 and
fe_q_1 pads face lane 2's state memory, which stands flush with the core's
west edge. Metal5 cannot cross it, so their nets and some of the lanes'
detours run upright in the clearance, where the core ring's via stacks at
every row beyond the memory's ends leave few upright tracks. Release 1.2's
placements cleared the same corners in 12 to 23 extra iterations.

x5: x4's tree with 60 congestion iterations. The overflow fell to 8 and
rose again to 14 and ended at 21 after iteration 60, so more iterations
are no fix and the setting was not kept.

x6: the state memories stood 20.16 um inside the west and east core edges
(flow/macro_place.tcl), to give the pad nets an upright channel inside
the core. Detailed placement then stopped:

::

    [INFO DPL-0314] Found 2403 site alignment problems.
    [INFO DPL-0311] Found 1675 overlaps between adjacent cells.
    [INFO DPL-0312] Found 982 edge spacing violations and 338 padding violations.
    Error: detail_place.tcl, 38 bad optional access

cut_rows leaves row pieces 17.7 um wide in the channel beside each turned
memory. Placement blockages over the channels (x7) gave the same stop, with
the lane 2 cells beside the moved memory among the illegal ones. The
cause was not found, and the floorplan was not changed.

The pad clearance itself was then read on x3's database. The west ring
lies on TopMetal1 at 4.5 to 39.5 um outside the core edge, and the Metal1
rails of every row beyond the memories' ends run out to it, with a via
stack up to TopMetal1 where each crosses its ring. Those stacks are the
upright tracks that the congestion report gives as capacity 0 (x 360 to
367 um) and 5 to 10 (x 331 to 352 um). x8 ends the rails at the core edge,
so that they take their supply from the TopMetal1 stripes alone and the
clearance keeps its upright tracks.

x8: x4's RTL and floorplan with the rails ending at the core edge
(flow/pdn.tcl). Its placement and tree are x4's (the same -1.659 ns after
the tree). check_power_grid on its placed database reads "All shapes on
net VDD are connected" and the same for VSS. Both global routes end with
no overflow, the first after 22 of its 30 extra iterations:

::

    Metal2          457053        184968           40.47%             0 /  0 /  0
    Metal4         1110670        312793           28.16%             0 /  0 /  0
    Total          3846153       1144847           29.77%             0 /  0 /  0

The timing at global route is not yet closed. The first repair left
-0.836 ns at the slow corner once it had removed 115 rebuffer cells in
five chains, one of 45 in the loop filter's aid stages. After the final
global route the slow corner read -1.889 ns of setup and -1.992 ns of
hold, and the fast corner -1.869 ns of hold, at 2,485 hold endpoints;
x3 read -3.203 and -0.349 ns there. The setup repair of the final stage
brought setup to -1.043 ns, and its hold repair then ended the stage at:

::

    [INFO FLW-0984] Final global route after hold repair: slow corner setup WNS -1.020 ns, TNS -39.325 ns, hold WNS -0.229 ns, TNS -0.229 ns
    [INFO FLW-0984] Final global route after hold repair: fast corner setup WNS 0.843 ns, TNS 0.000 ns, hold WNS -0.960 ns, TNS -13.335 ns

The rails' change is kept in flow/pdn.tcl, since it alone removed the
overflow.

x8's paths at global route (OpenSTA on 5_1_grt_repaired.odb and
5_1_grt.odb with their global routes, the flow SDC, both corners):

* Every hold miss after the final global route is a register of lane 0
  behind a clock that the new route took round the sample buffer stack.
  The worst, context_io shadow[190] at -1.825 ns (fast corner), has its
  clock at 3.805 ns against 1.211 ns at its launching register in the host
  interface. Four nets of that clock path, each with 0.48 to 0.86 pF of
  load on one to three pins, take 0.44 to 0.58 ns from the driver's input
  to the next pin at the fast corner.
* The worst setup path (-1.020 ns, slow corner) is the 32-bit add of the
  measurement latch (lane_ctrl meas_words[64] to meas_words[95]). Its
  launching clock arrives 0.72 ns after its capturing one, through a leaf
  net of lane 0's meas_clock with 0.612 pF of load and a 0.897 ns slew.
* The second (-0.998 ns) is the enable of lane 0's NCO clock gate, whose
  path holds five sg13g2_dlygate4sd3_1 that the hold repairs put there
  for the late lane 0 clocks.

The global route guides of the clock nets give the cause. Summed over
each net's guides, the longest detours over the net's half perimeter
were at most 1.3 mm on 5_1_grt_fixed.odb, whose clock nets the layout
fixes had routed again incrementally, and 2.2 to 4.6 mm on
5_1_grt_repaired.odb after the whole new route (clock_repeater_36_net
4.6 mm, clock_repeater_0_net 3.6 mm, a meas_clock leaf 3.1 mm): the
negotiation of the whole route sends lane 0's clock nets round the
congested edges of the sample buffer stack, whose registers lie on both
sides of it.

Three trials from x8's databases, at four threads (runs.rst):

* x9, the repair stage without the whole new global route, so that every
  net keeps its last incremental route: the final stage then ended at
  setup -0.243 ns (slow) and hold +0.050 ns (fast), with no hold miss.
  The congestion picture of its global route counts 21,033 gcells with a
  layer over capacity (x8: 12,523; release 1.2: 4,196), peak 300% on
  Metal2 west of the stack.
* x10, the whole new route and then each clock net's driver pin
  disconnected and connected again inside an incremental route: every
  slack stayed as it was to the picosecond, so either the router did not
  route those nets again or it gave them the same routes.
* x11, clock nets limited to Metal4 and Metal5 in every global route: the
  first route still sent clknet_4_3_0_core_clk_core out to x = 2,390 um,
  5.4 mm over its half perimeter, and the incremental route after the
  first setup repair stopped with GRT-0116. Not kept.
* x12, x8's layout fixes with Metal2's global-route adjustment at 0.5 in
  place of 0.65, so that the whole new route has more Metal2: after that
  route the clock nets' longest detours were at most 2.0 mm over the half
  perimeter (x8: 4.6 mm), the guides summed 13.43 M um (x8: 14.35 M um),
  and the slow corner read -3.182 ns of setup (TNS -33.1 ns) and the two
  corners -0.733 and -0.751 ns of hold (TNS -25 and -92 ns). The machine
  stopped before its final repair ended. Not kept.

A clean-checkout make signoff of 847e763 (x8's flow) ran beside x9 to
x12. It gave x8's figures at every stage that it reached (-1.659 ns after
the tree, the same global route figures), and its detailed route ended with
no violation after two antenna passes. It stopped with the machine at the
decap fill, before the ECO rounds, so no timing of its routed database was
read.

The next clean-checkout run took x9's change (commit e5dcf8e, since
reverted): the repair stage kept every net's last incremental route, since the whole new route alone gave the
detours, and x9 is the only trial whose global route ends with no hold
miss and less than 0.25 ns of setup to mend. Its cost was congestion, which
the detailed route had to resolve: x9's route, at three threads, stood at
46,392 violations after its first iteration and 15,764 after its second
(847e763's run: 35,070 and 9,762) when the machine stopped.

Runs on a new machine, all from the same tree (x8's: -1.659 ns after the
tree), at eight threads:

* A clean-checkout make signoff of e5dcf8e (x9's flow) gave x9's figures
  at global route again: -0.836 ns of setup after the first repair, and
  -0.243 ns (slow) and +0.050 ns of hold (fast) at the end of the stage.
  Its detailed route did not converge. Iterations 0 to 9 left 46,392,
  18,369, 15,764, 2,175, 1,501, 1,363, 1,174, 1,023, 991 and 955
  violations; from the fifth on, each iteration took 4 to about 20
  minutes with under two threads busy, and the run was stopped in the
  tenth, 1 h 55 min into the route. Of the 1,363 violations after the fifth iteration, 1,295 lie
  within 100 um east of the sample buffer stack's east edge (x = 1,321
  um), at its north-east corner (y = 1,600 to 1,800 um: 820) and its
  south-east corner (y = 1,200 to 1,400 um: 475), shorts and spacing on
  Metal2 to Metal5 between nets of the sample buffers, the sample
  capture and the register file. The incremental routes that keep the
  clock nets short leave these corners over capacity, and the detailed
  router cannot clear them.
* A clean-checkout make signoff of d92fe63 (x8's flow) beside it, on the
  other seven cores, gave x8's figures at global route again and routed
  with no violation (35,070, 9,762, 8,929, 224 and 16 violations after
  iterations 0 to 4, none after the eleventh). Its ECO did not converge:
  round 1 read setup -1.072 ns (TNS -78.5 ns, slow) and hold -0.475 ns
  (fast), with 208 slew and 101 capacitance pins, and its repair was
  estimated at -0.692 ns and +0.080 ns; the routed result, round 2's
  input, read setup -1.541 ns (TNS -56.3 ns) and hold -0.002 ns. The run
  was stopped in round 2's repair. OpenSTA on round 2's input (slow
  corner, its extraction): the worst path, -1.541 ns, runs from test_mode
  through the core reset tree to a RESET_B pin of lane 0's context_io, and
  the reset tree there carries three sg13g2_dlygate4sd3_1 hold cells; the
  recovery group's worst is -0.258 ns on the same tree, and core_clk's
  -1.03 ns at lane 0's measurement latch and context shadow registers.
  Hold repair for lane 0's late clocks thus reaches the reset tree, where
  it costs recovery and the test_mode budget.
* x13, x12's change (Metal2 at 0.5) with x8's whole new route, from the
  tree of e5dcf8e's run: the whole new route read -3.182 ns of setup and
  -0.751 ns of hold as x12 did, and the final stage ended at setup -0.691
  ns (slow) and hold -0.038 ns (fast), against x8's -1.020 and -0.960 ns.
  Its detailed route converged as x8's did: 37,318, 12,169, 10,831, 331,
  5, 1 and 1 violations after iterations 0 to 6, none after the seventh.

signoff run --only grid,ir,routing on d92fe63's routed database before
its ECO (base/6_final.odb, in a scratch copy of the configuration that
names it): grid passes 11 of 11 items with the cell rails ending at the
core edge, ir passes with 0.205% (2.45 mV) on the worse rail, and routing
is open on the bond pads' row alone, with no router violation.

x13's ECO then diverged as d92fe63's did, and ran to its end. Inputs of
its rounds (slow corner setup, fast corner hold): round 1 -0.538 and
-0.017 ns, round 2 -3.052 ns (TNS -25.0 ns) and -0.126 ns, round 3 -2.204
and +0.058 ns, round 4 -2.045 ns, round 5 -1.851 ns and round 6 -1.622 ns,
with hold at +0.058 or +0.059 ns from round 3 on. Round 6 stopped the
repairs at the round limit; after the antenna diodes the rejudged round 6
repaired once more, and round 7's input read -1.572 and +0.058 ns. Its
final report was stopped with the session. OpenSTA on the inputs of
rounds 2 and 7 (slow corner, the rounds' own extraction):

* Round 2's worst, -3.052 ns of recovery (and -2.704 ns on the test_mode
  budget), ends at u_sample_reader dout_pins[23]'s RESET_B behind
  fanout46363, an sg13g2_buf_1 that round 1's repair_design put on a
  reset net below the sample buffer stack. Seven of its loads stand
  beside it and the eighth across the stack (y = 1,697 um against 1,228
  um); routed, it drove 0.694 pF at a 4.37 ns slew.
* Round 7's worst, -1.572 ns at lane 0's meas_words[8], runs through 42
  rebuffer cells in series within 30 um (4.9 ns), which a setup repair
  strung ahead of a rebuffer cell of an earlier round. remove_rebuffer_chains
  kept every chain with a cell that stood before the round, so it kept
  this one; round 2's input already held a chain of 33 such cells from
  round 1, ending on one made before the ECO. On the same path the
  launching clock arrives 0.87 ns after the capturing one (4.614 and
  3.746 ns): meas_offset[1] stands north of the stack (894, 1,821 um)
  and meas_words[8] south of it (715, 1,058 um).
* Lane 0's 18,636 cells lie north, west and south of the stack, and its
  lane_ctrl's 2,416 in two groups, north (y = 1,750 to 2,000 um) and
  south-west (y = 1,000 to 1,250 um).

Commit 7295ddb splits such chains at the cells that stood before the
round, so that only the round's own runs of four or more go, and keeps
sg13g2_buf_1 (and the pad cells, as every other stage does) out of the
ECO's repairs.

A clean-checkout make signoff of 7295ddb, at eight threads from 16:25 UTC
on 2026-12-28, reached the routed database in about 1.5 hours. Its
4_cts.odb, 5_1_grt.odb and 5_route.odb have the same MD5 sums as x13's,
so its ECO would repeat x14's below; it was stopped in the final report
of the routed database, before the ECO, once x14 had shown how that ECO
ends.

x14, 7295ddb's ECO on x13's routed database (a scratch copy), at eight
threads. Inputs of its rounds (slow corner setup, fast corner hold):

=====  =========  =========  ======  ============
round  setup      hold       slew    capacitance
=====  =========  =========  ======  ============
1      -0.538 ns  -0.017 ns  99      81
2      -0.706 ns  -0.219 ns  25      12
3      -0.413 ns  +0.052 ns  0       1
=====  =========  =========  ======  ============

Rounds 1 and 2 each removed a chain of 28 rebuffer cells that their own
setup repair had strung in lane 0's lane_ctrl. Round 2's input holds no
recovery miss (x13: -3.052 ns). Round 3's repair was estimated at
-0.386 ns, so the rounds had stopped gaining, and the run was stopped in
round 3's routing. OpenSTA on round 3's input: the worst path, -0.413 ns,
is lane 0's measurement latch again, meas_offset[1] through the 32-bit
add to meas_words[31]. Its launching clock arrives at 4.640 ns north of
the stack and its capturing clock at 4.034 ns south of it, and one net of
the path, driven by a sg13g2_buf_16, goes round the stack with 0.645 pF,
so that the next stage takes 0.918 ns. The next misses, -0.15 to
-0.21 ns, are lane 0's carrier and code NCO registers. Neither the skew
nor the wire round the stack is within an ECO's reach: the placement of
lane 0 on both sides of the stack is the cause that is left.

Two floorplans were then tried from the synthesis of 7295ddb's run, each
in a scratch checkout with flow/macro_place.tcl changed alone, and read
at placement, after the tree and at global route (OpenSTA with placement
parasitics after the tree; cells counted in 250 um squares of the die):

* xa, at eight threads: the stack's top at the core's centre line (core
  y = 653.9 to 1,096.7 um in place of 873.2 to 1,316.0 um), so that the
  stack stands in the south-west quadrant alone. Lane 0 keeps to its
  quadrant: 71 of its lane_ctrl's 1,872 cells lie south of die y = 1,500
  um (x13: 1,171 of 2,416 south of 1,500 um), and lane 2 keeps to the
  south as before. After the tree the worst core_clk path reads -0.01 ns
  (the discriminator's multiplier; x13's tree -1.659 ns), and the
  path-delay group 0.00 ns. The one larger miss, -1.98 ns at the slow
  corner and -1.40 ns at the fast one, is a scan link that the stitch
  now makes from u_spi_slave hold_data[31] (spi_sck) to the port A
  collar's dout_sample[25] (fe_clk): the flow SDC, with scan_en free,
  bounded the crossings of core_clk but not this one, and timed it
  against an fe_clk edge 29.6 us into the two clocks' common period. In
  shift mode both registers take core_clk. After the final global route,
  before its repair: setup WNS -2.623 ns (that link) and TNS -4.671 ns,
  hold -0.026 ns (slow) and -0.074 ns (fast), TNS -0.036 and -0.525 ns,
  with no overflow (x13 at the same point: -3.171 ns, TNS -35.876 ns,
  hold -0.733 and -0.751 ns, TNS -24.3 and -89.3 ns).
* xb, at seven threads: the stack in the core's centre (x = 751.2 to
  1,436.7 um). Lane 0 keeps to the west, but host_if and the sample
  reader lie on both sides of the stack, and after the tree the loop
  filter's new_carrier_rate[6] reads -1.74 ns, with three scan links of
  the same kind as xa's at -1.61 to -1.89 ns. It was stopped at global
  route.

Commit 78da021 takes xa's floorplan and gives the scan links between
spi_sck and fe_clk registers in the flow SDC the crossings' bound, as
those between core_clk and the other two clocks have; OpenSTA on xa's
tree with that SDC reads no miss in the fe_clk group.

xa's ECO ran beside the release run below, with the SDC of xa (its one
scan link from spi_sck to fe_clk left at -2.56 to -2.60 ns). Leaving
that link aside, its round inputs missed setup by a total of 0.056 ns
(round 1), then about 3.1 ns over the sample buffer's port B read path
and the port A collars' scan enables (round 2, behind the round 1
repeaters), and it was stopped after round 3's repair.

A clean-checkout make signoff of 78da021 started at 18:33 UTC on
2026-12-28, at eight threads on eight cores of its own, with xa's ECO on
the other seven. Its stages (slow corner setup, fast corner hold):

=========================================== =========== ===========
stage                                       setup       hold
=========================================== =========== ===========
after the tree (18:47)                      -0.011 ns   -0.028 ns
end of the global-route stage (19:01)       +0.001 ns   +0.050 ns
ECO round 1 input, routed (19:55)           -0.236 ns   -0.016 ns
ECO round 2 input                           -0.192 ns   -0.048 ns
ECO round 3 input                           -0.197 ns   +0.053 ns
ECO round 4 input                           -0.192 ns   +0.053 ns
ECO round 5 input                           -0.147 ns   +0.053 ns
=========================================== =========== ===========

The detailed route ended with no violation (34,020 after its first
iteration, 0 after its sixth, and 0 again after each of two antenna
passes). Round 1's input had 76 slew and 54 capacitance pins over their
limits, round 2's 4 capacitance pins, round 3's 3, round 4's 2 and round
5's 1. Round 3's repair was estimated at -0.095 ns. Every setup miss of rounds 2 and 3 (OpenSTA
on their inputs) is the sample buffers' port B read into u_sample_reader
dout_pins: at round 3, g_sbuf[0]'s B_CLK has its clock at 2.787 ns and
dout_pins[13] at 2.244 ns, so that 0.54 ns of skew goes against a path
of 7.076 ns of read access and 0.57 ns of wire and repeaters. The
registers' clock and the sample buffers' port B clock come from
different leaves, and the ECO's clock repeaters cannot make the macro's
clock earlier. Round 5's repair then stopped on SIGSEGV at its first
endpoint, dout_pins[12], in the resizer's rebuffering
(GlobalRouter::getPinGridPositions from Rebuffer::rebufferPin), and the
run ended there with exit status 2. The same session run again by hand
with -skip_buffering stopped on SIGSEGV from dbInst::swapMaster
(GlobalRouter::addDirtyNet), and again with every route guide of the
database removed first, at getPinGridPositions.

The cause of the skew is the macro tree: CTS builds the sample buffers'
port B clock pins into a tree of their own, and its level-4 net
(clknet_4_1_0_core_clk_core) feeds the leaf at g_sbuf[0]'s pin face (the
top of the stack) and the leaf at g_sbuf[1]'s (its bottom). The tree
stage's placement estimate runs that net straight over the stack and read
0.1 ns of skew; routed round the stack it took two clock repeaters and
0.42 ns in the leaf, and the macro's clock came 0.57 ns after the
readers'. Commit fb0976e gives the 64 registers that read each buffer's
port B (dout_pins and the port B collar's dout_sample) a branch of their
own on that same level-4 net: a sg13g2_buf_16 at their centroid and a
sg13g2_buf_4 leaf for each group of eight. Launch and capture then share
the clock path down to that net, and the capture comes one branch stage
after the launch.

Trial xc ran fb0976e's tree stage and global route on a copy of the
78da021 run's placement, at eight threads. After the tree the worst read
(dout_pins[22]) reads +0.41 ns (78da021's tree: +0.24 ns), with 0.257 ns
of common path credited; the stage as a whole reads -0.011 ns of setup,
as before. The global-route stage ends at +0.007 ns of setup and
+0.050 ns of hold, with no overflow.

A clean-checkout make signoff of fb0976e started at 00:15 UTC on
2026-12-29, at eight threads on eight cores of its own (xc's routing and
ECO ran on the other seven, and made the same figures). Its synthesis,
placement, tree and global route equal xc's and 78da021's figures where
they share the stage. Its stages:

=========================================== =========== ===========
stage                                       setup       hold
=========================================== =========== ===========
after the tree                              -0.011 ns   -0.016 ns
end of the global-route stage               +0.007 ns   +0.050 ns
ECO round 1 input, routed                   -0.215 ns   +0.007 ns
ECO round 2 input                           -0.122 ns   +0.000 ns
ECO round 3 input                           -0.106 ns   +0.065 ns
ECO round 4 input                           +0.010 ns   +0.065 ns
=========================================== =========== ===========

The detailed route ended with no violation. Round 1's input had 55 slew
and 50 capacitance pins over their limits, round 4's 1 capacitance pin.
The skew is gone: at round 4, g_sbuf[0]'s B_CLK has its clock at
2.683 ns (late) and dout_pins[19] at 2.538 ns (early), and 0.276 ns of
common path is credited, so the clocks leave the read 0.131 ns in hand
(78da021's round 3: 0.543 ns late against 0.135 ns credited). What is left on that read is wire: 7 buffers and
1.08 ns from B_DOUT[19], on the stack's top face, to the register west of
the stack. Round 4's repair stopped on SIGSEGV at its first endpoint,
dout_pins[19], as 78da021's round 5 had, at 02:31, and the run ended with
exit status 2.

The ECO rule now runs a repair session that fails once more without the
resizer's repairs (flow.mk, ECO_SKIP_RESIZER): the delay cells of
hold_cells.tcl and the layout fixes (clock and signal repeaters, tie
cells) still run. The first attempt left out only the setup repair; on
round 4 of the fb0976e run it stopped in the second repair_design on
RSZ-0074 (no tree from the global routes for a net of lane 1's code NCO),
which shows that the resizer builds its buffer trees from the database's
global routes, whatever the parasitics source set in eco.tcl. A probe of
round 4's session with est::set_parasitics_src placement given again just
before repair_timing stopped on the same SIGSEGV at the same endpoint, so
the source setting is not the cause.

Trial xt took the ECO of the fb0976e run on from round 4 in a scratch
checkout of b51e4aa, on that run's build folder, at eight threads. Round
4's repair stopped on SIGSEGV as before, and its second session, without
the resizer's repairs, ran to its end: no delay cell was needed, and the
signal repeaters took the one capacitance pin, 151 changed nets in all.
Round 5's input then read -0.049 ns of setup and +0.080 ns of hold, with
one capacitance pin still over its limit, and the ECO stopped for want of
gain. The two misses are g_sbuf[0]'s port B read of bit 31 into
dout_pins[31] and the collar's dout_sample[31]: a slew repeater of each
of rounds 2, 3 and 4 now stands in series at the macro's B_DOUT[31],
which drives 0.062 pF at 0.210 ns of slew (7.038 ns of access against
6.94 ns on round 4's input), and two sg13g2_buf_4 carry the rest of the
wire, the last with 0.123 pF. The antenna diode step then stopped on its
own check, FLW-0958, since its legalisation moved one cell other than the
diodes; the run ended there. The fallback thus keeps the ECO going but
does not close it: the signal repeaters pile up along the read, and only
the resizer's setup repair could take them out again.

A second probe removed the routed wires of the 14 signal nets on the
paths under the setup margin just before repair_timing: the session ran
to its end, and the repair estimated +0.055 ns. The resizer thus
rebuffers and resizes a routed net through the global router's data,
which these databases break. The repair session of flow/eco.tcl now
removes, before its setup repair, the wires of every
signal net of the instances on the paths under the setup margin, and
lists those nets with the changed nets, so that eco_route.tcl routes them
again. Trial xt, taken again from round 4 with that session (258 nets
unrouted, 389 changed nets), routed with it and judged round 5's input at
-0.033 ns of setup and +0.065 ns of hold, one capacitance pin still over
its limit: the repair's +0.055 ns estimate did not survive the routing,
and the ECO stopped for want of gain. The antenna diode step then
stopped on FLW-0958 again (one cell other than the diodes moved), which
is open: which cell moved was not read.

The flow keeps the whole new route and sets Metal2's adjustment to 0.5
(x13's change, commit ede4731): of the variants run it is the only one
that routes clean and starts its ECO within 0.55 ns of setup and 0.02 ns
of hold.

Commit 88e0108 moves each of the sample buffers' port B readers, and any
buffer between it and its pin, to its B_DOUT pin just outside the macro's
face after global placement (flow/sbuf_readers.tcl), before the scan
stitch. Their outputs have over 6 ns of setup slack, so the wire belongs
behind them. The moves show where the global placer had put them: the 64
readers of each buffer moved a median of 573 um (g_sbuf[0]) and 459 um
(g_sbuf[1]), and up to 854 um (FLW-0994 in the run below). After detailed
placement every reader stands 10 to 24 um from its pin (OpenROAD on
3_place.odb). The same commit
makes the antenna diode step lock every placed cell but its own pass's
diodes: it had locked only cells of other masters, so the legalisation
could move a routed sg13g2_antennanp of the global-route stage or of an
earlier pass, which is the likely cause of FLW-0958 in trial xt. The
check now names the cells that moved.

A clean-checkout make signoff of 88e0108 started at 17:33 UTC on
2026-12-29, at eight threads on eight cores of its own. A scratch build
of the same commit at eight threads on the other seven cores gave the
same 3_place.odb and 4_cts.odb (MD5) and was stopped in the ECO's second
round. The clean-checkout run's stages (slow corner setup, fast corner
hold):

=========================================== =========== ===========
stage                                       setup       hold
=========================================== =========== ===========
after the tree                              -0.017 ns   -0.041 ns
end of the global-route stage               +0.004 ns   -0.036 ns
ECO round 1 input, routed                   -0.153 ns   -0.105 ns
ECO round 2 input                           -0.091 ns   -0.087 ns
ECO round 3 input                           +0.055 ns   +0.064 ns
ECO round 3 input after the antenna diodes  +0.041 ns   +0.062 ns
ECO round 4 input, the final layout         +0.165 ns   +0.067 ns
=========================================== =========== ===========

The detailed route ended with no violation (34,334 after its first
iteration). Round 1's input had 106 slew and 62 capacitance pins over their
limits and round 2's one slew pin. Round 3's had none and met the 45 ps
target, so the antenna diode step followed. The worst endpoints of round 1's setup repair are the
register file's response_data[6], lane 0's epoch[169] and the
discriminator's prompt_i[3]. No sample buffer read is among the misses of
rounds 1 to 3, and no repair session crashed. The antenna diode step
placed 24 diodes in one pass, with no cell but its diodes moved, and left
no gate at or over 95% of the limit. Round 3 judged again after the
diodes read +0.041 ns, under the 45 ps target, and repaired once more
(one setup endpoint, four hold buffers, and clock repeaters on a reader
leaf whose slew read 0.162 ns). Round 4's input met every target and is
the final layout.

One fault of 88e0108 shows in its ECO. The tree stage's branch for the
readers (post_cts.tcl) cuts them into groups of eight by height. With the
readers in one band along the pin face, each group spans the face, up to
630 um, and round 1 put 24 clock repeaters on 21 of those leaves and a
repeater each on two of them at the global-route stage. Trial xd, the
scratch build taken on from its placement with the groups cut along the
readers' longer spread, needed no repeater on a reader leaf at the
global-route stage and ended that stage at 0.000 ns of setup and
-0.002 ns of hold. That change is not in main.

The GDS, the sign-off run and the own checks then ran to their end, and
make signoff ended at 23:31 with exit status 1 (runs/clean_run_88e0108.txt,
runs/paths_88e0108.txt):

::

    FAIL  crossings    20 of 22 items passed, 347 s
    FAIL  slack        57 of 60 items passed, 1050 s
            fail setup/func/slow_1p08V_125C: -3.2856 ns (at least 0),
            u_core/u_host_if.u_spi_slave.hold_data[31]$_DFFE_PN0P_/Q to
            u_core/u_mbist/g_sbuf[1].u_collar_a.dout_sample[25]$_DFF_P_/SCD
    FAIL  equiv        5 of 6 items passed, 2830 s
            fail registers: 64 of 12148 registers' next states differ from
            the synthesised netlist: u_core.u_mbist.g_sbuf[0].u_collar_b.dout_sample[0], ...
    OPEN  routing      4 of 5 items passed, 3378 s
    FAIL  rtl          5 of 6 items passed, 4455 s
    SIGNOFF FAIL lualaba (not signed off): 25 passed; failed: equiv, rtl, crossings, slack; open: routing

Every other check passed, among them electrical (28 of 28), clocks, DRC,
LVS, IR, antenna, gatesim and mutants, and so did every own check: the
four chains of 3,037 flops traced and flushed, the four-state reset
check, BIST on the final netlist (15 runs, 10,250 cycles), the figures
(utilization 58.4%, fe_clk insertion 2.167 ns, supply EM ratio 0.221 on
Metal1, no signal shape above Metal5) and the strict antenna probe (0
markers). Hold is +0.067 ns in every mode and corner, and the recovery
path from spi_cs_n, at its 45% budget, to the frame start flop holds
+0.879 ns in func at the slow corner. The sign-off's figures:
62,384 synthesized cells and 25.7 mW at the workload. The causes of the
four failures were read on the run's reports and netlist:

* slack: the scan stitch joins u_spi_slave hold_data[31] (spi_sck) to the
  port A collar's dout_sample[25] (fe_clk). The cell's SCD setup arc has no
  condition on its scan enable, so every mode times the link, and only the
  flow SDC bounds links between these two clocks (78da021). The stitch
  walks a strip's clock domains smallest first (SPI, sample, core); with
  the core domain between the other two, no chain would join spi_sck to
  fe_clk.
* equiv and rtl: the 64 registers are the port B collars' dout_sample of
  both sample buffers. Their clock comes through a clock gate, and
  post_cts.tcl (fb0976e) moves every reader whose clock pin is driven by
  a buffer onto the ungated read branch, so a gated register became an
  ungated one. It must take only readers whose clock path reaches the
  root through buffers alone. The rtl check's other 1,255 registers
  follow from these 64.
* crossings: Yosys extracts spi_slave's field register as a state machine
  and recodes it one-hot, and two of its four flops lose their names
  (u_core._2153_ and _2154_). The entry for rst_n into the SPI side
  (*u_host_if*) then misses them, so the reset entry takes them and finds
  no synchronizer. The entry's second pattern, *spi_miso*, matches
  nothing since spi_miso comes from a gate after the frame start repair.
  An fsm_encoding of "none" on field keeps its two flops and their names
  (Yosys on spi_slave.sv alone found no state machine with it); the
  pattern must go.

None of the four was seen before this run, since no clean-checkout run of
the repaired RTL had reached its sign-off, and check-design runs neither
crossings, equiv, rtl nor slack. The layout is not released. Its picture,
drawn by make gds-picture from the run's final GDS, is runs/gds_88e0108.png.

6 Checks on the repaired RTL
============================

signoff run --only lock,design,bench,coverage,mutants on the repaired RTL
(before the cases checked slot 9): lock, design, bench (22 of 22 items),
coverage (lines 98.8%, branches 98.1%) and mutants (90.0% over all
modules and 90.0% in control logic) pass. The survivors are 9, 13, 22,
103 and 108. 108 is release 1.2's survivor 107 (code_store host_wait[0]
inverted), renumbered by the draw; 6 is no longer drawn as a survivor.
Their answers stand in runs/mutants.rst.

7 Open
======

* The four sign-off failures of the 88e0108 run (Section 5): the scan
  link from spi_sck to fe_clk registers, the gated port B collar
  registers on the ungated read branch, and the SPI field register's
  names in the crossings check. Each fix changes a stage's input, so the
  next clean-checkout run rebuilds from synthesis.
* The read branch's groups of eight are cut by height, so along the pin
  face each leaf spans up to 630 um (Section 5, trial xd).
* The hand-off documents and the README's targets table give release
  1.2's layout (72698c0), whose RTL lacks the six repairs.
