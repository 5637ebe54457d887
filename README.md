# Bajada-VDFLL

Bajada-VDFLL is the vector delay- and frequency-locked tracking engine of an
assisted GPS L1 C/A receiver. It takes 2-bit I/Q samples from the RF
front-end, correlates up to 12 satellites against their own code and carrier
replicas, and closes every channel through one eight-state navigation Kalman
filter that writes the NCO words back. Stored sample blocks are replayed
under the refined words for long coherent sums. The block is flat, in
sky130hd, with ten OpenRAM SRAM macros, and its target is sign-off at 75 MHz
at ss, 1.60 V, 100 C.

![Routed design](runs/r08-route.png)

The design is **not signed off**. The RTL is frozen (see below), and the whole
flow runs from a clean checkout to a routed database and GDS. Run r08
(pictured) is the first whose detailed route ends with no violations, and
its sign-off run on the routed database before the antenna rounds leaves the
misses in the table, in `signoff/pending` and in runs/. The clock tree still
misses its insertion and skew limits, and setup at ss misses by 1.26 ns.

## Targets and results

Run r08 was built on 8 threads from a clean checkout of d2606b4, which took
in the route stage of fa399aa before routing. The sign-off figures come from `signoff run` on its routed database before the
antenna rounds (the database that `route/routed.odb` holds), with fillers
added. Its verdict was
SIGNOFF FAIL with 19 checks passed: crossings failed on two stale entries of
ours (corrected since), and routing, DRC and LVS failed only because their
pending rows no longer applied, since all three are clean.

| target | limit | result | from |
|---|---|---|---|
| setup, every mode and corner | met | func at ss: -1.262 ns, 136 of 26,702 endpoints (`ring.slot_out` to the correlator sums, the MAC lanes); shift and the other corners met | sign-off, run r08 |
| hold, every mode and corner | met | met at ss, tt and ff in both modes | sign-off, run r08 |
| slew, capacitance, fanout | Liberty's and the SDC's | missed: 2,224 pins over the slew limit at ss (worst 6.3 ns on the unbuffered `scan_mode` net), 17 over capacitance | sign-off, run r08 |
| clock slew at register clock pins (typical) | at most 150 ps | 223.6 ps; 5,660 of 13,087 pins over | sign-off, run r08 |
| global route | no overflow | 0 overflow after 25 rounds at adjustments 0.45, 0.35, 0.1, 0.1 | global route, run r08 |
| routing, LVS | clean | detailed route with no violations after ten rounds; LVS clean | sign-off, run r08 |
| antennas | clean | 1,407 nets before the diode rounds, worst ratio 1,234 against 400; the rounds had not finished in the clean-checkout run when the work landed | sign-off, run r08 |
| DRC | clean | clean (density not checked by the deck) | sign-off, run r08 |
| clk_core insertion delay, unscheduled flops | at most 3.5 ns at ss with OCV | 4.753 ns | make report-final, run r08 |
| clk_core skew, unscheduled flops | at most 0.7 ns | 1.408 ns | make report-final, run r08 |
| scheduled offsets | at most 2.0 ns, each sink within 0.25 ns | SRAM group at 0 ns, pins up to 0.269 ns off | make report-final, run r08 |
| hold buffers | under 8% of standard-cell area | 1.18% | make report-final, run r08 |
| SRAM read paths (B3) | 2.0 ns of setup slack at ss | 1.803 ns (estimate, typical-only SRAM view) | make report-final, run r08 |
| SRAM read data hold | 0.2 ns | 0.295 ns at ss, 0.670 ns at ff | make report-final, run r08 |
| static IR drop (B4) | at most 3% per rail | passes, fed at the met5 strap ends (estimate: SRAM power from Liberty and 5 mW a macro) | sign-off, run r08 |
| scan | eight chains, shift and L8 exit | 13,050 flops in 8 chains flush bit for bit; no reset on leaving shift | tests/scan/run.sh, run r08 |
| four-state reset check | no unknown control output after reset | passes | tests/unit/xprop |
| equivalence, structure | proved, listed | pass | sign-off, run r08 |
| crossings | every crossing listed | failed in run r08 on two stale entries for the FIFO pointers' top bits, corrected in 5dbbe62 and not rerun | sign-off, run r08 |
| RTL register correspondence | every register paired | every register paired, 113 next states undecided through one constant SRAM address bit | sign-off, run r08 |
| gate-level bench | every run on both netlists | 22 of 22 pass | sign-off, run r08 |
| coverage | 90% of lines and branches | 98.0% of lines, 93.7% of branches | sign-off, CI |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 and 16 of 20 | sign-off, run r08 |
| bench runtime | under 40 s for all runs | 29 s for eleven runs (40 s in run r08 beside the flow) | sign-off bench check |
| throughput (`bench_ms_cycles`) | at most 75,000 | 66,937 | bench workload |
| utilization at floorplan | 45% on scan netlist, taps and macros | 45.23% in the frozen outline | floorplan report, 137ff2c |
| outline | 2:1, long side north, fixed at freeze | 3,794.08 x 1,897.04 um | floorplan, goals |
| covariance loop | at most 6 cycles | 6 cycles | tests/unit/matrix_array |
| NCO phase accumulators | update every cycle | checked by a unit-test assertion | tests/unit/correlator |

The block is flat, so flat timing across a hierarchy does not apply. The SDC
sets no clock-path slew limit, so there is no clock slew script of our own.
Figures that rest on the SRAMs' typical-only Liberty (every SRAM path) are
estimates.

## RTL freeze

The RTL is frozen at `LANES` = 2, at the synthesis of run r06
(55,814 cells before scan), with the outline that the 45% rule gives:
3,794.08 by 1,897.04 um, 7.198 mm2. The outline stands as goals in
`signoff/vdfll.toml` and in the locked limits, and the floorplan takes it as
fixed. Since then the clock gates use the drive-4 cell (review finding D8),
and synthesis keeps every register of the RTL, which gives 13,050 scan flops. From here on an RTL change needs a reason from a
report, a review finding or a failing test, written in its commit.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan), interface, design review, integration notes |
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
hand-off views (`make route handoff`), runs `signoff run signoff/vdfll.toml`
on every check, mode and corner, and then the project's own scripts:
`make report-final` (clock insertion and skew, the skew schedule, hold
buffers, SRAM read slack and read data hold), the scan shift simulation
(`tests/scan/run.sh`), the four-state reset simulation
(`tests/unit/xprop/run.sh`) and `make check-floorplan`. It fails when any of
them fails. It takes a few hours. `make cases` regenerates the bench cases
from the model.

## Status

The flow runs from a clean checkout through placement in CI (about 22
minutes), and `make signoff` takes it on to a routed database, GDS and the
hand-off views (`make signoff SIGNOFF_ARGS=--record` also writes
runs/signoff.csv). Run r08 is the last pass:

- Clock tree. The registers under the macro tiers now hang on trunks that
  the flow lays out from the floorplan, one stem down each gap, and the
  global router no longer detours them: insertion and skew read the same at
  placement (4.67 and 1.40 ns) and after routing (4.75 and 1.41 ns). Both
  still miss. The farthest groups need about 3 mm of trunk from the port,
  and the rest of the tree is delayed to meet them. Three different trees
  have now missed the insertion limit (runs r06, r07 and r08).
- Setup misses by 1.26 ns at ss on 136 endpoints, mostly from the ring slot
  select into the correlator's sums and into the MAC lanes.
- Routing, LVS and DRC are clean. The antenna rounds put 8,667 diodes on
  the first detailed route and need a full detailed route again each round;
  the sign-off figures above come from the routed database before them.
- Slew misses remain at the reset bypass muxes, whose `scan_mode` net the
  flow never buffers because its SDC holds that port constant, and at the
  SRAM read data pins at tt and ff.
- The SRAM read paths keep 1.80 ns of slack at ss against the 2.0 ns of
  review item B3.
- Mutants are one short of the "all" bar (25 of 30); the control bar is met.

Every item is in `signoff/pending` with its figure. A `make signoff` from a
clean checkout of the release commit was started but had not finished when
the work landed, so no run has recorded runs/signoff.csv yet.
