=====================================================================
r24: SRAM read registers, clock leaves and SRAM clock pins by ECO
=====================================================================

Run r24 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from a clean
checkout of 90555a2, whose build folder held run r21's stages up to the
detailed route, as those of r22 and r23 did. Only the ECO stage, GDS, the
hand-off views, sign-off and the project's scripts ran. The picture is
``r24-route.png``.

Cause
=====

Run r23 missed four targets by more than the figures listed for them from
run r19: insertion 4.782 ns (listed 4.637), clock pin slew 241.54 ps on 121
pins (181.58 ps on 31), SRAM read setup 1.044 ns (1.424) and 13 pins over
capacitance (12). Its final database showed three causes, all from the
placement and tree of run r21 that r22 and r23 reuse.

- The placer left the read registers of ring0, ring2 and the dump pair
  270 to 780 um (median) from their data pins, behind up to twelve
  repeaters. The worst read path ran from ``ring0.macro/dout0[15]``
  through twelve of them into ``ring.read_register[0].word[15]_reg``
  (4.2 ns of wire), and ten of the thirteen capacitance misses were SRAM
  data pins driving such wires.
- The latest 243 registers (4.73 to 4.78 ns) all sat below two macro gap
  repeaters, ``clkbuf_3_4_0_clk_core_regs_gap2`` and its twin, placed at
  x = 3,172 um, 330 um east of their driver and 690 um east of their loads,
  each driving 250 fF.
- Clock leaves along the macro channels spanned 300 to 820 um instead of
  150, and SRAM clock pins hung at the far ends of them. The worst,
  ``clknet_leaf_0_clk_core_trunk0_tap_net``, drove 20 ring wrapper write
  registers and the clock pins of ring0 and ring2 over 822 um (0.52 ns at
  ss at the macro pins). The SRAM group's worst pin, ``cov1.macro/clk0``,
  was 0.259 ns early.

Fix
===

The ECO stage now begins with a step of its own (``eco_clock_reads.tcl``),
judged on the first extraction of the detailed routes:

- A read register whose read path keeps less than 2.3 ns at ss moves beside
  its data pin with its load-enable mux, its repeaters are removed, and it
  joins a new leaf (six registers of ring0, 59 repeaters).
- A data pin over its capacitance limit whose register stays gets a
  ``buf_4`` beside it (ten pins).
- Detoured gap repeaters move to the corner of the direct route (four).
- SRAM clock pins with a slow edge or near the edge of their schedule get a
  ``clkbuf_16`` of their own (fourteen pins), and after the route a pin
  still more than 0.18 ns off moves its buffer to the other kind (one).
- Leaves with a register clock pin over 0.20 ns at ss are split in two
  (22 leaves), and one register on a branch net moves to a leaf.

``make report-final`` also compares every miss that ``signoff/pending``
lists for the clock tree, the SRAM paths and capacitance with its listed
figure (``flow/listed_figures.tcl``), at ss and at tt.

Attempts
========

Five attempts on the same routes came before the run.

.. list-table::
   :header-rows: 1

   * - commit
     - what happened
     - what followed
   * - 99759fd
     - Every read register over 50 um from its pin moved (254 registers,
       498 repeaters and 118 diodes removed). The first diode repair after
       the step crashed in ``RepairAntennas::setDiodeLoc``: the repair names
       a diode after the count of ``ANTENNA_`` cells, and the removed
       diodes left names that were still taken.
     - The highest diode numbers move into the gaps (89f73ed).
   * - 89f73ed
     - After the step, ``make report-final`` on its database read 4.617 ns
       of insertion, 0.883 ns of skew and 2.616 ns of read setup, but the
       SRAM group 0.379 ns off schedule: the buffers put behind the leaves
       of early ring and dump pins delayed them by 0.36 to 0.49 ns. A
       schedule guard compared seconds with ns and never fired. Stopped by
       hand.
     - A pin goes behind its leaf only when more than 0.15 ns early, and a
       correction follows the route (aa696e6, bcffcd8).
   * - bcffcd8
     - The group came to 0.255 ns. The first repair's incremental global
       route stopped with ``GRT-0183`` (heap underflow in 3D maze routing)
       on ``d1_din[25]``, after a diode repair of 3,082 diodes in the same
       session, a fault of this OpenROAD version.
     - The stage stopped there; the fix came with the last attempt
       (90555a2).
   * - 6ca577b
     - The group came to 0.243 ns with the copies of far leaves beside
       their parents. The step's route stopped with ``DRT-1231``, and its
       retry in the same session stalled at 4,685 violations, most of them
       shorts on the outputs, scan neighbours and mux selects of the 254
       moved registers in the channel mouths and in the 30 um gap west of
       ring0. The next route crashed.
     - Only registers that miss their read margin move, and data pins over
       capacitance get buffers (ac8db70).
   * - ac8db70
     - The step's route stopped with ``DRT-1231`` on
       ``apb.alive[0]_reg/RESET_B``, and the retry in the same session
       stalled at 1,926 violations, as run r14's did. The new check on the
       step's routes stopped the stage.
     - The step's routes resume in a fresh session, and the stage runs as a
       chain of sessions in which a diode repair and an incremental global
       route never share one (90555a2).

ECO stage
=========

The stage took 4,437 s (r23: 3,549 s) in six OpenROAD sessions: the clock
step's route and the first repair route each stopped once with
``DRT-1231`` and were taken up in a fresh session, and each diode repair
ended its session. Figures are the flow's own, at ss with the kit's maximum
RC.

.. list-table::
   :header-rows: 1

   * - ECO step
     - r23 setup WNS (ns)
     - r24 setup WNS (ns)
     - r24 hold WNS at ff (ns)
     - r24 slew and capacitance report lines, diode pins among them
   * - first extraction of the detailed routes
     - -1.934
     - -1.934
     - +0.072
     - 3,934, 2,000
   * - after the clock and read register step
     -
     - -1.934
     - +0.023
     - 3,960, 1,997
   * - second extraction
     - -0.397
     - -0.407
     - +0.051
     - 1,773, 1,452
   * - third extraction
     - -0.246
     - -0.288
     - +0.050
     - 432, 147
   * - after the third repair, before its route
     - +0.056
     - -0.026
     -
     -
   * - final extraction
     - -0.176
     - -0.153
     - +0.061
     - 403, 122

The step moved six read registers of ring0 (``word[4]``, ``[6]``,
``[13]``, ``[14]``, ``[15]`` and ``[23]``) and removed their 59
repeaters, buffered ten data pins, moved four gap repeaters, gave fourteen
SRAM clock pins buffers of their own, split 22 leaves and moved
``matrix.waddr_q[28]`` to a leaf, 348 cells in all. After its route the
correction moved the buffer of ``cov3.macro/clk1`` (-0.196 ns) behind a
leaf. On the step's database ``make report-final`` read 4.617 ns of
insertion, 0.883 ns of skew, the SRAM group within 0.194 ns of its
schedule and 2.336 ns of SRAM read setup slack, and the register clock pins
at tt reached 147.39 ps with none over 150 ps.

The repair rounds then ran as before. The first diode repair put 1,619
diodes on 199 nets (r23: 1,602 on 197). The third repair ended at -0.026 ns
on its own estimates (r23: +0.056), with ``corr.carry_reg`` the worst
endpoint from the second extraction on.

Sign-off
========

The run's own sign-off gave::

    SIGNOFF FAIL vdfll (not signed off): 24 passed; failed: clocks; open: mutants, slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The only failure was the row ``vdfll:clocks`` in ``signoff/pending``, under
which nothing failed any more::

    fail pending/*: nothing fails under the pending row vdfll:clocks: remove the row

The row went with the other met rows (2a4b045), and ``signoff run
signoff/vdfll.toml -j 8 --record`` ran again on the same build:
::

    SIGNOFF OPEN vdfll (not signed off): 25 passed; open: mutants, slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures are those of the first sign-off run, and it wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (listed)
     - r23
     - r24
   * - setup, func at ss
     - -0.666 ns, 12 endpoints
     - -0.208 ns, 4 endpoints, 0.568 ns in all
     - -0.185 ns, 6 endpoints, 0.575 ns in all
   * - hold, worst corner
     - met
     - +0.075 ns at ff
     - +0.057 ns at ff
   * - slew and capacitance misses at ss
     - 1,517 and 12
     - 544 and 13
     - 482 and 6
   * - clock pin slew at tt
     - 181.58 ps, 31 pins over
     - 241.54 ps, 121 pins over
     - 144.34 ps, none over
   * - clk_core insertion delay (report-final)
     - 4.637 ns
     - 4.782 ns
     - 4.632 ns
   * - clk_core skew
     - 1.053 ns
     - 1.044 ns
     - 0.901 ns
   * - SRAM group off schedule
     - 0.285 ns
     - 0.259 ns
     - 0.221 ns
   * - SRAM read setup slack (estimate)
     - 1.424 ns
     - 1.044 ns
     - 2.292 ns
   * - SRAM read data hold, ss and ff
     -
     - 0.504 and 0.804 ns
     - 0.525 and 0.798 ns
   * - IR drop
     -
     - 0.43%
     - 0.43%

The worst setup path is r23's, from ``matrix.rdata_q[12]_reg`` through a
select gate that drives a long wire into ``matrix.lane[0].mc[27]_reg``.
Hold at ff fell from +0.075 to +0.057 ns (``corr.sum[9].total[6]_reg`` to
``corr.read_hot[1]_reg/SCD``), still met. The six capacitance misses are
r23's drivers of detoured nets (``_69989_/Y`` at 699.5 fF), and no SRAM data
pin is over its limit.

``make report-final`` failed on insertion and skew, as before, and passed
the schedule, hold buffers (0.82%), SRAM read setup and read data hold. Its
listed-figure check passed on this database against the figures listed from
runs r19 and r23 (insertion 4.632 against 4.637 ns, skew 0.901 against
1.044, SRAM group 0.221 against 0.259, read setup 2.292 against 1.424 ns,
6 capacitance pins against 12, clock pin slew 144.01 ps with none over 150
against 181.58 ps and 31), and on run r23's final database it failed on
insertion (4.782 ns), read setup (1.044 ns), capacitance (13 pins) and clock
pin slew (240.29 ps, 121 pins). With r24's own readings listed
(``flow/listed_figures.tcl`` at 2a4b045: insertion 4.632 ns, skew 0.901 ns,
6 capacitance pins), the check at ss passes on r24's database and fails on
r23's on all three. The scan shift simulation, the four-state
reset simulation, ``make check-floorplan`` and the hand-off model check
(705 arcs at ss and at ff within 1 ps of flat timing) passed.

Not run or not checked
======================

The insertion delay is 5 ps inside its listed figure, and the latest
registers are now the correlator's gated context fields, which no step of
the ECO moves. The remaining read registers lie where the placer left
them; those of ring0, ring2 and the dump pair still reach their pins
through repeaters, with more than 2.3 ns of read setup slack. A full
``make signoff`` from a clean checkout of this commit has not run: like
r22 and r23, r24 reused run r21's stages up to the detailed route, whose
content hashes match.
