=======================================
Mutants
=======================================

signoff run --only mutants draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The first run
caught 23 and 16. The survivors were read one by one, and the tests below were
added from the specification's stated behaviour; the design was not changed
for any of them. The second run caught 26 of 30 and 18 of 20.

The tests added were these.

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

The six survivors of the second run, and why no test at the pins catches them,
are these.

=== ============================================== ============================================================
#   mutant                                         reason
=== ============================================== ============================================================
5   latency counter bit 6 stuck in its saturation  matters only after an epoch waits 253 cycles; the longest
    compare (lane_ctrl)                            wait is 36
8   bump-jump saturation at -28 instead of -32     needs 29 epochs one way without a jump, over 100 ms of E1-C
    (disc_power)                                   samples, far past the bench's time
13  carrier_nco quad_sum not reset                 reloaded every clock and read only while a quad advances,
                                                   never in the first cycle after reset
23  the port A collars' reset synchronizer stuck   clears only port A fail flags, which good memories never
    in reset (mbist)                               set; the BIST fault test reads them, but the sign-off does
                                                   not score that bench
105 bist_wen inverted on sample buffer 0 port B    with the kit's model a write-through cycle writes and
    collar                                         returns the data, so every march read still matches
106 host wait counter bit 0 inverted (code_store)  the host is admitted sooner, still within the stated bound
                                                   of 12 cycles
=== ============================================== ============================================================
