==============================
Bajada-VDFLL integration notes
==============================

Bajada-VDFLL is the vector tracking engine of the assisted GPS receiver, a
flat sky130hd block with the top module ``vdfll``. It takes 2-bit samples from
the RF front-end on ``clk_fe``, runs its tracking loops on ``clk_core`` with
ten SRAM macros, and is configured over APB on ``pclk``. These notes are for
whoever places the block in the chip. The ports and registers are described
in the interface document (Bajada-VDFLL interface) and the design in the
specification (Bajada-VDFLL specification).

Note that the block is not signed off. The views described here are those
of release 1.0, built from the final database of run r09 (a ``make
signoff`` from a clean checkout of 33db9fe), and every figure below comes
from that run unless another is named. The open items that matter at the
chip level are listed at the end.

Outline and pins
================

The die is 3,794.08 by 1,897.04 um (7.198 mm2), with its long side north. The
outline has been fixed since the RTL freeze. The macros take the south of the
block in two tiers, and the logic and every port sit along the north band.
The block is meant to be placed unrotated (R0), so that its pins face the
sides listed here.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
   * - north
     - met2
     - from west to east: APB (``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``), ``pclk``, ``presetn``, the assistance stream,
       ``clk_core`` and ``rst_core_n`` at the centre, then the result stream
   * - west
     - met3
     - from south to north: ``fe_i``, ``fe_q``, ``clk_fe``, ``rst_fe_n``
   * - east
     - met3
     - from south to north: ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``
   * - south
     -
     - none

Buses run LSB first. In run r09 the north pins span x = 60.0 to 3,734.1 um,
with ``clk_core`` at x = 1,897.27 um, the west pins span y = 1,533.7 to
1,593.6 um and the east pins y = 1,473.9 to 1,654.1 um. The pin file gives
every port with its layer, centre and edge. North pins are 0.28 by 1.0 um,
and west and east pins 1.0 by 0.30 um, each touching the die edge.

The LEF abstract closes met1 to met4 over the whole block, except for a
window of one minimum spacing round each pin on its own layer, so the chip
reaches every pin from outside the edge. On met5 only the block's supply
straps are closed, and the chip may route met5 between them.

Supply
======

VPWR and VGND run as met1 rails under the rows, met4 vertical straps every
27.14 um and met5 horizontal straps every 27.2 um, the straps 1.6 um wide. The
SRAMs' own supply pins (``vccd1``, ``vssd1``) are joined to the met5 straps
that cross them, so the macros share VPWR and VGND with the logic.

The chip connects to the block on met5, at the west and east ends of every
strap, and the supply pins of the LEF abstract are exactly these contacts.
From run r07 on, the straps run to the die edges and each pin is the 4 um of
strap at the edge, 136 for VPWR and 138 for VGND (272 and 276 pin shapes).
The sign-off IR check feeds the grid through those pins only, so a chip grid
that feeds the block from one side, or from fewer straps, is not covered by
it.

.. list-table:: Static IR drop at tt (sign-off, run r09)
   :header-rows: 1

   * - rail
     - drop
   * - VPWR
     - 7.50 mV (0.42%), worst at dump1
   * - VGND
     - 7.54 mV (0.42%), worst at dump1

The analysis used 132.1 mW of block power on the bench workload, 74.1 mW of
it in the SRAMs. The SRAM share is an estimate from their Liberty and 5 mW a
macro.

Clocks
======

The three clocks are asynchronous to each other, and there are no generated
clocks inside the block. Clock gating uses the sky130 ``sdlclkp`` cell, whose
test enable is tied to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - func period
     - shift period
     - setup uncertainty (func / shift)
   * - ``clk_core``
     - main clock, 75 MHz
     - 13.333 ns
     - 50 ns
     - 0.40 / 1.50 ns
   * - ``clk_fe``
     - sample clock, 16.384 MHz
     - 61.035 ns
     - 50 ns
     - 1.832 / 1.50 ns
   * - ``pclk``
     - APB clock, 40 MHz
     - 25.000 ns
     - 50 ns
     - 0.75 / 1.50 ns

These are the sign-off rates, and the clocks may run at others. The crossings
allow any practical ratio, and the millisecond schedule sets the lowest
clk_core rate for a given clk_fe, which the specification gives (Bajada-VDFLL
specification, Clocks, resets and modes).

Hold uncertainty is 50 ps everywhere. Each clock is buffered inside the block
from its port, so the chip sees one input pin per clock. The insertion delay
by corner is given in two forms. The first is the arrival at the register
that the port budgets count from, nearest the mean arrival, with OCV and the
SDC's port driver, as sign-off times it. The second is the clock tree path of
the Liberty model, without derates and without a driver, which is the figure
a chip-level tree balances against.

.. list-table:: Clock insertion delay in ns (hand-off views of run r09)
   :header-rows: 1

   * - clock
     - reference register, early / late, ss
     - reference register, early / late, ff
     - model tree path (rise), min / max, ss
     - model tree path (rise), min / max, ff
   * - ``clk_core``
     - 3.741 / 4.135
     - 1.499 / 1.657
     - 2.515 / 4.019
     - 1.002 / 1.722
   * - ``clk_fe``
     - 1.437 / 1.588
     - 0.586 / 0.647
     - 1.050 / 1.259
     - 0.436 / 0.522
   * - ``pclk``
     - 1.652 / 1.825
     - 0.681 / 0.753
     - 1.252 / 1.524
     - 0.520 / 0.639

The mean ``clk_core`` arrival over the unscheduled registers is 3.938 ns at
ss and 1.578 ns at ff, and the latest register is reached at 4.729 ns at ss
with OCV (make report-final). The registers under the macro tiers hang on
trunks of their own, and the whole tree is balanced to its farthest group.
The SRAM clock pins form one scheduled group at 0 ns from the mean. The skew
schedule of the hand-off gives their achieved offsets at both corners, which
span -0.247 to +0.172 ns at ss and -0.068 to +0.108 ns at ff. A chip tree
balanced against the earlier views of run r06 would meet this block about
0.42 ns early at ss.

Port budgets
============

Every input is registered at the edge of the block and every output comes
from a flop, so there is no combinational path from an input to an output.
The constraints give each port a budget counted from the mean clock arrival
at the block's registers, not from the clock pin. An input budget of 6.0 ns,
for example, means that the data reaches the port at most 6.0 ns after the
edge reaches the registers, and an output budget of 5.3 ns leaves the chip
5.3 ns before the next edge at the registers.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - input min / max
     - output min / max
   * - ``fe_i``, ``fe_q``
     - ``clk_fe``
     - 2.0 / 24.0 ns
     -
   * - ``assist_tdata``, ``assist_tvalid``, ``assist_tlast``, ``result_tready``
     - ``clk_core``
     - 0.0 / 6.0 ns
     -
   * - ``result_tdata``, ``result_tvalid``, ``result_tlast``, ``assist_tready``
     - ``clk_core``
     -
     - 0.0 / 5.3 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - 0.0 / 12.5 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 0.0 / 12.5 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_fe``
     - 2.0 / 24.0 ns
     - 0.0 / 24.0 ns
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``pclk``
     - 0.0 / 12.5 ns
     - 0.0 / 12.5 ns
   * - ``scan_in[7:2]``, ``scan_out[7:2]``
     - ``clk_core``
     - 0.0 / 6.0 ns
     - 0.0 / 5.3 ns

In shift mode the scan ports get 20.0 ns at each end of the 50 ns cycle, and
the functional ports keep their functional budgets. Each port is timed with a
``sky130_fd_sc_hd__buf_4`` driver and a 10 fF load, and the maximum
transition is 1.0 ns. The resets are bounded from the port to their
synchronizers within one period of their own clock and have no hold check.
``scan_en`` and ``scan_mode`` are held at 0 in the functional mode, and
``apb_penable``, ``apb_paddr[1:0]`` and ``apb_pwdata[31:30]`` are not read at
all, so these ports have no timing arcs in the models.

The Liberty models give the same ports as arcs against the clock pins. Their
worst values are listed below, setup and hold as the largest constraint of
the group and clock-to-output as the range over the group, at 10 fF.

.. list-table:: Port arcs of the Liberty models in ns (hand-off views of run r09)
   :header-rows: 1

   * - ports
     - setup, ss / ff
     - hold, ss / ff
     - clock-to-output, ss
     - clock-to-output, ff
   * - ``fe_i``, ``fe_q``
     - 0.21 / 0.21
     - 0.28 / 0.06
     -
     -
   * - assistance stream inputs
     - 1.67 / 0.35
     - 2.42 / 1.02
     -
     -
   * - ``result_tready``
     - 2.91 / 0.94
     - 2.02 / 0.75
     -
     -
   * - stream outputs
     -
     -
     - 5.26 to 6.99
     - 2.06 to 2.85
   * - APB inputs
     - 8.72 / 2.84
     - 0.21 / 0.16
     -
     -
   * - APB outputs
     -
     -
     - 3.27 to 8.95
     - 1.26 to 3.35
   * - ``scan_in``, ``scan_out``
     - 2.05 / 0.74
     - 2.12 / 0.83
     - 3.52 to 6.54
     - 1.33 to 2.50

Each reset has a single setup arc for its release against its own clock
(``rst_core_n`` -3.15 / -1.20 ns, ``rst_fe_n`` -1.06 / -0.29 ns and
``presetn`` -1.13 / -0.42 ns at ss / ff). The slowest output,
``apb_prdata[11]`` at 8.95 ns, is driven by an output buffer whose input net
carries about 20 antenna diodes and switches in 6.48 ns at ss (see the open
items). The other outputs come within 7.0 ns at ss. The APB input setup is
up to 2.0 ns longer than in run r06, and those paths were not traced
further.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop reset synchronizer. A domain's reset state is passed to the
other domains through synchronizers, so a reset on either side of a crossing
clears both halves of it. The resets cover the synchronizers and handshakes on
both sides only while the clocks run, so all three clocks must be running
while any reset is held. Each reset must be held for at least:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - at the functional periods
   * - ``rst_fe_n``
     - 2 clk_fe plus 3 clk_core cycles
     - 162.1 ns
   * - ``rst_core_n``
     - 3 clk_core plus 3 clk_fe plus 3 pclk cycles
     - 298.1 ns
   * - ``presetn``
     - 3 pclk plus 3 clk_core cycles
     - 115.0 ns

At power-up we start the three clocks, hold all resets for at least 298.1 ns
and release them in any order. The core then asks for a full configuration
transfer, and the first APB access after ``presetn`` is held with wait states
until the APB logic is out of reset. The engine starts once ``CTRL.RUN`` is
written.

A reset of one domain alone is allowed at any time. ``rst_fe_n`` alone is a
capture gap, which the core counts and recovers from. ``rst_core_n`` alone
clears the filter, the contexts and the counters, and the configuration is
reloaded when it ends. After ``rst_core_n`` the assistance receiver discards
beats up to the next ``tlast``, so a sender that was idle sends one ``SYNC``
beat with ``tlast``. ``presetn`` alone returns the APB registers to their
defaults while the core keeps its configuration.

Scan
====

The flow swaps every flop except the synchronizer flops for its scan twin and
stitches eight chains, each within one clock. The reset synchronizer flops
stay out of the chains, so leaving the shift mode gives no short reset.

.. list-table:: Chains (tests/scan/run.sh, run r09)
   :header-rows: 1

   * - chain
     - clock
     - ports
     - length
   * - 0
     - ``clk_fe``
     - ``scan_in[0]``, ``scan_out[0]``
     - 182
   * - 1
     - ``pclk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 492
   * - 2 to 7
     - ``clk_core``
     - ``scan_in[7:2]``, ``scan_out[7:2]``
     - 2,063 (chains 2 to 5) and 2,062 (chains 6 and 7)

The chains hold 13,050 flops. The 37 synchronizer flops are outside them.
To shift, the tester stops the clocks low, raises ``scan_mode`` and then
``scan_en``, and clocks all three clock pins from one 50 ns tester clock.
``scan_mode`` selects the scan inputs, opens the clock gates and bypasses the
reset synchronizers, so the reset pins must be held released while shifting.
The scan simulation changes ``scan_in`` 10 ns after a rising edge and samples
``scan_out`` 5 ns before the next one, and a full load takes 2,063 cycles,
the length of the longest chain. To leave the shift mode, ``scan_en`` falls
10 ns after a rising edge and ``scan_mode`` 10 ns later, before the next edge.
The tester's own timing is not known yet, so the shift constraints give 20 ns
of each 50 ns cycle to the outside at each end. There are no capture-mode
constraints yet.

In functional use the system ties ``scan_en`` and ``scan_mode`` low.

SRAM timing
===========

The ten macros (OpenRAM ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_sram_1kbyte_1rw1r_32x256_8``) have only a typical view, characterized
at 1.8 V and 25 C. It serves both sign-off corners with a 10% derate, twice
the derate of the cells. Every figure that involves an SRAM is therefore an
estimate, such as the SRAM read paths (1.771 ns of setup slack at ss, short
of the 2.0 ns of review item B3), the read data hold at the macros (0.284 ns
at ss and 0.663 ns at ff) and the SRAM share of the block power (make
report-final and sign-off). The SRAM read data pins also drive more than the
27.56 fF that their view allows (up to 74.5 fF at ss). The port
arcs of the models do not pass through a macro, since every port is
registered at the edge.

Hand-off views
==============

``make handoff`` writes the views into ``build/vdfll/handoff`` from the routed
database in ``build/vdfll/final`` and then compares each Liberty model with
flat timing. From a clean checkout it runs the whole flow first, which takes a
few hours. ``HANDOFF_RUN`` names the run in the constraint files
(``make handoff HANDOFF_RUN=r07``), and it is the commit otherwise.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``vdfll.gds``
     - layout with fill
     - copy of the flow's final GDS
   * - ``vdfll.lef``
     - abstract: ports on their layers and edges, obstructions on met1 to met4,
       supply pins and the met5 straps between them
     - ``flow/handoff/abstract.tcl``
   * - ``vdfll.pins``
     - every port with its direction, layer, centre and edge
     - ``flow/handoff/abstract.tcl``
   * - ``vdfll.v``
     - netlist without supplies, fill, taps or decaps, for simulation and
       timing
     - ``flow/handoff/abstract.tcl``
   * - ``vdfll_pg.v``
     - power-aware netlist of every instance, for LVS
     - ``flow/handoff/abstract.tcl``
   * - ``vdfll_ss.spef``, ``vdfll_ff.spef``
     - parasitics, extracted with the platform's rules, one set for both
       corners
     - ``flow/handoff.tcl``
   * - ``vdfll_func_ss.sdc``, ``vdfll_func_ff.sdc``,
       ``vdfll_shift_ss.sdc``, ``vdfll_shift_ff.sdc``
     - each mode's constraints at one corner, with the port delays as numbers
       for the released tree
     - ``flow/handoff.tcl``
   * - ``vdfll_ss.lib``, ``vdfll_ff.lib``
     - timing model at one corner, functional mode
     - ``flow/handoff/model.tcl``
   * - ``skew_schedule.txt``
     - each scheduled clock group with its reason, planned offset and achieved
       offsets at ss and ff
     - ``flow/handoff.tcl``, ``flow/handoff/skew_schedule.py``

The project's constraints count the port budgets from a register that the
sign-off tool picks at run time, so the hand-off SDCs write them as numbers
instead. A ``-max`` delay counts from that register's late arrival and a
``-min`` delay from its early one, which is how OpenSTA reads a reference
pin, and a comment in each file names the register, its arrivals and the
run. Because the numbers differ by corner, there is one file per mode and
corner, and they must be read with the matching Liberty and SPEF. They need
no file of the sign-off tool.

Each Liberty model is written in an OpenROAD session of its own, with only
its corner loaded, from the functional SDC without its ``set_driving_cell``.
With several corners loaded, the fast model would get the slow corner's
clock-to-output, and a port driver would be counted into every arc. The
models carry no derates and no port driver, so the chip applies its own. The
clock-to-output tables are indexed by the total load on the pin, which
includes the block's own pin capacitance.

``make check-handoff`` (``tests/handoff/run.sh``) times the routed database
flat at each corner, with parasitics extracted afresh and the project's
functional SDC under the same conditions as the model, and compares every
setup, hold and clock-to-output arc of the model with it. An arc fails when it
differs by more than 5% or 20 ps, whichever is larger, or when it exists on
one side only. In run r09 the 705 arcs at each corner agreed within 1 ps.
The first models of run r06, which were written with the port driver in
them, differed in 283 arcs at ss, by up to 0.20 ns in clock-to-output.
``make check-handoff-damage`` runs the same comparison on copies of the
models with one setup arc moved by 1 ns, and passes only if that arc alone
fails. On the views of run r09 it caught the moved arc of ``apb_psel`` at
both corners.

Open items
==========

These items of the sign-off's open list matter at the chip level. Each
figure is from run r09, the database that the views come from.

.. list-table::
   :header-rows: 1

   * - item
     - state in run r09
     - effect on integration
   * - setup in func at ss
     - misses by 1.978 ns on 122 endpoints, all inside the block
     - the block does not reach 75 MHz at ss; the port arcs in the models
       are unaffected
   * - clock tree
     - insertion 4.729 ns, skew 1.503 ns, clock-pin slew 244.5 ps at tt;
       SRAM group within 0.247 ns of its schedule
     - the chip tree must allow for the insertion delays of the models,
       which are later than the specification's 3.5 ns
   * - slew and capacitance
     - 3,908 slew and 21 capacitance misses at ss, most on nets with many
       antenna diodes; SRAM read data pins over their limit at every corner
     - the inputs of 31 output buffers are among them, so the
       clock-to-output arcs of those ports are slower than they would be
       after repair (``apb_prdata[11]`` by the most)
   * - antennas
     - 4 nets over the ratio inside the block
     - the abstract has no antenna values on its pins, so a chip-level
       antenna check does not see the gates behind them
   * - SRAM read setup (B3)
     - 1.771 ns of slack at ss against 2.0 ns
     - less margin than planned for the typical-only SRAM model
   * - register correspondence
     - every register matched, 113 next states undecided
     - none for the netlist, whose gate-level bench passes

Routing, LVS and DRC are clean. The remaining items concern verification
(mutants).
