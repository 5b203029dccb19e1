=======================================
Placement runs
=======================================

The flow (flow/, ORFS with the project's hooks) was taken to a placed database
four times on the whole RTL with three lanes. Each run is at 118 MHz with the
flow SDC, which leaves test_mode and scan_en free so that test-mode and shift
paths are repaired in the same run. The hooks were first brought up on a
netlist of the macros and a few registers, which is not part of the design.

place-1: scan enable
====================

The worst path was scan_en reaching 11,660 scan-enable pins through 22 chained
sg13g2_buf_1 cells, with an arrival of 13.3 ns. The kit's fanout limit of 8
made the resizer chain its buffers. flow/scan_enable_tree.tcl now clusters the
pins by location into a four-level tree::

    [INFO FLW-0945] scan_en: a tree of 1717 in 4 levels

and scan_en then reaches a scan flop at about 7.0 ns (place-2).

place-2: the lane's code phase
==============================

With scan enable buffered, the functional paths that failed were all inside the
lanes, led by the code NCO::

    594 endpoints  -3.86 ns  active -> u_code_window
    195 endpoints  -2.04 ns  active -> active
    259 endpoints  -1.73 ns  active -> u_lane_ctrl
     16 endpoints  -1.67 ns  active -> u_correlator

Each worst path started at the code fraction and ran through a 32-bit carry
chain of some 60 gates (about 5.8 ns), then the advance, crossing and word
decode and the code window's 64:1 chip lookup, to 11.7 ns. The NCOs now keep
the next quad's sums and carries in registers (F + 4R, P + 4W and the top bits
of the per-sample sums), so every decision of a quad starts from a flop, and
the measurement latch adds the instant sample's offset a cycle later. The six
model cases passed unchanged. A placement of that RTL gave core_clk -0.09 ns
(20 endpoints, TNS -1.28 ns).

place-3: scan chains across clock domains
=========================================

The stitch walked flops by place alone, and the flow timed the chain joins
between clock domains as crossings::

    fe_capture.instant_index[9]/SCD ... required 29598.514

The stitch now walks each clock domain's flops together, leaving five joins,
and the flow SDC releases those joins by name of their scan data pins, since
they carry data only in shift, when every domain runs on core_clk through the
clock muxes. The scan ports and scan_en get four core periods in the flow run,
because they change only at the 40 ns shift clock; the sign-off shift mode
times them at their own period. place-3 also showed the per-lane pass start
arriving from the sequencer's register near the centre and selecting the NCO
sums' base in the same cycle (-1.06 ns in u_carrier_nco).

place-4: result
===============

The NCO sums are now rebuilt in the cycle after the swap, which the four-cycle
lead before quad 0 allows. With the flow SDC as written, the worst slack of
each clock group is as follows.

=============== =============== =====================================================
group           WNS (ns)        worst endpoint
=============== =============== =====================================================
core_clk        -0.71           g_lane[1] code window word register, from the
                                per-lane stream register
spi_sck         -1.43           spi_slave shift_register[0], from spi_mosi
fe_clk          +7.81           fe_capture sample register
asynchronous    +1.60           code store pin register reset
path delay      +1.74           bist_fail
=============== =============== =====================================================

The core_clk path is stream valid, used as the lane's advance, through the
advance decode on small drivers into the code window's next-word select. The
SPI path is the pad to the first flop of the shift register, which the placer
put near (1,242, 1,089) um, far from the east pads; the spi_sck insertion delay
that the clock tree adds runs the same way, so this path is judged after the
tree. Placement overflow was 0.193 at the last timing-driven iteration, the
floorplan check passed (53.2% starting utilization, four chains of 2,994
flops), and the check after global placement found the constraints,
endpoints, macros and supplies clean::

    [INFO FLW-0952] Check: constraints, endpoints, macros and supplies are clean
    [INFO FLW-0960] Placed: 85536 cells, 1437420 um2 of cells, utilization 54.9%

Not run: clock tree, hold, routing, DRC, the sign-off timing run.

place-5: the code window
========================

The core_clk failures of place-4 all ran from the stream valid, which the lane
uses as its advance, through the advance decode into the code window's next
word select. Every window move (none, forward, back) now has its fills, word
inputs and gate enables built from flops, and advance and the jump only choose
among them. A SAT check showed the new word signals equal the old ones, and the
six model cases passed. With the flow SDC read from constraints/, the groups
now stand as follows.

=============== =============== =====================================================
group           WNS (ns)        worst endpoint
=============== =============== =====================================================
core_clk        +0.22           code_nco quad_sum[32], the next-quad sum's carry
spi_sck         -1.36           spi_slave shift_register[0], from spi_mosi
fe_clk          +7.78           fe_capture sample register
asynchronous    +1.81           discriminator register reset
path delay      +2.11           bist_done
=============== =============== =====================================================

The flow's own summary line reads the copy of the SDC that ORFS wrote before the
chains were stitched, so it still counts the scan joins between clock domains
that the source SDC releases::

    [INFO FLW-0961] Placed: slow corner setup WNS -2.670 ns, TNS -12.520 ns

The SPI input is the one path left. It is timed against the spi_sck pin, and
at placement the clocks are ideal, so the 2.5 ns window that the host leaves
(45% of the period after its falling edge) holds the pad, the wire to the
shift register and the 1.5 ns setup uncertainty with no insertion delay on the
capture side. It is judged after the clock tree.
