# Bajada-VDFLL

Bajada-VDFLL is the vector delay- and frequency-locked tracking engine of an
assisted GPS L1 C/A receiver. It takes 2-bit I/Q samples from the RF
front-end, correlates up to 12 satellites against their own code and carrier
replicas, and closes every channel through one eight-state navigation Kalman
filter that writes the NCO words back. Stored sample blocks are replayed
under the refined words for long coherent sums. The block is flat, in
sky130hd, with ten OpenRAM SRAM macros, and its target is sign-off at 75 MHz
at ss, 1.60 V, 100 C.

![Routed design](runs/r24-route.png)

The design is **not signed off**. Release 1.0 (see doc/release_notes.rst) is
run r09. The latest full run is r24 (pictured), on the RTL with the four
defect fixes listed under RTL freeze: placement, tree and routes from run
r21's clean checkout, then the ECO stage, GDS and the hand-off views. The
ECO stage first moves SRAM read registers that miss their margin to their
pins, buffers SRAM data pins over capacitance, takes clock repeaters off
their detours and mends slow clock leaves and SRAM clock pins, and then
repairs in three rounds. Routing, antennas, DRC, LVS, parasitics,
placement, IR drop, clocks, crossings, equivalence and the gate-level bench
pass. Setup at ss misses by 0.185 ns on 6 endpoints, the clock tree misses
its insertion and skew limits, and slew, capacitance and mutant items
remain open. Each item is listed below, in `signoff/pending` and in runs/.

## Targets and results

Every figure below comes from run r24, `make signoff SIGNOFF_ARGS=--record`
on 8 threads from a clean checkout of 90555a2 whose build folder held run
r21's stages up to the detailed route (`runs/signoff.csv`,
`runs/r24-clock-read-eco.rst` and `runs/r21-rtl-fixes-run.rst`), unless the
last column names another run. The run's own sign-off gave SIGNOFF FAIL
only because `signoff/pending` still held a row for the clocks, which now
pass. With the met rows removed (2a4b045), `signoff run --record` on the
same build gave SIGNOFF OPEN with 25 checks passed and three open: mutants,
slack and electrical, each on its row in `signoff/pending`.

| target | limit | result | from |
|---|---|---|---|
| setup, every mode and corner | met | func at ss: -0.185 ns, 6 of 26,910 endpoints, 0.575 ns in all (a covariance read register into a MAC lane over a long wire); shift and the other corners met | sign-off |
| hold, every mode and corner | met | met, worst +0.057 ns at ff | sign-off |
| slew, capacitance, fanout | Liberty's and the SDC's | missed: 482 pins over the slew limit at ss, the worst on nets routed far round their pins (7.63 ns); 6 over capacitance | sign-off |
| clock slew at register clock pins (typical) | at most 150 ps | met, 144.34 ps at `packer.rdata[24]_reg`, 0 of 13,192 pins over | sign-off |
| port registers' clock arrival | within 0.5 ns of the mean | met | sign-off |
| global route | no overflow | 0 overflow at adjustments 0.45, 0.35, 0.1, 0.1 | global route stage (r21) |
| routing, LVS | clean | clean | sign-off |
| antennas | clean | clean | sign-off |
| DRC | clean | clean (density not checked by the deck) | sign-off |
| clk_core insertion delay, unscheduled flops | at most 3.5 ns at ss with OCV | 4.632 ns | make report-final |
| clk_core skew, unscheduled flops | at most 0.7 ns | 0.901 ns | make report-final |
| scheduled offsets | at most 2.0 ns, each sink within 0.25 ns | SRAM group at 0 ns; pins within 0.221 ns | make report-final |
| hold buffers | under 8% of standard-cell area | 0.82% | make report-final |
| SRAM read paths (B3) | 2.0 ns of setup slack at ss | 2.292 ns (estimate, typical-only SRAM view) | make report-final |
| SRAM read data hold | 0.2 ns | 0.525 ns at ss, 0.798 ns at ff | make report-final |
| listed misses | no worse than `signoff/pending` lists | insertion, skew and capacitance pins at their listed figures; on run r23's database the same check fails on insertion, SRAM read setup, capacitance and clock pin slew | make report-final |
| static IR drop (B4) | at most 3% per rail | 0.43% (7.77 mV on VGND), fed at the met5 strap ends (estimate: SRAM power from Liberty and 5 mW a macro) | sign-off |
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
sets no clock-path slew limit. `make report-final` reads the clock pin slew
at tt only to hold a miss that `signoff/pending` lists to its figure, and
none is listed now.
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
buffers, SRAM read slack and read data hold, and the listed misses against
their figures), the scan shift simulation
(`tests/scan/run.sh`), the four-state reset simulation
(`tests/unit/xprop/run.sh`) and `make check-floorplan`. It fails when any of
them fails. It takes a few hours. `make cases` regenerates the bench cases
from the model.

## Status

The flow runs from a clean checkout through placement in CI (about 14
minutes). A full `make signoff` takes about six and a half hours on 8
threads: the global route stage took 3 hours 19 minutes in r21, most of it
in timing repair on the global routes, the ECO stage 74 minutes in r24, and
GDS, the hand-off views, sign-off and the project's scripts about an hour.
The target fails while any check or script fails.

- Setup. The ECO's resizer works on placement estimates under the
  extracted SPEF and repairs in three rounds. Each round reaches slack near
  or above zero on its own estimates and loses 0.1 to 0.4 ns to the route
  and the diodes that follow, so a larger repair margin is the next change.
- Detoured nets. The detailed route takes some nets far round their pins
  (33 nets at more than three times the half-perimeter of their pins in
  r22's final database). The worst slew and capacitance misses sit on
  them, and the resizer, which estimates a changed net as a Steiner tree
  over its pins, does not see the detour.
- Clock tree. Insertion (4.632 ns) and skew (0.901 ns) miss. The latest
  registers are the correlator's gated context fields, and the farthest
  groups need about 3 mm of trunk from the port, so the rest of the tree is
  delayed to meet them. Three different trees have missed
  the insertion limit (runs r06, r07 and r08 to r24). The ECO mends what
  the placement leaves on the tree: detoured gap repeaters, leaves
  stretched along the macro channels, and SRAM clock pins with slow edges
  or off their schedule.
- Placement. The placer does not hold the SRAM read registers at their
  pins. The ECO moves those whose read path keeps less than 2.3 ns (six of
  ring0's in r24) and buffers data pins over capacitance, and moves no
  more, since each moved register takes its output, its scan neighbours and
  its mux select through the channel mouths. The APB unit sits near the
  die's middle, 1.7 mm east of its pins.
- Extraction. The ECO, `make report-final` and the hand-off views extract
  with the kit's maximum RC rules at ss and minimum at ff, with the kit's
  contact resistances, as sign-off does.
- ECO stage. It runs as a chain of OpenROAD sessions, because a detailed
  route that stops with `DRT-1231` leaves the router unusable in its
  session, and an incremental global route after a diode repair in the
  same session can stop with `GRT-0183`, a fault of this OpenROAD version.
- Mutants: 24 of 30 and 17 of 20. Survivors 3, 10, 12, 16 and 24 were
  each run beside the unmutated RTL on every bench input with all ports
  compared in every cycle, and `tb/README.rst` gives the reason why no
  legal input shows them. Survivor 25 is a real fault of the status
  crossing (the held word changes while pclk copies it), which the
  zero-delay bench cannot show; the `apb_registers` unit test's hold check
  catches it, but unit tests do not count in the sign-off draw.

Every item is in `signoff/pending` with its figure, and the run records
`runs/r24-clock-read-eco.rst` and `runs/r21-rtl-fixes-run.rst` give the
causes and the next changes.
