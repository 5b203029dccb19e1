=======================================
Lualaba-TRK runs
=======================================

Each run of the flow that decided something is listed below, newest last.
Slack is at the slow corner (1.08 V, 125 C) with ideal clocks and placement
parasitics, read with the flow SDC from constraints/ (func view for core_clk).
Hold, DRC and routing overflow are not measured before the clock tree and
routing, so those columns say so. Cells and area exclude pads and macros.

======= ================================= ========== ======== ========== ======= ======== ======= ========== ======= =====
run     change                            stage      WNS (ns) TNS (ns)   hold    overflow DRC     area (um2) cells   util.
======= ================================= ========== ======== ========== ======= ======== ======= ========== ======= =====
synth-1 first synthesis, LANES 3 and 4    synthesis  n/a      n/a        n/a     n/a      n/a     1,012,220  54,995  n/a
place-1 whole RTL, stock buffering        placement  -5.528   -17,254.4  not run 0 (GRT)  not run 1,394,898  82,175  55.0%
place-2 clustered scan-enable tree        placement  -6.265   -1,954.7   not run 0 (GRT)  not run 1,405,995  81,930  55.2%
place-3 NCO sums precomputed, chains      placement  -6.218   -58.53     not run not run  not run 1,451,179  87,078  55.0%
        grouped by clock domain
place-4 NCO sums rebuilt after the swap,  placement  -0.712   see record not run not run  not run 1,437,420  85,536  54.9%
        flow scan exceptions (core_clk)
place-5 code window's next state selected placement  +0.22    0 (core)   not run not run  not run 1,441,793  86,322  54.8%
        late; SPI input -1.36
cts-1   tree, repair at both corners      CTS        +0.052   0          +0.051  n/a      not run 1,663,328  93,494  59.4%
grt-1   global route, no repair           global rt. -4.460   -331.8     -1.230  0        not run 1,663,328  93,494  59.4%
cts-2   pad buffers, muxes at centroid,   CTS        +0.016   0          +0.110  n/a      not run n/a        n/a     n/a
        200 um tree buffers (old RTL)
grt-2   stock repair after global route   global rt. stopped  n/a        -1.364  0        not run n/a        n/a     n/a
        (hold, 25 min)
grt-3   no repair, then the repair hook   global rt. -0.138   -0.342     -0.459  0        not run n/a        n/a     n/a
        on a loaded copy
route-1 cts-1 tree, no repair after       routed     -10.165  see rec.   -1.184  0        0       1,663,328  93,494  59.4%
        global route, trial GDS
cts-3   frozen RTL, fanout clones         CTS        +0.088   0          +0.130  n/a      not run n/a        n/a     n/a
grt-4   repair hook in the flow           global rt. stopped  n/a        n/a     0        not run n/a        n/a     n/a
        (GRT-0232)
grt-5   repair as a stage on the written  global rt. -0.066   -0.175     -0.057  0        not run n/a        n/a     n/a
        global route (fast hold -0.389)
grt-6   well strip, clock repeaters,      global rt. 0.000    0          +0.051  0        not run n/a        n/a     n/a
        TopVia1 fix (fast hold -0.228)
grt-7   layers set again, whole route     global rt. -1.871   -33.827    -0.113  0        not run n/a        n/a     n/a
        after repair (fast hold -0.381)
grt-8   final repair on grt-7's route     global rt. +0.012   0          +0.008  0        not run n/a        n/a     n/a
        (fast hold -0.260)
route-2 detailed route of grt-8           routed     -3.685   -52.482    -0.537  0        0       n/a        n/a     n/a
eco-1   ECO: 24 buffers, 1,918 hold       routed     -1.593   -52.07     -0.091  0        1       1,759,280  102,164 61.4%
        buffers, 4,175 nets rerouted
release clean-checkout make signoff       routed     -2.859   see rec.   -0.318  0        1       1,756,720  102,044 61.4%
        of 2a9dc11 (eco-1 flow)
eco-2   second round, own extraction,     routed     -1.281   -7.18      -0.030  0        n/a     n/a        n/a     n/a
        clock chains; 125 nets unrouted
eco-3   third round, tie cells beside     routed     -1.290   -3.05      -0.047  0        n/a     n/a        n/a     n/a
        loads; 1,011 nets unrouted
eco-3b  eco-3 routed again: whole global  routed     -0.015   -0.015     met     0        n/a     n/a        n/a     n/a
        route, no net without a wire
cts-4   tree stage twice from the clean   CTS        +0.088   0          -0.152  n/a      not run n/a        n/a     n/a
        run's placement: one database
rc-1    fitted wire RC; tree and global   global rt. +0.007   0          -0.151  0        not run n/a        n/a     n/a
        route from the same placement
fence-1 fe_clk fences, no timing-driven   CTS        -1.942   -710.7     n/a     77 (GRT) not run n/a        n/a     n/a
        placement (fe_clk 3.190 ns)
eco-t   one-stage ECO, round 1 on the     routed     -0.844   -17.36     -0.330  0        0       n/a        n/a     n/a
        2a9dc11 route (was -3.732)
cts-5   clean run of b259899: fitted      CTS        +0.017   0          +0.025  n/a      not run n/a        n/a     n/a
        RC, scan_in exception, hold cells
grt-9   its global route and repair       global rt. +0.008   0          -0.182  0        not run n/a        n/a     n/a
route-3 its detailed route, on the ECO's  routed     -0.200   -1.373     -0.115  0        0       n/a        n/a     n/a
        own extraction
eco-4   ECO in rounds (2 repairs, judged  routed     +0.013   0          +0.020  0        0       1,756,550  101,877 61.4%
        at round 3); whole sign-off run
eco-5   signal repeaters on slow nets, 3  routed     +0.045   0          +0.043  0        not run n/a        n/a     n/a
        repairs, on route-3 (trial)
eco-6   clean run of 7f94456: eco-5's     routed     +0.045   0          +0.043  0        0       1,763,929  102,205 61.5%
        ECO; whole sign-off run
======= ================================= ========== ======== ========== ======= ======== ======= ========== ======= =====

runs/signoff.csv holds the sign-off figures that the record check compares,
written by signoff run --record in the clean-checkout run of eco-6
(runs/clean_run.txt; eco-4's run is runs/clean_run_b259899.txt). eco-5 is
the ECO of 2c7cfaa run on route-3's database and read by signoff run --only
parasitics, slack, electrical, clocks (runs/eco.rst, Section 4); eco-6
rebuilt route-3 bit for bit and repeated eco-5's rounds figure for figure.
Slack in the rows cts-5 to route-3 is the flow's own view, in eco-4 to eco-6
the sign-off's; hold is the worse of the two corners.

The release row is the clean-checkout run of make signoff
(runs/release_run.txt: setup func slow, hold shift fast, DRC markers, and
its figures' area and cells). eco-2 and eco-3 are the later ECO rounds
(runs/eco_rounds.rst), read by sign-off runs stopped after their timing
checks (setup func slow, hold func slow); their layouts have nets without
wires and are not taken. eco-3b is eco-3's repaired database routed again
by the new routing session, read by signoff run --only parasitics, slack,
electrical, clocks, routing (runs/signoff_eco3.txt); no whole run has read
it.

From grt-5 on, the runs are the frozen RTL's and their record is
runs/route_frozen.rst: route-2's slack is the ECO's reading of its extracted
wires (hold at the fast corner), and eco-1's row comes from the whole
sign-off run (setup func slow, hold func fast, DRC markers counted) and make
figures (area, cells, utilization).

The records are runs/first_synthesis.rst, runs/placement.rst,
runs/clock_tree.rst (cts-1 in the flow view, grt-1 in the func view) and
runs/route.rst (cts-2 to grt-4 in the flow view; route-1 from the sign-off
run, func view, with its cells and area from cts-1, since no repair ran after
the tree). route-1's router violations are after detailed routing; the DRC
deck's count is in runs/signoff_route1.txt. The layout
picture runs/placed.png is drawn from place-5 by scripts/layout_boxes.tcl and
scripts/layout_png.py (make picture).

Gate-level simulation of the synthesized netlist (signoff --only gatesim, from
three random start states and from all ones) passes every bench run on the
netlist of place-5. The first attempt failed two runs on bench faults, not RTL
faults: the epoch_stb monitor judged a pulse that the power-up state began
before the first reset, and startphase checked staging words that only a
commit writes. The final netlist's runs need a routed database and were not
run.

Release 1.1
===========

The runs of release 1.1's power and area recovery (runs/recovery.rst) are
listed in the following table. Each starts from synthesis in a build folder
of its own at eight threads. Placement slack is read with ideal clocks,
tree slack after the post-tree repair (FLW-0970), both at the slow corner
with estimated parasitics; hold is the worse of the two corners after the
tree. Area and cells are the placed figures (FLW-0960). cts-6, cts-7 and
grt-10 are the fe_clk placement runs at four threads
(runs/fe_clk_placement.rst), not taken. r1 is the clean-checkout make
signoff of 7fb8de8 (runs/clean_run_7fb8de8.txt), read by its sign-off run
and make figures; its area and cells are the routed figures.

======= ================================= ========== ======== ========== ======= ======== ======= ========== ======= =====
run     change                            stage      WNS (ns) TNS (ns)   hold    overflow DRC     area (um2) cells   util.
======= ================================= ========== ======== ========== ======= ======== ======= ========== ======= =====
e1      area mapping (&nf), no pass-      placement  -2.616   -130.276   not run not run  not run 1,419,162  73,818  54.3%
        through buffers, frozen outline
e1      leaves buf_2, dummy loads         CTS        -1.222   -10.053    +0.029  not run  not run n/a        n/a     n/a
c2      e1's placement, no dummy loads    CTS        -1.240   -11.036    +0.044  not run  not run n/a        n/a     n/a
c3      leaves buf_4, no dummy loads      CTS        -1.293   -12.391    +0.040  not run  not run n/a        n/a     n/a
c4      leaves buf_8, no dummy loads      CTS        -1.404   -18.006    +0.048  not run  not run n/a        n/a     n/a
e2      NCOs on the stock mapping, chains placement  -2.832   -17.968    not run not run  not run 1,424,993  75,461  54.4%
        walked by clock gate
e2      c3's tree                         CTS        -0.007   -0.007     +0.038  not run  not run n/a        n/a     n/a
e2      unrepaired global route           global rt. stopped  n/a        n/a     17       not run n/a        n/a     n/a
e4      clock gates: queue, discriminator placement  -2.163   -27.455    not run not run  not run 1,411,770  74,403  54.2%
        datapath, memory BIST
e4      same tree                         CTS        -1.046   -1.691     +0.050  not run  not run n/a        n/a     n/a
e4      unrepaired global route           global rt. stopped  n/a        n/a     8        not run n/a        n/a     n/a
e5      tie cells made again; lane_ctrl   placement  -2.695   -17.957    not run not run  not run 1,402,939  73,377  54.0%
        on the delay mapping; gates of
        host interface and code store
e5      same tree                         CTS        +0.002   0          +0.046  not run  not run n/a        n/a     n/a
e5      repair after global route, Metal5 global rt. -0.012   -0.022     +0.035  0        not run n/a        n/a     n/a
        closed over turned memories
e5      detailed route, read by a partial routed     -0.986   -0.986     -0.052  0        0       1,581,034  83,027  57.7%
        sign-off run (33.3 mW)
e5      ECO in three rounds, read by a    routed     +0.060   0          +0.036  0        not run 1,609,177  84,419  58.3%
        partial sign-off run (35.2 mW)
e6      every clock gate, reset trees     placement  -2.824   -60.632    not run not run  not run 1,418,113  73,387  54.3%
        placed like the scan enable's
e6      same tree                         CTS        -0.017   -0.017     +0.013  not run  not run n/a        n/a     n/a
e6      repair after global route         global rt. -0.860   -0.919     +0.022  0        not run n/a        n/a     n/a
e6      detailed route, read by a partial routed     -0.461   -0.461     +0.010  0        0       1,603,013  82,749  58.2%
        sign-off run (21.8 mW)
e7      e6's placement; fe mux at the     CTS        -0.017   -0.017     +0.049  not run  not run 1,418,113  73,387  54.3%
        stack face, macro tree along it,
        far sinks moved (fe_clk 2.355 ns)
e7      rebuffer chains removed after     global rt. +0.005   0          +0.011  0        not run n/a        n/a     n/a
        setup repair (fe_clk 2.443 ns)
r1      clean-checkout make signoff of    routed     +0.021   0          -0.007  0        0       1,632,904  84,243  58.8%
        7fb8de8, after three ECO rounds
        (24.2 mW, fe_clk 2.692 ns)
e10     ECO round 4 with clock repeaters  routed     +0.080   0          +0.039  n/a      0       n/a        n/a     n/a
        at clock pins, pads apart (ECO's
        reading of round 5: clean)
r2      clean-checkout make signoff of    routed     +0.005   0          +0.064  0        0       1,620,270  83,630  58.5%
        4d39de5 (release 1.1), ECO clean
        in round 4 (22.8 mW, fe_clk
        2.292 ns)
cts-6   543caae, four threads (fe_clk     CTS        -0.016   -0.016     +0.042  n/a      not run n/a        75,454  54.4%
        2.872 ns at the tree)
cts-7   fe_clk fence, fe mux held at the  CTS        -0.789   -0.823     -0.023  n/a      not run n/a        76,244  54.5%
        pad side (fe_clk 2.054 ns)
grt-10  cts-7's stock global route        global rt. not run  not run    not run 11       not run n/a        n/a     n/a
c0      release 1.1's tree stage on its   CTS        -0.323   -1.869     +0.089  n/a      not run n/a        n/a     n/a
        placement, read again (gate
        enable 0.000 ns, slow corner)
c1      macro-tree clusters within 100    CTS        -0.323   -1.878     +0.099  n/a      not run n/a        n/a     n/a
        um (gate enable +0.321 ns)
c2      as c1, upper tree of buf_8        CTS        -0.322   -3.347     +0.117  n/a      not run n/a        n/a     n/a
        (gate enable -0.101 ns)
c3      as c0, -balance_levels (same      CTS        -0.323   -1.869     +0.089  n/a      not run n/a        n/a     n/a
        tree as c0)
x1      705146f with spares (clock        CTS        -0.277   -2.124     +0.108  n/a      not run n/a        78,006  n/a
        unconnected), macro clusters;
        gate enable -0.001 ns
x1      same, after the final repair      global rt. -0.483   -3.637     -0.022  0        not run n/a        81,918  n/a
        (1,404 spares among the cells)
r3      clean-checkout make signoff of    routed     +0.127   0          +0.071  0        0       1,632,706  84,534  58.8%
        1f2adb1 (release 1.2 flow):
        spares, decaps, gate clusters;
        ECO stopped at round 5; sign-off
        fails grid and parasitics on the
        spares (runs/release_1.2.rst)
r4      clean-checkout make signoff of    routed     +0.062   0          +0.044  0        0       n/a        n/a     n/a
        7534514: tie nets of 8 inputs,
        no split extraction; ECO round 6
        stop; the antenna diode step then
        stopped the run (FLW-0962); the
        ECO's own reading
        (runs/release_1.2.rst)
x2      7534514's round 6 input without   routed     +0.062   0          +0.044  0        0       1,650,846  85,769  59.2%
        diodes, decap fill, GDS and
        sign-off by hand (exploration):
        all pass but record; 24.9 mW,
        fe_clk 1.925 ns
r5      clean-checkout make signoff of    routed     +0.075   0          +0.051  0        0       1,647,551  85,585  59.1%
        8bdf543: ECO clean at round 3,
        diodes in two passes; sign-off
        run killed by the out-of-memory
        killer after slack; --release
        29 pass; FAIL routing (the tool
        row) and record (1.1's); 24.9 mW
r6      clean-checkout make signoff of    routed     +0.075   0          +0.051  0        0       1,647,551  85,585  59.1%
        72698c0, release 1.2: the same
        bytes as r5 at every stage;
        SIGNOFF OPEN, the tool row only;
        own checks pass, strict antenna
        probe 0 markers; 24.9 mW
x3      release 1.2's RTL with the SPI    global rt. +0.001   0          -0.081  0        not run n/a        n/a     n/a
        frame start flop; spi_cs_n
        recovery +1.074 ns at 45%
x4      the repaired RTL (release 1.3),   global rt. failed   n/a        n/a     9 (GRT)  not run n/a        62,421  n/a
        62,421 synthesized cells; -1.659  (GRT-0116)
        ns after the tree on a chain of
        61 rebuffer cells
x5      x4's tree, 60 congestion          global rt. failed   n/a        n/a     21 (GRT) not run n/a        n/a     n/a
        iterations
x6      state memories 20.16 um inside    placement  failed   n/a        n/a     n/a      not run n/a        n/a     n/a
        the core edges                    (DPL stop)
x7      x6 with placement blockages over  placement  failed   n/a        n/a     n/a      not run n/a        n/a     n/a
        the channels                      (DPL stop)
x8      x4 with the rails ending at the   global rt. -1.020   -39.325    -0.960  0        not run n/a        n/a     n/a
        core edge; both global routes
        clear; after the final repair
        (hold at the fast corner)
x9      x8's layout fixes; repair stage   global rt. -0.243   -0.243     +0.050  0        not run n/a        n/a     n/a
        without the whole new global
        route; after the final repair
x10     x8's whole new global route, then global rt. -1.889   -172.276   -1.869  0        not run n/a        n/a     n/a
        clock driver pins connected
        again in an incremental route
x11     x8's tree, clock nets on Metal4   global rt. failed   n/a        n/a     GRT-0116 not run n/a        n/a     n/a
        and Metal5 only                   (repair)
x12     x8's layout fixes, Metal2 at 0.5; global rt. -3.182   -33.116    -0.751  n/a      not run n/a        n/a     n/a
        after the whole new route (final
        repair not ended)
rel-e5  clean-checkout make signoff of    global rt. -0.243   -0.243     +0.050  n/a      not run n/a        n/a     n/a
        e5dcf8e (x9's flow); at the end
        of the global-route stage
rel-e5  its detailed route, stopped in    detailed   n/a      n/a        n/a     n/a      955     n/a        n/a     n/a
        iteration 10                      route
rel-d9  clean-checkout make signoff of    routed     -1.072   -78.472    -0.475  n/a      0       n/a        n/a     n/a
        d92fe63 (x8's flow); ECO round 1
        input
rel-d9  ECO round 2 input; stopped in     routed     -1.541   -56.290    -0.002  n/a      0       n/a        n/a     n/a
        its repair
x13     x12's change from rel-e5's tree;  global rt. -0.691   -2.474     -0.038  n/a      not run n/a        n/a     n/a
        end of the global-route stage
x13     ECO round 1 input                 routed     -0.538   -1.920     -0.017  n/a      0       n/a        n/a     n/a
x13     ECO round 2 input                 routed     -3.052   -25.049    -0.126  n/a      not run n/a        n/a     n/a
x13     ECO round 7 input, the last       routed     -1.572   -7.666     +0.058  n/a      not run n/a        n/a     n/a
        (after the antenna diodes)
rel-72  clean-checkout make signoff of    routed     n/a      n/a        n/a     n/a      0       n/a        n/a     n/a
        7295ddb; routed database equal
        to x13's; stopped before the ECO
x14     7295ddb's ECO on x13's routed     routed     -0.706   -1.600     -0.219  n/a      not run n/a        n/a     n/a
        database; round 2 input
x14     round 3 input; stopped in its     routed     -0.413   -1.812     +0.052  n/a      not run n/a        n/a     n/a
        routing
xa      stack's top at the centre line;   CTS        -1.978   -1.991     +0.008  n/a      not run n/a        n/a     n/a
        one spi_sck to fe_clk scan link
        (core_clk -0.01 ns)
xa      final global route, before its    global rt. -2.623   -4.671     -0.074  0        not run n/a        n/a     n/a
        repair
xb      stack in the core's centre        CTS        -1.893   -7.872     -0.161  n/a      not run n/a        n/a     n/a
rel-78  clean-checkout make signoff of    global rt. +0.001   0          +0.050  0        not run n/a        n/a     n/a
        78da021; end of the global-route
        stage
rel-78  ECO round 3 input                 routed     -0.197   -0.302     +0.053  n/a      0       n/a        n/a     n/a
rel-78  ECO round 5 input; its repair     routed     -0.147   -0.473     +0.053  n/a      0       n/a        n/a     n/a
        stopped on SIGSEGV
xc      port B readers clocked beside     CTS        -0.011   -0.013     -0.016  n/a      not run n/a        n/a     n/a
        the macro's leaf (fb0976e), on
        rel-78's placement
xc      end of the global-route stage     global rt. +0.007   0          +0.050  0        not run n/a        n/a     n/a
rel-fb  clean-checkout make signoff of    routed     -0.215   -0.598     +0.007  n/a      0       n/a        n/a     n/a
        fb0976e; ECO round 1 input
        (its tree and global route as
        xc's)
rel-fb  ECO round 3 input                 routed     -0.106   -0.210     +0.065  n/a      0       n/a        n/a     n/a
rel-fb  ECO round 4 input; its repair     routed     +0.010   0          +0.065  n/a      0       n/a        n/a     n/a
        stopped on SIGSEGV
xt      rel-fb's ECO from round 4, with   routed     -0.049   n/a        +0.080  n/a      not run n/a        n/a     n/a
        b51e4aa's rerun without the
        resizer; round 5 input; stopped
        in the antenna diode step
xt      again from round 4, the setup     routed     -0.033   n/a        +0.065  n/a      not run n/a        n/a     n/a
        repair's paths unrouted first;
        round 5 input
rel-88  clean-checkout make signoff of    global rt. +0.004   0          -0.036  0        not run n/a        n/a     n/a
        88e0108 (readers at the pin
        face); end of the global-route
        stage
rel-88  ECO round 1 input, routed         routed     -0.153   n/a        -0.105  n/a      0       n/a        n/a     n/a
rel-88  final layout, sign-off (the ECO  final      -3.286   -3.286     +0.067  n/a      0       1615816    82733   58.4%
        read +0.165 ns); FAIL on one scan
        link's setup, crossings, equiv
        and rtl
xd      rel-88's placement, read branch   global rt. 0.000    0          -0.002  0        not run n/a        n/a     n/a
        groups along the face; end of
        the global-route stage
======= ================================= ========== ======== ========== ======= ======== ======= ========== ======= =====
