# Bajada-VDFLL

Bajada-VDFLL is the vector delay- and frequency-locked tracking engine of an
assisted GPS L1 C/A receiver. It takes 2-bit I/Q samples from the RF
front-end, correlates up to 12 satellites against their own code and carrier
replicas, and closes every channel through one eight-state navigation Kalman
filter that writes the NCO words back. Stored sample blocks are replayed
under the refined words for long coherent sums. The block is flat, in
sky130hd, with ten OpenRAM SRAM macros, and its target is sign-off at 75 MHz
at ss, 1.60 V, 100 C.

![Routed design](runs/r06-first-route.png)

The design is **not signed off**. The RTL is frozen (see below), and the whole
flow runs from a clean checkout to a routed database and GDS. The last full
sign-off run (r06, pictured) leaves the misses listed in the table, in
`signoff/pending` and in runs/. Run r07 spread the placement and now routes
globally without overflow, but stopped at global route because the clock
tree still misses by far (see Status).

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| setup, every mode and corner | met | func at ss: -2.10 ns, 249 of 25,984 endpoints (`matrix.rdata_q` to the MAC lanes); shift and the other corners met | sign-off, run r06 |
| hold, every mode and corner | met | met at ss, tt and ff in both modes | sign-off, run r06 |
| slew, capacitance, fanout | Liberty's and the SDC's | missed: 12,588 pins over the slew limit at ss, 374 over capacitance | sign-off, run r06 |
| clock slew at register clock pins (typical) | at most 150 ps | 309 ps; 8,003 of 12,728 pins over | sign-off, run r06 |
| global route | no overflow | 0 overflow at adjustments 0.45, 0.35, 0.1, 0.1 | global route, run r07 |
| routing, antennas, LVS | clean | 18,979 router violations left after four rounds; 256 antenna nets; 601 shorts | sign-off, run r06 |
| DRC | clean | 14 of 17 items fail (3,268 m1.2 spacing errors and more), in the unfinished routing | sign-off, run r06 |
| clk_core insertion delay, unscheduled flops | at most 3.5 ns at ss with OCV | 4.196 ns; 4.4 to 5.0 ns before OCV for the placed tree timed on its routes through the macro gaps (run r07, tree D) | make report-final, run r06 |
| clk_core skew, unscheduled flops | at most 0.7 ns | 1.673 ns | make report-final, run r06 |
| scheduled offsets | at most 2.0 ns, each sink within 0.25 ns | SRAM group at 0 ns, pins from -0.208 to +0.517 ns | make report-final, run r06 |
| hold buffers | under 8% of standard-cell area | 1.23% | make report-final, run r06 |
| SRAM read paths (B3) | 2.0 ns of setup slack at ss | 3.245 ns (estimate, typical-only SRAM view); 1.224 ns on the global routes of run r07 (tree C) | make report-final, run r06 |
| SRAM read data hold | 0.2 ns | 0.424 ns at ss, 0.724 ns at ff; -2.416 ns on the global routes of run r07 (tree C), behind detoured clock trunks | make report-final, run r06 |
| static IR drop (B4) | at most 3% per rail | VPWR 0.04% (0.70 mV), VGND 0.04% (0.71 mV) at tt and 123.1 mW, fed along every met5 strap, so optimistic; from run r07 on the grid is fed only at the strap ends, not yet analysed (estimate: SRAM power from Liberty and 5 mW a macro) | sign-off, run r06 |
| scan | eight chains, shift and L8 exit | 12,691 flops in 8 chains flush bit for bit; no reset on leaving shift | tests/scan/run.sh, run r06 |
| four-state reset check | no unknown control output after reset | passes | tests/unit/xprop |
| equivalence, crossings, structure | proved, listed | pass (crossings and structure after the configuration fix of 769706f); equivalence passes on the placed netlist of 137ff2c | sign-off, run r06 |
| RTL register correspondence | every register paired | every register paired, 112 next states undecided through one constant SRAM address bit (placed netlist of 137ff2c); 1,364 unpaired in run r06 | sign-off `--only rtl` |
| gate-level bench | every run on both netlists | 20 of 20 pass | sign-off, run r06 |
| coverage | 90% of lines and branches | 98.0% of lines, 93.7% of branches | sign-off, CI |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 and 16 of 20 | sign-off, CI |
| bench runtime | under 40 s for all runs | 29 s for eleven runs | sign-off bench check |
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

The flow runs from a clean checkout through placement in CI (about 18
minutes), and `make signoff` takes it on to a routed database, GDS and the
hand-off views. Run r06 is the last full pass, and run r07 worked on its
misses up to global route:

- Routability. At a placement density of 0.32 with one site of padding and
  global-route adjustments of 0.45, 0.35, 0.1 and 0.1 with 60 rounds, the
  design routes globally without overflow (run r07). Adjustments of 0.6 and
  0.45 overflowed 5,615 times in the macro gaps. No detailed route has been
  run on it yet, so routing, LVS, antennas and DRC still stand at run r06.
- Clock tree. This is the main open item. The tree builder draws its trunks
  straight across the macros, and the routes to the channels between the
  macro tiers detour through the gaps; on the global routes one such trunk
  took 2.15 ns. Splitting every buffer over 0.15 pF and putting repeaters in
  the gaps were tried in run r07. Timed on its real wires, a tree of the
  builder's shape reaches 4.4 to 5.0 ns before OCV against 3.5 ns, and the
  global router detours the clock trunks differently on every route, since
  they get no priority in the gaps. The next step is a trunk designed from
  the floorplan, with its buffers in the north band and the gaps and its
  tracks routed first.
- Setup. On the global routes of run r07 setup misses by 1.79 ns after
  repair, and by 5.02 ns after the reroute that follows, through late
  clocks on detoured trunks. Slew and
  capacitance are now repaired on the global routes. The ECO stage on the
  routed wires is scripted (`make eco`), but its incremental route was too
  slow on the r06 database to be part of the flow yet.
- Mutants are one short of the "all" bar (25 of 30); the control bar is met.

Every item is in `signoff/pending` with its figure.
