=======================================================
r07: spread placement, routable adjustments, tree study
=======================================================

Frozen RTL with drive-4 clock gates (462ef29), synthesis without state
machine recoding or register merging (4e3e85b), the frozen outline and the
supply pins at the strap ends (e3b25b7), and the flow of 3282f3c to c260e1f,
run stage by stage with ``make grt``. Tree variants ran beside
it in build folders of their own from the same placement. The run stops at
global route, because setup at global route still misses by 1.8 ns and the
flow does not start detailed routing that far from timing.

Synthesis and placement
=======================

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - cells before scan
     - 55,814
     - 56,531
   * - scan flops
     - 12,691
     - 13,077
   * - utilization at the floorplan (frozen outline)
     - 45.08%
     - 45.24%
   * - placement density, padding
     - 0.45, none
     - 0.32, one site
   * - placement WNS / TNS, ideal clocks (ns)
     - -0.074 / see r06
     - -0.555 / -4.95

With every register kept, equivalence on the placed netlist passes
(``signoff run --only rtl,equiv`` on a configuration that points at the placed
database, 6 of 6 items). The placed logic now covers the north band and the
covariance channel evenly, but the north-west quarter stays empty, since
nothing there connects to it. The worse placement slack comes from the
spread, on the paths from the ring slot select (``ring.slot_out``) into the
correlator's partial sums. The placed design is ``r07-placement.png``.

Global route
============

Every attempt below started from the same placement.

.. list-table::
   :header-rows: 1

   * - attempt
     - met1 to met4 adjustments
     - rounds
     - overflowing gcells / total overflow
   * - 1
     - 0.6, 0.45, 0.2, 0.15
     - 30
     - 5,418 / 5,615
   * - 2
     - as 1, with 0.15 and 0.1 as region adjustments over the macro gaps
     - 30
     - 36,839 in total
   * - 3
     - 0.45, 0.35, 0.1, 0.1
     - 30
     - 35 / 1,991
   * - 3F, upper ring and dump macros turned to face north (MX)
     - 0.45, 0.35, 0.1, 0.1
     - 30
     - 59 / 1,355
   * - 4
     - 0.45, 0.35, 0.1, 0.1
     - 60
     - 12 / 1,479
   * - 5 (trees B and C below)
     - 0.45, 0.35, 0.1, 0.1
     - 60
     - 0 / 0

In attempt 1, 3,699 of the overflowing gcells had no capacity at all. They
lie in straight vertical lines over the upper covariance banks and dump1::

    violation type: Vertical congestion
        comment: capacity:0 usage:1 overflow:1
        bbox = (2960.1000, 986.7000) - (2967.0000, 993.6000)

The router had pushed wires from the north band to the covariance channel
over the macros, because the two 214 um gaps beside cov2 were full at 0.45
on met2. The region adjustments of attempt 2 made things far worse: the
router reported 137,978,764 resources against 2,390,085, so the command did
not do what we meant, and it was dropped. Adjustments of 0.45, 0.35, 0.1 and
0.1 are the ones that 'signoff help closing' reports for a flat block with six
SRAMs, and with 60 rounds of rip-up they route without overflow. Of the last
12 gcells of attempt 4, ten sat on a macro's top edge with one wire too many.
The turned upper tier (3F) lowered the total overflow but left more gcells
over capacity, so it is not kept. The congestion map of tree C's global route is
``r07-congestion.png``, coloured as in run r06.

Clock tree
==========

The tree figures below are from the placed database with placement
estimates, at ss, over the 12,422 unscheduled clk_core registers (gated ones
included), with the project's latency measure (midway between early and
late, no OCV).

.. list-table::
   :header-rows: 1

   * - tree
     - min / median / max latency (ns)
     - notes
   * - clusters 20 of 100 um, buffers every 400 um
     - mean 4.07
     - seven to eight levels of ``clkbuf_16``
   * - clusters 40 of 150 um, 1,000 um, gate clusters 10 of 300 um
     - 2.84 / 3.41 / 3.68
     - stages of 0.5 to 0.9 ns driving 0.2 to 0.4 pF
   * - as above, buffers over 0.15 pF split
     - 2.33 / 2.74 / 3.56
     - gated registers 0.5 ns after the rest
   * - as above, roots split only while the port drives under 0.08 pF, gates
       moved once and taken back where worse (tree B)
     - mean 3.03
     -
   * - tree B with repeaters on wires that span a macro (tree C, 17 repeaters)
     - 2.52 / 2.93 / 3.76
     - gated median 3.58, ungated 2.87
   * - tree C with the straight line tested against the first macro it
       crosses (tree D, 38 repeaters)
     - 2.64 / 2.99 / 4.96
     - ungated 95th percentile 4.41

At ss a ``clkbuf_16`` that drives 0.4 pF takes 0.8 to 0.9 ns and passes on a
0.6 ns edge, so splitting every buffer over 0.15 pF took the placed tree's
median from 3.41 to 2.74 ns without adding a level. The gate tree had been
balanced against the register tree before the split, so the gated registers
ended up 0.5 ns late, and moving gates onto earlier nets recovered little:
in tree C, 74 of 109 moves made their registers arrive further off and were
taken back.

Global routing then showed the cause that r06 had met after detailed
routing. The tree builder times its wires straight across the macros. On
the global routes of tree B, one trunk from the north band to a buffer in the
covariance channel carried 1.23 pF, and the next stage took 2.15 ns::

     1    1.226    0.343    0.344    1.010 ^ clkbuf_2_2_0_clk_core_regs_twin0_twin2_twin3_twin4/X
     4    0.105    0.160    2.153    3.163 ^ clkbuf_5_22_0_clk_core_regs/X

Tree C puts a repeater at the end of the macro gap on every tree wire whose
ends lie on opposite sides of a macro. Its first test only caught wires that
spanned a macro from top to bottom, and a trunk from beside cov2's upper edge
still carried 0.92 pF and cost 2.69 ns. Tree D tests the straight line
against the first macro that it crosses and puts in 38 repeaters. The tree is
then timed on the wires that should be routed, and its latest branches, those
through the gaps into the covariance and ring channels, arrive at 4.4 to
5.0 ns, over the 3.5 ns limit before OCV.

The global route did not follow even that. On tree D's global routes the
wire from a trunk buffer to its own gap repeater carried 1.08 pF and the
repeater's stage took 3.59 ns, and setup before repair read -12.36 ns. On
tree C the full reroute after repair moved the trunks again and took the
worst setup path from -1.79 to -5.02 ns. Clock nets are routed on met3 and
met4 with every signal net and no priority, so in the crowded gaps the
router sends them the long way round, and where it does so changes from one
route to the next. A tree for this floorplan needs its trunks designed from
the floorplan and their tracks in the gaps routed first or reserved.

Timing on the global routes (tree C)
====================================

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - hold WNS (ns)
   * - clock tree, after repair, placement estimates
     - -0.862
     - +0.083
   * - global routes, before repair
     - -8.423
     - -1.529
   * - after repair_design
     - -4.334
     -
   * - after setup repair
     - -1.786 (88 endpoints)
     -
   * - after hold repair and a full reroute
     - -5.020
     - -1.559

Before repair the worst paths were electrical: nets that the global route
took round the macros, driven by small cells (a ``sdfxtp_1`` output on
1.09 pF with a 16 ns edge, a ``nor2b_4`` on 1.02 pF). repair_design buffered
them. What is left is the clock: the worst path launches 1.8 ns late through
a detoured trunk. Hold repair then faced 789 endpoints, the worst -1.53 ns at
``cov3.macro/addr1[0]``, whose clock comes through a detoured trunk too.

The stage's clock figures on the final global routes of tree C, from
``clock_figures.tcl`` (``grt/clock_ss.rpt``)::

    clk_core at ss with OCV, global routes, 12422 unscheduled registers
    nominal arrival 3.127 ns
    clk_core insertion delay    5.627 ns  limit <=  3.500  FAIL
    clk_core skew               2.908 ns  limit <=  0.700  FAIL
    arrival off schedule        0.788 ns  limit <=  0.250  FAIL
    hold buffer area            1.976 %   limit <  8.000  PASS
    SRAM read setup slack       1.224 ns  limit >=  2.000  FAIL
    SRAM read data hold        -2.416 ns  limit >=  0.200  FAIL

Against run r06 after detailed routing (4.196 ns, 1.673 ns, read data hold
+0.424 ns), tree C on its global routes is worse on every clock figure. The
read data hold miss (``cov0.macro/clk1`` to ``matrix.rdata_q[16]``) is the
detour again: the SRAM's leaf arrives early and the read register's late.

Layer hops for antennas found 2,114 violations on the global routes of tree C
and inserted no jumper, so every antenna fix is left to diodes on the
detailed routes.

Tool faults met
===============

- repair_design inside ``global_route -start_incremental`` stopped with a
  segmentation fault in ``est::EstimateParasitics::ensureWireParasitic``
  (tree B), and repair_timing there with ``GRT-0229 Vertical edge usage
  exceeds the maximum allowed ... usage=65535`` (tree C). Repair now runs
  outside an incremental route, followed by a full reroute.
- The ECO stage was tried on a copy of the r06 routed database. Its repairs
  took ten minutes and changed 18,778 cells, after which the incremental
  global route of the 33,438 touched nets ran for 90 minutes without
  finishing and was stopped. The stage stays scripted (``make eco``), beside
  the final database, and is not part of ``make route``.

RTL check on the placed netlist
===============================

``signoff run --only rtl,equiv`` on a copy of the configuration that points
at the placed database (the routed one does not exist yet):

.. list-table::
   :header-rows: 1

   * - synthesis
     - registers
     - resets
     - macro inputs
   * - run r06, fsm recoding and merging
     - 1,364 of 12,669 differ
     - 2 differ
     - 70 of 582 differ
   * - 4e3e85b, ``-nofsm`` and every flop kept
     - 30 of 12,891 differ (``packer.b_op``, taken into a ROM's read port as ``packer.invl2``)
     - pass
     - 1 differs
   * - 137ff2c, case tables kept as logic (``proc -norom``)
     - none differ, 112 undecided
     - pass
     - 1 differs (``dump1.macro/addr0[8]``)

Every remaining point comes through ``dump1_mux.send_addr[8]``, which has no
partner in the netlist because synthesis removes its register as a constant.
Equivalence passes on both netlists. The run r07 databases above come from
4e3e85b, before ``-norom``, and the next run starts from 137ff2c (13,050 scan
flops, 45.23% utilization).

What was not run
================

No detailed route, GDS or sign-off run was made on r07, so the routed and
signed-off figures of the README are still those of run r06. The power and IR
checks need extracted routes (``extraction found no routed net`` on the placed
database), so the feed through the strap-end pins has not been analysed; the
grid check passes on the placed database. Hold repair on the global routes of
tree C ran for over an hour on 789 endpoints whose misses come from detoured
trunks.
