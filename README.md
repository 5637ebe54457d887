# Bajada-VDFLL

Bajada-VDFLL is the vector delay- and frequency-locked tracking engine of an
assisted GPS L1 C/A receiver. It takes 2-bit I/Q samples from the RF
front-end, correlates up to 12 satellites against their own code and carrier
replicas, and closes every channel through one eight-state navigation Kalman
filter that writes the NCO words back. Stored sample blocks are replayed
under the refined words for long coherent sums. The block is flat, in
sky130hd, with ten OpenRAM SRAM macros, and its target is sign-off at 75 MHz
at ss, 1.60 V, 100 C.

![Routed design](runs/r23-route.png)

The design is **not signed off**. Release 1.0 (see doc/release_notes.rst) is
run r09. The latest full run is r23 (pictured), on the RTL with the four
defect fixes listed under RTL freeze: placement, tree and routes from run
r21's clean checkout, then the ECO stage with a parasitics source for its
repairs and a third repair round, GDS and the hand-off views. Routing,
antennas, DRC, LVS, parasitics, placement, IR drop, crossings, equivalence
and the gate-level bench pass. Setup at ss misses by 0.208 ns on 4 endpoints, the clock tree
misses its insertion, skew and clock-pin slew limits, and slew and mutant
items remain open. Each item is listed below, in `signoff/pending` and in
runs/.

## Targets and results

Every figure below comes from run r23, `make signoff SIGNOFF_ARGS=--record`
on 8 threads from a clean checkout of 4e46b17 whose build folder held run
r21's stages up to the detailed route (`runs/signoff.csv`,
`runs/r23-third-repair.rst`, `runs/r22-eco-estimates.rst` and
`runs/r21-rtl-fixes-run.rst`), unless the last column names another run.
Its sign-off verdict was SIGNOFF OPEN with 24 checks passed and four open:
mutants, slack, clocks and electrical, each on its row in `signoff/pending`.

| target | limit | result | from |
|---|---|---|---|
| setup, every mode and corner | met | func at ss: -0.208 ns, 4 of 26,910 endpoints (a covariance read register into a MAC lane over a long wire); shift and the other corners met | sign-off |
| hold, every mode and corner | met | met, worst +0.075 ns at ff | sign-off |
| slew, capacitance, fanout | Liberty's and the SDC's | missed: 544 pins over the slew limit at ss, the worst on nets routed far round their pins (7.67 ns); 13 over capacitance | sign-off |
| clock slew at register clock pins (typical) | at most 150 ps | 241.54 ps; 121 of 13,192 pins over | sign-off |
| port registers' clock arrival | within 0.5 ns of the mean | met | sign-off |
| global route | no overflow | 0 overflow at adjustments 0.45, 0.35, 0.1, 0.1 | global route stage (r21) |
| routing, LVS | clean | clean | sign-off |
| antennas | clean | clean (two repeaters beside sinks that the diode rounds left) | sign-off |
| DRC | clean | clean (density not checked by the deck) | sign-off |
| clk_core insertion delay, unscheduled flops | at most 3.5 ns at ss with OCV | 4.782 ns | make report-final |
| clk_core skew, unscheduled flops | at most 0.7 ns | 1.044 ns | make report-final |
| scheduled offsets | at most 2.0 ns, each sink within 0.25 ns | SRAM group at 0 ns; pins within 0.259 ns, 9 ps over | make report-final |
| hold buffers | under 8% of standard-cell area | 0.82% | make report-final |
| SRAM read paths (B3) | 2.0 ns of setup slack at ss | 1.044 ns (estimate, typical-only SRAM view) | make report-final |
| SRAM read data hold | 0.2 ns | 0.504 ns at ss, 0.804 ns at ff | make report-final |
| static IR drop (B4) | at most 3% per rail | 0.43% (7.75 mV on VGND), fed at the met5 strap ends (estimate: SRAM power from Liberty and 5 mW a macro) | sign-off |
| scan | eight chains, shift and L8 exit | 13,153 flops in 8 chains flush bit for bit; no reset on leaving shift | tests/scan/run.sh |
| four-state reset check | no unknown control output after reset | passes | tests/unit/xprop |
| equivalence, structure, crossings | proved, listed | pass | sign-off |
| RTL register correspondence | every register paired | pass | sign-off |
| gate-level bench | every run on both netlists | 22 of 22 pass | sign-off |
| coverage | 90% of lines and branches | 98.1% of lines, 93.8% of branches | sign-off |
| mutants | 26 of 30 and 14 of 20 | 24 of 30 and 17 of 20 (survivors listed in `signoff/pending`, reasons in `tb/README.rst`) | sign-off |
| throughput (`bench_ms_cycles`) | at most 75,000 | 66,945 in the bench workload (three replays, 22 scalar updates an epoch) | sign-off goals |
| utilization at floorplan | 45% on scan netlist, taps and macros | 45.30% in the frozen outline | make check-floorplan |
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
the packer (setup, runs r10 and r11), a fresh status copy after presetn (a
bench check that failed), and a register for the packer's block sum and a
one-hot multiplicand select in the MAC lanes (setup, run r12). They bring
the scan flops to 13,152 (run r15). After run r19 four defects were mended
(13,153 scan flops in run r21),
each with a unit test that fails on the earlier RTL: the core now gets its
configuration reload whatever the order in which the resets end, commits a
captured configuration three edges after capture so that a presetn at the
capture edge cannot commit a cleared word, clears `ASSIST_REJECT_COUNT` when
the engine starts, and closes a coherent interval once N - s + 1 >= L.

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

The flow runs from a clean checkout through placement in CI (about 16
minutes). In run r21, `make signoff` took 4 hours 6 minutes on 8 threads
through detailed routing, of which 3 hours 19 minutes went to the global
route stage, most of it in timing repair on the global routes (74 minutes
in r19 with the same scripts). The ECO stage took 59 minutes in r23, and
GDS, the hand-off views, the sign-off run and the project's scripts about
53 minutes more, so a full run takes about 6 hours. The target fails while any check or script fails, as it did in r23.

- Setup. Up to run r21 the ECO's resizer had no parasitics source for the
  nets it changed, so its setup repair could size cells and swap pins but
  never rebuffer (every attempt ended in `RSZ-0075`). Since run r22 it has
  placement estimates under the extracted SPEF, and on the same routes the
  sign-off miss went from 1.596 ns on 24 endpoints (r21) to 0.256 ns on 6.
  A third repair round on the last routes (r23) took it to 0.208 ns on 4.
  Each round reaches positive slack on the repair's own estimates and
  loses 0.23 to 0.47 ns to the route and diodes that follow, so a larger
  repair margin is the next change.
- Detoured nets. The detailed route takes some nets far round their pins:
  r22's final database has 33 nets routed at more than three times the
  half-perimeter of their pins, 63 mm longer in all. Most of the worst slew
  and capacitance misses sit on them, and the ECO's resizer, which
  estimates a changed net as a Steiner tree over its pins, does not see the
  detour.
- Placement. The matrix unit was placed on one side of the upper
  covariance tier in trial r20, to take its wires out of the gaps, but its
  global route overflowed. The APB unit sits near the die's middle, 1.7 mm
  east of its pins, so `apb_prdata` runs long wires to the north edge.
- Extraction. The ECO, `make report-final` and the hand-off views extract
  with the kit's maximum RC rules at ss and minimum at ff, with the kit's
  contact resistances, as sign-off does.
- ECO stage. A detailed route that stops with an error (`DRT-1231`, a pin
  without an access point) is resumed in a fresh session with the named
  nets' wires removed. Runs r18 to r23 all went that way once.
- Clock tree. Insertion (4.782 ns) and skew (1.044 ns) still miss, and the
  SRAM group lands 9 ps outside its 0.25 ns window. The farthest groups
  need about 3 mm of trunk from the port, and the rest of the tree is
  delayed to meet them. Three different trees have missed the insertion
  limit (runs r06, r07 and r08 to r23). Clock-pin slew is over on 121 pins
  (241.54 ps), led by the ring wrapper's write registers.
- Slew misses (544 pins at ss). From r22 to r23 the antenna diode pins in
  the slew report fell from 424 to 156, and most of the worst misses are on
  the detoured nets above.
- Mutants: 24 of 30 and 17 of 20. Survivors 3, 10, 12, 16 and 24 were
  each run beside the unmutated RTL on every bench input with all ports
  compared in every cycle, and `tb/README.rst` gives the reason why no
  legal input shows them. Survivor 25 is a real fault of the status
  crossing (the held word changes while pclk copies it), which the
  zero-delay bench cannot show; the `apb_registers` unit test's hold check
  catches it, but unit tests do not count in the sign-off draw.

Every item is in `signoff/pending` with its figure, and the run records
`runs/r21-rtl-fixes-run.rst`, `runs/r22-eco-estimates.rst` and
`runs/r23-third-repair.rst` give the causes and the next changes.
