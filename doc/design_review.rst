Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below came with a failing case, and
each fix is now part of the specification. The last column names the test or
run that would fail without the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - rx had one top register and ref two, so a strobe at the pins in cycle 0 reached the lane as ``rx_valid`` in cycle 2 and ``ref_valid`` in cycle 3, and every output was one symbol off.
     - high
     - Exactly one top register on each of ``rx_``, ``ref_`` and ``err_``; a repeater stage goes on all three or none.
     - Bench runs ``workload`` and ``strobes``: every output against the model, strobes in every phase.
   * - R2
     - A pipeline timed in cycles formed sample 4's estimate from the window of symbol 2 and sample 6's from symbol 3, because strobes fall 2 or 3 cycles apart.
     - high
     - Windows, multipliers, tree and estimate registers advance on the lane strobe; each estimate is formed four symbols ahead and queued.
     - Bench run ``strobes``: all 15 orders of four gaps of 2 and 3, at every symbol phase, on both ports.
   * - R3
     - Six windows on one reference all used up their word at the same strobe and had 2 or 3 cycles to refill from one read port.
     - high
     - 24-symbol windows with a feed word and a spare word, and a fixed read slot per window and for the correlator.
     - Bench run ``manual``: all segments of a lane on one reference by manual placement, each macro in some lane.
   * - R4
     - A fixed error lag cannot pair errors with samples, since the strobes between a sample and its error vary, and at the largest lag the taps fell outside the window.
     - high
     - The lane counts samples and errors; lags 0 to 12 are applied, longer ones dropped and counted.
     - Bench run ``lags``: every lag 0 to 12 in every cycle of gaps 2 and 3, lags 13 to 20 and errors with no sample, coefficient and DROPPED read-back.
   * - R5
     - A converged segment's cluster shows little residual, so ranking by residual alone moved working segments away and back on every sweep.
     - high
     - Covered clusters are rated by coefficient energy plus residual, uncovered ones by residual, with hysteresis.
     - Model check over five sweeps at K = 8 on a fixed channel, and bench run ``sweeps``: from the reset placement in automatic mode at K = 7 the allocator moves the two idle segments onto the two uncovered strong clusters at the first sweep end and moves nothing at the next two, with placement, rating and ranked-table read-back after each.
   * - R6
     - 24 product registers cannot feed a 48-input tree, because taps 1, 3, 5 and 7 overwrite taps 0, 2, 4 and 6 first.
     - medium
     - Two product registers per multiplier.
     - Every bench run: every output against the model.
   * - R7
     - The macros keep their contents through a reset, so a segment at offset 32 read words never written since power-up.
     - high
     - Symbols since reset are counted, and older taps read zero in RTL and model.
     - Bench run ``resets``: core resets in mid-traffic, outputs checked from the first sample after each; every run in the four-state simulator from power-up.
   * - R8
     - Every clock-gate enable was 0 during a core reset, so gated coefficients and configuration kept their old values.
     - medium
     - Every clock-gate enable is ORed with the synchronized reset.
     - Bench run ``resets``: first outputs against a model that starts from reset values; the four-state runs.
   * - R9
     - A core reset cleared the core's done level one cycle after it rose, so ``clk_reg`` could take the pulse as an acknowledge with reset read data.
     - medium
     - Done and the read-data hold register fall only with the synchronized request or the register-port reset.
     - Bench run ``reset_read``: core resets cutting reads at 36 delays and writes at 7 delays after the request.
   * - R10
     - A 90 um lane cannot hold 28,000 cells and four macros at 52%, since the other cells would average 0.070 um2.
     - medium
     - Lanes about 100 um square, set from the first synthesis.
     - Floorplan check: lane utilization at 52% from the first synthesis.
   * - R11
     - A 20 um south strip is wider than the 12 um channel limit and about 10% used.
     - medium
     - Strips of 8 to 12 um, no channel or strip wider than 12 um.
     - Floorplan check: every channel and edge strip at most 12 um.

The review also recomputed and confirmed the macro read bandwidth, the port
delays and the cross-L wire timing at 1111 ps, the 80 ps clock transition, the
1% and 2% IR-drop split, the pins per edge, the scan chain lengths and the 8%
hold-buffer area of the ECO.

Review of the specification
---------------------------

The specification refined the plan: moved segments refill through their own
read slot and wait 56 strobes, five segments, the window and frame timing,
error pairing by counting, a spacing rule for errors, the allocator's cycle
timing and the reset synchronizers off the scan chains. A second review, by a
reader who had only the requirements, the plan, the first review and the two
specification documents, worked cases through these changes. Its findings and
their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Errors that answer outputs sent before a core reset arrive after it, are paired with post-reset samples, and every later error then updates against the taps of a sample five symbols later.
     - high
     - The interface specification makes it a rule for the equalizer: its error path shares the core reset, and no such error reaches ``err_valid`` after ``rst_n`` rises.
     - Rule only. The lane cannot tell a stale error from a new one, so no test of the lane shows it; the bench's reset runs keep the rule.
   * - S2
     - A register access held through a core reset could reach a lane still in reset, and the first cycle in which a request is accepted was not given.
     - medium
     - The core side starts no lane access before cycle 4, the lanes' first cycle out of reset; stated in the interface specification.
     - Bench run ``reset_read``: writes and reads cut by a core reset, read back after it.
   * - S3
     - The first accepted strobe in cycle 2 holds only if the lanes' input registers have no reset, which was not stated.
     - low
     - Stated in the interface specification.
     - Bench run ``resets``: a strobe in cycle 2 is accepted and one in cycle 1 ignored.
   * - S4
     - An update in cycle t-1 and a move in cycle t gave two values for ce[s].
     - low
     - The move wins and cancels the pending energy; stated in the specification.
     - Bench run ``sweep_ends``: updates of the segment that the allocator moves, in cycles u_e + 31 and u_e + 32, leave zero coefficients and a zero rating at the next sweep end.
   * - S5
     - The start cycle of the first correlator window after a reset was not defined, so one error could be integrated or not.
     - low
     - The first window starts in the lane's first cycle out of reset.
     - Bench run ``windows``: after two core resets the first strobe comes in the lanes' first or second cycle out of reset, and CORRELATOR is read where one integrated error more or less shows.
   * - S6
     - The scan section said every flop is a scan flop, which the asynchronous reset synchronizers cannot be.
     - low
     - The six synchronizer flops are named as plain flops off the chains.
     - Scan shift run through the top's 17 chains and the lane's two; the synchronizer flops have no scan input, so no traced chain can pass through them.
   * - S7
     - Rating plus HYSTERESIS needs 29 bits, so a 28-bit sum could wrap at the largest hysteresis.
     - low
     - The sum is stated as 29 bits, as the RTL already computes it.
     - Bench run ``sweep_ends``: HYSTERESIS at its largest value against a rating for which a 28-bit sum would let the strongest entry move, and nothing moves.
   * - S8
     - The definition of the error's sample number contradicted the drop rule for errors with no sample.
     - low
     - m is defined as a count that advances only as the rules say.
     - Bench run ``lags``: errors with no sample.
   * - S9
     - RATING after a register move wins over an allocator move, and CORRELATOR during a window's energy step, were left open.
     - low
     - Both stated.
     - Bench runs ``sweep_ends`` (register moves around u_e + 32 in every phase of ``clk_reg``, RATING read back) and ``windows`` (CORRELATOR reads at a window's end), with a cover of each coincidence and an assertion in the correlator.
   * - S10
     - The spacing rule for errors restricts an equalizer whose latency varies by a cycle.
     - low
     - Kept: the correlator's multiply-accumulate uses the free cycle after each error. The rule is stated for the equalizer and asserted in simulation.
     - Assertion in the correlator, live in every bench run.

Third review
------------

A third reading of the plan and the requirements worked four cases. All four
held against the plan; their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A core reset alone while the equalizer still owes eight errors: nothing drains them, because their deadline counts output strobes, which stop in reset. After release they pair with new samples 0 to 7, every later lag reads eight too small and stays within the limit, and every update uses the wrong references.
     - high
     - Already a rule for the equalizer (Interface specification, Rules for the equalizer): its error path shares the core reset and no error that answers a pre-reset output may arrive after ``rst_n`` rises. The rule now says that the equalizer discards what it owes while ``rst_n`` is low.
     - Bench run ``resets``: a fourth core reset falls alone with errors answering seven symbols late, so the equalizer model drops nine errors of a lane; outputs and coefficients are then checked against the model.
   * - T2
     - The top's drop budget has no load figure for the lanes. A lane's timing view carries no power, so an analysis that counted 2 mW per macro would count 16 mW for eight lanes, not their real load.
     - medium
     - Already handled by the sign-off analysis, which loads each lane instance with the lane's own run on the workload (8 mW of SRAM included). The specification (Power) now states it.
     - Top sign-off run: its power figure against eight times the lane's (run table).
   * - T3
     - The sign of ``err_data`` was not defined. With decision minus input, the update moves every coefficient the wrong way until it saturates, while the bench, whose equalizer model follows the project's choice, still passes.
     - high
     - Defined as the equalizer's input minus its decision, in the interface's port table and the number formats; the equalizer's owner confirms it at integration.
     - Model check: errors of the opposite sign raise the residual from 357 to 981 where the specified sign lowers it from 287 to 17.
   * - T4
     - A covered cluster was rated by the segment's coefficient energy plus its residual energy. They add as amplitudes, so a half-converged segment rated its cluster at half its energy, a weaker uncovered cluster could take the segment, and the two clusters could trade it on every sweep while neither converged.
     - medium
     - A covered cluster's energy is measured with the segment's coefficients, scaled by 43/64, added to the averages tap by tap, and the rating is the larger of that and the halved coefficient energy, which is steady once the segment has converged (Specification, Correlator and Allocator). The lane's correlator and allocator changed with it.
     - Model checks: a half-converged cluster reads its full energy and keeps its segment against a weaker one (fails under the old rule); the bench checks every energy and rating against the model.

Review of release 1.1
---------------------

Release 1.1 holds automatic allocation to windows of at least 2^7 errors
(Specification, Window length and Short windows). A review of the change
found the cases below, and the last column names the run or check that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Taking the length when a fill starts would change manual mode: a run that writes MANUAL = 1 and K = 4 after a reset would integrate its first window over the reset K of 8. It would also change the shift of the window before while that window is still in its energy step.
     - high
     - The length is taken where release 1.0 takes it, in the lane cycle of the 56th fill strobe, from K and MANUAL as visible there. The window in its energy step keeps its own length.
     - ``make search-manual``: the release 1.0 runs that end every fill in manual mode pass on the 1.1 RTL with their released vectors. Bench run ``short_windows``: INTEG_LOG2 and MANUAL written in the energy step of the window before, after 0, 1, 28, 54 and 55 fill strobes, after the 56th and while the window integrates, in four combinations of the two modes, with CONTROL, CORRELATOR and the ranked table read against the model.
   * - E2
     - The 1.1 bench fails on the 1.0 vectors, and the new vectors break 1.0, because ``workload`` and ``sweep_ends`` run automatic mode at K = 4.
     - high
     - The model, the generator, the vectors that change and the new run are held with the RTL change in one patch, and the 1.1 configurations read a patched copy of the sources. The released sources stay as they are.
     - ``make search-sim``: every run of the patched bench on the patched copy. The sign-off command's design and bench checks of the 1.1 configuration on the copy and of the 1.0 configuration on the released files.
   * - E3
     - Two syntheses share only their register names, so an ECO taken as their difference would remove and add nearly every gate and know nothing of the routed database's scan flops, hold and repair buffers.
     - high
     - The ECO stage edits the routed netlist of each 1.0 lane revision at the three places the change touches, with nets found by their function, and keeps every other cell: 8 cells added, none removed, resized or moved (record Release 1.1 ECO).
     - ``make search-equiv``: both ECO'd lanes EQUIVALENT to the patched RTL. ``make search-equiv-fault``: the 1.0 lane NOT-EQUIVALENT. The sign-off command's equivalence check of both 1.1 lane configurations against the synthesis of the patched RTL. The change's count, 0.02% of the instances against 0.5%, in the configurations' goal and ``make eco-budget-search``.
   * - E4
     - With K = 4 in manual mode and a MANUAL = 0 write just before a sweep applies, moves chosen from 16-error windows would be released. A separate flop for the record would add a clock sink.
     - medium
     - The record of short windows decides whether the walk starts, whatever MANUAL reads at the apply. It is held in the allocator's ``walking`` flop, which is idle from a sweep's apply to its walk, so no register, port or clock sink is added.
     - Bench run ``short_windows``: lane 3 in manual mode at K = 4 to its sweep end, switched to automatic mode between u_e and u_e + 32, and nothing moves. Lanes 0 and 2 in manual mode at the end of a sweep of long windows whose walk would move a segment, and nothing moves until the next sweep end. ``make search-fault``: the run fails on a copy whose allocator keeps no record. The sign-off command's frozen check of both 1.1 lane configurations (clock tree, placement, pins and outline unchanged). ``make search-mutants``: the run fails on a lane 2 that applies its walk in manual mode, and ``sweeps`` fails on a lane 0 whose segment 0 keeps its index when the walk moves it.
   * - E5
     - A spare segment's residual from a 16-error window can out-rate a converged segment after a switch to automatic mode, which then moves onto noise.
     - medium
     - Covered by E4's rule: no move at the end of a sweep with a short window.
     - Bench run ``short_windows``: manual placement at K = 4 with a spare segment, lanes switched to automatic mode at K = 4, 5 and 6 in mid-sweep, no move at that sweep end although the walk would have moved a converged segment of the spare's lane, and moves only after a whole sweep of long windows.

Release 1.2 cuts the lane's power by clock gating (record Release 1.2 lane
power recovery). A review of the plan for it found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The base margins that kept the extended-temperature ECO small would be spent on power: a driver downsized after repair takes its net over the ECO's 100 ps, and each hold end left between 0 and 5 ps needs a new hold cell.
     - high
     - The 90 ps slew aim and the 5 ps hold margin of the lane's flow hold for the 1.2 lane, no hold cell is traded for power, and the 1.0 ECO scripts are tried on the routed 1.2 base first.
     - ``make power-lane-eco`` on each 1.2 base before its sign-off: 22 changes (0.06%) and 1.35% hold-buffer area on the last. The threshold recovery keeps every data net at 90 ps or its slew before and touches no hold cell (``logs/5_4_vt.log``). Sign-off of ``ymir_lane_eco_power``: PASS at 32.948 mW.
   * - P2
     - A later clock at the product registers buys about 3 ps, since the same registers launch the sum-tree paths.
     - high
     - No useful skew is used; the tree is the lane flow's.
     - The 1.2 lane's sign-off slack (+30.1 ps at SS, +8.6 ps at FF), its worst paths in the sign-off reports and ``make worst-paths-power``.
   * - P3
     - A register-paired equivalence refutes every gated register whose held value differs from 1.1's.
     - medium
     - The paired proof takes the registers that hold their 1.1 value; the held-value groups are proved at the lane's ports by a miter from reset under the strobe rules, with assertions in the RTL that a held value is never read.
     - ``make power-equiv`` (INCONCLUSIVE, open), ``make power-formal`` (a counterexample at step 9 with the reset falling again after a strobe, open), ``make power-formal-fault`` (a late enable refuted), ``make power-mutant-faults``, ``make power-assert-fault``, ``make power-sim``, and sign-off's equiv of the 1.2 netlist against the 1.2 RTL.
   * - P4
     - The first candidate misread the multiplier: ``product_odd`` loads on 8 of 9 edges; and every clock gate is already ``ICGx1``.
     - medium
     - Candidates taken from the measured breakdown; routing only after a placed estimate.
     - ``make power-breakdown`` (record Lane power breakdown) and the estimates (``make power-estimates``) in the record. The breakdown also shows the logic at 8.94 mW, not the 28.83 mW that the plan took, so the 3.73 mW needed is 41.7% of it. Eight measures are recorded; the kept ones take 3.88 mW off, to 32.948 mW.
   * - P5
     - A lane tree shorter at FF would leave the top's lane-output ends near 3.5 ps of hold.
     - medium
     - The new lane's insertion delay is held to within 10 ps of release 1.1's, and the top's extended-temperature change counts from the routed 1.0 top.
     - ``make power-clock-insertion`` (fails: the 1.2 tree is 38 to 59 ps later at SS and 19 to 23 ps at FF, open), the tops' hold over the 1.2 views in both configurations (+8.9 ps, and +5.1 ps at 10 ps), and the 1.2 top's ECO budget from the 1.0 base top (3 changes, 0.02%).
   * - P6
     - Gates at their sinks and fewer clock buffers work against power and the 80 ps clock-net limit.
     - low
     - One gate a register group, placed with its group; every clock net at most 80 ps.
     - ``make clock-slew-power`` and ``make clock-slew-eco-power``: every clock net of the 1.2 lane at most 76.6 ps (the macros' clock nets, as in release 1.1), and of the tops 66.0 ps. The clock power in the breakdown, 1.906 to 0.969 mW.
