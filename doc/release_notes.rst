==========================
Bajada-VDFLL release notes
==========================

Release 1.0
===========

Release 1.0 is the first hand-off of Bajada-VDFLL, the vector tracking
engine of the assisted GPS receiver, as a flat sky130hd block with ten SRAM
macros. It is **not signed off**. The block misses setup at ss by about
2 ns on 122 endpoints, its clock tree misses the insertion delay, skew and
clock-pin slew limits, and slew, antenna, mutant and register
correspondence items remain open, as listed below. Every view can still be
built and placed, and the integration notes say what each open item means
at the chip level.

Every figure in these notes comes from run r09: ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of 33db9fe on 8 threads. The
release commit differs from 33db9fe only in documents, pictures, the run
table, the list of open items and the sign-off record
(``runs/signoff.csv``), so a clean build of it gives the same database. The run is described in the run record
``r09-eco-release``. Release 1.0 is commit 8d25c5c. Later commits change
the ECO stage, the clock tree's leaves, the global route, the extraction
rules and parts of the RTL (run records ``r10-eco-second-repair`` to
``r22-eco-estimates``) and are not part of it.

Contents
========

.. list-table::
   :header-rows: 1

   * - item
     - state at 1.0
   * - RTL
     - frozen at ``LANES`` = 2 since run r06, with the drive-4 clock gate
       of review item D8; 56,411 cells after synthesis and 13,050 scan flops
   * - testbench and reference model
     - 11 top-level runs on the RTL, repeated on both netlists (22
       gate-level runs), unit testbenches, model tests, scan shift and
       four-state reset simulations
   * - constraints
     - ``func.sdc`` and ``shift.sdc`` for sign-off, ``flow.sdc`` for the
       flow's repair steps
   * - flow
     - synthesis, floorplan, power grid, placement, clock tree, global
       route, detailed route and ECO scripts, driven by ``make``
   * - hand-off views
     - built by ``make handoff`` and not stored in the repository (see
       below)
   * - documents
     - specification, interface, integration notes, design review, run
       records

Hand-off views
==============

Each view is written into ``build/vdfll/handoff`` from the final database
of the ECO stage. In run r09 every one of them was built.

.. list-table::
   :header-rows: 1

   * - view
     - state in run r09
   * - ``vdfll.gds``
     - filled layout, DRC and LVS clean in sign-off
   * - ``vdfll.lef``
     - ports on their layers and edges as the pin file gives them,
       met1 to met4 closed, supply pins at the met5 strap ends, which are
       the IR check's feed points
   * - ``vdfll_ss.lib``, ``vdfll_ff.lib``
     - 705 port arcs each, within 1 ps of flat timing of the routed
       database at the same corner (``make check-handoff``)
   * - ``vdfll.v``, ``vdfll_pg.v``
     - plain and power-aware netlists of the final database
   * - ``vdfll_ss.spef``, ``vdfll_ff.spef``
     - extracted with the platform's rules
   * - ``vdfll_func_*.sdc``, ``vdfll_shift_*.sdc``
     - one per mode and corner, port delays written as numbers from the
       released tree
   * - ``vdfll.pins``
     - 243 ports with direction, layer, centre and edge
   * - ``skew_schedule.txt``
     - one scheduled group (the 14 SRAM clock pins at 0 ns), achieved
       offsets -0.247 to +0.172 ns at ss and -0.068 to +0.108 ns at ff

The Liberty models carry no derates and no port driver, and each was written
in a session with only its own corner loaded. Their clock-to-output arcs
include the slow nets listed under the open items.

Sign-off
========

The ``make signoff`` of run r09 gave::

    SIGNOFF FAIL vdfll (not signed off): 23 passed; failed: record;
    open: mutants, rtl, antenna, slack, clocks, electrical

The record check failed only on its pending row, which no longer applied
once the run had written ``runs/signoff.csv``; the row is removed in this
release. ``signoff run signoff/vdfll.toml --release`` on the same database
gave::

    SIGNOFF FAIL vdfll (not signed off): 23 passed; failed: mutants, rtl,
    antenna, slack, clocks, electrical, record

Closed
======

These checks pass in run r09: lock, design, size, structure, bench (11
runs), equivalence, coverage (98.0% of lines, 93.7% of branches), placement,
gate-level bench (22 runs on both netlists), power grid, crossings, routing,
LVS, DRC (density not checked by the deck), static IR drop (0.42% at the met5
strap ends), power, corners, parasitics, SDC, constraints, exceptions, macros
and goals (outline, ``bench_ms_cycles`` of 66,937 in the bench workload,
with three replays and 22 scalar updates an epoch). Of the project's own
figures, the SRAM group lands within 0.247 ns of its schedule, hold buffers
take 1.07% of the cell area, and the SRAM read data hold is 0.284 ns at ss
and 0.663 ns at ff.

Open
====

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause
   * - setup in func at ss
     - -1.262 ns in run r08 (before its antenna rounds); -1.978 ns on 122
       endpoints in run r09
     - one net made longer by the ECO stage's full reroute, then the ring
       slot select into the correlator's sums and the MAC lanes
   * - clock insertion delay
     - 4.196 ns in run r06; 4.729 ns in run r09, against 3.5 ns
     - about 3 mm of trunk to the farthest groups, and the rest of the tree
       delayed to meet them; three trees have missed it
   * - clock skew
     - 1.408 ns in run r08; 1.503 ns in run r09, against 0.7 ns
     - single gates and leaves at both ends of the spread
   * - clock-pin slew at tt
     - 223.6 ps in run r08; 244.5 ps in run r09, against 150 ps
     - leaves that drive up to 40 registers
   * - slew and capacitance
     - 2,224 and 17 pins in run r08; 3,908 and 21 in run r09
     - diodes added after the ECO repair, repeaters whose nets the full
       reroute made longer, SRAM read data pins
   * - antennas
     - 4 nets in run r09
     - long nets to output buffers and an SRAM address pin that already
       carry diodes
   * - SRAM read setup (B3)
     - 1.835 ns on the global routes of run r08; 1.771 ns in run r09,
       against 2.0 ns
     - the read registers' group arrives later than the macro's leaf
   * - register correspondence
     - 113 next states undecided, one SRAM address bit different
     - a constant register that synthesis removes
   * - mutants
     - 25 of 30 against 26
     - survivors change values that no output uses in that cycle, or timing
       that the specification does not bound

The causes and the next changes are in the run record ``r09-eco-release``
and in ``signoff/pending``.
