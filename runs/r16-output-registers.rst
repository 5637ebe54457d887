=====================================================
r16: output registers held at their pins (trial)
=====================================================

In runs r14 and r15 the result sender's output registers were placed near
dump1, whose read data feeds them, 2.9 to 3.6 mm from their pins on the
north edge (mean over the 101 stream and APB outputs: 2,095 um in r14,
2,187 um in r15). The 5.3 ns output budget leaves about 3.8 ns for
clock-to-output and that wire, and r15 missed it by 0.596 ns on
``result_tdata[61]`` with placement parasitics on its repaired global
routes.

The trial held each register that drives a stream or APB output, directly
or through up to three single-input cells, two rows inside the core below
its pin, ``LOCKED`` through global placement and legalized with the rest
afterwards. It ran ``make place`` and ``make grt`` in a worktree at f092901
with that change to ``flow/place.tcl``, from r15's synthesis, floorplan and
power grid (same RTL and scripts), on 7 cores with 8 threads. The change
was not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - output registers to their pins, mean
     - 2,187 um
     - 24 um
   * - setup endpoints left to the placement repair
     - 8
     - 4
   * - global route
     - overflow cleared after 45 extra rounds
     - 845 overflows in 262 gcells after 60 rounds (stage stops)
   * - routing resource used after the first pass
     - 39.4%
     - 39.4%

The overflows (magenta in ``r16-congestion.png``) are mostly one track over, horizontal, across the correlator
contexts (x 1,900 to 2,060 um, y 1,300 to 1,850 um) and beside the upper
covariance bank. The demand is the same as r15's, so the held registers
moved it rather than added to it. Our reading is that the sender's 64-bit
path from dump1 to the east end of the north edge now crosses the
correlator, the busiest part of the north band, but we did not trace the
overflowing nets to it. The trial stopped at global route, and the
placement change was not kept.

A next attempt should move the sender's whole data path (the skid entries
and the output registers) towards its pins, or give the register row a
region of its own with the dump1 read data registered on the way, rather
than holding only the last register.
