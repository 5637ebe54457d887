==================================================================
r22: the ECO's setup repair with a parasitics source for its moves
==================================================================

Run r22 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from a clean
checkout of 49b6d5d. Its build started from a copy of run r21's build
folder up to the detailed route, which the stage hashes accepted, so
synthesis, placement, the tree, the global route and the detailed route are
r21's and only the ECO stage, the hand-off views and sign-off ran again. It
ran beside r21's sign-off. The picture is ``r22-route.png``.

Cause
=====

The ECO reads the extracted SPEF of both corners and repairs on it. The
resizer also needs a parasitics source for the nets that it changes, and
the ECO never set one, so each repair printed::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

With no source, the resizer's rebuffering move returns no buffered net, so
every attempt ended with ``RSZ-0075``. In r21 the first setup repair printed
589 of these, led by ``makeBufferedNet failed for driver wire12114/X``, and
inserted no buffer. It could only size cells and swap pins, and it left
-1.262 ns on 21 endpoints. No earlier version of the ECO set a source
either.

Fix
===

Before each of its two repairs, the ECO now estimates every net from
placement and then reads the SPEF again, which replaces the estimate on
every routed net. Changed nets are then estimated from their placement,
and the rebuffering move works. The estimate must come after the diodes of
the first antenna step: made before them, it stopped the repair with
``EST-0104 inconsistent parasitics state`` (a first start of r22, ended
after 11 minutes).

A session of its own on the same routed database, with the diodes and the
new step but without the routes, showed what the repair does now: 19
buffers, 15 cells sized up and 23 pin swaps, and +0.072 ns on the repair's
own estimates, against -1.262 ns with no buffer.

A first trial with global-route estimates in place of placement ones stopped
in ``repair_design`` with ``RSZ-0074`` (a tree built from the global routes
reached 17 of a net's 18 pins), so the placement estimate stays.

ECO stage
=========

The stage took 3,736 s (r21: 4,463 s). The first incremental route stopped
with ``DRT-1231`` on one pin, as in r18, r19 and r21, and the fresh session
routed clean. Figures are the flow's own, at ss with the kit's maximum RC.

.. list-table::
   :header-rows: 1

   * - ECO step
     - r21 setup WNS (ns)
     - r22 setup WNS (ns)
     - r22 hold WNS at ff (ns)
   * - first extraction of the detailed routes
     - -1.934
     - -1.934
     - +0.072
   * - after the first repair, before its route
     - -1.262 (21 endpoints), no buffer
     - +0.072, 19 buffers
     -
   * - second extraction, after the route and two antenna rounds
     - -1.436
     - -0.397
     - +0.076
   * - after the second repair, before its route
     - -1.251 (21 endpoints)
     - +0.052
     -
   * - final extraction, after three antenna rounds and the repeaters
     - -1.455
     - -0.246
     - +0.077

The second repair of r22 changed 1,476 cells and rerouted 951 nets, against
3,389 and 1,869 in r21. The antenna repeaters went on ``output297/A`` and
``output271/A`` (``apb_prdata[4]`` and ``apb_prdata[0]``), whose drivers lie
about 1.7 mm east of their pins, since the APB unit is placed near the die's
middle (mean cell position 2,380, 1,642 um) rather than under its pins.

Sign-off
========

The verdict was::

    SIGNOFF OPEN vdfll (not signed off): 24 passed; open: mutants, slack, clocks, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (RTL before the fixes)
     - r21
     - r22
   * - setup, func at ss
     - -0.666 ns, 12 endpoints
     - -1.596 ns, 24 endpoints, 23.69 ns in all
     - -0.256 ns, 6 endpoints, 0.701 ns in all
   * - hold, worst corner
     - +0.050 ns at ff
     - +0.065 ns at ff
     - +0.075 ns at ff
   * - slew and capacitance misses at ss
     - 1,517 and 12
     - 1,180 and 16
     - 816 and 12
   * - clock-pin slew at tt
     - 181.58 ps, 31 pins
     - 239.99 ps, 121 pins
     - 241.54 ps, 121 pins
   * - port registers off the mean arrival
     - 0.512 ns, 1 of 284
     - within 0.5 ns
     - within 0.5 ns
   * - cell area, wire length
     - 0.970 mm2, 7.786 m
     - 0.976 mm2, 7.750 m
     - 0.977 mm2, 7.756 m

.. list-table::
   :header-rows: 1

   * - ``make report-final``, at ss
     - r21
     - r22
   * - clk_core insertion delay
     - 4.784 ns
     - 4.781 ns
   * - clk_core skew
     - 1.048 ns
     - 1.043 ns
   * - SRAM group off its schedule
     - 0.251 ns
     - 0.252 ns
   * - hold buffers
     - 0.82%
     - 0.82%
   * - SRAM read setup slack (estimate)
     - 1.040 ns
     - 1.044 ns
   * - SRAM read data hold, ss and ff
     - 0.517, 0.811 ns
     - 0.503, 0.804 ns

The tree, the clock figures and the clock-pin slew belong to r21's
placement and tree, which r22 shares. The worst clock pins are the ring
wrapper's write registers (``ring.din[6]_reg/CLK``), and the ring macros'
own clock pins read 345 ps.

The worst setup path is now a logic path of 20 stages from
``seq.ctx_field[0]_reg`` to ``corr.carry_reg``, with short wires::

     8   96.6388    0.7559    1.2578    5.4043 ^ seq.ctx_field[0]_reg/Q (sky130_fd_sc_hd__sdfxtp_2)
     1   75.3019    0.3516    1.3921    9.5395 v _52687_/X (sky130_fd_sc_hd__or4_4)
     1   38.1366    0.2419    0.3454   16.4679 v _53004_/Y (sky130_fd_sc_hd__o31ai_4)
                                        -0.2563   slack (VIOLATED)

The second repair had mended it on its own estimates, and the route and
diodes after it took the slack back. The worst slew pins sit on nets that
the router took far round: of the eleven worst, eight are on nets routed at
more than three times the half-perimeter of their pins (``net12110``,
``_24056_``, ``net11293`` and five more). r22's final database has 33 such
nets, 28 of them more than 500 um longer than their box, 63 mm in all; the
ECO reroutes a net only when it changes a cell on it, so these keep the
detailed route's path. The ECO's resizer cannot see those detours, since
its estimate of a changed net is a Steiner tree over the pins.

Sign-off's slew report at ss lists 931 pins, 424 of them antenna diode
pins in clusters on long nets.

The project's scripts ran as part of ``make signoff``. ``make report-final``
failed on insertion, skew, the SRAM group's schedule and SRAM read setup
(table above). The scan shift simulation passed (13,153 flops in 8 chains,
4,176 shift cycles, 0 mismatches, 326 s), as did the four-state reset
simulation, ``make check-floorplan`` (45.30%) and the hand-off model check
(705 arcs at ss and at ff within 1 ps of flat timing).

Not run or not checked
======================

A reroute of the far-routed nets on r22's final database, in a session of
its own, stopped in the detailed router with ``DRT-1231`` on a cell beside
one of them, so whether a fresh route shortens them is not known. The
detour figures and the APB unit's position were read by scripts outside
the flow.
