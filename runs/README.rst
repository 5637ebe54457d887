====
Runs
====

Every run of the flow that decided something is listed here, failed ones
too, with a record of its own beside this file. Timing is func at the slow
corner (ss, 1.60 V, 100 C) with OCV, uncertainty, scan flops and clock gates
in; before the clock tree, clocks are ideal. Area is the standard-cell area of
the placed netlist, or of the stage named, diodes and clock buffers included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (mm2)
   * - ``r01-first-placement``
     - 333d3df
     - placement
     - 57,002
     - -21.38
     - -16,693
     - 0.46
     - not run
     - not run
     - 0.62
   * - ``r02-two-lanes``
     - d0f2cc6
     - placement
     - 48,526
     - -18.88
     - -10,964
     - 0.46
     - not run
     - not run
     - 0.55
   * - ``r03-prefix-adders``
     - 4034d89
     - placement
     - 51,933
     - -6.12
     - -2,829
     - 0.46
     - not run
     - not run
     - 0.58
   * - ``r04-placement-met``
     - b3d62a7
     - placement
     - 55,910
     - -0.23
     - -1.34
     - 0.47
     - see record
     - not run
     - 0.65
   * - ``r05-routing-study``
     - 371a656 RTL
     - global route (trials)
     - 55,910
     - -0.57 (clock tree)
     - see record
     - 0.07
     - 6,963 placed; 0 in trial G3
     - not run
     - 0.84 (clock tree)
   * - ``r06-first-route``
     - 1bf1889 RTL, 769706f flow
     - detailed route (four rounds), GDS, sign-off
     - 55,814
     - -2.10
     - see record
     - 0.07 (ff)
     - 0
     - 18,979 router violations
     - 0.88 (global route)
   * - ``r07-spread-placement``
     - 4e3e85b synthesis, c260e1f flow
     - global route (tree variants)
     - 56,531
     - -1.79 (global route, tree C)
     - -124.9
     - -1.53 before hold repair
     - 0
     - not run
     - see record
   * - ``r08-clock-trunks``
     - 137ff2c synthesis, fa399aa flow
     - detailed route, sign-off before the antenna rounds
     - 56,421
     - -1.262
     - -69.1
     - met
     - 0
     - clean
     - 0.91
   * - ``r09-eco-release``
     - 33db9fe
     - ECO stage, GDS, hand-off views, sign-off with ``--record``
     - 56,411
     - -1.978
     - -45.4
     - +0.077
     - 0
     - clean
     - 0.96
   * - ``r10-eco-second-repair``
     - the commit that adds this record
     - ECO stage on r09's routed database, timing and antenna checks only
     - 56,411
     - -1.272
     - -25.8
     - +0.075
     - 0
     - not run
     - not measured
   * - ``r11-clean-signoff``
     - 9f22826
     - ECO stage, GDS, hand-off views, sign-off with ``--record``
     - 56,412
     - -1.295
     - -29.0
     - +0.073
     - 0
     - 2,883 (patches lost, see record)
     - 0.96
   * - ``r12-retime-trial``
     - 84339c6 RTL and clock tree, c2bacf7 ECO (4 threads)
     - ECO stage, timing and antenna checks only
     - 56,665
     - -1.559
     - -15.6
     - met
     - 0
     - not run
     - not measured
   * - ``r13-eco-fixes``
     - 9f22826 with c2bacf7 and 8f58d41
     - ECO stage on r11's routed database, routing, DRC, LVS, timing checks
     - 56,412
     - -1.415
     - -29.1
     - +0.072
     - 0
     - clean
     - not measured
   * - ``r14-r15-clean-runs`` (r14)
     - 1f1c5cd
     - ECO stage, stopped in its full route after ``DRT-1231``
     - 56,689
     - -0.993 (global route)
     - not measured
     - +0.058 (global route)
     - 0
     - not run
     - not measured
   * - ``r14-r15-clean-runs`` (r15)
     - 6b1fe65 (clean checkout, see record)
     - ECO stage, GDS, hand-off views, sign-off with ``--record``
     - 56,557
     - -3.446
     - -352.7
     - +0.072
     - 0
     - clean
     - 0.98
   * - ``r16-output-registers``
     - f092901 with a ``place.tcl`` change
     - global route, stopped on overflow
     - 56,557
     - not measured
     - not measured
     - not measured
     - 845
     - not run
     - not measured
   * - ``r17-global-route-layers`` (r17a)
     - c8b3add with a ``global_route.tcl`` change, on r15's tree
     - first global route, stopped
     - 56,557
     - -6.815 (global route, before repair)
     - not measured
     - +0.021 (global route, before repair)
     - 0
     - not run
     - not measured
   * - ``r17-global-route-layers`` (r17b)
     - c8b3add with the change kept in f5af776, on r15's tree
     - global route stage
     - 56,557
     - -0.753 (global route)
     - not measured
     - +0.082 (global route)
     - 0
     - not run
     - not measured
   * - ``r18-resistance-aware-run``
     - 62fff0d (clean checkout, see record)
     - ECO stage, GDS, hand-off views, sign-off with ``--record``
     - 56,557
     - -2.305
     - -90.1
     - +0.066
     - 0
     - clean
     - 0.97
   * - ``r19-eco-incremental-routes``
     - 0d60036 (clean checkout)
     - ECO stage, GDS, hand-off views, sign-off with ``--record``
     - 56,557
     - -0.666
     - -4.186
     - +0.050
     - 0
     - clean
     - 0.97
   * - ``r20-matrix-placement`` (fence)
     - 510802e
     - global placement, stopped by GPL-0305
     - not counted
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
   * - ``r20-matrix-placement`` (r20a)
     - 40e0657
     - placement
     - not counted
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
   * - ``r20-matrix-placement`` (r20b)
     - 40e0657 with another lane box (see record)
     - placement
     - not counted
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
   * - ``r20-matrix-placement`` (r20c)
     - 3f13e59 (clean checkout)
     - first global route, stopped on overflow
     - not counted
     - -1.055 (clock tree, placement estimate)
     - not measured
     - +0.059 (clock tree, placement estimate)
     - 107,034
     - not run
     - not measured
   * - ``r20-matrix-placement`` (r20d)
     - b30657b
     - placement
     - not counted
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
   * - ``r21-rtl-fixes-run``
     - ed812f0 (clean checkout, restarted at the ECO on bd48eec)
     - ECO stage, GDS, hand-off views, sign-off with ``--record``
     - 56,764
     - -1.596
     - -23.69
     - +0.065
     - 0
     - clean
     - 0.98
   * - ``r21-rtl-fixes-run`` (r21b)
     - 647bef2
     - global route antenna rounds, stopped
     - not counted
     - -0.445 (global route, after repair)
     - not measured
     - +0.081 (global route, after repair)
     - 0
     - not run
     - not measured
   * - ``r22-eco-estimates``
     - 49b6d5d (r21's build up to the detailed route)
     - ECO stage, GDS, hand-off views, sign-off with ``--record``
     - 56,764
     - -0.256
     - -0.701
     - +0.075
     - 0
     - clean
     - 0.98
   * - ``r23-third-repair``
     - 4e46b17 (r21's build up to the detailed route)
     - ECO stage, GDS, hand-off views, sign-off with ``--record``
     - 56,764
     - -0.208
     - -0.568
     - +0.075
     - 0
     - clean
     - 0.98
   * - ``r24-clock-read-eco`` (r24a)
     - 99759fd (r21's build up to the detailed route)
     - ECO stage, stopped by a crash in the first diode repair
     - not counted
     - -4.840 (after the clock step)
     - not measured
     - +0.026 (after the clock step, ff)
     - 0
     - not run
     - not measured
   * - ``r24-clock-read-eco`` (r24b)
     - 89f73ed (same build)
     - ECO stage, stopped by hand after the clock step
     - not counted
     - -4.844 (after the clock step)
     - not measured
     - +0.026 (after the clock step, ff)
     - 0
     - not run
     - not measured
   * - ``r24-clock-read-eco`` (r24c)
     - bcffcd8 (same build)
     - ECO stage, stopped by GRT-0183 in the first repair's global route
     - not counted
     - -5.819 (after the clock step)
     - not measured
     - +0.061 (after the clock step, ff)
     - 0
     - not run
     - not measured
   * - ``r24-clock-read-eco`` (r24d)
     - 6ca577b (same build)
     - ECO stage, clock step route left 4,685 violations, next route crashed
     - not counted
     - -4.323 (after the clock step)
     - not measured
     - +0.025 (after the clock step, ff)
     - 0
     - 4,685 (clock step route)
     - not measured
   * - ``r24-clock-read-eco`` (r24e)
     - ac8db70 (same build)
     - ECO stage, stopped by the check on the clock step's route
     - not counted
     - not measured
     - not measured
     - not measured
     - 0
     - 1,926 (clock step route)
     - not measured
   * - ``r24-clock-read-eco``
     - 90555a2 (r21's build up to the detailed route)
     - ECO stage, GDS, hand-off views, sign-off with ``--record``
     - 56,764
     - -0.185
     - -0.575
     - +0.057
     - 0
     - clean
     - 0.98
