=======================================
Mutants
=======================================

1 Draw and bars
===============

signoff run --only mutants draws 30 mutants over all modules and 20 more in
control logic, and the benches must catch 26 and 14 of them. Caught means
that a bench run fails or hangs. A survivor is answered by a better test, or
by a proof that it changes no output.

In release 1.0 the first run caught 23 and 16. Tests were added from the
specification's stated behaviour (Section 2), and the later runs caught 26 and
18. The draw of release 1.1 gives other numbers to much the same mutants, and
caught 26 of 30 (86.7%) and 18 of 20 (90.0%) by the design's own bench alone.
Its survivors were 6, 9, 13, 22, 103 and 107.

The counts of each run are these.

=============== ================= ==================== ==============================
run             all modules       control logic        survivors
=============== ================= ==================== ==============================
1.0, first      23 of 30          16 of 20             11
1.0, third      26 of 30          18 of 20             5, 8, 13, 23, 105, 106
1.1 release     26 of 30          18 of 20             6, 9, 13, 22, 103, 107
1.2, 63f48f6    26 of 30          18 of 20             6, 9, 13, 22, 103, 107
1.3, 91e7c45    27 of 30          18 of 20             9, 13, 22, 103, 108
1.3, dee242f    27 of 30          18 of 20             9, 13, 22, 103, 108
=============== ================= ==================== ==============================

The release 1.3 run is the same command on commit 91e7c45, the repaired
RTL with the five fault checks in the bench. Mutant 6 of its draw is
caught, and survivor 108 is release 1.2's survivor 107 (code_store
host_wait[0] inverted in its increment), renumbered by the draw. The
answers of Section 3 still hold: make equiv passes every task and make
equiv-selftest fails every task on that commit, and the unit benches and
the fault bench pass. Survivor 13 now stands at rtl/carrier_nco.sv:103,
and the proof of mutant 6 selects its compare at rtl/lane_ctrl.sv:145.

The release 1.2 run is `signoff run signoff/lualaba.toml --only
design,bench,coverage,mutants -j 4` on commit 63f48f6, the RTL and bench of
release 1.1 with the bump-hold extra bench. None of the answers in Section 3 is a bench of the
top, so the sign-off still lists the same six survivors, and the answers are
carried by make ci and by a [[fault]] entry instead. Every mutant has the
verdict of the release 1.1 run; nine are caught by another run of the bench
than before. The run reads as follows (notes cut to their start).

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 1101 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 6 (all): rtl/lane_ctrl.sv:127: ...latency_count[6] stuck at 0 in 'latency_count != 8'hFF'
           note: survivor 9 (all): rtl/disc_power.sv:86: bit 2 of a constant inverted in 'stepped < -7'sd32'
           note: survivor 13 (all): rtl/carrier_nco.sv:115: ...u_carrier_nco.quad_sum is never reset
           note: survivor 22 (all): rtl/reset_sync.sv:17: u_core.u_mbist.u_fe_reset_sync.meta stuck at 0
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 103 (control): rtl/code_store.sv:281: ...access_dout[8] stuck at 0 in '!access_dout.write'
           note: survivor 107 (control): rtl/code_store.sv:166: ...host_wait[0] inverted in 'host_wait + 4'd1'

2 Tests added in release 1.0
============================

The tests added after the first run of release 1.0 were these.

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

3 Survivors of release 1.1
==========================

Each survivor was applied by hand to a copy of the RTL, as sign-off's
mutants.csv describes it, and the answer below was run on that copy and on the
RTL. The table gives the answer to each and the run that shows it.

=== =============================== ================================= ==================================
#   mutant                          answer                            run that shows it
=== =============================== ================================= ==================================
6   lane_ctrl latency count bit 6   proved equal: the count never     make equiv: latency, saturation,
    stuck at 0 in its saturation    reaches saturation (make equiv,   grant0 to grant2 PASS;
    compare                         Section 3.6)                      equiv-selftest: latency_wide,
                                                                      saturation_low, grant_tight FAIL
9   disc_power saturation constant  unit bench of disc_power,         make unit-benches: disc_power
    at -28 instead of -32           counter limits in both            fails on the copy (109 of 2,357
                                    directions (Section 3.1)          checks), passes on the RTL
13  carrier_nco quad_sum never      proved equal (make equiv,         make equiv: PASS;
    reset                           Section 3.2)                      make equiv-selftest: both FAIL
22  mbist fe reset synchronizer,    fault bench (make bist-fault),    bist-fault fails 4 of 17 runs on
    meta stuck at 0                 carried into sign-off by a        the copy; the faults check
                                    [[fault]] entry (Section 3.3)     passes with the entry
103 code_store write bit stuck at   proved equal (make equiv,         make equiv: dout_write PASS;
    0 in a read-data clock gate's   Section 3.4)                      equiv-selftest: data_write FAIL
    enable (code memory 2)
107 code_store host wait counter    interface, Section 6 made exact;  make unit-benches: code_store
    bit 0 inverted in its           unit bench of code_store          fails on the copy (host granted
    increment                       (Section 3.5)                     in cycle 3), passes on the RTL
=== =============================== ================================= ==================================

3.1 Counter limits (9)
----------------------

The mutant turns the lower limit compare into stepped < -28, so a counter at
-28 that steps down goes to -32 instead of -29. A counter moves by one at each
epoch of an E1-C channel, a start clears it, a retune keeps it, and after a
reset every slot's word 5 is cleared, so no host access can load a counter
near its limit. The chip reaches -29 only after 29 epochs without a jump. An
epoch is at least 8 blocks (code_rate below 2^29) and a block at least 10,320
core cycles, so a bench of the top needs at least 232 blocks, about 2.4 million
core cycles or 20 ms. The bench simulates 0.5 to 1.1 ms a second, so such a
run would take 18 to 40 s against the 40 s that all runs share, and neither
the locked bench, a case of it nor an extra bench can carry it.

tb/units/disc_power_tb.sv drives disc_power alone in the order of the
discriminator's stages 6 to 10 (prompt power, a free cycle, very early, very
late, decision). It steps the counter down from 0 with threshold 0 through -32
and two more epochs, then up from -32 through +31 and two more, checks the
limits and one step past each on their own, checks 2,000 random power sets
with ties against the specification's rule, every threshold from 1 to 31 in
both directions, threshold 31 from -27 to its backward jump, and that C/A
channels and bj_enable low return the counter unchanged. The lines are these.

::

   make unit-benches                    (RTL)
   counter down: -31 steps to -32, -32 stays at -32
   counter up: 30 steps to 31, 31 stays at 31
   2357 epochs checked, 0 failed
   disc_power   BENCH PASS

   make unit-benches                    (copy with mutant 9)
   disc_power   BENCH FAIL 109 checks failed
       ERROR late side peak: counter -28, threshold 0 gives -32, jump 0 back 0; expected -29, jump 0 back 0
       ERROR early side peak: counter -32, threshold 0 gives -32, jump 0 back 0; expected -31, jump 0 back 0

3.2 Lost reset of quad_sum (13)
-------------------------------

quad_sum is loaded on every clock and read only when advance is high. The
proof in scripts/equiv/carrier_nco.sby has two parts, both on abc pdr. The
first is a miter of carrier_nco against a copy whose quad_sum flop has its
reset pin tied inactive, with every output compared in every cycle, under the
assumption that advance stays low until a clock edge has passed with rst_n
high. The second part proves that the lane keeps to the assumption, with every
other lane port free and the clock gates modelled as latches. make
equiv-selftest runs the same two proofs on mutants that must fail (sample_top
without its reset, and a lane whose enable bit has lost its reset), and both
fail. Sign-off's own proof of this mutant stops at its time limit with no
verdict, so sign-off still counts 13 as a survivor.

::

   make equiv
   [carrier_nco_quad_sum] DONE (PASS, rc=0)
   [carrier_nco_advance] DONE (PASS, rc=0)
   make equiv-selftest
   [carrier_nco_sample_top] DONE (FAIL, rc=0)
   [carrier_nco_enable_reset] DONE (FAIL, rc=0)

3.3 Port A collars held in reset (22)
-------------------------------------

In test_mode the reset synchronizer is bypassed, so the march runs as
designed. When test_mode falls, the mutant holds the port A collars in reset
and clears their fail flags, so BIST_RESULT read in func mode loses them. Good
memories never set these flags, so only a faulty macro shows the mutant.

Sign-off offers three means, and only the last fits. An extra bench and a
case read by the locked bench both run with the same macro models as every
bench (the kit's, or one [[macro]] model for all benches), so the memories are
good and the flags stay clear. A [[fault]] entry plants a patch in a copy of
the project and needs a command that passes on a clean copy to fail on the
patched one, which is what the fault bench gives. The patch is
tests/faults/mbist_fe_reset_stuck.patch, and the entry for
signoff/lualaba.toml is the following.

::

   [[fault]]
   name    = "mbist_fe_reset_stuck"
   patch   = "tests/faults/mbist_fe_reset_stuck.patch"
   command = "make bist-fault"
   says    = "BENCH FAIL BIST_RESULT is 0x00000400 with fault u_sbuf_0:A"

The faults check judges it in a whole run, not under --only mutants, so the
mutants check still lists 22 as a survivor. The entry was run with `signoff
run --only faults` on a configuration that holds only the limits, design.json
and this entry, and passed in 56 s: the clean copy passed all 17 runs of make
bist-fault, and the patched copy failed as follows.

::

   PASS  faults       1 of 1 items passed, 56 s
     mbist_fe_reset_stuck: the command exited with 2 and printed
     'BENCH FAIL BIST_RESULT is 0x00000400 with fault u_sbuf_0:A'

make bist-fault on the copy with the mutant fails four runs, both port A runs
and both array runs of Section 4:

::

   u_sbuf_0:A       BENCH FAIL BIST_RESULT is 0x00000400 with fault u_sbuf_0:A, expected 0x00001c01
   u_sbuf_1:A       BENCH FAIL BIST_RESULT is 0x00000400 with fault u_sbuf_1:A, expected 0x00004c02
   u_sbuf_0:array   BENCH FAIL BIST_RESULT is 0x00002c01 with fault u_sbuf_0:array, expected 0x00003c01
   u_sbuf_1:array   BENCH FAIL BIST_RESULT is 0x00008c02 with fault u_sbuf_1:array, expected 0x0000cc02

3.4 Read-data register loaded in a write cycle (103)
----------------------------------------------------

The clock gate of each code memory's read-data register opens in the cycle in
which that memory's DOUT holds a read. The mutant also opens the gate of code
memory 2 for a host write, so the register loads the macro's DOUT of a write
cycle. The register is read only by the response register, and only in the
cycle after a read of the same memory has loaded it again, so the wrong word
never reaches a port.

scripts/equiv/code_store.sby proves it. Yosys reads code_store with three
lanes, finds the one $logic_not in the cone of g_dout[2]'s gate enable, checks
that its input is the write bit of access_dout, and ties that input to 0. A
miter compares every output of the RTL and the mutant in every cycle, from a
reset, with every input free but scan_en, which is held low as in func mode
(sign-off's [[inserted]] holds it so too). With scan_en free the proof fails
at step 9: a scan_en pulse opens the response register's gate in a write
cycle. The clock gates are the latch model of the gate-level benches, under
multiclock. The self-test task data_write plants the same fault in the
response register's gate, where the word of a write cycle reaches host_rdata,
and must fail.

::

   make equiv
   [code_store_dout_write] summary: engine_0 (abc pdr) returned PASS
   [code_store_dout_write] DONE (PASS, rc=0)
   make equiv-selftest
   [code_store_data_write] Assert failed in code_store_equiv: code_store_equiv.sv:106.5-106.46
   [code_store_data_write] DONE (FAIL, rc=0)

Sign-off's own analysis of 103 on the chip ended without a verdict, so it
still counts 103 as a survivor.

3.5 Host wait on the code memories (107)
----------------------------------------

The arbiter grants the host when no lane request waits, or when the host has
waited six cycles. The mutant makes the wait count run 0, 2, 4, 6, so the host
is granted after three. The interface bounded the wait at 12 cycles only, so
no test written from it could fail this. Section 6 of the interface now gives
the design's figure: lanes and context loads go first until the host access
has waited 6 core cycles, and it completes 4 cycles after its grant. The RTL
is unchanged.

At the chip's pins the wait shows only in the order of a host code write
against lane reads of the same word, in a burst of lane requests that holds
the host for more than three cycles. The host request reaches the core through
a synchronizer from the SPI clock, and no bench of the top places it in such a
burst. Whether the lanes' context loads ever make so long a burst was not
measured. tb/units/code_store_tb.sv drives code_store alone. With the lanes
idle the host is granted in its first cycle and host_done is high in cycle 4.
With all three lane slots refilled whenever they free, eight host reads and
writes, on a lane's memory and on another, are each granted in cycle 6 with
host_done in cycle 10.

::

   make unit-benches                    (RTL)
   idle lanes: host write granted in cycle 0, host_done in cycle 4
   lanes busy: host write of code 3 granted in cycle 6, host_done in cycle 10
   code_store   BENCH PASS

   make unit-benches                    (copy with mutant 107)
   code_store   BENCH FAIL 8 checks failed
       ERROR lanes busy: host access granted in cycle 3, host_done in cycle 7, expected 6 and 10

3.6 Latency count past its saturation value (6)
-----------------------------------------------

lane_ctrl loads its latency count with 2 at an epoch and counts up until the
update is applied, holding at 8'hFF. The mutant holds bit 6 of the count at 0
in the saturation compare, so the count would wrap to 0 after 8'hFF. The
mutant's compare differs from the RTL's only when the count reads 8'hFF, and
the count never gets there, because every update returns soon after its
epoch.

scripts/equiv/lane_ctrl.sby proves this in two parts, both on abc pdr from a
reset, with the clock gates modelled as latches under multiclock. The first
part is over lane_ctrl alone, with every input free. It assumes that
update_valid comes within 42 cycles of the last epoch_detected and proves
that the count never reads 8'hFF (task latency). A miter of lane_ctrl against
a copy with the mutant's compare, made by Yosys on the $ne cell of line 127,
compares every output in every cycle under the same assumption (task
saturation).

The second part proves the assumption over the units that carry it, three
lanes and the discriminator, joined as lualaba_core joins them. Each lane's
epoch strobe is cut from its code NCO and taken as a free input, so the limit
holds for any pattern of epochs. The epoch records, the update words, the
gains and scan_en are free as well. Tasks grant0 to grant2 prove the limit for
one lane each. The pass sequencer is not in the proof, since nothing between
an epoch and its update waits for it.

The limit is exact for free epochs, and lane 2 fails at 41 cycles. Free
epochs allow one lane two epochs in consecutive cycles, so the limit lies
above the specification's worst case of 36 cycles (specification, Section 8),
which counts one epoch a lane. A run of the latency task with the assertion
changed to a count of at most 44 passes, and one with 43 fails.

The proof does not cover two facts, which were read from the RTL. lualaba_core
connects bit i of the discriminator's epoch_valid and update_valid to lane i,
and it runs the lanes and the discriminator on the same core_clk and
core_rst_n. The three lanes are elaborated with LANE_INDEX 0, which selects
code responses only and lies outside the logic of the proof.

make equiv-selftest runs the same proofs on three bad inputs, and all three
fail. latency_wide widens the limit to 253 cycles, at which the count reaches
8'hFF. It runs on abc bmc3, because PDR takes one to twelve minutes on this
counterexample of over 500 steps. saturation_low moves the mutant's saturation
value down to 32, which the count reaches within the limit, and the miter
fails on latency_cycles. grant_tight allows lane 2 only 41 cycles.

The table gives each task's time in one run of make equiv and make
equiv-selftest at four jobs.

================ ========== ======== ========
task             engine     result   time (s)
================ ========== ======== ========
latency          abc pdr    PASS     10
saturation       abc pdr    PASS     93
grant0           abc pdr    PASS     70
grant1           abc pdr    PASS     42
grant2           abc pdr    PASS     106
latency_wide     abc bmc3   FAIL     120
saturation_low   abc pdr    FAIL     38
grant_tight      abc pdr    FAIL     69
================ ========== ======== ========

::

   make equiv
   [lane_ctrl_latency] DONE (PASS, rc=0)
   [lane_ctrl_grant1] DONE (PASS, rc=0)
   [lane_ctrl_grant0] DONE (PASS, rc=0)
   [lane_ctrl_saturation] DONE (PASS, rc=0)
   [lane_ctrl_grant2] DONE (PASS, rc=0)
   make equiv-selftest
   [lane_ctrl_saturation_low] Assert failed in lane_ctrl_equiv: lane_ctrl_equiv.sv:175.5-175.58
   [lane_ctrl_saturation_low] DONE (FAIL, rc=0)
   [lane_ctrl_grant_tight] Assert failed in lane_ctrl_grant: lane_ctrl_grant.sv:70.5-70.26
   [lane_ctrl_grant_tight] DONE (FAIL, rc=0)
   [lane_ctrl_latency_wide] Assert failed in lane_ctrl_latency: lane_ctrl_latency.sv:46.5-46.37
   [lane_ctrl_latency_wide] DONE (FAIL, rc=0)

Sign-off's own proof of this mutant in the release 1.1 run, an ABC proof
under a 20-second CPU limit, left an empty log, so sign-off still counts 6
as a survivor.

4 BIST write-enable gap
=======================

Release 1.0's mutant 105 inverts bist_wen at sample buffer 0's port B collar.
Every march write on that port then does nothing, and every read becomes a
write of the expected word, which the kit's model returns on DOUT in the same
cycle, so every compare matches. A stuck DOUT bit shows on the returned word
as well, so the fault bench passed all 15 runs with the mutant applied.

The two-port macro model of the fault bench now also takes a cell of the array
stuck at a level (+fault=u_sbuf_0:array, word 301 bit 5 stuck at 1 unless
+fault_address, +fault_bit and +fault_value say otherwise). The cell is set
back after every clock edge of either port, so a read finds it, while a write
with REN high returns the written word as in the kit's model. The marches of
both ports read the array, so the fault must flag the macro and both of its
ports. make bist-fault runs it on both sample buffers, 17 runs in all.

::

   make bist-fault                      (RTL)
   u_sbuf_0:array   BENCH PASS
   u_sbuf_1:array   BENCH PASS

   run logs
   fault: lualaba_fault_tb.dut.u_core.g_sbuf[0].u_sbuf.u_macro array word 301 bit 5 stuck at 1
   fault u_sbuf_0:array: BIST_RESULT 0x00003c01, bist_done after 10250 cycles
   fault u_sbuf_1:array: BIST_RESULT 0x0000cc02, bist_done after 10250 cycles

   make bist-fault                      (copy with bist_wen inverted on sbuf 0 port B)
   u_sbuf_0:array   BENCH FAIL BIST_RESULT is 0x00001c01 with fault u_sbuf_0:array, expected 0x00003c01

The other 16 runs pass on that copy.

5 Powers without their Q term
=============================

These mutants are not in sign-off's draw. The first turns the dot-sum
select of the discriminator (rtl/discriminator.sv, line 261) into

::

   assign next_dot = stage[3] | stage[4] | stage[4] | stage[6];

so that stage 5 no longer adds the second product, and the very-early
power that disc_power compares in stage 8 is VE_I squared alone. It
changes a bump-jump step only on an epoch where the very-early correlation
lies mostly in Q. In the bumpjump case of commit 2246f6a every channel that
jumped forward had it mostly in I, and the I term alone still won, so
every bench run passed with the mutant. The powers of those epochs, in the
model's units (squares of the scaled accumulators), were these.

======= ============ ============ ============ ============
channel VE, I term   VE, Q term   prompt       very late
======= ============ ============ ============ ============
1       2,383,936    65,025       410,365      207,945
14      3,629,025    1,456,849    2,709,050    167,570
26      4,206,601    380,689      1,168,180    82,282
======= ============ ============ ============ ============

The same line with each of the other three stages dropped in turn was
also run on the bench (stage 3: the prompt power is P_I squared; stage 4:
the code error loses its Q term; stage 6: the very-late power is VL_I
squared). With the case of 9c0074a, the stage 4 mutant failed six runs
and the stage 6 mutant two, while every run passed with the stage 3
mutant, since no channel with bump-jump on had an epoch on its main peak,
where the prompt power decides.

The bumpjump case (commit dee242f) now starts channels 1 and 14 with
carrier phase errors of 0.45 and 0.2 cycles, and has an eighth channel,
18 (code 31, bump-jump on, threshold 1), on its main peak with a carrier
phase error of 0.25 cycles and its epoch in quad 749 of block 2. The
other five channels, their code offsets, Dopplers and epochs are
unchanged. The epochs of channels 1, 14, 26 and 18 give the following.

======= ============ ============ ============ ============ ============ ====
channel VE, I term   VE, Q term   prompt       P, I term    very late    jump
======= ============ ============ ============ ============ ============ ====
1       2,601        564,001      13,402       1,521        276,778      +1
14      91,204       8,473,921    2,884,709    4,900        135,937      +1
26      7,214,596    455,625      2,399,905    2,099,601    222,633      +1
18      30,976       1,210,000    2,811,492    9,216        777,640      0
======= ============ ============ ============ ============ ============ ====

By the rule of the specification (Section 1.4), with the very-early power
from its I term alone, channel 1's very-early power loses and its
very-late power beats the prompt, so it jumps back; channel 14's beats
neither, and its counter stays at 0. Channel 26 still jumps on its I
term. With the prompt power from its I term alone, channel 18's
very-early power wins and it jumps forward. The case generator checks
this on every generation: expect_quadrature in model/gen_cases.py fails
unless the very-early I term alone would lose on each forward jump of
channels 1 and 14, and expect_prompt_quadrature fails unless the prompt
I term alone would lose on each epoch of channel 18. make model-test
runs both on the case as it is and each on the case with every carrier
phase error at 0, where it must raise; all pass (62 tests in all).

The case was regenerated with make cases; only the bumpjump files
changed. The bumpjump run on the RTL and on copies with the mutants gave
the following (commit dee242f's case).

::

   RTL                 BENCH PASS
   without stage 3     BENCH FAIL case bumpjump op 374 CHECK of 0x2394: read 0xe400dde6, expected 0x6400dde6
                       under mask 0xffffffff (run bumpjump, at 1825.890 us)
   without stage 4     BENCH FAIL case bumpjump op 318 CHECK of 0x2044: read 0x2404120b, expected 0x240419f7
                       under mask 0xffffffff (run bumpjump, at 1621.490 us)
   without stage 5     BENCH FAIL case bumpjump op 319 CHECK of 0x2045: read 0x00006041, expected 0x00006042
                       under mask 0x00007fff (run bumpjump, at 1625.140 us)
   without stage 6     BENCH FAIL case bumpjump op 334 CHECK of 0x2444: read 0xa404320b, expected 0x2404320b
                       under mask 0xffffffff (run bumpjump, at 1679.890 us)

With +keep_going, the copy without stage 5 fails 23 checks, all of them
channel 1's and channel 14's records at both time marks and contexts,
and the copy without stage 3 fails 12, all of them channel 18's. With
2246f6a's case, the copy without stage 5 passed the bumpjump run.

The [[fault]] entries disc_very_early_dot and disc_prompt_dot in
signoff/lualaba.toml plant the stage 5 and stage 3 mutants
(tests/faults/disc_very_early_dot.patch, disc_prompt_dot.patch) and need
the bench's bumpjump run to go from pass to fail, so every whole sign-off
run judges them. The run of `signoff run signoff/lualaba.toml --only
faults` on commit dee242f is given in Section 5.1.

5.1 Runs on commit dee242f
--------------------------

`make check-design` (signoff run --only lock,design,bench,coverage,mutants
-j 6) passed every check on the commit's RTL, bench and cases: bench 17
of 17 items, coverage 98.8% of lines and 98.1% of branches, and mutants
27 of 30 and 18 of 20 with survivors 9, 13, 22, 103 and 108, the same as
on 91e7c45 (Section 1). `signoff run signoff/lualaba.toml --only faults
-j 4` passed all three entries:

::

   PASS  faults       3 of 3 items passed, 297 s
   mbist_fe_reset_stuck  the command exited with 2 and printed 'BENCH FAIL BIST_RESULT is 0x00000400 with fault u_sbuf_0:A'
   disc_very_early_dot   caught by bench:run/test=bumpjump: BENCH FAIL case bumpjump op 319 CHECK of 0x2045 ...
   disc_prompt_dot       caught by bench:run/test=bumpjump: BENCH FAIL case bumpjump op 374 CHECK of 0x2394 ...

6 Not run, and weak
===================

* The answers to 9 and 107 are unit benches in make ci, and the answer to 22
  is the fault bench, so sign-off's mutants check lists all three as
  survivors. The answer to 22 reaches sign-off only once the [[fault]] entry
  of Section 3.3 is in signoff/lualaba.toml.
* No bench of the top reaches a counter of -29 (Section 3.1) or times a host
  write against a lane's read of the same word (Section 3.5).
* The proof of 103 holds scan_en low. It covers code_store alone with free
  inputs, which includes every input that the chip can give it.
* Of the discriminator's operand and select lines, only the four stages
  of the dot-sum select (Section 5) were tried outside the draw. Each of
  the four is caught by the bumpjump run. The other eleven runs of make
  bench pass with the stage 5 mutant (copy of dee242f) and with the stage
  3 mutant (copy of 9c0074a, whose other cases are the same), so those
  two rest on the bumpjump run alone. The extra bench run (bumphold) was
  not run on the copies.
* make bist-netlist keeps its own list of 15 runs, without the array runs.
  It was run once on release 1.1's final netlist with the two array runs
  added to GATE_FAULT_RUNS, and all 17 runs passed (u_sbuf_0:array 0x00003c01,
  u_sbuf_1:array 0x0000cc02, each in 10,250 cycles).
