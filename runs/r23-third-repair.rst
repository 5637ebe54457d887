=================================================
r23: a third ECO repair round on the last routes
=================================================

Run r23 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from a clean
checkout of 4e46b17, whose build folder held run r21's stages up to the
detailed route, as r22's did. Only the ECO stage, the hand-off views,
sign-off and the project's scripts ran. The picture is ``r23-route.png``.

Cause and fix
=============

In r22 each ECO repair reached positive slack on its own estimates, and
each route and antenna round after it took some back: the second repair
ended at +0.052 ns and the final extraction read -0.246 ns, with six
endpoints left. Nothing repaired the last routes. The ECO now extracts
them once more, repairs as before, routes the changed nets incrementally
and runs up to three antenna rounds on them. The new round resumes after a
router error as the first two do.

ECO stage
=========

The stage took 3,549 s (r22: 3,736 s, which included two antenna
repeaters and their route). Up to the second repair's route it repeated
r22 to the digit. Figures are the flow's own, at ss with the kit's maximum
RC.

.. list-table::
   :header-rows: 1

   * - ECO step
     - r22 setup WNS (ns)
     - r23 setup WNS (ns)
     - r23 hold WNS at ff (ns)
     - r23 slew and capacitance report lines, diode pins among them
   * - first extraction of the detailed routes
     - -1.934
     - -1.934
     - +0.072
     - 3,934, 2,000
   * - second extraction
     - -0.397
     - -0.397
     - +0.076
     - 1,442, 1,050
   * - third extraction, after the second round's route and antennas
     -
     - -0.246
     - +0.078
     - 729, 392
   * - after the third repair, before its route
     -
     - +0.056
     -
     -
   * - final extraction
     - -0.246
     - -0.176
     - +0.078
     - 457, 124

The third repair changed 492 cells (six buffers from ``repair_design``,
three cells sized up and four pin swaps in the setup repair) and rerouted
181 nets. One antenna round put diodes on 4 nets, and the second found
none, so the repeater step had nothing to do.

Every round has lost 0.23 to 0.47 ns between the repair's estimate and
the next extraction (r22: +0.072 to -0.397 and +0.052 to -0.246; r23:
+0.056 to -0.176). The changed nets are estimated as Steiner trees over
their pins, and the routes that replace them are longer and carry the new
diodes. A larger setup margin in the ECO's repairs would allow for that.
It has not been run.

Sign-off
========

The verdict was::

    SIGNOFF OPEN vdfll (not signed off): 24 passed; open: mutants, slack, clocks, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r22
     - r23
   * - setup, func at ss
     - -1.596 ns, 24 endpoints
     - -0.256 ns, 6 endpoints, 0.701 ns in all
     - -0.208 ns, 4 endpoints, 0.568 ns in all
   * - hold, worst corner
     - +0.065 ns at ff
     - +0.075 ns at ff
     - +0.075 ns at ff
   * - slew and capacitance misses at ss
     - 1,180 and 16
     - 816 and 12
     - 544 and 13
   * - antenna diode pins in the slew report at ss
     -
     - 424 of 931
     - 156 of 661
   * - clock-pin slew at tt
     - 239.99 ps, 121 pins
     - 241.54 ps, 121 pins
     - 241.54 ps, 121 pins
   * - cell area, wire length
     - 0.976 mm2, 7.750 m
     - 0.977 mm2, 7.756 m
     - 0.977 mm2, 7.756 m

``make report-final`` read 4.782 ns of insertion, 1.044 ns of skew, the
SRAM group 0.259 ns off its schedule, 0.82% hold buffers, 1.044 ns of SRAM
read setup slack (estimate) and 0.504 and 0.804 ns of SRAM read data hold at
ss and ff.

The worst setup path now leaves the covariance read register of lane 0's
bank and reaches a multiplier register through a select gate that drives a
long wire::

     1   42.4421    0.6292    1.1195    5.3006 ^ matrix.rdata_q[12]_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
     1  433.5893    1.9268    1.6695    7.9574 ^ _62884_/X (sky130_fd_sc_hd__a221o_4)
     2  146.4306    0.2944    1.4965    9.4539 ^ wire11776/X (sky130_fd_sc_hd__buf_12)
                                        -0.2077   slack (VIOLATED)

The worst slew and capacitance pins are those of r22, on the nets that the
router took far round their pins (``matrix.f_los[2][7]_reg/SCD`` at 7.669
ns, ``_69989_/Y`` at 700.9 fF). No ECO round has moved them.

The project's scripts ran as part of ``make signoff``. ``make report-final``
failed on insertion, skew, the SRAM group's schedule and SRAM read setup.
The scan shift simulation, the four-state reset simulation,
``make check-floorplan`` and the hand-off model check (705 arcs at ss and at
ff within 1 ps of flat timing) passed.

Not run or not checked
======================

A larger setup margin for the ECO's repairs and a reroute of the far-routed
nets were not run. The clock tree, insertion and clock-pin slew are r21's.
