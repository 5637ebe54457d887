=====================================================
r18: full run with the resistance-aware global route
=====================================================

Run r18 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from a clean
checkout. It was cloned at f5af776, which adds trial r17b's global route
options (resistance-aware layer assignment, the worst tenth of the nets
ranked first) and extraction by corner: the kit's maximum RC rules at ss and
minimum RC at ff, with the kit's contact resistances, in the ECO, the final
report, the hand-off views and the model comparison. While global routing
ran, the checkout was fast-forwarded to 62fff0d. The only stage change in
between is the ECO's extraction call, since the first version could not
start its two extraction sessions from a Tcl pipe (found on r15's database
before r18 reached its ECO). The other commits are documents. Global
routing had hashed and read its inputs before the fast-forward, and none of
them changed, so every stage read what a clean checkout of 62fff0d gives it.

The first global route gave exactly trial r17b's wire length and slack, and
r17b had run on r15's clock tree, so synthesis, placement and the tree came
out as in r15. The stages took 244 s (tree), 4,277 s (global route), 1,395 s
(detailed route, 0 violations) and 4,926 s (ECO). The picture is
``r18-route.png`` and the congestion map of the first global route
``r18-congestion.png``.

ECO stage
=========

The first repair route stopped with ``DRT-1231`` on a cell that the repair
had not touched::

    [ERROR DRT-1231] Pin corr.channel\[1\].state.code_frac\[17\]_reg/RESET_B does not have access point
    incremental detailed route first failed (DRT-1231), 1 nets named in its errors

The stage wrote ``resume_first.odb`` and started a fresh session, which
removed the wire of ``net2058`` and routed again: 44,924 violations after
the first pass, 0 after the ninth. This is the first full run in which that
path ran. Every later route of the stage converged in its own session.

.. list-table::
   :header-rows: 1

   * - ECO step, flow's own figures at ss with the kit's max RC
     - setup WNS (ns)
     - hold WNS at ff (ns)
     - slew, capacitance misses
   * - first extraction of the detailed routes
     - -2.504
     - +0.083
     - 716, 21
   * - after the first repair (85 endpoints taken on), before its route
     - -1.516 (24 endpoints)
     -
     -
   * - second extraction, after routing 5,886 nets and two antenna rounds
     - -3.428
     - +0.064
     - 409, 16
   * - after the second repair, before its route (1,769 nets)
     - -2.361 (67 endpoints)
     -
     -
   * - final extraction, after three antenna rounds and one repeater
     - -2.121
     - +0.066
     - 1,077 report lines

Each reroute made new misses as large as the ones that the repair had just
mended. The ECO's incremental global routes had neither of the options
that r17 gave the global route stage, so the nets that they took again
went back to the router's older layer choice. Commit 02de6af gives the
incremental routes the same options; it was tried on r18's routed database
only (accepted, 852 moved cells rerouted in 12 s) and has not run in a full
ECO.

Sign-off
========

The verdict was::

    SIGNOFF OPEN vdfll (not signed off): 24 passed; open: mutants, slack, clocks, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check does not apply in a clean checkout outside the project
folder; CI's lock check runs on every landing. r15 had 19 checks passed and
its verdict was FAIL only on pending rows that it had made stale.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r18
   * - setup, func at ss
     - -3.446 ns, 382 of 26,906 endpoints, 352.7 ns in all
     - -2.305 ns, 102 of 26,907 endpoints, 90.1 ns in all
   * - hold, worst corner
     - +0.072 ns
     - +0.066 ns at ff
   * - slew and capacitance misses at ss
     - 1,215 and 17
     - 1,119 and 15
   * - clock-pin slew at tt
     - 190.9 ps, 31 of 13,189 pins
     - 181.65 ps, 31 of 13,189 pins
   * - port registers off the mean arrival
     - 0.521 ns, 2 of 284
     - 0.503 ns, 1 of 284
   * - signal nets over 1 mm routed at more than 1.8 times their half-perimeter (final)
     - 483
     - 467
   * - routing, antennas, LVS, parasitics
     - pass
     - pass
   * - DRC
     - pass
     - pass

.. list-table::
   :header-rows: 1

   * - ``make report-final``, at ss
     - r15 (nominal rules)
     - r18 (kit's max RC)
   * - clk_core insertion delay
     - 4.892 ns
     - 4.631 ns
   * - clk_core skew
     - 1.331 ns
     - 1.039 ns
   * - SRAM group off its schedule
     - 0.251 ns
     - 0.272 ns
   * - hold buffers
     - 0.79%
     - 0.70%
   * - SRAM read setup slack (estimate)
     - 1.305 ns
     - 1.420 ns
   * - SRAM read data hold, ss and ff
     - 0.574, 0.809 ns
     - 0.548, 0.811 ns

The final figures of the two runs rest on different extraction rules, so
they do not compare directly. On the global routes, where both runs used the
same estimate, insertion went from 4.864 to 4.450 ns and skew from 1.310 to
0.922 ns.

Diagnosis
=========

The worst path of the sign-off runs from ``matrix.c3[34]_reg`` to
``matrix.lane[1].op_b[2]_reg`` through a chain of repair buffers. Two of its
nets carry most of the miss::

     5   78.8978    0.1522    2.3647    9.6253 v gain1072/X (sky130_fd_sc_hd__clkbuf_16)
     1  888.3399    0.1163    0.7839   10.7843 v wire11494/X (sky130_fd_sc_hd__buf_16)
     4  333.3918    0.3111    4.4935   15.2778 v wire11493/X (sky130_fd_sc_hd__buf_16)

``gain1072`` sits in the covariance channel (2,806, 829 um), ``wire11494`` on
the south edge of the core below dump0 (1,890, 29 um) and ``wire11493`` above
dump1 (1,797, 1,044 um), while the path starts and ends in the north band
above the covariance banks. The repair places its buffers along a Steiner
tree that crosses the macros, and the router then takes each piece round
them. At the first ECO extraction the worst path had the same shape
(``wire12048`` in the ring and dump channel to ``wire12047`` above dump1, a
1.17 pF net routed down to the south edge, west to the gap between the ring
columns and back east, 6.3 mm for a half-perimeter of 625 um).

So the resistance-aware layers removed the resistive part of r15's misses
(the first global route's estimate went from -6.815 to -1.553 ns), and what
is left are detours. The gaps between the upper-tier macros, the only ways
between the channels and the north band, are as full as in r15: at
y = 1,000 um the global route used 448 of 465 met2 tracks and 219 of 232
met4 tracks between cov2 and cov3 (r15: 448 and 217), and 432 and 216
between dump1 and cov2. In the final routes 400 nets cross y = 1,100 um
between cov2 and cov3 (r15: 392). Repair buffers are placed in the gaps and beyond them. The
next changes are, in order: the ECO's incremental routes with the same
options (02de6af), repair buffers kept to the side of the macro tier that
their net's sinks are on, and less traffic through the upper tier (the MAC
lanes' multipliers and their bank operands on one side of it).

Not run or not checked
======================

The project's scripts ran as part of ``make signoff``. ``make report-final``
failed on insertion, skew, the SRAM group's schedule and SRAM read setup
(table above). The scan shift simulation passed (13,152 flops in 8 chains,
4,176 shift cycles, 0 mismatches, 567 s), as did the four-state reset
simulation, ``make check-floorplan`` (45.28%) and the hand-off model check
(705 arcs at ss and at ff within 1 ps of flat timing). The bench's runs took
46 s together in the sign-off, over the 40 s that the command advises, on
a machine shared with other work; in the CI dry run of b199f86 the bench
check took 34 s and gave no such note.
The layer use of
single nets was not counted. After detailed routing the totals by layer
barely moved (met1 and met2 4.89 m in r15 and 4.78 m in r18, met3 and met4
3.04 m and 3.00 m), so the reading that resistance-aware assignment moved
the long, critical nets up rests on the slack alone.
