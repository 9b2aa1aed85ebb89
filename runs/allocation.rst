Automatic allocation against INTEG_LOG2
=======================================

These runs set the range of INTEG_LOG2 (K) over which the allocator's search
is specified, and the HYSTERESIS that it needs there. They are closed-loop
runs of the reference model's lane with ``model/allocation_runs.py``, at
SEGMENTS = 5, with each error returned four strobes after its sample. The
RTL takes part only through the bench run ``allocation`` at the end.

Channels and measures
---------------------

Each run takes the three channel types of the bench runs, built by the
generator's own functions from the seeds that the Commands table gives, with
the STEP of the bench run that uses them.

.. list-table::
   :header-rows: 1

   * - Channel
     - Lanes a seed
     - Clusters
     - STEP
   * - ``workload``
     - 8
     - four on the reset places and one elsewhere, peak taps 150 to 230; lanes 4 to 7 lose one or two, so they have spare segments
     - 3
   * - ``sweeps``
     - 4
     - three strong ones and a weak one (peak 120) on the reset places, two strong ones elsewhere, so the weak one is left over
     - 2
   * - ``spread``
     - 8
     - five anywhere, peak taps 80 to 200, as in the runs ``strobes``, ``lags``, ``registers``, ``windows`` and ``reset_read``
     - 3

The clusters measure about 6,400 to 63,000 in RANK_ENERGY units. A
``search`` run starts from the reset placement in automatic mode. A ``hold`` run writes the
segments onto the strongest clusters, runs one sweep in manual mode so that
the coefficients converge, and then turns automatic mode on.

A lane has settled at the first sweep end from which its strongest clusters,
as many as it has segments, stay covered to the end of the run. A stray move
goes to a place that is not one of them, which is noise or the weaker left-over
cluster. The excess of a sweep end is the energy of the strongest ranked entry
less the smallest rating. The walk moves a segment only when the excess is
larger than HYSTERESIS, so the largest excess after settling is the smallest
HYSTERESIS at which nothing moves on noise.

Results at HYSTERESIS 4096
--------------------------

Symbols a sweep are 116 windows of 56 fill strobes and 2^K errors. Sweeps to
settle are the worst lane's. The excess columns are the largest after
settling, in the ``search`` runs and in the ``hold`` runs.

.. list-table::
   :header-rows: 1

   * - K
     - Symbols a sweep
     - Lanes settled
     - Sweeps to settle
     - Stray moves before settling
     - Moves after settling
     - Excess, search
     - Excess, hold
   * - 4
     - 8,352
     - 0 of 80
     - none in 12
     - 4,285
     - -
     - -
     - 6,814 (8 moves; 13 of 16 ``sweeps`` lanes lost a cluster)
   * - 5
     - 10,208
     - 27 of 80
     - 11
     - 2,423
     - 6
     - 14,342
     - 2,524 (two ``sweeps`` lanes lost a cluster until the 4th and 10th sweep end)
   * - 6
     - 13,920
     - 80 of 80
     - 16
     - 279
     - 0
     - 4,050
     - 730
   * - 7
     - 21,344
     - 160 of 160
     - 4
     - 158
     - 0
     - 292
     - 445
   * - 8
     - 36,192
     - 80 of 80
     - 3
     - 13
     - 0
     - 55
     - 52
   * - 9
     - 65,888
     - 80 of 80
     - 2
     - 1
     - 0
     - below 0
     - below 0
   * - 10
     - 125,280
     - 40 of 40
     - 3
     - 0
     - 0
     - below 0
     -
   * - 11
     - 244,064
     - 40 of 40
     - 2
     - 0
     - 0
     - below 0
     -
   * - 12
     - 481,632
     - 20 of 20
     - 2
     - 0
     - 0
     - below 0
     -

At K = 4 and 5 the noise of a window is a large share of a cluster's energy
while clusters are uncovered. Noise entries then outrank the clusters, the
walk moves segments onto them, and the residual of the clusters left
uncovered keeps the noise high. A lane that has settled is not safe either.
At K = 4 a held lane's spare segments moved on noise, and in the ``sweeps``
lanes the left-over weak cluster's residual let it take a strong cluster's
segment. In one lane traced, the whole placement then scattered.

K = 6 settles, but slowly. The ``spread`` lanes took up to 8 sweeps, and one
``sweeps`` lane settled only at the 16th sweep end of its run. The excess of
4,050 came in the sweep after a lost cluster had been covered again, while
the new segment's coefficients were still converging, and is 1% under
HYSTERESIS. With a margin of two the noise would need 8,100, which is above
the weakest cluster of the ``spread`` channels.

From K = 7 every lane settled within four sweeps and made no move after
settling. The largest excess, 445 at K = 7, was in a spare lane of the
``workload`` channel, and it falls with every step of K, so the reset value
of 4096 is nine times the noise there and more above. Automatic allocation is
therefore specified for K = 7 to 12 with HYSTERESIS 4096 (Interface
specification, Automatic allocation).

HYSTERESIS at K = 7
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - HYSTERESIS
     - Lanes settled
     - Sweeps to settle
     - Moves after settling
   * - ``hold-7-h256``
     - 256
     - 40 of 40 held
     - -
     - 3, in spare lanes (excess 445)
   * - ``search-7-h1024``
     - 1024
     - 40 of 40
     - 3
     - 0
   * - ``search-7``
     - 4096
     - 160 of 160
     - 4
     - 0
   * - ``search-7-h8192``
     - 8192
     - 39 of 40
     - 7
     - 0

HYSTERESIS must therefore lie between the noise excess and the energy by
which the weakest cluster beats the segment that is to take it. At 8192 one
``spread`` lane never took its weakest cluster. The walk compares measured
energies, noise included, so a window of a cluster weaker than HYSTERESIS can
still take a segment that stands on noise (Random channels below).

Bench run allocation
--------------------

The bench run ``allocation`` keeps the search at K = 7 with HYSTERESIS 4096 in
the RTL. Its vectors come from the ``workload`` channel of seed 1616 on port
0: two lanes with a cluster off the reset placement, and two with one and two
spare segments. It runs from the reset placement until every lane has covered
its clusters for two further sweep ends, reading SWEEPS, PLACEMENT and RATING
after each sweep end and the ranked table at the end. The generator fails
when a lane does not settle within two sweeps or moves after settling.

.. code-block:: text

   allocation   144752 tokens   2360481 bytes  144102 cycles  64029 strobes  256116 errors
               lane 0: 5 clusters, covered from sweep 1, moves [[(4, 2, 10)], [], []]
               lane 1: 5 clusters, covered from sweep 1, moves [[(4, 2, 38)], [], []]
               lane 2: 4 clusters, covered from sweep 1, moves [[], [], []]
               lane 3: 3 clusters, covered from sweep 1, moves [[(3, 0, 2)], [], []]

It passes in the cycle-based simulator with 256,116 samples and 204 register
reads checked, about as long a run as ``sweeps``. CPU times moved with the
shared machine's load by up to half, so both measurements are given.

.. list-table::
   :header-rows: 1

   * - Bench
     - ``allocation`` (s)
     - All runs (s)
   * - Eleven runs, before
     - -
     - 14.6
   * - Twelve runs, loaded machine
     - 5.0
     - 22.5
   * - Twelve runs, lighter load
     - 3.0
     - 15.8

The bench's budget is 40 s for all runs together.

A too small HYSTERESIS is caught in three places (``make allocation-runs-fault``
and ``make allocation-fault``):

.. code-block:: text

   FAIL  K 7, workload seed 1 lane 6: settled at sweep 1, 3 moves after
   AssertionError: lane 2: a segment moved after settling
   MISMATCH cycle 52501: read 314: 00000200, expected 80000100

The first is the ``hold`` run at HYSTERESIS 0, the second the generator of
``allocation`` at HYSTERESIS 0, and the third the bench run on a copy of the
allocator that adds a sixteenth of HYSTERESIS, where segment 4 of lane 2
moves at the first sweep end.

Release 1.1
-----------

Release 1.1 integrates every window whose fill ends in automatic mode over at
least 2^7 errors and moves nothing after a sweep with a shorter window
(Specification, Window length and Short windows). The run ``search-4-6``
repeats ``make allocation-runs`` (four seeds, eight sweeps, settled within
four sweeps and no move after) at K = 4, 5 and 6 with the release 1.1 model,
on the working tree of fc4b3f4 with ``eco/search.patch``
(``make search-allocation-runs``). The K = 7 rows are ``make allocation-runs``
with the release 1.0 model on the same tree, one process for each.

.. list-table::
   :header-rows: 1

   * - Model
     - K
     - Channel
     - Lanes settled
     - Sweeps to settle
     - Stray moves before settling
     - Moves after settling
     - Excess
   * - 1.0
     - 7
     - ``spread``
     - 32 of 32
     - 1 to 4
     - 66
     - 0
     - -2,750
   * - 1.0
     - 7
     - ``sweeps``
     - 16 of 16
     - 1 to 2
     - 1
     - 0
     - -16,698
   * - 1.0
     - 7
     - ``workload``
     - 32 of 32
     - 1
     - 9
     - 0
     - 254
   * - 1.1
     - 4
     - ``spread``
     - 32 of 32
     - 1 to 4
     - 66
     - 0
     - -2,750
   * - 1.1
     - 4
     - ``sweeps``
     - 16 of 16
     - 1 to 2
     - 1
     - 0
     - -16,698
   * - 1.1
     - 4
     - ``workload``
     - 32 of 32
     - 1
     - 9
     - 0
     - 254
   * - 1.1
     - 5
     - ``spread``
     - 32 of 32
     - 1 to 4
     - 66
     - 0
     - -2,750
   * - 1.1
     - 5
     - ``sweeps``
     - 16 of 16
     - 1 to 2
     - 1
     - 0
     - -16,698
   * - 1.1
     - 5
     - ``workload``
     - 32 of 32
     - 1
     - 9
     - 0
     - 254
   * - 1.1
     - 6
     - ``spread``
     - 32 of 32
     - 1 to 4
     - 66
     - 0
     - -2,750
   * - 1.1
     - 6
     - ``sweeps``
     - 16 of 16
     - 1 to 2
     - 1
     - 0
     - -16,698
   * - 1.1
     - 6
     - ``workload``
     - 32 of 32
     - 1
     - 9
     - 0
     - 254

Every lane settled within four sweeps and made no move after settling, 240
of 240 at K = 4 to 6 as 80 of 80 at K = 7. The figures are the same at every
K, since a lane of release 1.1 integrates over 2^7 errors at K = 7 or below in
automatic mode and each lane's channel comes from the same seed. The model
runs of release 1.0 at K = 4 to 6 above keep their figures for release 1.0.
In the RTL the bench run ``short_windows`` runs the search at K = 4, 5 and 6
(run record Release 1.1 function).

Random channels
---------------

In the three channel types a lane's weakest cluster lies anywhere from about
6,400 to 40,000, and ``search-7`` settled its 160 lanes within four sweep
ends. These runs put more lanes on the ``spread`` type and then a cluster at
the bottom of the range in every lane, without and with weaker clusters
beside it, to see whether four sweep ends hold there.

``search-7-spread`` is ``search-7`` on the ``spread`` type with 32 seeds.
``scripts/allocation_random_channels.py`` gives each lane SEGMENTS clusters
with energies spread evenly from 6,400 to 63,000 (6,400, 20,550, 34,700,
48,850 and 63,000), at random references and offset indices 0 to 56, never
two on one reference within one index, and with ``--extra`` further clusters
of the given energies. A cluster of energy E has eight taps of random sign
with magnitudes drawn uniformly from 0.3 to 1.3 and scaled so that their
squares sum to E / 7280 in ``rx_sample`` LSBs per symbol unit. Each lane runs
the closed loop of ``model/allocation_runs.py`` at STEP 2 and HYSTERESIS 4096.
The model is that of release 1.0, which searches as release 1.1 at K = 7 and
above.

.. list-table::
   :header-rows: 1

   * - Run
     - K
     - Further clusters
     - Lanes
     - Lanes settled at sweep end 1, 2, 3, ...
     - Stray moves before settling
     - Moves after settling
   * - ``search-7-spread``
     - 7
     - none
     - 256
     - 8, 142, 88, 16, 2
     - 524
     - 0
   * - ``random-7``
     - 7
     - none
     - 128
     - 0, 9, 79, 38, 2
     - 368
     - 0
   * - ``random-7-weak``
     - 7
     - 1,000 and 2,000
     - 256
     - 2, 12, 139, 82, 13, 5, 1, 0, 1, 0, 1
     - 763
     - 0
   * - ``random-8-weak``
     - 8
     - 1,000 and 2,000
     - 192
     - 27, 58, 95, 10, 1, 1
     - 266
     - 0

.. code-block:: text

   K 7, STEP 2, HYSTERESIS 4096, seed 2, 256 lanes, 12 sweeps, energies 6400 20550 34700 48850 63000 1000 2000
   settled at sweep end 9: 1 lanes
   settled at sweep end 11: 1 lanes
   not settled in 12 sweeps: 0 lanes
   moves after settling: 0
     lane 17: settled at sweep end 11, 4 stray moves
     lane 211: settled at sweep end 9, 3 stray moves

Four sweep ends are therefore no bound, even on the bench runs' own channel
type. With nothing but the five clusters on the channel, two of 256
``spread`` lanes and two of 128 ``random-7`` lanes settled only at the fifth
sweep end. A segment that has moved onto noise, or onto a weak cluster, is
rated by the energy measured there, noise and the residual of uncovered
clusters included, and the 6,400 cluster must beat that rating by HYSTERESIS
to take it. With the two weak clusters beside it, lanes 17 and 211 of
``random-7-weak`` lacked their 6,400 cluster until the eleventh and the ninth
sweep end. At K = 8 a window carries less noise, and the last lane settled
at the sixth. No lane moved after settling. The interface specification
(Automatic allocation) now gives no settling time, states these runs'
channels, and states the dead band that HYSTERESIS sets.

The runs were made on the working tree of this record's commit, with 7 to 14
processes:

.. code-block:: text

   python3 model/allocation_runs.py search --k 7 --seeds $(seq 1 32) --channels spread --sweeps 8   (211 s)
   python3 scripts/allocation_random_channels.py --lanes 128 --seed 1 --sweeps 8                     (134 s)
   python3 scripts/allocation_random_channels.py --lanes 256 --seed 2 --sweeps 12 --extra 1000 2000  (208 s)
   python3 scripts/allocation_random_channels.py --k 8 --lanes 192 --seed 3 --sweeps 8 --extra 1000 2000  (357 s)

Not covered
-----------

- The runs are of the model. The RTL is held to the model by the bench runs,
  which run the search at K = 7 only in release 1.0 (``sweeps`` and
  ``allocation``). In release 1.1 the bench run ``short_windows`` runs it at
  K = 4, 5 and 6 as well, in four lanes.
- K = 10 to 12 had two seeds, one at K = 12, and five sweeps or fewer,
  because a sweep takes 125,000 to 482,000 symbols. Their excess stayed below
  zero.
- Beyond the three types, only the channels of Random channels were run.
  More clusters than segments by more than two, and stronger receive noise
  than 2 LSB, were not run.
- SEGMENTS was 5 throughout, and the errors came back at one lag.
- The sign-off command's bench, coverage and mutant checks were not run with
  the twelfth bench run.

Commands
--------

Each run prints its table by channel. Times are wall-clock on a shared
machine with 8 processes.

.. list-table::
   :header-rows: 1

   * - Run
     - Command (``python3 model/allocation_runs.py ...``)
     - Time (s)
   * - ``search-4-5``
     - ``search --k 4 5 --seeds 1 2 3 4 --sweeps 12``
     - 134
   * - ``search-6``
     - ``search --k 6 --seeds 1 2 3 4 --sweeps 16``
     - 117
   * - ``search-7``
     - ``search --k 7 --seeds 1 2 3 4 5 6 7 8 --sweeps 10``
     - 169
   * - ``search-8-9``
     - ``search --k 8 9 --seeds 1 2 3 4 --sweeps 8``
     - 556
   * - ``search-10``
     - ``search --k 10 --seeds 1 2 --sweeps 5``
     - 204
   * - ``search-11``
     - ``search --k 11 --seeds 1 2 --sweeps 4``
     - 360
   * - ``search-12``
     - ``search --k 12 --seeds 1 --sweeps 5``
     - 397
   * - ``hold-4-7``
     - ``hold --k 4 5 6 7 --seeds 1 2 3 4 --sweeps 10``
     - 265
   * - ``hold-8-9``
     - ``hold --k 8 9 --seeds 1 2 --sweeps 6``
     - 159
   * - ``hold-7-h256``
     - ``hold --k 7 --hysteresis 256 --seeds 1 2 --sweeps 8``
     - 58
   * - ``search-7-h1024``
     - ``search --k 7 --hysteresis 1024 --seeds 1 2 --sweeps 8``
     - 81
   * - ``search-7-h8192``
     - ``search --k 7 --hysteresis 8192 --seeds 1 2 --sweeps 8``
     - 65

``make allocation-runs`` repeats the first four seeds of ``search-7`` with
eight sweeps and fails unless every lane settles within four sweeps and then
stays (80 of 80, 116 s). ``make search-allocation-runs`` does the same at
K = 4, 5 and 6 with the release 1.1 model (``search-4-6``, 240 of 240, 1,503 s
in one process).
