=======================================
Lualaba-TRK design review
=======================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later by a second reading of the plan. Each
fault below was shown with a failing case. The table gives the case, its
severity, the fix now in the specification, and the run or test that covers it.
Bench runs are named by their plusarg (+test=NAME).

1 Findings
==========

The findings and their cover are as follows.

==== ============================================ ======== ============================================== ==========================
id   failing case                                 severity fix                                            cover
==== ============================================ ======== ============================================== ==========================
R1   an epoch late in a pass returned after the   serious  lanes wait at each pass end until every update bench passend: epochs on
     pass ended, was written to the saved                  of the outgoing slot is loaded; the saved-     the last quads, one lane
     context about 13,750 cycles later and raced           context write path is removed; the update      and all lanes, latency
     its write-back, so the update could be lost           then takes effect at the channel's next pass   and loop state checked
R2   resetting the whole SPI domain while         serious  spi_cs_n clears only the bit counter and       bench spi and resets:
     spi_cs_n was high cleared the holding                 shift register; rst_n clears the toggle and    back-to-back frames, a
     register before the core sampled it; a                holding register; stated dummy bits on reads   frame right after rst_n
     synchronized release lost two bits
R3   a host write to tracking state was           serious  host writes go to a per-slot staging record,   bench startphase: commits
     overwritten by the lane's write-back                  applied whole at the slot's next load for its  at every phase of the
                                                           target block                                   pass cycle
R4   disabling capture sent a false block event   serious  toggle and bank reset by rst_n alone; capture  bench capture and resets:
     and restarted in the bank being read; a               stop restarts the word address only; the       fe_en dropped in every
     core reset alone did the same                         reader takes the bank from the toggle; the     block phase, core reset
                                                           detector follows the toggle while in reset     alone
R5   BIST ran with the function live and broke    serious  bist_active idles the functional users;        bench bist_live and bist
     the BIST_EN rule                                      BIST_EN moves only with MEN and BIST_MEN low
R6   port A BIST reads were timed from the wrong  serious  CLK and BIST_CLK on one net for every port;    bist-mode timing at both
     clock pin and formed an unlisted crossing             port A collars on that net, flags static       corners; crossings check
R7   the macros did not fit the core as listed    serious  pinwheel with 40 um halos, buffers inboard     floorplan check in CI on
                                                                                                          the placed database
R8   LANES = 5 had no place in the floorplan      moderate floorplan holds 3 or 4 lanes; a count that     cell-count record in runs
                                                           points to 5 redraws it first
R9   the core was sized by cell count, not area   moderate outline from the first synthesis's area        utilization of the first
                                                           plus hold padding                              placed run
R10  flop-driven SRAM inputs fail hold at the     moderate about 2,000 delay cells budgeted, BM tied      hold at both corners in
     slow corner                                           high, BIST data from padded trunks             the first full pass
R11  the time mark was timed in the core domain,  moderate time_mark sampled on fe_clk and stored as a    bench timemark at several
     about one sample loose                                sample index                                   clock phases
R12  a late-side bump-jump could need a code      moderate three-word code window                         bench bumpjump: jump at a
     word the lane no longer held                                                                         word boundary and a wrap
S1   a backward jump at a pass end took the       serious  borrow flag: the next crossing only clears it  bench passend: backward
     prompt back over the epoch, so the same                                                              jump over the epoch at
     epoch was split twice on 16 samples                                                                  a pass end
S2   a new instant overwrote measurement records  serious  two measurement sets tagged with their         bench meassets: both sets
     that the host was still reading                       instant, frozen until released, meas_lost      frozen, then released
S3   a channel start did not define the block at  serious  a target block in the request, the phase       bench startphase: late
     which its code phase applied                          defined at its first sample, start_late        commit and phase check
S4   BIST wrote one value to every bit and passed serious  checkerboard background from two padded        BIST fault test with
     macros with shorted neighbouring data bits            trunks, odd bits inverted                      neighbouring bits shorted
==== ============================================ ======== ============================================== ==========================
