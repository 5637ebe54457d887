# Bajada-VDFLL

Bajada-VDFLL is the vector delay- and frequency-locked tracking engine of an
assisted GPS L1 C/A receiver. It takes 2-bit I/Q samples from the RF
front-end, correlates up to 12 satellites against their own code and carrier
replicas, and closes every channel through one eight-state navigation Kalman
filter that writes the NCO words back. Stored sample blocks are replayed
under the refined words for long coherent sums. The block is flat, in
sky130hd, with ten OpenRAM SRAM macros, and its target is sign-off at 75 MHz
at ss, 1.60 V, 100 C.

![Routed design](runs/r15-route.png)

The design is **not signed off**. Release 1.0 (see doc/release_notes.rst) is
run r09. The latest full run is r15 (pictured): the whole flow from a clean
checkout to a routed, repaired and filled database, GDS and the hand-off
views. Routing, antennas, parasitics, placement, IR drop, crossings,
equivalence and the gate-level bench pass. Setup at ss misses by 3.45 ns,
the clock tree misses its insertion, skew and clock-pin slew limits, and
slew and mutant items remain open. Each item is listed below, in
`signoff/pending` and in runs/.

## Targets and results

Every figure below comes from run r15, `make signoff SIGNOFF_ARGS=--record`
on 8 threads from a clean checkout, whose stages were all built from the
content of 6b1fe65 (`runs/signoff.csv`; see `runs/r14-r15-clean-runs.rst`
for how the checkout was brought there), unless the last column names
another run. Its sign-off verdict was SIGNOFF FAIL with 19 checks passed;
failed: routing, antenna, drc, lvs and parasitics, each only on its stale
pending row from r11 (removed since); open: mutants, slack, clocks and
electrical.

| target | limit | result | from |
|---|---|---|---|
| setup, every mode and corner | met | func at ss: -3.446 ns, 382 of 26,906 endpoints (MAC lane 1's multiplicand on a 3 ns wire, APB registers behind `apb_paddr`); shift and the other corners met | sign-off |
| hold, every mode and corner | met | met, worst +0.072 ns at ff | sign-off |
| slew, capacitance, fanout | Liberty's and the SDC's | missed: 1,215 pins over the slew limit at ss (worst 8.32 ns on a scan-enable branch); 17 over capacitance | sign-off |
| clock slew at register clock pins (typical) | at most 150 ps | 190.9 ps; 31 of 13,189 pins over | sign-off |
| port registers' clock arrival | within 0.5 ns of the mean | 0.521 ns on 2 of 284 registers | sign-off |
| global route | no overflow | 0 overflow at adjustments 0.45, 0.35, 0.1, 0.1 | global route stage |
| routing, LVS | clean | clean | sign-off |
| antennas | clean | clean (one repeater beside a sink that the diode rounds left) | sign-off |
| DRC | clean | clean (density not checked by the deck) | sign-off |
| clk_core insertion delay, unscheduled flops | at most 3.5 ns at ss with OCV | 4.892 ns | make report-final |
| clk_core skew, unscheduled flops | at most 0.7 ns | 1.331 ns | make report-final |
| scheduled offsets | at most 2.0 ns, each sink within 0.25 ns | SRAM group at 0 ns; pins within 0.251 ns, 1 ps over | make report-final |
| hold buffers | under 8% of standard-cell area | 0.79% | make report-final |
| SRAM read paths (B3) | 2.0 ns of setup slack at ss | 1.305 ns (estimate, typical-only SRAM view) | make report-final |
| SRAM read data hold | 0.2 ns | 0.574 ns at ss, 0.809 ns at ff | make report-final |
| static IR drop (B4) | at most 3% per rail | 0.43% (7.77 mV on VGND), fed at the met5 strap ends (estimate: SRAM power from Liberty and 5 mW a macro) | sign-off |
| scan | eight chains, shift and L8 exit | 13,152 flops in 8 chains flush bit for bit; no reset on leaving shift | tests/scan/run.sh |
| four-state reset check | no unknown control output after reset | passes | tests/unit/xprop |
| equivalence, structure, crossings | proved, listed | pass | sign-off |
| RTL register correspondence | every register paired | pass | sign-off |
| gate-level bench | every run on both netlists | 22 of 22 pass | sign-off |
| coverage | 90% of lines and branches | 98.1% of lines, 93.8% of branches (CI-level run of 6b1fe65, the same RTL and bench) | sign-off |
| mutants | 26 of 30 and 14 of 20 | 24 of 30 and 17 of 20 (survivors listed in `signoff/pending`) | sign-off |
| throughput (`bench_ms_cycles`) | at most 75,000 | 66,945 | sign-off goals |
| utilization at floorplan | 45% on scan netlist, taps and macros | 45.28% in the frozen outline | make check-floorplan |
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
the scan flops to 13,152 (run r15).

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

The flow runs from a clean checkout through placement in CI (about 23
minutes), and `make signoff` takes it on through detailed routing, the ECO
stage and fill to GDS in about 3 hours on 8 threads; the hand-off views,
the sign-off run and the project's scripts take about 45 minutes more (run
r15). The target fails while any check or script fails, as it did in r15.

- ECO stage. r15 is the first full run in which routing, antennas and
  parasitics pass. The stage now repairs setup on every violating endpoint
  and puts a repeater beside any sink that the diode rounds leave over the
  antenna ratio (r15: one). Run r14 showed that a detailed route which stops
  with an error (`DRT-1231`, a pin without an access point) leaves the
  router unusable in its session, so the full route after it stalled. The
  stage now resumes such a route in a fresh session with the named nets'
  wires removed (commit 9231489). That path has not run in a full run yet;
  on r14's database a fresh session got past the error.
- Setup misses by 3.45 ns at ss on 382 endpoints in r15 (1.30 ns on 80 in
  r11). The packer's block sum is now registered and no longer misses, but
  r15's placement put MAC lane 1's multiplicand about 3 ns of wire from its
  Booth rows, the APB address decode on a long wire from its pins, and the
  result sender's output registers 3 mm from theirs. Holding the output
  registers at their pins (trial r16) overflowed the global route over the
  correlator. Placement of the lanes and of the port logic is the next
  work.
- Clock tree. Insertion and skew still miss. The farthest groups need about
  3 mm of trunk from the port, and the rest of the tree is delayed to meet
  them. Three different trees have missed the insertion limit (runs r06,
  r07 and r08 to r15). Clock-pin slew is over on 31 pins (190.9 ps), from
  5,975 in r11, since the leaves take at most 20 registers.
- Slew misses (1,215 pins at ss) sit on long nets and their antenna diodes,
  several of them scan-enable branches. Wider ECO repair margins changed
  too many cells for the incremental global route to finish (r15's first
  ECO attempt), so the margins stay at 10%.
- Mutants: 24 of 30 and 17 of 20. The survivors were traced and none is
  reached by a legal port stimulus that we found.

Every item is in `signoff/pending` with its figure, and the run records
`runs/r14-r15-clean-runs.rst` and `runs/r16-output-registers.rst` give the
causes and the next changes.
