==============================================================
r21: the RTL with the four defect fixes, and trial r21b
==============================================================

Run r21 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from a clean
checkout of ed812f0, the first commit with the four RTL fixes (configuration
reload after any order of reset release, the three-edge configuration
commit, the reject count cleared at run start, and the closing rule
``N - s + 1 >= L``). While global routing ran, the checkout was
fast-forwarded to 252929e. The commits in between change documents, unit
tests, the bench, the model and ``signoff/pending``, and no flow script,
constraint, RTL file or sign-off configuration, so no stage was redone.

The first start did not reach sign-off. The global route stage took
11,965 s, against 4,433 s in r19, and the ECO stage began 4 h 10 min after
the start, too late to finish. The build folder was kept, and
``make signoff SIGNOFF_ARGS=--record`` was started again in the same
checkout, fast-forwarded to bd48eec (documents and run records only). The stage
hashes kept everything up to the detailed route, and the ECO stage, the
hand-off views, sign-off and the project's scripts ran from there. The ECO
repeated the first attempt's figures to the digit. Run r22 then took the
same detailed route through a corrected ECO (``r22-eco-estimates.rst``).

Stages
======

Synthesis took 47 s, placement 251 s and the tree 283 s. The first global
route had no overflow (9,591,420 um, 16 min 49 s) and its congestion map is
``r21-congestion.png``.

.. list-table::
   :header-rows: 1

   * - step of the global route stage
     - setup WNS (ns)
     - hold WNS at ff (ns)
     - notes
   * - tree, placement estimates
     - -0.410
     - +0.067
     -
   * - first global route, before repair
     - -1.602
     - +0.054
     -
   * - after ``repair_design``
     - -3.826 (171 endpoints)
     -
     - 1,213 slew and 221 capacitance misses, 1,587 buffers on 1,069 nets,
       754 cells resized
   * - after ``repair_timing -setup``
     - -2.246 (82 endpoints)
     -
     - 161 buffers, 872 cells sized up, 343 pin swaps, 4 clones
   * - after hold repair
     -
     - +0.101
     - 39 hold buffers
   * - second global route, after repair
     - -0.436
     - +0.083
     -

The antenna rounds found 2,734 violations, hopped layers on 952 nets and
then put in 8,626, 2,942, 1,630 and 1,084 diodes over the diode rounds.

The clock figures on the global routes read::

    clk_core insertion delay    4.704 ns  limit <=  3.500  FAIL
    clk_core skew               1.016 ns  limit <=  0.700  FAIL
    arrival off schedule        0.279 ns  limit <=  0.250  FAIL
    hold buffer area            0.824 %   limit <  8.000  PASS
    SRAM read setup slack       0.987 ns  limit >=  2.000  FAIL
    SRAM read data hold         0.507 ns  limit >=  0.200  PASS

Global route stage time
=======================

Both repair steps ran far longer than in earlier runs: ``repair_design``
about 65 minutes and ``repair_timing -setup`` about 70, with no progress
line for most of that time. A stack taken during the setup repair showed
the resizer updating its parasitics after a move through the global
router's incremental route::

    grt::FastRouteCore::check2DEdgesUsage()
    grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
    grt::FastRouteCore::run()
    grt::GlobalRouter::findRouting(...)
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    rsz::RepairSetup::repairSetup_Legacy(...)

Each update walks the usage of every global-route edge, so the cost grows
with the block, not with the nets that changed. The tool's maintainers name
incremental global routing inside timing repair as the main cost of the
global route step (OpenROAD issue "Speed up global route"). Trial r21b ran the same
steps beside it, and a CI run and a bench run took up to 8 more cores for
about an hour, which leaves most of the 15 cores idle, since both repairs
run on one thread. Why r19's stage took a third of the time with the same
scripts was not found. If detailed routing and the ECO take as long as in
r19, a full run needs about 5 h 40 min to GDS and 1 h 10 min more for
sign-off, more than a session allows before it must land, so the next full
run must start at the beginning of a session or the stage must get faster.

Detailed route and the ECO
==========================

The detailed route took 2,200 s and ended with 0 violations. The ECO
stage's first extraction of the detailed routes (the kit's maximum RC at
ss) read, beside r19's::

    r21: worst slack max -1.934   worst slack min 0.072   antenna nets 197
         732 slew, 28 capacitance and 3 fanout misses
    r19: worst slack max -2.504   worst slack min 0.083
         716 slew and 21 capacitance misses

The ECO's first repair took on 35 setup endpoints and left -1.262 ns on 21
before its route (r19: -1.516 ns on 24). Its incremental route stopped with
``DRT-1231`` on one net, as in r18 and r19, and the stage resumed in a fresh
session, which routed clean after two passes. The second extraction read
-1.436 ns of setup and +0.073 ns of hold, with 406 slew and 24 capacitance
misses (r19: -3.014 ns, 407 and 16). The second repair left -1.251 ns on
21 endpoints (r19: -0.280 ns on 10), led by ``matrix.f_los[1][23]_reg``,
and could not buffer the net of ``wire12114`` (RSZ-0075), whose input slew
read 8.84 ns against 1.0. The cause was found in r22: the ECO's resizer had
no parasitics source for the nets it changed, so no rebuffering move could
work in any run up to this one. After three more antenna rounds and one
repeater the final extraction read -1.455 ns and +0.068 ns. The ECO stage
took 4,463 s.

Sign-off
========

::

    SIGNOFF OPEN vdfll (not signed off): 24 passed; open: mutants, slack, clocks, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

Setup in func at ss missed by 1.596 ns on 24 of 26,910 endpoints (23.69 ns
in all), from ``matrix.fetched[10]_reg`` to ``matrix.f_los[1][23]_reg``
through ``wire12114``. Hold held at +0.065 ns (ff). At ss 1,180 pins were
over the slew limit (worst ``wire12114/A`` at 9.02 ns) and 16 over
capacitance. Clock-pin slew at tt reached 239.99 ps on 121 of 13,192 pins,
led by ``ring.din[6]_reg``. Mutants were 24 of 30 and 17 of 20, as before
the fixes. Routing, antennas, DRC, LVS, IR drop, crossings, equivalence and
the gate-level bench passed. ``make report-final`` read 4.784 ns of
insertion, 1.048 ns of skew, the SRAM group 0.251 ns off its schedule, 0.82%
hold buffers and 1.040 ns of SRAM read setup slack (estimate). The scan
shift simulation, the four-state reset simulation, ``make check-floorplan``
and the hand-off model check passed.

The route of the worst net shows where the time goes. The pins of the net
from ``wire12115`` to ``wire12114`` span a box of 1,103 um half-perimeter,
but the net was routed over 6,316 um (2,647 um on met1, 2,931 um on met2),
out to x = 720 um and to both the south and the north edge of the core. The detailed route database has 38 nets routed at more than
three times the half-perimeter of their pins, 30 of them more than 500 um
longer, 69 mm in all.

Trial r21b: repair buffers moved back into their nets' boxes
============================================================

In r19 the worst setup path ran through a repair buffer about 800 um from
its driver and load. Trial r21b (commit 647bef2, on its own branch) adds a
step to the global route stage after repair: every buffer or inverter that
the stage added and that lies more than 50 um outside the box of its driver
and loads is moved to the nearest point of that box, clear of the macros and
their halos, before legalization. It shared r21's synthesis, placement and
tree, copied from r21's build, and ran on 6 threads.

The step moved 470 buffers by 139,020 um in all, and legalization moved no
cell more than 21.0 um. The second global route then read -0.445 ns of
setup and +0.081 ns of hold, against r21's -0.436 and +0.083, and the
antenna rounds found 2,012 violations against 1,988. The moves bought
nothing at the global route, so the trial was stopped in its diode rounds
and the step is not kept. Whether the buffers far from their nets matter
only after detailed routing, where r19 found its worst path, was not
tested.

Not run
=======

Trial r21b was stopped in its diode rounds, so its detailed route and
sign-off were not run. The detour figures above were read by a script
outside the flow.
