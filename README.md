# Bajada-VDFLL

Bajada-VDFLL is the vector delay- and frequency-locked tracking engine of an
assisted GPS L1 C/A receiver. It takes 2-bit I/Q samples from the RF
front-end, correlates up to 12 satellites against their own code and carrier
replicas, and closes every channel through one eight-state navigation Kalman
filter that writes the NCO words back. Stored sample blocks are replayed
under the refined words for long coherent sums. The block is flat, in
sky130hd, with ten OpenRAM SRAM macros, and its target is sign-off at 75 MHz
at ss, 1.60 V, 100 C.

![Routed design](runs/r11-route.png)

The design is **not signed off**. Release 1.0 (see doc/release_notes.rst) is
run r09. The latest full run is r11 (pictured): the whole flow from a clean
checkout to a routed, repaired and filled database, GDS and the hand-off
views. Placement, IR drop, crossings, equivalence, register correspondence
and the gate-level bench pass. Setup at ss misses by 1.30 ns, the clock tree
misses its insertion, skew and clock-pin slew limits, and slew, antenna and
mutant items remain open. Two faults of the ECO stage left routing, DRC and
LVS misses in r11 that r09 did not have. Both are fixed since, and the RTL
has been retimed where r11 missed setup, but no full run has been made of
those commits yet. Each item is listed below, in `signoff/pending` and in
runs/.

## Targets and results

Every figure below comes from run r11, `make signoff SIGNOFF_ARGS=--record`
on 8 threads from a clean checkout at 9f22826 (`runs/signoff.csv`), unless
the last column names another run. Its sign-off verdict was SIGNOFF FAIL
with 18 checks passed; failed: rtl (only on its stale pending row), routing,
drc, lvs and parasitics; open: mutants, antenna, slack, clocks and
electrical.

| target | limit | result | from |
|---|---|---|---|
| setup, every mode and corner | met | func at ss: -1.295 ns, 80 of 26,705 endpoints (`packer.walk_hot` to `packer.closes`, `ring.slot_out` to the correlator sums, `packer.bit_a` to the dump write data); shift and the other corners met | sign-off |
| hold, every mode and corner | met | met, worst +0.073 ns at ff | sign-off |
| slew, capacitance, fanout | Liberty's and the SDC's | missed: 1,194 pins over the slew limit at ss, most on nets with diodes from the global route (worst 5.39 ns); 11 over capacitance | sign-off |
| clock slew at register clock pins (typical) | at most 150 ps | 252.0 ps; 5,975 of 13,087 pins over | sign-off |
| global route | no overflow | 0 overflow at adjustments 0.45, 0.35, 0.1, 0.1 | global route stage |
| routing, LVS | clean | missed: one open diode, and the DRC shapes below (r09 was clean) | sign-off |
| antennas | clean | 1 net over the ratio, at an SRAM chip-select pin | sign-off |
| DRC | clean | missed: 2,841 met3 minimum-area shapes and 42 met1 and met4 width and spacing shapes, from the ECO stage (density not checked by the deck) | sign-off |
| clk_core insertion delay, unscheduled flops | at most 3.5 ns at ss with OCV | 4.907 ns | make report-final |
| clk_core skew, unscheduled flops | at most 0.7 ns | 1.565 ns | make report-final |
| scheduled offsets | at most 2.0 ns, each sink within 0.25 ns | SRAM group at 0 ns, pins within 0.200 ns | make report-final |
| hold buffers | under 8% of standard-cell area | 1.07% | make report-final |
| SRAM read paths (B3) | 2.0 ns of setup slack at ss | 1.713 ns (estimate, typical-only SRAM view) | make report-final |
| SRAM read data hold | 0.2 ns | 0.672 ns at ss, 0.836 ns at ff | make report-final |
| static IR drop (B4) | at most 3% per rail | 0.42% (7.49 mV), fed at the met5 strap ends (estimate: SRAM power from Liberty and 5 mW a macro) | sign-off |
| scan | eight chains, shift and L8 exit | 13,050 flops in 8 chains flush bit for bit; no reset on leaving shift | tests/scan/run.sh |
| four-state reset check | no unknown control output after reset | passes | tests/unit/xprop |
| equivalence, structure, crossings | proved, listed | pass | sign-off |
| RTL register correspondence | every register paired | pass; 83 of 39,266 points rest on random cycles (the packer's products) | sign-off |
| gate-level bench | every run on both netlists | 22 of 22 pass | sign-off |
| coverage | 90% of lines and branches | 98.0% of lines, 93.7% of branches | sign-off |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 and 16 of 20; 24 of 30 and 17 of 20 on the current RTL and bench (CI-level run of 84339c6) | sign-off |
| throughput (`bench_ms_cycles`) | at most 75,000 | 66,937; 66,941 on the current RTL | sign-off goals |
| utilization at floorplan | 45% on scan netlist, taps and macros | 45.23% in the frozen outline | make check-floorplan |
| outline | 2:1, long side north, fixed at freeze | 3,794.08 x 1,897.04 um | sign-off goals |
| covariance loop | at most 6 cycles | 6 cycles | tests/unit/matrix_array |
| NCO phase accumulators | update every cycle | checked by a unit-test assertion | tests/unit/correlator |
| hand-off models | port arcs within 5% or 20 ps of flat timing | 705 arcs at ss and at ff within 1 ps | make check-handoff |

The block is flat, so flat timing across a hierarchy does not apply. The SDC
sets no clock-path slew limit, so there is no clock slew script of our own.
Figures that rest on the SRAMs' typical-only Liberty (every SRAM path, the
SRAM power and the IR drop) are estimates.

## RTL freeze

The RTL is frozen at `LANES` = 2, at the synthesis of run r06
(55,814 cells before scan), with the outline that the 45% rule gives:
3,794.08 by 1,897.04 um, 7.198 mm2. The outline stands as goals in
`signoff/vdfll.toml` and in the locked limits, and the floorplan takes it as
fixed. Since then the clock gates use the drive-4 cell (review finding D8),
and synthesis keeps every register of the RTL, which gives 13,050 scan
flops. From here on an RTL change needs a reason from a report, a review
finding or a failing test, written in its commit. The later changes are the
result sender's constant address bit (register correspondence, run r11),
a stage of its own for the correlator's ring samples and shorter cones in
the packer (setup, runs r10 and r11), and a fresh status copy after
presetn (a bench check that failed). They bring the scan flops to 13,129
(CI placement of the current commit).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan), interface, design review, integration notes, release notes |
| `rtl/` | Verilog, one module per file; `vdfll.v` is the top |
| `model/` | bit-exact Python reference model |
| `tests/` | case generator and generated cases, model tests, unit testbenches, scan shift simulation |
| `tb/` | top-level testbench and simulation models of the SRAMs and the clock gate |
| `constraints/` | `func.sdc`, `shift.sdc`, and `flow.sdc` for the flow's repair steps |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configuration, locked limits and open items (`pending`) |
| `runs/` | table of runs, run records and pictures |

## Tools and tests

The project needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.
The sky130 PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` is taken from
`$PDK_ROOT`, and the platform files of OpenROAD-flow-scripts from
`$FLOW_HOME`.

The test command, which CI runs, is

    make test

It runs the unit testbenches, the model tests, `signoff run` on lock, design,
bench, coverage and mutants, and the flow through placement with
`signoff run --early` and the floorplan and scan checks (`make ci-flow`).

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views (`make eco handoff`), runs `signoff run signoff/vdfll.toml`
on every check, mode and corner, and then the project's own scripts:
`make report-final` (clock insertion and skew, the skew schedule, hold
buffers, SRAM read slack and read data hold), the scan shift simulation
(`tests/scan/run.sh`), the four-state reset simulation
(`tests/unit/xprop/run.sh`) and `make check-floorplan`. It fails when any of
them fails. It takes a few hours. `make cases` regenerates the bench cases
from the model.

## Status

The flow runs from a clean checkout through placement in CI (about 21
minutes), and `make signoff` takes it on through detailed routing, the ECO
stage and fill to GDS in about 2.1 hours on 8 threads; the hand-off views,
the sign-off run and the project's scripts take about an hour more (run
r11). The target fails while any check or script fails, as it did in run
r11. Since r11:

- ECO stage. Two faults of the stage caused r11's routing, DRC and LVS
  misses. Extraction in the stage's own session dropped the router's patch
  wires (2,841 met3 minimum-area shapes), and wires stayed on nets whose
  loads the repair had moved, which put 42 met1 and met4 width and spacing
  shapes into the GDS and stopped the first incremental route with
  `DRT-1010`. Both are fixed (commits 8f58d41 and c2bacf7). Rerun on r11's
  routed database (run r13), the stage routed its first repair
  incrementally for the first time, and the routing, DRC, LVS and
  parasitics checks passed. The trial run r12 still met `DRT-1010` on 116
  nets and fell back to a full route, so the stage now routes the nets that
  the errors name once more before it does that (commit d9348e3, not yet
  run).
- Setup misses by 1.30 ns at ss on 80 endpoints in r11 (1.42 ns in r13),
  in three cones that also carry long routes: the ring word into the
  correlator's part sums, the packer's block sum into the dump write data
  and the packer's closing test. The RTL now registers the ring samples in
  the correlator, forms the part sums as trees and shortens both packer
  cones. The trial run r12 on that RTL read +0.143 ns at placement and
  -1.036 ns after repair on its global routes, against -1.577 ns for r11
  there. Routed, it missed by 1.56 ns on 34 endpoints (15.6 ns in all,
  against 29.0 ns in r11), almost all on the packer's block sum, which is
  still one ripple and the next thing to register.
- Clock tree. Insertion (4.91 ns) and skew (1.57 ns) still miss. The
  farthest groups need about 3 mm of trunk from the port, and the rest of
  the tree is delayed to meet them. Three different trees have missed the
  insertion limit (runs r06, r07 and r08 to r11).
- Clock-pin slew at tt reaches 252.0 ps against 150 ps on 5,975 pins, on
  leaves of up to 40 registers. The leaves now take at most 20, and in run
  r12 only 16 pins were over (214.0 ps), all on one long leaf wire.
- Slew misses (1,194 pins at ss) sit mostly on nets with diodes from the
  global route that detour round the covariance banks, and one antenna net
  remains at an SRAM chip-select pin, whose net already carries diodes.
- The SRAM read paths keep 1.71 ns of slack at ss against the 2.0 ns of
  review item B3 (2.62 ns on the global routes of r12).
- Register correspondence passes since the result sender's constant
  address bit is constant in the RTL too.
- Mutants: 24 of 30 and 17 of 20 on the current RTL and bench. A new
  bench check caught a control mutant of the sample ring, and the
  correlator's new stage moved one slot of the "all" draw to a mutant that
  only a context write in mid-pass could show. A bench check also found
  that the status registers showed a copy from before a long presetn, which
  the APB block now avoids.

Every item is in `signoff/pending` with its figure, and the run records
`runs/r11-clean-signoff.rst`, `runs/r12-retime-trial.rst` and
`runs/r13-eco-fixes.rst` give the causes and the next changes. No full
`make signoff` has been run on the current commits.
