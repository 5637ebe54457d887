=====================================================
r13: the fixed ECO stage on run r11's routed database
=====================================================

Run r11 showed two faults of the ECO stage (see its record): extraction in
the stage's own session dropped the router's patch wires, and the repair
left wires on nets whose loads it had moved by pin swaps and buffer
removal, which stopped the first incremental route with ``DRT-1010`` and
reached the GDS through the second pass. Commits c2bacf7 and 8f58d41 fix
both. This run checks them on the database they failed on.

What was run
============

``make eco`` on 8 threads in a checkout of 9f22826 with c2bacf7 and
8f58d41 applied, in a build folder that held run r11's stages up to the
detailed route. Every earlier stage matched its input hash, so only the ECO
stage and the GDS were rebuilt. It took 3,637 s (r11: 3,476 s). Then
``signoff run --only routing,drc,lvs,antenna,parasitics,slack,electrical,clocks``
on its final database. The other checks, the hand-off views and the
project's scripts were not run.

The stage
=========

.. list-table::
   :header-rows: 1

   * - step
     - r11
     - r13
   * - first extraction
     - -1.422 ns
     - -1.422 ns
   * - cells changed by the first repair, nets routed again
     - 1,934 cells, 1,413 nets
     - 5,367 cells, 4,536 nets (pin nets now count)
   * - first detailed route
     - ``DRT-1010``, then every net from its guides (57,026 violations to
       none)
     - incremental, 38,162 violations to none in eight rounds, no
       ``DRT-1010``
   * - antenna rounds after it
     - 115 and 13 nets
     - 75 and 15 nets
   * - second extraction
     - -2.343 ns
     - -2.049 ns
   * - second repair
     - 189 cells, 392 nets
     - 3,020 cells, 1,613 nets
   * - antenna rounds after it
     - 25, 4, 2 and 1 nets
     - 23, 5, 1 and 1 nets
   * - last extraction
     - -1.159 ns, hold +0.055 ns
     - -1.282 ns, hold +0.038 ns

No net was left with a diagonal step that the pin-net snapshot had missed
(the stage prints each one, and printed none here).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r13
   * - routing
     - fail: one open, 2,841 met3 minimum-area and 6 met1 shapes
     - pass
   * - drc
     - fail: m3.6 2,841, m1.1 18, m1.2 6, m4.1 9, m4.2 9
     - pass (density not checked by the deck)
   * - lvs
     - fail: net12127 open at a diode
     - pass
   * - parasitics
     - fail: net12127 partly unrouted
     - pass
   * - setup, func, ss
     - -1.295 ns, 80 endpoints, 29.0 ns in all
     - -1.415 ns, 81 endpoints, 29.1 ns in all (``packer.walk_hot`` to
       ``packer.closes``)
   * - hold
     - +0.073 ns
     - +0.072 ns
   * - slew / capacitance at ss
     - 1,194 / 11 pins
     - 1,354 / 10 pins
   * - antennas
     - 1 net (net12189 at ``ring0.macro/csb0``)
     - the same net, ratio 17,803.9 against 15,501.7
   * - clock-pin slew at tt
     - 252.0 ps, 5,975 pins
     - 253.3 ps, 5,910 pins

Both fixes did what they were meant to on this database: the routing,
DRC, LVS and parasitics checks pass again, and the first repair's routes
were kept. Timing did not gain from it here, since this RTL's misses are
in cones that the repair cannot shorten (see run r12). The ``DRT-1010``
fix is not complete: on the r12 trial database the route still stopped
with it. The open of run r11 did not come back, but its cause was not
isolated, so it may.
