==============================================
r11: make signoff on the two-pass ECO stage
==============================================

Run r11 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from a clean
checkout, the first full run of the ECO stage with its second repair pass
(run r10). The checkout was made at 4e2e2f7 and brought to 9f22826 with a
fast-forward before its ECO stage began. 9f22826 changes only
``flow/eco.tcl`` (up to three antenna rounds after the second repair), which
no earlier stage reads, so every stage was built from the content of
9f22826, as a clean checkout of that commit would build it. 4e2e2f7 ties
bit 8 of the result sender's dump1 address high in the RTL, which changed
synthesis, so the placement and everything after it differ from run r09.

The flow took 2.1 hours to GDS (global route 1,802 s, detailed route
1,399 s, ECO 3,476 s), the hand-off views about 6 minutes and the sign-off
36 minutes.

Verdict
=======

``SIGNOFF FAIL vdfll (not signed off): 18 passed; failed: rtl, routing,
drc, lvs, parasitics; open: mutants, antenna, slack, clocks, electrical``.

- rtl: every point is now proved or rests on the random cycles, and the
  check fails only on its pending row (``nothing fails under the pending
  row vdfll:rtl: remove the row``). The address bit fix of 4e2e2f7 closed
  it. 83 of 39,266 compare points rest on 20,000 random cycles (the packer's
  multiplier products), which the check allows.
- routing and drc: 2,841 met3 minimum-area shapes (m3.6), and 18 m1.1, 6
  m1.2, 9 m4.1 and 9 m4.2 width and spacing shapes. Run r09 had none.
- lvs, routing and parasitics: one open, net12127, whose diode
  ``ANTENNA_18276`` is not reached by the net's wire.

Diagnosis
=========

The minimum-area shapes are the router's patch wires, lost in the ECO
stage. ``extract_parasitics`` drops patches from the database that it works
on: r11's routed database written before an extraction was 206.98 MB, and
189.40 MB after it. Since run r10 the stage extracts once more before the
second repair and once after its last route, in the session that then
writes the final database, so every net that the last routes did not touch
lost its patches. Run r09 extracted only before its full reroute, which
recreated every patch.

The width and spacing shapes on met1 and met4 sit on nets that the second
repair changed. A replay of the stage's first steps on the r09 routed
database found no diagonal step in any stored wire as read, but 37 nets
with one after ``repair_routed``. The repair swaps pins and removes buffers,
which moves loads between nets without moving their cells, so those nets
kept wires that no longer fit their pins. The first pass hides this by
falling back to a full route (``DRT-1010``), while the second pass routes
incrementally in its own session and kept such wires into the GDS.

The open is on a net that the second repair split (``wire9992`` and
``wire12136`` are its buffers), with a diode from an earlier round. The
incremental route of that pass did not connect the diode. Its cause was not
isolated.

Fixes
=====

- 8f58d41: each extraction runs on a written copy in a session of its own
  (``flow/extract.tcl``), so the stage keeps every wire that the router
  made.
- c2bacf7: the cell snapshot of the repair also holds each cell's pin nets,
  and any net whose stored wire has a diagonal step loses it, so both are
  routed again.

Both are tried on this run's routed database in run r13.

Figures
=======

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r11
   * - setup, func, ss
     - -1.978 ns, 122 endpoints
     - -1.295 ns, 80 endpoints, 29.04 ns in all (``packer.walk_hot`` to
       ``packer.closes``)
   * - hold
     - +0.077 ns
     - +0.073 ns (ff)
   * - slew / capacitance at ss
     - 3,908 / 21 pins
     - 1,194 / 11 pins (worst ``_67441_/B2``, 5.39 ns, on a net with
       diodes from the global route)
   * - antennas
     - 4 nets
     - 1 net (net12189 at ``ring0.macro/csb0``, 17,791.6 against 15,501.7)
   * - clock-pin slew at tt
     - 244.5 ps
     - 252.0 ps, 5,975 of 13,087 pins
   * - insertion / skew at ss (make report-final)
     - 4.729 / 1.503 ns
     - 4.907 / 1.565 ns
   * - SRAM read setup slack
     - 1.771 ns
     - 1.713 ns
   * - SRAM group off schedule
     - 0.247 ns
     - 0.200 ns
   * - hold buffers
     - 1.07%
     - 1.07%
   * - IR drop
     - 0.42%
     - 0.42% (7.49 mV)
   * - power
     - 132.1 mW
     - 131.1 mW
   * - mutants
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20

Inside the ECO stage the first extraction read -1.422 ns, the stage's
incremental route stopped with ``DRT-1010`` and every net was routed again,
the second extraction read -2.343 ns, and the last one -1.159 ns. The
second pass's antenna rounds went from 25 to 4, 2 and 1 nets.

The project's scripts: ``make report-final`` failed on insertion, skew and
SRAM read setup (the table above), with read data hold at 0.672 ns at ss and
0.836 ns at ff. The scan shift simulation (13,050 flops in 8 chains, 0
mismatches, no reset on leaving shift), the four-state reset check and
``make check-floorplan`` passed. The hand-off models matched flat timing in
all 705 arcs at ss and ff. ``make check-handoff-damage`` was not run.
``make signoff`` exited with an error, as it must while any part fails.
