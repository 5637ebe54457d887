==============================================
r17: resistance-aware global route (trial)
==============================================

Run r15's global route read -6.815 ns of setup slack before any repair, on a
placement and tree whose placement estimate had been +0.155 ns with ideal
clocks and +0.129 ns after the tree. Its final database then kept 483 signal
nets longer than 1 mm whose routes were more than 1.8 times their
half-perimeter, and the worst path of the sign-off (MAC lane 1's
multiplicand, -3.446 ns) crossed one of them: ``net11891`` ran 4,408 um on
met1 and met2 for a half-perimeter of 1,335 um, with 4.07 ns of wire delay
at ss. The gaps between the upper-tier macros, the only ways between the
channels and the north band, held 350 to 390 such crossings each on their
met2 and met4 tracks.

Two trials repeated r15's global route stage on r15's own clock-tree
database (``cts/vdfll.odb``, copied from the r15 checkout), each with one
change to ``flow/global_route.tcl`` at c8b3add, on 8 threads:

* r17a: ``-critical_nets_percentage 10`` on both global routes, after a
  placement estimate so that the router can rank the nets by slack. It gave
  the very same routes as r15 (9,836,571 um, -6.815 ns) and was stopped
  after the first route.
* r17b: the same and ``-resistance_aware``, which lets layer assignment weigh
  each layer's resistance. It ran the whole stage.

.. list-table::
   :header-rows: 1

   * - figure, global route stage
     - r15
     - r17b
   * - wire length, first route
     - 9,836,571 um
     - 9,691,753 um
   * - overflow
     - 0
     - 0
   * - setup WNS, first route, before repair
     - -6.815 ns
     - -1.553 ns
   * - setup endpoints that the repair took on
     - 200 (WNS -3.513 ns in its own count)
     - 87 (WNS -1.518 ns)
   * - setup WNS after the repair, on the first routes
     - -0.890 ns, 7 endpoints
     - -0.539 ns, 10 endpoints
   * - slew and capacitance misses repaired
     - 1,221 and 246, 1,758 buffers
     - 1,214 and 236, 1,646 buffers
   * - setup and hold WNS after the second full route
     - -2.381 ns, -0.101 ns
     - -0.753 ns, +0.082 ns
   * - antenna violations before the layer hops
     - 2,785
     - 2,746
   * - first route run time
     - 17 min 51 s
     - 17 min 6 s

The worst path of r17b's first route is no longer the lane's multiplicand but
the correlator's carry (``seq.ctx_ch[2]_reg`` to ``corr.carry_reg``), a
one-cycle loop that the placement estimate had at +0.155 ns. Our reading is
that the router had been assigning long, critical nets to met1 and met2,
whose sheet resistance (0.125 ohm) is 2.7 times that of met3 and met4 (0.047
ohm), and that resistance-aware assignment moves them up. We did not count
the nets by layer to confirm it, and in run r18 the detailed route's totals
by layer barely moved.

The change is kept in ``flow/global_route.tcl`` with the ranking (the ranking
alone does nothing here, but the resistance-aware assignment was measured
with it). Run r18 is the full clean run with it. The trials checked only
the global route stage: detailed routing, the ECO and sign-off of this route
are r18's.
