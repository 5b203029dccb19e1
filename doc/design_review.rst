=======================================
Lualaba-TRK design review
=======================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later by a second reading of the plan. Each
fault below was shown with a failing case. The table gives the case, its
severity, the fix now in the specification, and the test or run that covers it
with its result.

Bench runs are named by their plusarg (+test=NAME) and are run by the bench
check of sign-off. That check passed all 17 of its items in the whole sign-off
run of eco-1 (Routing the frozen RTL, Section 6), and +test=spi and +test=bist
passed again after the scan_out pads were changed (scan_out pads driven low
outside shift, Section 3). +test=resets has since gained the reset sweeps over
the clock crossings, and the present bench passes the bench check of the
clean-checkout make signoff run (17 of 17 items). eco-1 is the ECO database of the
run table (Lualaba-TRK runs).

1 Findings
==========

The findings and their cover are as follows.

==== ============================================ ======== ============================================== ============================================
id   failing case                                 severity fix                                            cover
==== ============================================ ======== ============================================== ============================================
R1   an epoch late in a pass returned after the   serious  lanes wait at each pass end until every update +test=passend, epochs on the last quads of
     pass ended, was written to the saved                  of the outgoing slot is loaded; the saved-     one lane and of all lanes, latency and loop
     context about 13,750 cycles later and raced           context write path is removed; the update      state checked, pass
     its write-back, so the update could be lost           then takes effect at the channel's next pass
R2   resetting the whole SPI domain while         serious  spi_cs_n clears only the frame start, so the   +test=spi and +test=resets, back-to-back
     spi_cs_n was high cleared the holding                 bit counter and shift register read as         frames, a frame right after rst_n, rst_n in
     register before the core sampled it; a                cleared; rst_n clears the toggle and           each cycle of a write and a read crossing,
     synchronized release lost two bits                    holding register; stated dummy bits on reads   pass
R3   a host write to tracking state was           serious  host writes go to a per-slot staging record,   +test=startphase, commits at every phase of
     overwritten by the lane's write-back                  applied whole at the slot's next load for its  the pass cycle, pass
                                                           target block
R4   disabling capture sent a false block event   serious  toggle and bank reset by rst_n alone; capture  +test=capture and +test=resets, fe_en
     and restarted in the bank being read; a               stop restarts the word address only; the       dropped in every block phase, a core reset
     core reset alone did the same                         reader takes the bank from the toggle; the     alone, fe and core resets over the block
                                                           detector follows the toggle while in reset     event, pass
R5   BIST ran with the function live and broke    serious  bist_active idles the functional users;        +test=bist_live and +test=bist, pass
     the BIST_EN rule                                      BIST_EN moves only with MEN and BIST_MEN low
R6   port A BIST reads were timed from the wrong  serious  CLK and BIST_CLK on one net for every port;    crossings check, pass on eco-1. Bist mode
     clock pin and formed an unlisted crossing             port A collars on that net, flags static       setup and hold at the slow and fast corners,
                                                                                                          clean-checkout make signoff run,
                                                                                                          setup and hold met
R7   the macros did not fit the core as listed    serious  pinwheel with 40 um halos, buffers inboard     make floorplan-check in CI on the placed
                                                                                                          database, pass. Macros check, pass on eco-1
R8   LANES = 5 had no place in the floorplan      moderate floorplan holds 3 or 4 lanes; a count that     make count, LANES is 3 at 54,995 cells
                                                           points to 5 redraws it first                   (First synthesis and the lane count)
R9   the core was sized by cell count, not area   moderate outline from the first synthesis's area        53.2% at the start (floorplan check), 61.4%
                                                           plus hold padding                              routed on eco-1 against 70% (make figures),
                                                                                                          clean-checkout make signoff run,
                                                                                                          61.5%
R10  flop-driven SRAM inputs fail hold at the     moderate about 2,000 delay cells budgeted, BM tied      hold in every mode at the slow and fast
     slow corner                                           high, BIST data from padded trunks             corners, -0.091 ns on eco-1, clean-checkout
                                                                                                          make signoff run, +0.043 ns
R11  the time mark was timed in the core domain,  moderate time_mark sampled on fe_clk and stored as a    +test=timemark, marks at rise phases of 0
     about one sample loose                                sample index                                   to 255/256 of an fe_clk period, pass
R12  a late-side bump-jump could need a code      moderate three-word code window                         +test=bumpjump, jumps at a word boundary
     word the lane no longer held                                                                         and at the code's wrap, pass
S1   a backward jump at a pass end took the       serious  borrow flag: the next crossing only clears it  +test=passend, a backward jump over the
     prompt back over the epoch, so the same                                                              epoch at a pass end, pass
     epoch was split twice on 16 samples
S2   a new instant overwrote measurement records  serious  two measurement sets tagged with their         +test=meassets, both sets frozen, an instant
     that the host was still reading                       instant, frozen until released, meas_lost      lost, then both released, pass
S3   a channel start did not define the block at  serious  a target block in the request, the phase       +test=startphase, late commits and the
     which its code phase applied                          defined at its first sample, start_late        phase at the target block, pass
S4   BIST wrote one value to every bit and passed serious  checkerboard background from two padded        make bist-fault and make bist-netlist,
     macros with shorted neighbouring data bits            trunks, odd bits inverted                      neighbouring bits shorted on three macros,
                                                                                                          15 runs pass on eco-1, clean-checkout make
                                                                                                          signoff run, 15 runs pass, 10,250 cycles
==== ============================================ ======== ============================================== ============================================

2 Faults of release 1.2
=======================

Release 1.2 was checked at its pins against the specification, the interface
and the requirements after its release. Each fault below fails a stated rule
on a given input. The bench checks named in the last column are parts of the
runs given, each fails on release 1.2's RTL and passes on the repaired RTL.

==== ============================================ ======== ============================================== ============================================
id   failing case                                 severity fix                                            cover
==== ============================================ ======== ============================================== ============================================
F1   the carrier aid constant 2,788,953 was 13    moderate 2,788,940, the nearest integer to 2^32 /       carrier_aid in +test=overrun, six carrier
     above 2^32 / 1,540, so the aid came out up            1,540, in the RTL, the model and the           rates, code_rate after one epoch with the
     to 7 too large in magnitude                           specification                                  gains at 0
F2   slot 9's context reached the state memory    serious  one more swap once the tenth pass has          slot9_writeback in +test=capture, slots 8
     only in the next block's first pass, so it            settled, so slot 9 is written back with its    and 9 alike, read with capture stopped and
     was a block old while capture was stopped,            own block                                      after a core reset
     and a core reset then lost it
F3   carrier_cycles counted one wrap a quad,      moderate the exact sum's upper bits added as a signed   carrier_wraps in +test=overrun, four rates
     where P + 4 W wraps twice once W is 2^30 or           count, for the quad and for the instant        of 2^30 and more in magnitude, the context
     more in magnitude                                                                                    and the measurement record
F4   CONTROL.meas_source could be written while   serious  writes ignored while meas_enable is 1, and     meas_source in +test=capture, the source
     measuring, was read in the fe domain with             the record keeps the source of its own         switched after each kind of instant
     no synchronizer, and the record took it at            instant
     the block's last sample
F5   irq could hold a level for one core cycle    moderate each level held at least four core cycles,     irq_hold in +test=spi, W1C writes from one
     when a W1C met an event                               following STATUS within three                  cycle after to six ahead of an event
F6   spi_cs_n was timed 25 ns before the first    serious  the fall releases one frame start flop, and    the slack check of sign-off, spi_cs_n with
     spi_sck rise, which left the host none of             spi_cs_n is timed with the host's 45%          the host's budget (recovery at the frame
     its 45% budget                                        budget                                         start flop)
==== ============================================ ======== ============================================== ============================================
