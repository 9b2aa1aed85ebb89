Release 1.1 function: the search held to windows of 2^7 errors
================================================================

Release 1.0 accepts INTEG_LOG2 (K) of 4 to 12 in both allocation modes,
while automatic allocation is specified only for windows of 2^7 errors or
more (run record Automatic allocation against INTEG_LOG2). Release 1.1 makes
the lane keep to that. A window whose fill ends in automatic mode integrates
over 2^max(K, 7) errors, and a sweep end moves nothing if any window of its
sweep integrated fewer than 2^7 (Specification, Window length and Short
windows). The RTL change touches the correlator, the allocator and their
connection in the lane, and keeps the record of short windows in the
allocator's ``walking`` flop.

The released sources stay as they are, so that release 1.0 can still be
built and signed off. The RTL change, the model, the generator, the vectors
that change and the new bench run ``short_windows`` are one patch,
``eco/search.patch``. ``make search-sources`` applies it to a copy in
``build/search`` and makes the copy again only when the sum of the patch and
the copied files changes. The patched bench reads its vectors from the copy.
The configurations ``designs/ymir_ec_search.json`` and
``designs/ymir_lane_search.json`` describe the copy, with ``short_windows``
added to their runs. The sign-off command's bench takes twelve runs at most,
so the top's configuration leaves out ``allocation``, whose search from the
reset placement at K = 7 ``sweeps`` and ``short_windows`` repeat in part.
``make search-sim`` still runs it.

Every figure below was run on the working tree of fc4b3f4 with
``eco/search.patch``, in the cycle-based simulator, at SEGMENTS = 5.

Model and vectors
-----------------

The model takes a window's length in the cycle of its 56th fill strobe from
K and MANUAL, notes a short window of the sweep, and skips the walk at the
sweep's apply when it has noted one. A core reset and every apply forget the
note. The generator wrote every vector file again from this
model. Eight files came out byte for byte as released. Two changed because
they run automatic mode at K = 4 with traffic, and ``sweeps`` gained a case
for lane 0 (Mutants, below).

.. list-table::
   :header-rows: 1

   * - Run
     - Tokens, 1.0
     - Tokens, 1.1
     - What changed in the generator
   * - ``workload``
     - 120,093
     - 230,979
     - Its automatic sweeps now have windows of 128 errors, so their noise entries rank differently. The ranked table is read at windows 60 and 112 of each automatic sweep (before, at 104), so that every lane still shows an odd reference in entry 6. Lanes 0 to 3 move two segments away before the third sweep (before, one), so that a walk still moves two segments, now in lane 0.
   * - ``sweep_ends``
     - 76,877
     - 193,800
     - A sweep takes about 21,300 strobes at a length of 2^7, so each sweep is driven with up to 25,000 (before, 20,000). Its checks and reports are unchanged.
   * - ``sweeps``
     - 145,055
     - 241,370
     - Two more sweeps of lane 0 at K = 7, each begun with segment 0 written to an empty place, which its walk leaves again.
   * - ``short_windows``
     - -
     - 174,427
     - new

How each release 1.0 run ends its fills was counted in the model, with the
released generator. Fills end in automatic mode with traffic in
``workload`` (K = 4), ``sweep_ends`` (4), ``resets`` (4 and 8), ``sweeps``
(7), ``allocation`` (7) and ``windows`` (8), and never in ``strobes``,
``lags``, ``manual``, ``reset_read``, ``registers`` and ``ranking``. The
vectors of ``resets`` did not change, since its automatic part at K = 4 is
cut by a core reset before anything that depends on a window's length is
read.

Bench run short_windows
-----------------------

The run drives port 0 only, with the same error delay for lanes 0 to 3 so
that their correlators stay in step while they share a length. Each lane
has a cluster on every reset place but that of segment 4, which is parked in
manual mode at K = 4 on an empty place of reference 2. Lanes 0, 2 and 3 have
one more cluster elsewhere, lane 1 none.

1. In the first 32 windows INTEG_LOG2 and MANUAL are written in every phase
   of a window: in the energy step of the window before (a write during
   traffic), after 0, 1, 28, 54 and 55 fill strobes, after the 56th strobe
   before any error is integrated, and while the window integrates. Four
   pairs of values are written in each phase: manual K = 4 to manual K = 5,
   manual to automatic at K = 4, automatic at K = 4 to manual K = 5, and
   automatic K = 8 to automatic K = 4. CONTROL and CORRELATOR are read after
   each write, and the ranked tables of lanes 0 and 3 after each pair, so a
   length that differs from the model's shows at the next read.
2. All lanes run manual K = 4 to window 87. Lanes 0 to 2 then switch to
   automatic mode at K = 4, 5 and 6 in mid-sweep.
3. Lane 3 stays in manual mode to its sweep end. Its last error is sent in a
   known cycle u_e and a write of MANUAL = 0 is pushed so that the lane takes
   it between u_e + 13 and u_e + 21, before the apply in u_e + 32.
4. Lanes 0 to 2 are switched to manual mode just before their second sweep
   end, the first after a whole sweep of long windows, and back to automatic
   mode after it, so the moves of lanes 0 and 2 wait for the third sweep end.
   Lane 0 takes its write during the walk, as lane 3 does, and lanes 1 and
   2 take theirs while their last window integrates. Lane 1 has nothing to
   move.
   Sweeps run until every lane has covered its clusters for one further
   sweep end, with SWEEPS, PLACEMENT and RATING read after each. The bench
   run ``allocation`` and the model runs hold a settled lane for two.

The generator asserts that each window written before its 56th fill strobe
has the length written and the others keep theirs, that no lane moves at its
first sweep end, that lane 3 moves at the end of its first whole sweep of
long windows, that the walks of lanes 0 and 2 would move a segment there and
that both lanes move nothing until the next sweep end, that no lane moves after
settling, and that without the rule the walk at lane 1's first sweep end
would have moved a converged segment and not only the spare. The report
lists the walk of every sweep end, applied or not:

.. code-block:: text

   short_windows  174427 tokens   2882243 bytes  175212 cycles  77852 strobes  311396 errors
               windows 1 to 32: INTEG_LOG2 and MANUAL written in every phase, lengths as written before the 56th fill strobe
               lane 0: K = 4, walks [[(4, 0, 17), (3, 1, 25), (1, 2, 28)], [(4, 1, 30)], [(4, 1, 30)], []], moves [[], [], [(4, 1, 30)], []], covered from sweep 3
               lane 1: K = 5, walks [[(4, 0, 4), (1, 0, 1)], [], [], []], moves [[], [], [], []], covered from sweep 1
               lane 2: K = 6, walks [[(4, 0, 15), (1, 1, 10), (3, 0, 16)], [(4, 3, 20)], [(4, 3, 20)], []], moves [[], [], [(4, 3, 20)], []], covered from sweep 3
               lane 3: K = 4, walks [[(3, 0, 4), (1, 2, 49), (4, 1, 22), (0, 2, 21), (2, 2, 18)], [(4, 1, 50)], [], []], moves [[], [(4, 1, 50)], [], []], covered from sweep 2

The walks of the first sweep end show the hazard of the review's cases E4
and E5. From 16-error windows every lane would have moved converged segments
onto noise, lane 3 all five of its segments.

Results
-------

``make search-fault`` runs ``short_windows`` on three builds. The patched
sources pass it. The release 1.0 RTL with the patched bench fails first on a
CORRELATOR read, in the window where manual K = 4 is switched to automatic
mode in the energy step of the window before. Release 1.0 ends that window
after 16 errors, release 1.1 after 128:

.. code-block:: text

   MISMATCH cycle 22627: read 105: 00000b00, expected 00000a00
   MISMATCH cycle 22825: read 205: 00000b00, expected 00000a00
   MISMATCH cycle 23023: read 305: 00000b00, expected 00000a00
   MISMATCH cycle 23221: read 405: 00000b00, expected 00000a00

A copy of the patched RTL whose allocator no longer clears ``walking`` on a
short window has the right lengths and fails at lane 3's first sweep end,
where it moves every segment onto noise:

.. code-block:: text

   MISMATCH cycle 94697: read 410: 00001502, expected 80000000
   MISMATCH cycle 94796: read 411: 00003102, expected 80000001
   MISMATCH cycle 95192: read 428: 00018ce4, expected 00013198

The target requires each fault to fail first on a read of the expected
registers (a lane's CONTROL or CORRELATOR, and lane 3's PLACEMENT). It also
runs the generator of ``short_windows`` on a copy of the model that walks
after short windows, and on one that applies the walk in manual mode. Each
must fail on its own check:

.. code-block:: text

   AssertionError: lane 3: a move after short windows
   AssertionError: lanes [0, 2]: MANUAL did not hold back the walk

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
   * - ``make search-sim``
     - the 12 runs of the patched configuration and ``allocation`` on the patched copy
     - all BENCH PASS, latency 3 cycles at the top's pins and 2 at the lane's in every run
   * - ``make search-fault``
     - ``short_windows`` on the patched copy, on the 1.0 RTL, on the copy without the record, and its generator on a model without the record and on one that moves in manual mode
     - pass, MISMATCH, MISMATCH and two AssertionErrors, each as required
   * - ``make search-manual``
     - ``strobes``, ``lags``, ``manual``, ``reset_read``, ``registers``, ``ranking`` with the released bench and vectors on the 1.1 RTL
     - all BENCH PASS

The runs of ``make search-sim``, one at a time on a shared machine, with the
release 1.0 bench on the released files for comparison:

.. list-table::
   :header-rows: 1

   * - Run
     - Samples
     - Register reads
     - 1.0 (s)
     - 1.1 (s)
   * - ``workload``
     - 432,312
     - 1,124
     - 3.1
     - 4.6
   * - ``sweeps``
     - 256,112
     - 464
     - 5.0
     - 6.1
   * - ``strobes``
     - 11,260
     - 116
     - 0.6
     - 0.6
   * - ``lags``
     - 20,000
     - 353
     - 1.0
     - 1.3
   * - ``manual``
     - 31,440
     - 46
     - 0.6
     - 0.6
   * - ``resets``
     - 67,760
     - 74
     - 1.3
     - 0.9
   * - ``reset_read``
     - 7,200
     - 87
     - 0.6
     - 0.6
   * - ``registers``
     - 12,000
     - 334
     - 0.9
     - 0.9
   * - ``ranking``
     - 67,376
     - 88
     - 0.6
     - 0.6
   * - ``sweep_ends``
     - 344,676
     - 111
     - 1.0
     - 2.4
   * - ``windows``
     - 10,232
     - 43
     - 0.2
     - 0.2
   * - ``short_windows``
     - 311,408
     - 654
     - -
     - 6.0
   * - ``allocation``
     - 256,116
     - 204
     - 3.6
     - 3.6 (not in the configuration)

The twelve runs of each configuration took 18.6 s in release 1.0 and 24.6 s
in release 1.1, against the bench's budget of 40 s for all runs together.
The sign-off command's bench gave 25.2 s of simulation for the 1.0
configuration, so about 33 s is to be expected for 1.1. Times moved by up to
a fifth between repeats of the same run.

Mutants
-------

``make search-mutants`` plants mutants of the changed logic one at a time in
a copy of the patched RTL and runs the configuration's twelve runs and
``allocation`` until one fails. The sign-off command's mutation run of the
1.1 top left one alive in ``u_lane2``, the allocator's apply condition
(``sweep_apply && !manual``) stuck at 1. The lane then applies its pending
moves in every cycle from the walk on, in manual mode too. A sweep of short
windows leaves nothing pending, and lane 2 was never in manual mode at the
end of a sweep of long windows with a walk that would move a segment, so
every run passed.

Lane 2 is now held in manual mode at its second sweep end with lane 0, as
under Bench run short_windows. Its walk would move segment 4 to reference 3,
offset 192, and PLACEMENT and RATING read after the apply must show no move.
The vectors of the other runs came out unchanged, and ``short_windows`` has
four more tokens and the same 175,212 cycles. The sixth mutant,
``apply_any_cycle``, is planted in lane 2 only, as drawn. In every lane it is
caught even without the new case, by lane 0's PLACEMENT and lane 3's samples.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - First mismatch
   * - ``length_ignores_manual``
     - ``workload``
     - ``read 104: 00000000, expected 00000001``
   * - ``length_floor_6``
     - ``workload``
     - ``read 118: 80001302, expected 80003200``
   * - ``short_below_4``
     - ``short_windows``
     - ``read 410: 00001502, expected 80000000``
   * - ``no_rearm``
     - ``workload``
     - ``lane 4: out_sample -6, expected -10``
   * - ``reset_clear``
     - ``sweeps``
     - ``read 112: 80000002, expected 00003402``
   * - ``apply_any_cycle``
     - ``short_windows``
     - ``read 314: 00001403, expected 80002402``
   * - ``idx_move_lane0``
     - ``sweeps``
     - ``read 110: 00002800, expected 00000000``

With the vectors before the change the lane 2 mutant passed all thirteen
runs. The twelve runs of the configuration took 26.0 s one at a time with
the new vectors, and ``short_windows`` 5.7 s against 5.6 s before.

A later mutation run of the 1.1 top left a mutant alive in lane 0, the
condition ``place_write[s]`` inverted in the logic of ``place_idx_q``. Its
netlist changes only the enable of segment 0's index in the allocator's
branch. On a move by the walk the segment's reference moves and its index
stays, and when a register move of the segment lands in the cycle of the
apply, the index is the walk's. Planted by hand as ``idx_move_lane0``, it
passed all thirteen runs, because lane 0 has a cluster on segment 0's reset
place in every run that moves its segments, so its walk never chose that
segment. Only ``sweeps`` moves a segment 0 by the walk, in lanes 1 and 3.

``sweeps`` now ends with two more sweeps of lane 0 at K = 7, each begun with
segment 0 written to reference 2, index 40, an empty place. Each walk moves
it back to reference 0, index 0, which the generator asserts. PLACEMENT and
RATING are read after the first. In the second a register move of segment 0
to reference 3, index 48 is pushed 16 cycles before the apply. This bench
takes it 16 cycles later, in the apply's cycle, so the register move wins.
That read accepts the walk's place too, so that a change in the bench's
timing cannot fail it. ``make search-fault`` sees the generator's assertion
fail on a model that ignores PLACEMENT writes. The other vector files are
unchanged, and ``sweeps`` grew from 145,055 to 241,370 tokens (the bench
holds 262,144) and from 64,028 to 106,713 strobes. The mutant fails both
reads, the second with the written reference and the walk's index:

.. code-block:: text

   MISMATCH cycle 239126: read 110: 00002800, expected 00000000
   MISMATCH cycle 288523: read 110: 00000003, expected 00003003 or 00000000

With this patch on 080d183, the sign-off command's bench check of the 1.1
top configuration passed 16 of 16 items in 34.1 s at two threads, with 26.5 s
of simulation in the twelve runs, 6.2 s of it in ``sweeps``. One at a time on
the loaded machine, ``sweeps`` took 4.4 to 6.5 s against 3.0 to 4.3 s before.

Model runs
----------

The model runs ``search-4-6`` repeat ``make allocation-runs`` (four seeds,
eight sweeps, settled within four sweeps and no move after) at K = 4, 5 and
6 with the release 1.1 model (run record Automatic allocation against
INTEG_LOG2, Release 1.1). Every lane settled within four sweeps and did not
move again, 240 of 240, with the figures of K = 7 channel by channel:

.. code-block:: text

   search run, HYSTERESIS 4096, seeds 1 2 3 4, 8 sweeps, 5 segments
   run     K channel  lanes settled    sweeps stray before moves after     excess
   search  4 spread      32      32    1 to 4           66           0      -2750
   search  4 sweeps      16      16    1 to 2            1           0     -16698
   search  4 workload    32      32    1 to 1            9           0        254
   ...
   search  6 workload    32      32    1 to 1            9           0        254
   PASS: 240 of 240 lanes settled within 4 sweeps and stayed

In release 1.0 the same seeds settled no lane at K = 4 and 27 of 80 at K = 5
within 12 sweeps.

Sign-off
--------

The sign-off command's design and bench checks of the release 1.0
configuration still pass on the released files:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 34 s
   figures: bench_lane_msps=400.04 bench_rx_latency_cycles=4

The sign-off configurations of release 1.1 were not written yet when these
runs were made, so the 1.1 configurations were checked only by the targets
above. The four-state run from power-up, with its own bench, was also run by
hand on the patched RTL and passed (``XCHECK PASS``).

Not covered
-----------

- The cycle of the 56th fill strobe is checked at strobe resolution: a write
  after the 55th strobe sets the length and one after the 56th does not, both
  with the traffic stopped. A write that the lane performs in the very cycle
  of the 56th strobe, or the cycle before, is not reached, because the
  bench's register writes during traffic land 8 to 16 cycles after they are
  pushed.
- The MANUAL writes of lanes 3 and 0 before their sweep ends land between
  u_e + 13 and u_e + 21. Writes in the cycles around u_e + 32, where the
  apply reads MANUAL, are not run. For lane 3 the outcome would be the same
  under the rule, since a short sweep moves nothing in either mode.
- Only port 0 runs ``short_windows``. Lanes 4 to 7 carry no traffic in it.
- A walk held back by MANUAL = 1 is run in lanes 0 and 2 only. Lane 1 has
  nothing to move at that sweep end, and lane 3 moves in automatic mode.
  The cycle in which a move takes effect is not read, so a lane that
  applies its moves a few cycles early in automatic mode is seen only
  through its samples, as lane 3 showed with the mutant in every lane.
- The meeting of a register move and a move by the walk of lane 0's
  segment 0 is run at one residue of the register clock, the one at which
  this bench lands the write in the apply's cycle. If the bench took the
  write earlier, the run would still fail ``idx_move_lane0`` through the
  index that the walk leaves, but no longer test the meeting.
- The sign-off's coverage, mutants, gate-level and equivalence checks were
  not run on the patched sources. The frozen check of the 1.1 lane
  configurations belongs to the sign-off of the release.
