# Bajada-VDFLL

Bajada-VDFLL is the vector delay- and frequency-locked tracking engine of an
assisted GPS L1 C/A receiver. It takes 2-bit I/Q samples from the RF
front-end, correlates up to 12 satellites against their own code and carrier
replicas, and closes every channel through one eight-state navigation Kalman
filter that writes the NCO words back. Stored sample blocks are replayed
under the refined words for long coherent sums. The block is flat, in
sky130hd, with ten OpenRAM SRAM macros, and its target is sign-off at 75 MHz
at ss, 1.60 V, 100 C.

![Routed design](runs/r18-route.png)

The design is **not signed off**. Release 1.0 (see doc/release_notes.rst) is
run r09. The latest full run is r18 (pictured): the whole flow from a clean
checkout to a routed, repaired and filled database, GDS and the hand-off
views. Routing, antennas, DRC, LVS, parasitics, placement, IR drop,
crossings, equivalence and the gate-level bench pass. Setup at ss misses by
2.30 ns, the clock tree misses its insertion, skew and clock-pin slew
limits, and slew and mutant items remain open. Each item is listed below,
in `signoff/pending` and in runs/.

## Targets and results

Every figure below comes from run r18, `make signoff SIGNOFF_ARGS=--record`
on 8 threads from a clean checkout, whose stages were all built from the
content of 62fff0d (`runs/signoff.csv`; see
`runs/r18-resistance-aware-run.rst` for how the checkout was brought
there), unless the last column names another run. Its sign-off verdict was
SIGNOFF OPEN with 24 checks passed and four open: mutants, slack, clocks
and electrical, each on its row in `signoff/pending`.

| target | limit | result | from |
|---|---|---|---|
| setup, every mode and corner | met | func at ss: -2.305 ns, 102 of 26,907 endpoints (repair buffer chains whose nets detour round the macro tiers); shift and the other corners met | sign-off |
| hold, every mode and corner | met | met, worst +0.066 ns at ff | sign-off |
| slew, capacitance, fanout | Liberty's and the SDC's | missed: 1,119 pins over the slew limit at ss (worst 5.75 ns at the far end of a detoured net); 15 over capacitance | sign-off |
| clock slew at register clock pins (typical) | at most 150 ps | 181.65 ps; 31 of 13,189 pins over | sign-off |
| port registers' clock arrival | within 0.5 ns of the mean | 0.503 ns on 1 of 284 registers | sign-off |
| global route | no overflow | 0 overflow at adjustments 0.45, 0.35, 0.1, 0.1 | global route stage |
| routing, LVS | clean | clean | sign-off |
| antennas | clean | clean (one repeater beside a sink that the diode rounds left) | sign-off |
| DRC | clean | clean (density not checked by the deck) | sign-off |
| clk_core insertion delay, unscheduled flops | at most 3.5 ns at ss with OCV | 4.631 ns | make report-final |
| clk_core skew, unscheduled flops | at most 0.7 ns | 1.039 ns | make report-final |
| scheduled offsets | at most 2.0 ns, each sink within 0.25 ns | SRAM group at 0 ns; pins within 0.272 ns, 22 ps over | make report-final |
| hold buffers | under 8% of standard-cell area | 0.70% | make report-final |
| SRAM read paths (B3) | 2.0 ns of setup slack at ss | 1.420 ns (estimate, typical-only SRAM view) | make report-final |
| SRAM read data hold | 0.2 ns | 0.548 ns at ss, 0.811 ns at ff | make report-final |
| static IR drop (B4) | at most 3% per rail | 0.43% (7.76 mV on VGND), fed at the met5 strap ends (estimate: SRAM power from Liberty and 5 mW a macro) | sign-off |
| scan | eight chains, shift and L8 exit | 13,152 flops in 8 chains flush bit for bit; no reset on leaving shift | tests/scan/run.sh |
| four-state reset check | no unknown control output after reset | passes | tests/unit/xprop |
| equivalence, structure, crossings | proved, listed | pass | sign-off |
| RTL register correspondence | every register paired | pass | sign-off |
| gate-level bench | every run on both netlists | 22 of 22 pass | sign-off |
| coverage | 90% of lines and branches | 98.1% of lines, 93.8% of branches | sign-off |
| mutants | 26 of 30 and 14 of 20 | 24 of 30 and 17 of 20 (survivors listed in `signoff/pending`, reasons in `tb/README.rst`) | sign-off |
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

The flow runs from a clean checkout through placement in CI (about 16
minutes), and `make signoff` takes it on through detailed routing, the ECO
stage and fill to GDS in about 3 hours 10 minutes on 8 threads; the hand-off
views, the sign-off run and the project's scripts take about 1 hour 10
minutes more (run r18). The target fails while any check or script fails, as it did in
r18.

- Global route. Since trial r17 the router assigns layers with its
  resistance-aware option and ranks the worst tenth of the nets first. On
  r15's tree the first estimate went from -6.815 to -1.553 ns of setup
  slack, and the sign-off setup miss from 3.446 ns on 382 endpoints (r15)
  to 2.305 ns on 102 (r18).
- Setup. What is left are detours: repair buffers placed on both sides of a
  macro tier, with nets of 0.9 to 1.2 pF between them that the router takes
  round the macros. The gaps between the upper-tier macros, the only ways
  between the channels and the north band, run 90 to 96% full. Each ECO
  reroute made new misses (r18: -1.516 ns after the first repair, -3.428 ns
  after its route). The ECO's incremental routes now use the global route's
  options (02de6af), which has not run in a full run yet.
- Extraction. The ECO, `make report-final` and the hand-off views extract
  with the kit's maximum RC rules at ss and minimum at ff, with the kit's
  contact resistances, as sign-off does; with the platform's nominal rules
  the ECO saw 2.2 ns of setup miss on r15 where sign-off saw 3.4.
- ECO stage. A detailed route that stops with an error (`DRT-1231`, a pin
  without an access point) is resumed in a fresh session with the named
  nets' wires removed. r18 is the first full run in which that ran: 44,924
  violations after the first pass, 0 after the ninth.
- Clock tree. Insertion (4.631 ns) and skew (1.039 ns) still miss, and the
  SRAM group lands 22 ps outside its 0.25 ns window. The farthest groups
  need about 3 mm of trunk from the port, and the rest of the tree is
  delayed to meet them. Three different trees have missed the insertion
  limit (runs r06, r07 and r08 to r18). Clock-pin slew is over on 31 pins
  (181.65 ps).
- Slew misses (1,119 pins at ss) sit at the far ends of the same detoured
  nets and on their antenna diodes.
- Mutants: 24 of 30 and 17 of 20. Each survivor was run beside the
  unmutated RTL on every bench input with all ports compared in every
  cycle, and `tb/README.rst` gives the reason why no legal input shows it.

Every item is in `signoff/pending` with its figure, and the run records
`runs/r17-global-route-layers.rst` and `runs/r18-resistance-aware-run.rst`
give the causes and the next changes.
