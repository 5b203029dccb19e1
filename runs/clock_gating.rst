=======================================
Clock gating of release 1.1
=======================================

Release 1.0's power run at the workload read 82.6 mW, of which the clock
network took 47 mW and the registers 30.5 mW. About 7,000 of the 11,979 flops
were clocked in every core cycle, most of them with a load enable that
synthesis maps to a feedback multiplexer. Release 1.1 moves the registers that
load only at an epoch, an update, a host access, a memory read or a BIST run
behind clock gates of the kind that 1.0 already used in the lane. The RTL
change is made one unit a commit, and the ports see the same values in every
cycle as in 1.0.

1 Gates
=======

Every new gate is a clock_gate (sg13g2_slgcp_1) with scan_en on its test
enable, so scan shift still clocks every flop. Each enable is the registers'
load condition or a superset of it, and most are register outputs or one
gate level from them. Asynchronous resets are unchanged. The gates are listed
in the following table, with the flops behind them as written in the RTL
(three lanes summed).

================ ===== ================================================ ======
unit             gates enable                                           flops
================ ===== ================================================ ======
disc_queue       3     epoch_valid of the lane                          951
discriminator    1     busy, a register equal to the OR of stage[10:1]  796
mbist_ctrl       1     start, a state other than IDLE, phase_one_end,   40
                       or the cycle after them
mbist_collar     9     window, bist_en, read_pending or read_check      793
reg_file         2     request_valid with request_write; a request or   311
                       a memory access in flight
host_cdc         2     take; response_valid                             83
code_store       7     a read of that macro in the DOUT stage; a read   462
                       in the data stage; a waiting slot or host
                       request; an accepted request
lane_ctrl        3     update_valid of the lane                         411
context_io       6     a tagged read at the macro output or in the      576
                       data stage; a burst or a host read
correlator       9     a_valid; b_valid or c_valid; b_epoch             609
================ ===== ================================================ ======

Registers that loaded in every cycle
without an enable (the discriminator's pipeline, the collars' DOUT samples,
the code store's and context I/O's DOUT flops, the correlator's stage B and
sums) now hold while their gate is closed. Each of them is read only in
cycles that follow a load through an open gate, which the commit of each unit
states register by register. Stage A of the correlator stays on the core
clock, because its enable would be the lane's advance, which comes from the
sample word on the worst setup path of 1.0.

2 Cell count
============

scripts/count_cells.sh 3 (flat synthesis, slow library) counts the RTL of
178ab72, of the correlator commit and of the last commit as follows.

============ ====== ======= ======= ====== ============== ==============
RTL          cells  flops   gates   mux2   area (um2)     difference
============ ====== ======= ======= ====== ============== ==============
178ab72      57,948 11,697  36      4,392  1,053,197
correlator   56,118 12,135  81      4,030  1,054,860      -1,830 cells
last commit  56,006 12,135  81      4,039  1,054,277      -1,942 cells
============ ====== ======= ======= ====== ============== ==============

The load-enable multiplexers that the gates replace account for most of the
drop. The flop count rises because flat synthesis of 1.0 merged registers
that are now on different gated clocks: the three lanes' copies of the
update bus, which the flow keeps apart in any case, and the collars'
identical address, background and expect registers, which the flow merged
too.

3 Checks
========

Each commit was checked on its own tree with signoff run
signoff/lualaba.toml --only lock,design,bench,coverage,mutants -j 4. The
results are given in the following table. Lock reads N/A in the working
copy, which has no locked folder beside it.

================== ====== ====== =========== ============ ====================
commit             design bench  coverage    mutants      survivors
================== ====== ====== =========== ============ ====================
disc_queue         pass   17/17  98.7, 98.0  26/30, 18/20 5, 8, 14, 23, 105,
                                                          106
discriminator      pass   17/17  98.7, 98.0  26/30, 18/20 the same
mbist              pass   17/17  98.7, 98.0  26/30, 19/20 6, 9, 14, 23, 105
host_if            pass   17/17  98.8, 98.0  26/30, 19/20 the same
code_store         pass   17/17  98.8, 98.0  26/30, 18/20 6, 9, 14, 23, 102,
                                                          106
lane_ctrl          pass   17/17  98.8, 98.0  26/30, 18/20 the same
context_io         pass   17/17  98.8, 98.0  26/30, 18/20 the same, renumbered
correlator         pass   17/17  98.8, 98.0  26/30, 18/20 the same
own variables      pass   17/17  98.8, 98.0  26/30, 18/20 6, 9, 13, 22, 103,
                                                          107
================== ====== ====== =========== ============ ====================

The proofs of scripts/equiv were run on the last commit with the tasks of
make equiv and make equiv-selftest: quad_sum and advance pass, and
sample_top and enable_reset fail as they must. make bist-fault passes all
15 runs, so a stuck DOUT bit still flags exactly its macro through the gated
collars. make model-test passes its 27 tests.

The workload still reads 70.09% busy and 18 cycles of epoch latency, and the
BIST run 10,250 cycles. The mutant figures count the extra bench run of
Section 4. By the design's own bench alone, which is what binds at a
release, the first draw caught 25 of 30 (83.3%, below the 85% bar) from
the queue commit to the correlator commit, and 26 of 30 (86.7%) on the last
commit, whose record block draws a bit that the meassets run catches.

The last commit gives the queue's records and the code store's DOUT words
their own variable in each generate block. Written element by element from
blocks on different gated clocks, they made Verilator's lint report
MULTIDRIVEN with different clocking. verilator --lint-only -Wall of
lualaba_core now reports exactly the warnings of 178ab72.

4 Mutants
=========

The gated register blocks have new text, so the draw moved there. Until
the last commit the queue's record block drew lane 2's bj_enable bit of the
held record stuck at 1. No
locked case has an E1-C channel with bump-jump off, so no run reached it. The
bump-jump-off case (model/gen_cases.py bumphold, tests/cases/bumphold) starts
the slot 1 channels of the bumpjump case on the same side peaks with
threshold 1 and bj_enable low, and checks their contexts after the epoch. It
runs as an extra bench run, the bumpjump run from its own case root, because
the bench already has its twelve runs. On that mutant it fails at the check
of channel 21 word 1 (the channel jumps), and on the design it passes::

   BENCH FAIL case bumpjump op 330 CHECK of 0x2432: read 0x040c4007, expected 0x840c4007 under mask 0xffffffff (run bumpjump, at 1571.744 us)

The code store's DOUT gate for macro 2 drew its write term stuck at 0, so
dout_pins[2] also loads after a write. Only a read's response reads
dout_pins, and every read loads it in its own DOUT cycle, so the mutant
changes no output. Sign-off's proof gave no verdict, and no proof of the
project's own was written, so it stays a survivor. The BIST collar mutant
that survived in 1.0 (bist_wen inverted on sample buffer 0 port B) is no
longer drawn once the collar has its gate.

5 Sample word fan-out
=====================

The worst setup path of 1.0 (+0.045 ns at the slow corner) runs from
u_sample_reader.stream[26] to lane 0's code NCO. A plain yosys synthesis of
the 1.0 sample reader (read_slang, LANES 3, synth -flatten and opt -full)
keeps the three lanes' stream registers apart, because of the keep attribute
on their block, and merges them into one without it::

   assign stream[80:27] = { stream[26:0], stream[26:0] };

So stream[26] is most likely lane 0's own copy already, and the path is
that copy's fan-out inside lane 0. A version that moved the stream and pass
registers into the lane module was built and then dropped. Placement is
flat, so the move gains nothing by itself, and the register's reset inside
the lane holds advance low through reset on its own, so the enable_reset
task of make equiv-selftest passed where it must fail. The flow's netlist
was not read.

6 Not run
=========

No synthesis to layout was run here, so there is no power, timing or
routed cell figure for these commits. The enables are shallow, but their
setup at the gate latches at the slow corner is still to be read from the
flow. make scan-flush and make xcheck simulate the flow's netlist and were
not run. The crossing check was not run either. The new port A collar gates
sit on the fe clock net with an enable built from the controller's window,
which the existing static crossing of the collar controls covers.
