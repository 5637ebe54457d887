=============
Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Every finding below came with a failing
case. The first table holds the findings of that review and the second the
cases of a later review of the plan. The last column names the test or run that
covers each one; where that test does not exist yet or does not pass yet, the
column says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With three replays and 1 ms sums, each block entered four committed
       epochs, so P settled about four times too small.
     - serious
     - One time update a millisecond, the prior saved before the live epoch,
       replay epochs restart from it, only the last posterior kept, and a
       channel updates only when its coherent interval closes.
     - model test of a static case (NEES near 8 over 10 s); bench workload
       matched bit for bit with three replays
   * - O2
     - The first replay needs S(N-2) while the contexts hold S(N+1); with R of
       1 or 2 the next live pass started 1 or 2 ms off.
     - serious
     - S(N-2) to S(N+1) of every channel kept in dump1, replays over N-R+1 to
       N, the next live pass always from S(N+1).
     - bench runs replays_r0, replays_r1 and workload against the model, and
       the forced overrun run
   * - O3
     - A hand-over accepted mid-pass was overwritten by the channel's context
       save, a line-of-sight write could meet a read of the same word, and a
       hand-over without a block index was 1.8 chips off after 500 ms.
     - serious
     - Header with type, length and block, staging committed on a correct
       tlast, and every packet applied by the sequencer only while the engine
       is idle before the live pass over its block. This replaces the planned
       double-buffered line-of-sight rows: with writes only while idle, every
       epoch of a millisecond reads the same rows.
     - bench hand-overs at the start, middle and switch cycle of a slot; bank
       assertion in the matrix_array unit test
   * - O4
     - A data-bit edge at 41.5% of a block left 0.17 of the prompt sum after
       whole-block wipe-off.
     - minor
     - Sums split at the code epoch, each part wiped with its own bit.
     - workload case with a bit edge inside a block, matched to the model
   * - O5
     - Sequential updates with a shared clock-bias error overshot the batch
       update by 35%.
     - minor
     - Each scalar update subtracts the correction already applied (the d term
       of the scalar update).
     - model test comparing one sequential epoch with the batch update
   * - O6
     - A 20 dB-Hz channel was weighted like a 45 dB-Hz one.
     - minor
     - The packer estimates the inverse SNR and gives a variance with each
       residual.
     - workload case with channels from 35 to 50 dB-Hz, matched to the model
   * - O7
     - The ring is read every second cycle and macro data is not held, so a
       read register loading every cycle lost half of each word.
     - minor
     - A load enable on the read register.
     - bench sample-exact match to the model on RTL and netlists
   * - O8
     - The write of block N's last word could meet the live pass's first read.
     - minor
     - The live pass starts after that write has completed.
     - assertion in the sample path unit test that no ring macro sees a read
       and a write in one cycle
   * - L1
     - Coasting with q = 1 m2/s3 took the position variance to the 24-bit
       ceiling in about 290 s and wrapped; a 24x24 product left one guard bit.
     - serious
     - Diagonal ceiling of 2^28 in words (2^20 at the multiplier), saturating
       write-back, normalized innovation variance before the reciprocal, and
       non-positive variances skipped and counted.
     - model coasting test; matrix_array unit test with full-scale operands
   * - L2
     - After an odd number of configuration writes, presetn alone made the core
       copy cleared registers, and a reset inside a transfer tore a word.
     - serious
     - Four-phase handshake with held data that the receiver's reset does not
       clear, re-armed when the core's reset ends, full reload after
       rst_core_n.
     - apb_registers unit test and bench reset runs with odd and even write
       counts
   * - L3
     - result_tready low beyond the schedule's slack stalled the live pass or
       mixed two epochs in one packet.
     - serious
     - Whole packets double-buffered in dump1, dropped and counted when both
       wait.
     - bench run with a 5 ms stall and 20,000-cycle stalls
   * - L4
     - A short packet left a new PRN with old NCO words, and a reset mid-packet
       made a payload beat a header.
     - serious
     - Length and tlast checked, staged commit, discard through tlast, reject
       counter.
     - assist_receiver unit test and bench error run
   * - L5
     - Clearing a Gray write pointer of 110 changed two bits at once, so the
       core could see 3 to 7 stale words.
     - minor
     - A reset of either side clears both halves, the pointer passes through
       one synchronizer stage more than the reset state, and rst_fe_n lasts at
       least 2 clk_fe plus 3 clk_core cycles.
     - bench rst_fe_n at minimum length in every cycle of a word transfer
   * - L6
     - Replays ran over unwritten blocks after a reset.
     - minor
     - A gap-free block count bounds the replays.
     - bench run with three replays straight after each reset and no unknown
       at the ports
   * - L7
     - The APB access in the first cycle after presetn got PSLVERR.
     - minor
     - Wait states while the APB logic leaves reset.
     - bench accesses in the first cycle after each reset
   * - L8
     - Reset synchronizer flops holding shifted zeros reset a domain when
       scan_mode fell.
     - minor
     - Those flops are kept out of the chains.
     - scan shift simulation (``tests/scan/run.sh``) in make signoff
   * - B1
     - The H-tree put taps on macros, and the real route gave about 3.5 ns
       behind a clock gate.
     - serious
     - Spine along the north band with drops down the channels, gates only at
       the last level, floorplan pulled in past a 3.1 ns estimate.
     - insertion-delay estimate at placement; make report-final on the
       final database of run r24, still over the limit at 4.632 ns (D8, D10)
   * - B2
     - 0.175 mm2 of lanes in a 0.235 mm2 channel was 67 to 75% full.
     - serious
     - A channel of about 400 um with the covariance group 30 um off the south
       edge, and the multipliers above the upper tier if still too full.
     - covariance channel density at placement; global route without
       overflow and the congestion maps of runs r07 to r09
   * - B3
     - An early SRAM clock group bought nothing.
     - minor
     - SRAM group at 0 ns, and 2.0 ns of setup slack on every SRAM read path at
       ss.
     - SRAM read-path report of make report-final, 2.292 ns at ss in run
       r24 (estimate, typical-only SRAM view)
   * - B4
     - SRAM power counted twice for IR (Liberty clock power plus 5 mW).
     - minor
     - Not changed: the 2 to 4 mW a macro of extra load is taken as margin,
       since subtracting the Liberty figure would under-state a macro whose
       clock stops.
     - signoff ir in make signoff
   * - B5
     - The die was sized on pre-scan cells, giving 47% instead of 45%.
     - minor
     - Utilization defined on the scan netlist, taps and macros.
     - floorplan check script in CI

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A replay epoch restarted from the prior but took its innovation against
       the live posterior's replica, so with h = 1, gain 0.9, prior 0 and truth
       30 it kept 2.7 instead of 27.
     - serious
     - The innovation subtracts h times the state less the state the pass's
       replica represents: code_offset for code residuals and the written
       range rate for carrier residuals, in live and replay epochs alike.
     - model test of the h = 1 case; bench workload with three replays
   * - S2
     - With two or more replays, a hand-over at block 100 was overwritten by a
       replay chain starting from the previous satellite's S(98).
     - serious
     - Each channel has a replay floor at its hand-over block; replays of
       earlier blocks skip it, and its chain starts from its own S at the floor.
     - bench hand-over run with three replays
   * - S3
     - A macro clock arriving early and an unscheduled read register arriving
       late can let read data change before the register samples it, which
       hold analysis from the falling edge does not see.
     - serious
     - Rule added to the clocking plan: at every corner the macro clock arrival
       plus the minimum data path must exceed the read register's clock
       arrival plus its hold time, with margin.
     - read data hold check of make report-final at ss and ff (0.284 and
       0.663 ns in run r09)
   * - S4
     - After rst_fe_n alone, every channel continued from states that no
       longer matched the samples and fed noise into the filter.
     - serious
     - A capture gap discards the partial block, marks every channel invalid
       until its next hand-over, counts and reports the gap.
     - bench rst_fe_n run checking GAP_COUNT, CHAN_VALID and the packet flag
   * - S5
     - A packet naming block 100 but finished during block 600 was applied
       500 ms late, and one naming a future block was applied early.
     - serious
     - A packet is applied only before the live pass over its own block; a
       future packet waits in staging with assist_tready low, and a late one is
       discarded and counted.
     - bench error run with late and future packets
   * - S6
     - The discard-through-tlast rule after a reset threw away the first good
       packet when the stream had been idle.
     - minor
     - After rst_core_n an idle sender sends one SYNC beat with tlast, which
       the receiver discards; an interrupted sender finishes its packet.
     - assist_receiver unit test and bench reset runs

Changes found during design
===========================

These faults in the plan came out of the model, the bench or the first
runs, and changed the specification or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With position in 2^-16 chip and velocity in 2^-22 chip per ms, the
       time update's ``rnd(v, 6)`` never moved position for a velocity error
       below 2.2 m/s; a moving truth gave a NEES of 14 to 20.
     - serious
     - Position counts 2^-22 chip, so it moves by exactly its velocity each
       millisecond; positions enter the multipliers shifted by 6.
     - model test O1 (NEES 7.9)
   * - D2
     - ``code_offset`` grows with the replica's advance, but the innovation and
       the pull term treated it as a delay, pulling the position state towards
       minus the truth.
     - serious
     - The replica's delay is ``-(code_offset << 2)`` in both places.
     - bench workload against the model
   * - D3
     - An early replay epoch took the coherent sum of the live pass with the
       replica values of the replay pass over an older block.
     - minor
     - The replica values of a residual are those of the last pass over the
       chain's own block.
     - bench workload against the model
   * - D4
     - The plan did not say which port sample starts decimated sample 0, and
       the reset synchronizer moves it by two samples (half a decimated
       sample, an eighth of a chip), which broke every early-late residual.
     - serious
     - The specification names the third rising edge after ``rst_fe_n`` rises.
     - bench workload against the model
   * - D5
     - ``result_tlast`` was unknown after reset while ``result_tvalid`` was low.
     - minor
     - The output register resets and loads only with a beat.
     - four-state reset simulation
   * - D6
     - presetn asserted while a configuration request is still passing the
       core's synchronizer clears the held data before the core captures it,
       so the core can take the default configuration (RUN at 0) and stop,
       against the rule that presetn alone leaves the core's configuration
       alone. The bench's sweep passes only at the clock phases it hits.
     - serious
     - The core commits a captured word three clk_core edges after capture,
       and only if the pclk reset state, passed through its own synchronizer,
       stayed high over all of them. A reset that clears the held word before
       the capture edge reaches the synchronizer's first flop by the next
       edge, since both paths share one clk_core period of delay bound.
     - apb_registers unit test, whose directed case clears the held word
       1 ns before the capture edge and delays the reset state at the
       synchronizer by 0 to 12 ns; bench reset runs
   * - D7
     - The planned loop put both multiply stages between the covariance read
       and its write, and the first placement missed by 18.9 ns in the
       matrix array's sums.
     - serious
     - The product is formed from registers ahead of the read, and the loop's
       edges 3 and 4 hold the add and the saturation; the loop stays six
       cycles, with one more stage of update latency (about 145 cycles an
       update at two lanes, measured at the ports).
     - matrix_array unit test with its pin checker; runs r03 and r04
   * - D8
     - The plan's clock spine along the north band with drops down the
       channels gave 4.45 to 6.36 ns of insertion in a placed trial: at ss a
       clock gate driving its own 32 flops takes 1.15 ns, and a spine buffer
       driving four trunks across the die 0.87 ns. The tree builder's tree
       reaches 3.9 ns and 0.93 ns of skew.
     - serious
     - Partly. The clock gates use the drive-4 cell. The north band keeps
       the tree builder's tree, split where a buffer drives over 0.15 pF, and
       the registers under the macro tiers get trunks laid out from the
       floorplan (D10). Insertion and skew stay over their limits, because
       the farthest groups need about 3 mm of trunk and the rest of the tree
       is delayed to meet them.
     - run r05 (trials), make report-final on run r06, tree study of run r07,
       trunk tree of runs r08 to r24 (run r24: 4.632 ns, skew 0.901 ns)
   * - D9
     - The plan leaves the gaps beside the macros to the placer, and every
       wire between the north band and the channels between the tiers must
       pass them. Global routing overflowed 6,963 times, 93% of it straight
       over the upper-tier macros.
     - serious
     - Soft blockages keep cells out of every gap beside a macro, routing is
       closed over each macro, and clock nets take the default width. With
       the placement spread to a density of 0.32 the gaps still overflowed at
       adjustments of 0.6 and 0.45, and route at 0.45, 0.35, 0.1 and 0.1.
     - global route with no overflow, runs r06 to r09
   * - D10
     - The global router gives clock nets no priority. The wires from the
       north band to the MAC lanes fill the vertical tracks of the step
       between dump1 and cov2, and a two-pin clock trunk spanning 776 um was
       routed through 7.6 mm there, which took the insertion delay on the
       global routes to 5.6 ns.
     - serious
     - The registers under the macro tiers are fed by one stem a gap, laid
       out by the flow with no straight wire across a macro, and no stem
       uses the step. The heaviest clock net on the global routes is now
       0.34 pF, and insertion and skew read the same at placement and after
       routing.
     - global route and clock figures of runs r08 and r09
