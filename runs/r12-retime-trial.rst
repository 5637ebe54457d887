==================================================
r12: correlator and packer retimed, smaller leaves
==================================================

Run r10's sign-off and run r11 left three families of setup misses at ss,
all with the same shape: a long logic cone that also carries a long route.

.. list-table::
   :header-rows: 1

   * - family
     - r10 worst
     - cause
   * - ``ring.slot_out`` to ``corr.s2_partial``
     - -1.272 ns
     - the ring word crosses the die from the ring's read registers (about
       4.8 ns of select and route), then takes the half-word select, the
       wipe-off and the running part sums in the same cycle
   * - ``packer.bit_a`` to ``packer.din_q``
     - -1.021 ns
     - two conditional negations and an add in series (three carry chains),
       then 1.5 ns of route to the dump write register
   * - ``packer.walk_hot`` to ``packer.closes``
     - -0.905 ns
     - a twelve-way select of the start block and length ahead of the
       closing compare

Clock-pin slew at tt missed at 244.5 ps on 5,743 of 13,087 pins. Read on
the r10 database, leaves with 40 sinks gave 0.170 ns on average at the pins
and leaves of up to 20 gave 0.114 ns.

Changes
=======

- ``rtl/correlator.v``: the selected half of the ring word and the stage 1
  flags are registered in the correlator (a new stage 2), so the route from
  the ring has a cycle of its own. The part sums are formed from masked
  samples as two-level trees instead of a running sum and a subtraction.
  Part B is a suffix of the four samples, so the sums are the same; a SAT
  check of the old against the new stage proved it for every suffix mask
  and fails without that condition. The sums reach the packer one cycle
  later, in switch cycle 3.
- ``rtl/residual_packer.v``: the block sum takes both negations as carries
  into one add (proved equal by a SAT check), and the closing test runs on
  the walk's registered start and length a cycle later.
- ``flow/settings_cts.tcl``: sink clusters of at most 20 registers.

The unit testbenches and the bench pass. ``ms_cycles`` is 66,941, four
cycles more than before.

What was run
============

The flow on 4 threads, in a separate build folder, from synthesis to the
ECO stage. The stages matched the flow of commit c2bacf7 except the status
crossing change of 715240b, which was not in this build (four lines of the
APB block). A clean checkout at the flow's 8 threads will not give the
same placement, so these figures are a trial, not a release figure.

Placement (ideal clocks):

.. list-table::
   :header-rows: 1

   * - figure
     - r09 placement
     - r12
   * - worst setup slack
     - -0.490 ns (``ring.slot_out`` to ``corr.s2_partial``)
     - +0.143 ns (``seq.ctx_ch`` to ``corr.carry``)
   * - setup TNS
     - -2.425 ns
     - 0
   * - cells after synthesis
     - 56,411
     - 56,665

Clock tree and global route:

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - setup after the tree's repair
     - -0.096 ns
     - +0.039 ns
   * - setup before and after the repair on global routes
     - -3.324 / -1.577 ns
     - -3.330 / -1.036 ns
   * - overflow
     - 0
     - 0
   * - insertion at ss (global routes)
     - 4.811 ns
     - 4.813 ns
   * - skew at ss
     - 1.472 ns
     - 1.171 ns
   * - SRAM read setup slack
     - 1.709 ns
     - 2.624 ns
   * - hold buffers
     - 1.07%
     - 0.90%

ECO stage and sign-off
======================

The ECO stage of this build had the pin-net and diagonal-wire fix of
c2bacf7 but not the extraction fix of 8f58d41, so its final database lacks
the router's patch wires, and routing, DRC and LVS were not checked. Only
``signoff run --only slack,clocks,electrical,antenna`` was run on it.

The first repair reached -0.502 ns (its own estimate, 2.0 ns of endpoint
TNS, against -0.956 ns and 15.8 ns in run r11). The incremental route then
stopped with ``DRT-1010`` (138 errors on 116 nets), although the stage had
removed the wires of every net with a diagonal step that its check found,
and 10 of the nets named were among those. The whole block was routed again
from its guides, the second extraction read -2.798 ns, and the second
repair and its antenna rounds ended at -1.271 ns on the stage's last
extraction. Commit d9348e3 now routes the named nets again before it falls
back to a full route.

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r12
   * - setup, func, ss
     - -1.295 ns, 80 endpoints, 29.0 ns in all
     - -1.559 ns, 34 endpoints, 15.6 ns in all
   * - worst families
     - ``packer.walk_hot`` to ``packer.closes`` (-1.29 ns),
       ``ring.slot_out`` to ``corr.s2_partial``, ``packer.bit_a`` to
       ``packer.din_q``
     - ``packer.bit_a`` to ``packer.din_q`` (-1.56 ns, 10 endpoints), the
       MAC lanes' ``hsel4`` cones (-0.53 ns), ``matrix.s_value`` (-0.67 ns)
   * - slew / capacitance at ss
     - 1,194 / 11 pins
     - 1,076 / 19 pins
   * - antennas
     - 1 net
     - 1 net (net12617 at ``output277/A``, 9,790.8 against 8,474.3)
   * - clock-pin slew at tt
     - 252.0 ps, 5,975 pins
     - 214.0 ps, 16 of 13,166 pins (``ring.din`` registers on one long leaf wire)

The correlator's and the closing test's misses are gone. The block sum
into the dump write data is still one ripple of ``maj3`` cells (6.7 ns from
``bit_a``) followed by the write-data select and four repair buffers on the
way to ``din_q``, which sits at the dump macro. Registering the block sum a
cycle ahead, as the tap parts already are, is the next step there.

The ECO stage took 6,995 s on 4 threads.

What is left
============

Placement and global route improved in every figure that the change aimed
at, and the final setup misses fell from 80 to 34 endpoints, but the worst
path is 0.26 ns worse than in run r11, on the packer cone that the change
shortened least. The leaves of up to 20 registers took the clock-pin slew misses from
5,975 pins to 16, all ``ring.din`` registers on one long leaf wire. None of this has been through a full
``make signoff``.
