==========================================
r08: clock trunks designed from the floorplan
==========================================

Synthesis of 137ff2c (13,050 scan flops, 45.23% at the floorplan), the
placement of run r07's flow, and the clock tree of 673fc8e to 7bff091, run
stage by stage with ``make`` on 8 threads. Tree variants were built from the
same placement in build folders of their own and routed globally outside the
flow with the stage's settings.

Why the tree changed
====================

Run r07 left the clock as the main open item. The global router gave the
tree builder's trunks to the channels no priority, and on tree C's global
routes a two-pin trunk net spanning 776 um was routed through 7.6 mm of
guides. The gcells of the gap between dump1 and cov2 showed why: there the
vertical layers were nearly full (met4 6 to 8 of 8 tracks, met2 13 to 15 of
15 at y = 900 to 950 um), because the wires from the north band to the MAC
lanes all pass it. A trial with clock nets allowed on met2 to met4 left the
same trunk routed through 8.9 mm and the insertion delay at 6.47 ns, so it was
not kept.

The tree is now split in two (see the specification, Clocking). The north
band keeps the tree builder's tree. The 2,871 registers under the macro
tiers get taps fed by trunks that the flow lays out: along the north band,
down a gap between two upper-tier macros and along the channel, with
``clkbuf_16`` placed so that no straight wire between two of them crosses a
macro. Each tap's tree is built by the tree builder in a second session,
since a second call in one session stops with::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

Steps of the design
===================

Every figure below is from the project's clock figures at ss with OCV on
placement estimates, unless a global route is named.

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - insertion (ns)
     - skew (ns)
     - notes
   * - T1
     - one trunk a group, a buffer every 350 um
     - not measured
     - not measured
     - groups arrived 3.4 to 4.5 ns against 2.85 for the north band, all
       about 5.1 ns once balanced
   * - T2
     - buffers up to 1,200 um apart, groups of at most 400, taps at a register
     - 4.976
     - 1.491
     - global route: trunks down the dump1/cov2 step at 0.51 to 0.61 pF
   * - T3
     - one stem a drop, the step left out
     - 4.634
     - 1.397
     - global route: no clock net over 0.35 pF, 4.644 and 1.445 ns
   * - T4 (this run)
     - T3 with the north register and gate trees balanced apart
     - 4.667
     - 1.398
     - medians 3.96, 3.96 and 3.82 ns (north, gated, groups)

T1 showed the stage delay of the trunk buffer at ss: a ``clkbuf_16`` driving
350 um (0.081 pF) takes 0.33 ns, so a trunk of short stages costs 1 ns a
millimetre. At 1,000 to 1,200 um a stage takes 0.45 to 0.55 ns. T1 also drew
its buffers at fixed distances along the path, so the wire between the last
buffer of the north band and the first one in a gap cut across a macro's
corner, and one tap sat on cov0, at its registers' centre. T2 places each
buffer as far as the spacing allows while the box between two buffers holds
no macro, and puts each tap on the register nearest the centre.

On T2's global routes every trunk that went down the step between dump1 and
cov2 was routed the long way round, for example::

    clock net clk_core_trunk0_1_net                              0.611 pF
    clock net clk_core_trunk3_1_net                              0.559 pF

T3 drops that step, leads the covariance channel's groups in through the gap
between cov2 and cov3 and the ring channel's through the two gaps beside
ring3, and gives each gap one stem that the groups branch from. On its
global routes the heaviest clock net is an ordinary north-band net
(``clknet_3_2_0_clk_core_regs``, 0.344 pF), and the stems carry 0.25 pF
each, as placed.

In T3 the gated registers of the north band arrived 0.57 ns after the
ungated ones (medians 4.24 and 3.67 ns), since the tree builder had balanced
them before our own steps sped up the register tree. T4 balances the north
register tree and the gate tree each against the groups at its own root,
which brings the three medians within 0.14 ns. The skew that remains comes
from single gates and leaves: the earliest register is gated (3.05 ns) and the
latest is in a covariance group (4.45 ns).

Global route (T4)
=================

.. list-table::
   :header-rows: 1

   * - figure
     - r07, tree C
     - r08, T4
   * - rounds to no overflow
     - 60
     - 25
   * - wirelength
     - 9.73 m
     - 8.99 m
   * - setup WNS before repair (ns)
     - -8.423
     - -3.099
   * - hold WNS before repair (ns)
     - -1.529
     - -0.005
   * - setup WNS after repair and the full reroute (ns)
     - -5.020
     - -1.245 (TNS -48.1)
   * - hold WNS after repair and the full reroute (ns)
     - -1.559
     - +0.077
   * - stage time
     - 6,521 s
     - 1,250 s

The worst path after repair runs from ``ring.slot_out[3]`` in the ring
channel to ``corr.s2_partial[48]`` in the north band: 13.3 ns of logic and
wire, launched at 4.16 ns and captured at 3.73 ns. The next ones end at
``packer.closes`` and at the MAC lanes' ``mc`` and ``ms`` registers. The
congestion map of the global route is ``r08-congestion.png``.

Clock figures of the stage on its final global routes::

    clk_core at ss with OCV, global routes, 12395 unscheduled registers
    nominal arrival 3.906 ns
    clk_core insertion delay    4.614 ns  limit <=  3.500  FAIL
    clk_core skew               1.380 ns  limit <=  0.700  FAIL
    scheduled offset            0.000 ns  limit <=  2.000  PASS
    arrival off schedule        0.245 ns  limit <=  0.250  PASS
    hold buffer area            1.180 %   limit <  8.000  PASS
    SRAM read setup slack       1.835 ns  limit >=  2.000  FAIL
    SRAM read data hold         0.254 ns  limit >=  0.200  PASS

The stage's own report read the read data hold as -1.916 ns. With ss and ff
loaded, the script took the macro's earliest clock from ff and the
register's latest from ss. It now takes the report's corner only (821efb1),
and the figure above is that script run on the stage's database. The same
fault made run r07's -2.416 ns on tree C's global routes; ``make
report-final`` loads one corner and was never affected.

What the tree cannot reach
==========================

The insertion delay is set by the farthest groups, about 3 mm of trunk from
the port: the port's own edge (0.35 ns with ten loads), four or five trunk
stages of 0.45 to 0.65 ns, the tap and three levels of the group's tree. Every
other part of the tree is delayed to meet them, so the mean arrival is about
3.9 ns and the latest register 4.6 ns, against 3.5 ns. Meeting the limit
would need trunk stages well under 0.4 ns a millimetre, which ``clkbuf_16`` at
ss does not give, or registers nearer the port.

Detailed route
==============

The first detailed route ended with no violations after ten rounds, in about
30 minutes on 8 threads (run r06 stopped after four rounds at 18,979)::

    round 0  56,922    round 1  23,075    round 2  20,850    round 3  2,443
    round 4     352    round 5      98    round 6      10    round 7      2
    round 8       2    round 9       0

The antenna check then found 1,407 nets (2,123 pins) over the ratio, and the
first diode round inserted 8,667 diodes. The first attempt stopped there on
``check_placement`` (DPL-0033), with a diode against the tie cell
``dump1.macro_104`` whose padding keeps npc.2 clean, and the routed
database was lost with the session. The route stage now writes
``route/routed.odb`` after the first detailed route, drops the global padding
after it, keeps the tie cells', and legalizes after each diode round
(fa399aa). In the clean-checkout run, the detailed route after the first
diode round started from 112,476 violations and again ended at none, after
15 rounds. The second round found 260 nets and put 2,133 diodes on them,
and its detailed route stood at 8 violations after 22 rounds, still running,
when the work landed.

Sign-off
========

``signoff run`` (``-j 6``) on the routed database before the antenna rounds,
with fillers added and streamed to GDS as the route stage does, from a copy
of the configuration that points at it. The verdict was::

    SIGNOFF FAIL vdfll (not signed off): 19 passed; failed: crossings, routing, drc, lvs;
    open: mutants, rtl, antenna, slack, clocks, electrical, record

Routing, DRC and LVS failed only because their pending rows no longer
applied; the rows are removed. Cell area 0.905 mm2, wire 7.26 m, power
132.0 mW (tt, with the SRAMs at 5 mW each on top of their Liberty).
The figures:

.. list-table::
   :header-rows: 1

   * - check
     - r06
     - r08
   * - setup, func, ss
     - -2.10 ns, 249 endpoints
     - -1.262 ns, 136 of 26,702 endpoints, 69.1 ns in all
   * - hold, every mode and corner
     - met
     - met
   * - slew / capacitance at ss
     - 12,588 / 374 pins
     - 2,224 / 17 pins
   * - clock pin slew at tt
     - 309 ps, 8,003 pins
     - 223.6 ps, 5,660 of 13,087 pins
   * - routing, LVS
     - 18,979 violations, 601 shorts
     - clean, clean
   * - DRC
     - 14 of 17 items fail
     - clean (density not checked)
   * - antennas
     - 256 nets
     - 1,407 nets before the diode rounds, worst ratio 1,234 against 400
   * - IR
     - pass, fed along every strap
     - pass, fed at the strap ends
   * - gate-level bench
     - 20 of 20
     - 22 of 22

The worst setup path in the sign-off report runs from
``matrix.lane[0].hsel4`` to ``matrix.lane[0].ms[11]``. The slew misses at ss
are led by the select pins of the reset bypass muxes (6.3 ns): their
``scan_mode`` net crosses the die unbuffered, since the flow's SDC holds the
port constant and repair then leaves the net alone. The SRAM read data pins
drive up to 100 fF against the 27.56 fF that their view allows at tt and ff.

The crossings check failed on two entries of ours that named the binary
counters' top bits (``capture.wr_bin[2]``, ``ring.rd_bin[2]``), written when
synthesis merged them with the Gray pointers' top bits. With every register
kept, they now match nothing. The entries were corrected (5dbbe62), and the
check was not run again.

The project's clock figures on the same database (``make report-final``'s
script, one corner at a time)::

    clk_core at ss with OCV, routed and extracted, 12395 unscheduled registers
    nominal arrival 3.950 ns
    clk_core insertion delay    4.753 ns  limit <=  3.500  FAIL
    clk_core skew               1.408 ns  limit <=  0.700  FAIL
    scheduled offset            0.000 ns  limit <=  2.000  PASS
    arrival off schedule        0.269 ns  limit <=  0.250  FAIL
    hold buffer area            1.180 %   limit <  8.000  PASS
    SRAM read setup slack       1.803 ns  limit >=  2.000  FAIL
    SRAM read data hold         0.295 ns  limit >=  0.200  PASS

    clk_core at ff with OCV, routed and extracted
    SRAM read data hold         0.670 ns  limit >=  0.200  PASS

Against run r06 the tree is later (4.753 against 4.196 ns) but more even
(skew 1.408 against 1.673 ns, schedule error 0.269 against 0.517 ns), and its
figures no longer move between placement and routing.

What was not run
================

The make signoff from a clean checkout (fa399aa, with the configuration
fix of 5dbbe62 taken in before its sign-off step) reproduced the global
route bit for bit and was in its antenna rounds when the work landed, so its
sign-off run, the hand-off views on r08 and ``--record`` did not happen. The
scan shift simulation was run on the database above and passed (13,050
flops in eight chains, no reset on leaving shift). The ECO
stage was not run.
