=====================================================
r14 and r15: full runs of the retimed RTL, ECO faults
=====================================================

Runs r14 and r15 are ``make signoff SIGNOFF_ARGS=--record`` on 8 threads
from clean checkouts. r14 takes the commits up to 1f1c5cd: the retimed
correlator and packer of run r12, clock leaves of up to 20 registers and
every ECO fix since run r11. r15 adds f151791, which registers the packer's
block sum a cycle ahead and gives each MAC lane's multiplicand a one-hot
AND-OR select, and the ECO changes that followed it. r14 was stopped in its
ECO stage. r15 is the recorded run.

What was run
============

r14 ran at 1f1c5cd to the end of detailed routing (1,470 s) and stopped in
the ECO stage, as described below.

r15 was cloned at f151791 and fast-forwarded three times while it ran, each
time to commits that change only the ECO stage and its documents:

- to bc973e6 as global routing began (wider ECO repair margins, setup
  repair of every endpoint, antenna repeaters). Global routing had already
  hashed its inputs from f151791 and read its settings a second before.
  Its settings file differs between the two commits only in an ECO
  variable, which global routing does not read.
- to ccadbda during detailed routing (retry of the nets that ``DRT-1231``
  names).
- to 6b1fe65 after its first ECO attempt was stopped (see below). The ECO
  folder of that attempt was set aside, the stored input hash of global
  routing was replaced by the hash of 6b1fe65's content (same results, as
  above), and ``make signoff SIGNOFF_ARGS=--record`` was started again.
  Make rebuilt only the ECO stage and everything after it.

So every stage of r15 read what a clean checkout of 6b1fe65 gives it,
except that global routing read one ECO variable's older value, which it
does not use. The ECO stage took 4,676 s, the hand-off views about 6
minutes and the sign-off 49 minutes.

Placement and global route
==========================

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (1f1c5cd)
     - r15 (f151791 RTL)
   * - setup endpoints left to the placement repair
     - 21
     - 8
   * - setup on the global routes, before / after repair
     - -3.439 / -0.993 ns
     - -6.815 / -2.381 ns
   * - hold on the global routes after repair
     - +0.058 ns
     - -0.101 ns
   * - insertion, skew (global routes)
     - 4.876, 1.240 ns
     - 4.864, 1.310 ns
   * - SRAM read setup slack (global routes)
     - 1.845 ns
     - 1.370 ns
   * - overflow rounds of the global router, stage time
     - 29, 2,088 s
     - 45, 3,602 s
   * - detailed route
     - 0 violations, 1,470 s
     - 0 violations, 2,414 s

The congestion map of r15's global route is ``r15-congestion.png`` and the
routed layout ``r15-route.png``. The RTL change did what it aimed at: the packer's block sum and the lanes'
``hsel4`` select no longer appear among the worst paths. The placement
of r15 came out worse elsewhere. Its global-route misses before repair are
led by ``packer.rdata`` driving 0.9 pF from a drive-1 flop, and after repair
by MAC lane 1's multiplier, whose bank word crosses about 3 ns of repeated
wire from the AND-OR select to the Booth rows (``wire11897`` alone takes
3.09 ns). With placement parasitics on the repaired database, r15's worst
paths are the result stream outputs (``result_tdata[61]`` at -0.596 ns):
the result sender's output registers sit near dump1, 2.9 to 3.6 mm from
their pins on the north edge, in both runs (r14 +0.580 ns there, by
chance).

r14's ECO stage
===============

The first repair changed 5,363 cells, and the incremental detailed route
stopped 30% into its first pass::

    [ERROR DRT-1231] Pin apb.cfg_q\[225\]_reg/RESET_B does not have access point

The register was not touched by the repair. The stage named no ``DRT-1010``
net and so routed every signal net again from its guides, in the same
session: 68,129, 41,948, 39,134, 19,994, 17,489, 17,160 and 16,943
violations after seven passes of about seven minutes each, where the same
route converged from 48,919 to none in r12. The run was stopped.

We replayed the stage on r14's routed database up to that route, and the
error came back at the same point. Removing the wire of the named net
(``net2019``) and routing again in the same session began with the failed
attempt's 13,247 violations and climbed to 46,923 within the first pass,
so a route that stops with an error leaves the router unusable in its
session. Commit ccadbda reads ``DRT-1231`` as well as ``DRT-1010``, and
9231489 makes the first and second repair routes write the database on an
error and resume the stage in a fresh session (``ECO_RESUME``), with the
named nets' wires removed, or every signal wire on a second failure. In a
fresh session on r14's replayed database, with ``net2019``'s wire removed,
the same route passed the point of the error and went from 41,602 to 3,327
violations in its first seven passes and to 3,012 after nine, where it was
stopped unfinished to free the cores. r15 routed without an error, so the resume itself has not run
in a full run yet.

r15's ECO stage
===============

The first attempt used the wider margins of bc973e6 (25% for slew, 20%
for capacitance). Its first repair changed 9,540 cells, and the
incremental global route of the 12,262 nets on them printed nothing for
50 minutes, with time left for neither the rest of the stage nor the
sign-off. It was stopped, and 6b1fe65 restores 10%.

.. list-table::
   :header-rows: 1

   * - step
     - r15
   * - first extraction
     - -2.372 ns, hold -0.127 ns
   * - first repair
     - 5,693 cells changed, 6,528 nets routed again; setup estimate -1.854
       ns on 76 endpoints, hold +0.050 ns
   * - first detailed route
     - incremental, 37,503 violations to none in seven passes, no error
   * - antenna rounds
     - 64 and 19 nets
   * - second extraction, second repair
     - -2.281 ns; 2,416 cells, 2,621 nets; estimate -1.783 ns
   * - antenna rounds after it
     - 12, 2 and 2 nets; the one net left got a repeater beside
       ``wire11216/A``, and the check after its route found none
   * - last extraction
     - -2.211 ns, hold +0.052 ns

Sign-off
========

``SIGNOFF FAIL vdfll (not signed off): 19 passed; failed: routing, antenna,
drc, lvs, parasitics; open: mutants, slack, clocks, electrical``. Each of
the five failed checks failed only on its pending row from r11 (``nothing
fails under the pending row``), and those rows are now removed: routing,
antennas, DRC (density not checked by the deck), LVS and parasitics pass.

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r15
   * - routing, parasitics
     - fail (ECO faults)
     - pass
   * - lvs
     - fail: one open at a diode
     - pass
   * - drc
     - fail: 2,883 shapes
     - pass
   * - antenna
     - 1 net
     - pass
   * - slack, setup func ss
     - -1.295 ns, 80 endpoints, 29.0 ns in all
     - -3.446 ns, 382 of 26,906 endpoints, 352.7 ns in all
   * - hold (worst corner)
     - +0.073 ns at ff
     - +0.072 ns at ff
   * - slew / capacitance at ss
     - 1,194 / 11 pins
     - 1,215 / 17 pins
   * - clock-pin slew at tt
     - 252.0 ps, 5,975 pins
     - 190.9 ps, 31 of 13,189 pins
   * - port register skew
     - met
     - 0.521 ns on 2 of 284 registers (at most 0.5)
   * - mutants
     - 25 of 30, 16 of 20
     - 24 of 30, 17 of 20
   * - IR drop
     - 0.42%
     - 0.43%

``make report-final`` on r15's final database::

    clk_core insertion delay    4.892 ns  limit <=  3.500  FAIL
    clk_core skew               1.331 ns  limit <=  0.700  FAIL
    scheduled offset            0.000 ns  limit <=  2.000  PASS
    arrival off schedule        0.251 ns  limit <=  0.250  FAIL
    hold buffer area            0.791 %   limit <  8.000  PASS
    SRAM read setup slack       1.305 ns  limit >=  2.000  FAIL
    SRAM read data hold         0.574 ns  limit >=  0.200  PASS

The setup misses split into MAC lane 1's multiplier (129 endpoints, to
-3.446 ns) and APB registers behind ``apb_paddr`` (249 endpoints, to
-1.110 ns, where a drive-2 repair buffer carries 282 fF of wire from the
pins). Scan, the four-state reset check and the floorplan check pass
(utilization 45.28%, 13,152 scan flops in eight chains). A second scan
simulation that we started by hand at the same time shared make's folder,
lost its simulation to make's rebuild and ended without a result; make's
own run is the one quoted.

What is left
============

- Setup is the largest miss, and it comes from placement more than from
  the RTL. MAC lane 1's multiplicand and the APB address decode each cross
  a long wire, and the stream outputs' registers sit millimetres from their
  pins. Trial r16 held the output registers at their pins and overflowed
  the global route. The lanes need a region in the channel between the
  covariance tiers, next to the read registers of both their banks, and
  the sender's data path needs to move with its output registers.
- Wider ECO repair margins would address most slew pins between 1.0 and
  1.1 ns, but at 25% and 20% the incremental global route did not end in
  50 minutes. A margin applied only to nets whose extracted slew is within
  25% of the limit, or an extraction at maximum RC in the flow, would
  change far fewer cells.
- The resume of a failed route in a fresh session has run only as the
  manual test above.
- The clock tree's insertion, skew and port skew are unchanged in kind; see
  the pending rows.
