=======================================
Mutants
=======================================

1 Draw and bars
===============

signoff run --only mutants draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The first run
caught 23 and 16. The survivors were read one by one, and the tests below were
added from the specification's stated behaviour. The design was not changed
for any of them. The second run caught 26 of 30 and 18 of 20, and the third
run, after the work of Section 3, gives the same.

The counts of each run are these.

======= ================= ==================== ==========================
run     all modules       control logic        survivors
======= ================= ==================== ==========================
first   23 of 30          16 of 20             11
second  26 of 30          18 of 20             5, 8, 13, 23, 105, 106
third   26 of 30          18 of 20             5, 8, 13, 23, 105, 106
======= ================= ==================== ==========================

The third run reads as follows (904 s at two jobs).

::

   PASS  mutants      2 of 2 items passed, 904 s
           note: survivor 13 (all): rtl/carrier_nco.sv:115: u_core.g_lane[0].u_lane.u_carrier_nco.quad_sum is never reset
           note: survivor 23 (all): rtl/reset_sync.sv:17: u_core.u_mbist.u_fe_reset_sync.meta stuck at 0

2 Tests added after the first run
=================================

The tests added after the first run were these.

================================= ==============================================================
survivor                          test added
================================= ==============================================================
any register write cleared the    spi run: writes to LATENCY and IRQ_ENABLE must leave CYCLES
cycle counters                    counting
inverted core_clk into the SPI    bist run: ID and BIST_RESULT read over SPI on core_clk in
clock mux                         test mode, one bit a quarter period from each edge
a sample phase bit stuck          workload: half spacing 6, 8 or 10 by channel, so the low
                                  fraction bits reach the early and late taps
lane latency of the wrong lane    passend: LATENCY cleared around a lone epoch and checked
backward word move of the code    passend: an E1-C channel slow enough that its first update
window                            jumps back a whole code word in mid-pass
================================= ==============================================================

3 Survivors of the second run
=============================

Each of the six was read against the interface, and 13, 23 and 105 were
also applied by hand from sign-off's description. None of them got a bench
test. One is proved equivalent, one is caught by the BIST fault bench, and
four stay survivors for the reasons below.

=== ============================================== ==========================================
#   mutant                                         outcome
=== ============================================== ==========================================
5   latency counter bit 6 stuck at 0 in its        survivor, cannot be reached
    saturation compare (lane_ctrl)
8   bump-jump saturation at -28 instead of -32     survivor, needs a run too long for the
    (disc_power)                                   bench
13  carrier_nco quad_sum never reset               proved equivalent (make equiv)
23  meta stuck at 0 in the port A collars' reset   caught by make bist-fault, which
    synchronizer (mbist)                           sign-off does not run
105 bist_wen inverted on sample buffer 0 port B    survivor, no run or fault model shows it
    collar
106 host wait counter bit 0 inverted in its        survivor, within the interface's bound
    increment (code_store)
=== ============================================== ==========================================

3.1 Lost reset of quad_sum (13)
-------------------------------

quad_sum is loaded on every clock and read only when advance is high. The
proof in scripts/equiv/carrier_nco.sby has two parts, both on abc pdr. The
first is a miter of carrier_nco against a copy whose quad_sum flop has its
reset pin tied inactive, with every output compared in every cycle, under the
assumption that advance stays low until a clock edge has passed with rst_n
high. This part takes rst_n as acting at a clock edge. The second part proves
that the lane keeps to the assumption: advance is stream.valid and the active
set's enable bit, and with every other lane port free and the clock gates
modelled as latches, advance is low from the start of a reset until the first
edge after its release.

make equiv-selftest runs the same two proofs on mutants that must fail, and
both fail: sample_top without its reset, whose phase indices leave carrier_nco
directly, and a lane whose enable bit has lost its reset. With the assumption
removed, the first part also fails on the quad_sum mutant (phase_next, in the
first cycle), so the second part carries the proof.

::

   make equiv
   [carrier_nco_quad_sum] DONE (PASS, rc=0)
   [carrier_nco_advance] DONE (PASS, rc=0)
   make equiv-selftest
   [carrier_nco_sample_top] Assert failed in carrier_nco_equiv: carrier_nco_equiv.sv:96.5-96.52
   [carrier_nco_sample_top] DONE (FAIL, rc=0)
   [carrier_nco_enable_reset] Assert failed in lane_advance: lane_advance.sv:41.7-41.24
   [carrier_nco_enable_reset] DONE (FAIL, rc=0)

Sign-off's own proof of this mutant stops at its time limit with no verdict,
so sign-off still counts 13 as a survivor.

3.2 Port A collars held in reset (23)
-------------------------------------

In test_mode the reset synchronizer is bypassed, so the march runs as
designed. When test_mode falls, the mutant holds the port A collars in reset
and clears their fail flags, so BIST_RESULT read in func mode loses them. Good
memories never set these flags, so the main bench cannot show it. With the
mutant applied by hand, make bist-fault fails exactly its two port A runs.

::

   u_sbuf_0:A   BENCH FAIL BIST_RESULT is 0x00000400 with fault u_sbuf_0:A, expected 0x00001c01
   u_sbuf_1:A   BENCH FAIL BIST_RESULT is 0x00000400 with fault u_sbuf_1:A, expected 0x00004c02

Sign-off does not run the fault bench, so it still counts 23 as a survivor.

3.3 Survivors without a test
----------------------------

Mutant 5 lets the latency count wrap after 255 instead of holding there. An
epoch's latency is at most 36 cycles (specification, Section 8), so the count
never reaches 255 and nothing changes. A proof would have to cover the
sequencer, the three lanes and the discriminator's grant, and none was
written.

Mutant 8 shows only in an E1-C channel whose counter steps down 29 times
without a jump. Every update sets code_rate near 2^27 (specification, Section
1.4), so an epoch takes 32 blocks. A retune before every block can hold the
rate just below its limit of 2^29, which still needs 8 blocks an epoch and 232
blocks in all. A block takes at least 10,320 core cycles whatever the
front-end clock, so the run would simulate 20.3 ms. Sign-off's build of the
bench simulates 0.8 to 1.1 ms a second, so that adds 18 to 25 s, while its
twelve present runs already take 32 to 37 s of the 40 s budget and the bench
has no free run.

Mutant 105 turns every march write on sample buffer 0 port B into a read and
every read into a write of the expected word. The kit's model writes and
returns the data in such a cycle, so every compare matches. The fault bench
misses it too, because a stuck DOUT bit also shows on the returned word, and
make bist-fault passes all 15 runs with the mutant applied. Only a fault in
the array itself would show it.

Mutant 106 makes the host's wait count run 0, 2, 4, 6, so a host access is
forced in after three waiting cycles instead of six. The interface (Section 6)
leaves the order free as long as a host access waits at most 12 core cycles,
so no test written from it can fail this.
