Release notes, Ymir-EC
======================

Ymir-EC is the sparse echo and NEXT canceller of two 5GBASE-T ports, in ASAP7
at 900 MHz. The top level ``ymir_ec`` holds the port registers, the register
port and the distribution of references and errors around eight copies of the
hardened lane ``ymir_lane``, each with four ``fakeregfile_64x64`` macros.

Releases
--------

The repository holds no tags. Each release is named by its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Contents
     - Status
   * - 1.2
     - not yet released (layouts of 835d812)
     - the lane's power recovered by clock gating and threshold recovery,
       both revisions: 32.948 mW a lane, 265.68 mW at the top
     - SIGNOFF PASS in its four configurations, run by run; the release run
       of release 1.2 (``make release-power``) is to come, and three items
       stay open (Release 1.2, Open items)
   * - 1.1
     - 5453113
     - the automatic search held to its window, a functional ECO of both 1.0
       revisions; the 1.0 views written again from sign-off's extraction and
       without time stamps
     - released; SIGNOFF PASS with the release bars in all eight
       configurations of both releases, one ``make release`` on a fresh clone
       of 5453113
   * - 1.0
     - fc4b3f4 (sources, flow and scripts of fae66ce)
     - base and extended-temperature revisions, both levels
     - released; SIGNOFF PASS with the release bars in all four
       configurations, one ``make release`` on a fresh clone of fae66ce

Release 1.2
-----------

Release 1.2 cuts the lane's power on the workload, with no change of
function, throughput, latency, outline, pins, pin order or macro places, in
both revisions. It is not released yet: its own sign-off runs and checks pass
as listed below, but the release run of all three releases (``make release``
for releases 1.0 and 1.1, then ``make release-power`` for release 1.2, split
since one run of all three would take more than five hours) is still to be
run: a first run of its first part stopped on a full disk after six of the
eight 1.0 and 1.1 configurations had given SIGNOFF PASS (``runs/make_signoff.rst``).
Three items stay open in the pending list (Open items below).

The change
~~~~~~~~~~

Release 1.1 drew 36.83 mW a lane, 8.94 mW of it in the logic, and 2,661 of the
lane's 5,847 flops took every clock edge while loading on a few per cent of
them. Release 1.2 puts 53 clock gates on the register groups by their load
conditions, loads the estimate pipeline, the crossbar words and the
register-port fields only for the cycles that read them (RTL assertions check
that a held value is never read), loads each product register once a symbol,
and after detailed routing moves the data cells that have slack to a higher
threshold. The function is release 1.1's in every cycle at the lane's ports.
The RTL change is ``eco/power.patch``, applied after ``eco/search.patch`` to a
copy of the 1.1 RTL; ``rtl/``, the bench, the model and the vectors stay as
released. The specification (Clocks, gating and scan) lists every gate and
its enable, and the record Release 1.2 lane power recovery gives the
breakdown of release 1.1, the measures and every run.

Power by kind
~~~~~~~~~~~~~

Sign-off's figures on the workload (``+test=workload``, lane 0) at TT, in mW
(``runs/power_breakdown.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 lane
     - 1.2 lane
   * - total
     - 36.830
     - 32.948
   * - clock network
     - 1.906
     - 0.969
   * - registers
     - 4.297
     - 1.577
   * - combinational
     - 2.732
     - 2.509
   * - macros (with their stated 8 mW)
     - 27.894
     - 27.894
   * - internal
     - 24.982
     - 22.052
   * - switching
     - 3.286
     - 2.361
   * - leakage
     - 0.562
     - 0.535
   * - logic
     - 8.935
     - 5.054

The top draws 265.68 mW against 296.7 mW in release 1.1, and its static
drop is 1.763% against 1.97%.

Measures kept
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - Gain
   * - M1 to M3: a gate on every register group with a 1.1 load condition;
       the estimate pipeline, crossbar words and register-port fields loaded
       only when read
     - 3.30 mW at the clock-tree stage
   * - M6: each product register loaded once a symbol
     - 0.26 mW at the clock-tree stage
   * - M7: a gate for each accumulator cluster and one for the LMS backlog
     - registers 0.039 mW at the clock-tree stage; the accumulators 0.150 to 0.088 mW
       and the backlog 0.022 to 0.000 mW in sign-off's breakdown
   * - M8: threshold recovery on the routed lane, 30 ps of setup margin at SS,
       data nets held at their 90 ps
     - 0.069 mW on the routed lane before M7; 6,325 cells moved on the
       released layout
   * - whole change
     - 3.882 mW a lane, sign-off to sign-off

Power recovery by sizing on the global routes (M4) and three clock-tree
settings (M5) gave nothing and were dropped, as was the port-register part of
M6, whose valids reached a gate's enable too late at the top.

ECO
~~~

The ECO scripts of release 1.0, unchanged, make the extended-temperature
revision of each level from its 1.2 base.

.. list-table::
   :header-rows: 1

   * - Level
     - Changed
     - Hold buffers
     - Counted from
   * - lane
     - 22 added (0.06%, limit 3%)
     - 1.35% of the cell area (limit 8%)
     - the routed 1.2 base lane
   * - top
     - 2 added, 1 resized; 3 in all (0.02%, limit 3%)
     - 5.44% of the top's own cell area, 1.62% with the lanes (limit 8%)
     - the routed 1.0 base top

The base top keeps the 1.0 top's layout byte for byte (``make
power-top-same``) and is signed off again over the 1.2 lane's views and GDS.

Figures
~~~~~~~

From the four 1.2 sign-off runs of commit 835d812 (``runs/power_recovery.rst``),
at SS unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, base
     - Top, base
     - Lane, extended temperature
     - Top, extended temperature
   * - Verdict
     - PASS, 29 passed
     - PASS, 30 passed
     - PASS, 29 passed
     - PASS, 30 passed
   * - Setup WNS
     - +30.1 ps
     - +23.0 ps
     - +30.3 ps
     - +22.8 ps
   * - Hold WNS at FF
     - +8.6 ps
     - +8.9 ps
     - +5.1 ps (10 ps uncertainty)
     - +5.1 ps (10 ps uncertainty)
   * - Workload power (target)
     - 32.948 mW (33.1)
     - 265.68 mW (267)
     - 32.948 mW (33.1)
     - 265.69 mW (267)
   * - Static drop
     - 0.53%
     - 1.763% (1.8%)
     - 0.53%
     - 1.763% (1.8%)
   * - Lines and branches
     - 99.6%, 95.8%
     - 99.7%, 95.6%
     - 99.6%, 95.8%
     - 99.7%, 95.6%
   * - Mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The own checks on both 1.2 revisions pass: floorplan, SLVT share, scan shift,
four-state, flat timing (setup +22.3 ps and hold +8.6 ps flat at the base),
clock nets at 80 ps, the ECO budgets, the base top's DEF equal to the 1.0
top's, the bench on the 1.2 RTL (13 runs), the held-value assertion fault and
the formal fault run, and the lane pins over the functional views within 2 ps
of flat timing but for the ``rst_n`` setup that note (c) of the record Lane
pin timing through the views of each mode explains.

``make ci`` on fresh clones with an empty home folder gave 14 passed, 0
failed, ``ci-power`` included: on commit 32c017e in 14.5 minutes, on commit
a062f84, with the added assertions, in 14.1 minutes, and on commit 1b3ba33,
with the corrected documents, in 13.4 minutes.

Views
~~~~~

``make handoff-power`` writes ``build/handoff/power`` and
``build/handoff/eco_power``, one folder a level, with the files of the 1.1
folders. Each lane folder also holds ``views_func`` and ``views_shift``, the
lane's LEF and Liberty views at SS, FF and TT written from each mode's own
constraints, with ``scan_en`` and ``test_mode`` held at 0 in the functional
set (Integration notes). ``make handoff-check-power`` times each folder on its
own against the 1.2 sign-off runs: 24 passed, every port within 0.001 ps of
sign-off's. ``make reproducible-views-power`` writes every 1.2 GDS and SPEF
twice and compares them with each other, with the build and with the
hand-off: in the working build of commit 835d812's layouts, all 8 views of
the second build, of the build and of the hand-off equal the first's. The worst paths of the four runs are in ``runs/worst_paths_power.rst``
(``make worst-paths-power``).

Checksums
^^^^^^^^^

The ``SHA256SUMS`` of the 1.2 folders as a working build of commit
835d812 wrote them. The release run will show whether a build on a fresh
clone gives the same files.

.. code-block:: text

   power/ymir_lane
   a78d7c36ed7c129b140218f3450d141b807e3370406346ea98d380efb87b48b8  6_final.gds
   eed72cd1cc11bb999be1e286746a63557ad2533e16d7e750a2794b708efc3af2  6_final.spef
   5aeeb0e636e8f83f7c46dbaf3a42b0055a3a9c8a82f31200b4f87a78d0d5c23d  6_final.v
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  views_func/ymir_lane.lef
   6fbc5bbc63b37f4b9a67811131c911ae2b6ee2833fb2b23d96ebc1fe3768c700  views_func/ymir_lane_fast.lib
   d40bb4d9bf513bced9a9f05b70f2a7c98ee6b6c2746a42fc255d0f02cb3716be  views_func/ymir_lane_slow.lib
   5fe4710eeaf1d2c3af2fedc3611b0c69dc4cd35dd72c557e38df92b52fb74bb4  views_func/ymir_lane_typical.lib
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  views_shift/ymir_lane.lef
   5592cdcc06d0682233ee6c81cb838a40075596871584d2d32cf226c23d7bcc84  views_shift/ymir_lane_fast.lib
   1e604ebe20cb48797f9b2cf83b4dec434e3ae2448def9d2017acd1a993f0de5a  views_shift/ymir_lane_slow.lib
   eb3608b9b66f842ba514396b5aa5d56d3b2f02705c5694ff0cf2e5fb872f4b1a  views_shift/ymir_lane_typical.lib
   79ea53474ba3c1f2a9c072a6f596240c0e79d065e411dd3ecc6c0cc8284f166b  ymir_lane.func.FF.sdc
   21602ef1da76dfe9fb6168351bb3409cb94861da0f48d501e8233befd9207993  ymir_lane.func.SS.sdc
   927ecaa1f1b40e6053f4520bc078b2445db3af7f3e2b69c3c2a35caf3fee08c1  ymir_lane.func.TT.sdc
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  ymir_lane.lef
   e6469603807e10510715aad55f6d7a642ef8b99b923a4dacea6754f68cb5f5e5  ymir_lane.ports.FF.sdc
   b28acf9cd35c92369e8f86d9e7b0ea55844be690e1ebe88bee38c5d64e13daea  ymir_lane.ports.SS.sdc
   51da85869fa396ce590542e2554eae4e9d8f558d0136465dfbe10d2ad1d6401e  ymir_lane.ports.TT.sdc
   0e337a427f0a2e0609dcf89a7b650e66ba50e9323cdff9bd3d7afeb7cd69bdb4  ymir_lane.shift.FF.sdc
   d16b55fe6701e1fad4e3f5601fc4e8ac87a776fc5cf0ae7e2b2878f7dfff1159  ymir_lane.shift.SS.sdc
   6dcddf28bee77b2387d03acc2b37653d9f349d9e57732fad0c4439a19258752f  ymir_lane.shift.TT.sdc
   41ac610e545b40bdabbe8640b28f6340cb755057467081c337b1f7b8af91b0a8  ymir_lane_fast.lib
   7aa9e9544ccc9c409bc2b3dca73606d3529e8ff7e3ac630a92fb2b11d8da4c7b  ymir_lane_slow.lib
   92c9af80e9be0814d49170d679df2504bc7f6f15dc556b8f0bd9af4e6ba43581  ymir_lane_typical.lib

   power/ymir_ec
   54e5c13f2b492a74847020752f3d2c03f8ad2b477e7319200dfe72783448d9b9  6_final.gds
   e5d9b404961269c73f2899d475324cf89e0e1ba1264af1b6f606b8ca64ef043e  6_final.spef
   7e59aebefe43bcfffcd1f68e32d58b020f7b7aecbd60c19f72ace0ec588a9a2e  6_final.v
   a4afa91356acf1e5fbe140d179487d3d2fe6e0108b170a8a46124028003b3165  ymir_ec.func.FF.sdc
   45d675a0fd43afdf92f65fcd2a7c60426bb4c79b4736afc14489abb9d3f29aff  ymir_ec.func.SS.sdc
   8f9f4103f5d10f4f9898bfd98c74b1167e5e67097d57ce7b45d81473178231d6  ymir_ec.func.TT.sdc
   6b20a65ddf3f30dd5ee40b387a83661189cddc599b943352a7d265c0cda55e70  ymir_ec.lef
   5085cfebcd0dd97daa511966919d04c133d08cb3aab19f109e3df7338015a585  ymir_ec.ports.FF.sdc
   b67f6711fb4d80c3aaef9259ab40ebf90029c55d5e68b89d6012e30bbd74e489  ymir_ec.ports.SS.sdc
   367e98eafaacf531f58ac68e5b0e5f3b605c2914889d08f4165298d313ee5c4d  ymir_ec.ports.TT.sdc
   4e400966215f7191ba708b16faa1e96433b6585009ca6d41d04df63e17941b16  ymir_ec.shift.FF.sdc
   3062302891f017da304a6340927e66ab09a63358b9cc31f6e92d6f01882193c2  ymir_ec.shift.SS.sdc
   f22f6e98f7f6d90dc97239e1c78efa190d70fa01b9fd7d604d1e997350740a7d  ymir_ec.shift.TT.sdc
   95de2055c5d90114c5a080190908ef6d4e34d0914050af579bb4cadaf5a35f0c  ymir_ec_fast.lib
   8b664a86e3d43871894607063da8ccfdab5c76f597b58c9f62410b31acbe61c4  ymir_ec_slow.lib
   0c7e859d215e93ef2a08d28646b41257b42128faadf510758a7991fbf3cc60f4  ymir_ec_typical.lib

   eco_power/ymir_lane
   67d58a73f496e6e7ea57fe764a8ab5c2c7c8dcaa520cc3a35e7fa7e2d0cd9624  6_final.gds
   c590fc3dc00373dbd2061dd19a0d80fe94be4a46b0f42bc7b2c9ea873feb93ab  6_final.spef
   f20c1cc55dbcc9b987aa0f626af3d3b23ac5241dfc63c40c1678e142d6316a62  6_final.v
   e12701fe0c90f1d1d626d02b5065fbbe6c5b1266bca40273bfe1ea3f4e25aaa8  eco/ymir_lane.func.FF.sdc
   6620c633d29a98219cc821b118e3d9cf2a79b399aefe1aa3d1e165b494898d7d  eco/ymir_lane.func.SS.sdc
   5193e9cadfa457b2ae386730a5a80d351f6a3a7ab17f5538fcc5a7b8bdaa6037  eco/ymir_lane.func.TT.sdc
   530cb86746132d38832fdca73fc40aef6c267cbd2f9d4f77e248f9c818805752  eco/ymir_lane.shift.FF.sdc
   03366b0b1788b77647f535194b8572f76dfe9273ce74bf8e89fb0541e4d0058e  eco/ymir_lane.shift.SS.sdc
   6673a68460d219530fb1b700c7f2eb06eea537f4ce526fa151cb82c7e8729d94  eco/ymir_lane.shift.TT.sdc
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  views_func/ymir_lane.lef
   3905c076ac239ea5d9093e5337885bfe650e1d2c30f0e99ab23561880503ec70  views_func/ymir_lane_fast.lib
   3a7747371fc91a156e9763db6cfb29228de670bf897bd43400500c6c1a2d4594  views_func/ymir_lane_slow.lib
   ad0383c001174e8035af7e4d231ea91c87383ada789769258332250ba47341a6  views_func/ymir_lane_typical.lib
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  views_shift/ymir_lane.lef
   647a10a042649d48b71fbb206ee6d0b40f4b85af5f685e0a81c7c2c96dc657b1  views_shift/ymir_lane_fast.lib
   19828809815322cc39ade9640c14b0c41d00e99e81c32d0dd4e4ccf1859861dd  views_shift/ymir_lane_slow.lib
   f3366cf231b46ef179778d1357a2069128aafabe88f50871447951d16471e1c5  views_shift/ymir_lane_typical.lib
   79ea53474ba3c1f2a9c072a6f596240c0e79d065e411dd3ecc6c0cc8284f166b  ymir_lane.func.FF.sdc
   21602ef1da76dfe9fb6168351bb3409cb94861da0f48d501e8233befd9207993  ymir_lane.func.SS.sdc
   927ecaa1f1b40e6053f4520bc078b2445db3af7f3e2b69c3c2a35caf3fee08c1  ymir_lane.func.TT.sdc
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  ymir_lane.lef
   e6469603807e10510715aad55f6d7a642ef8b99b923a4dacea6754f68cb5f5e5  ymir_lane.ports.FF.sdc
   b28acf9cd35c92369e8f86d9e7b0ea55844be690e1ebe88bee38c5d64e13daea  ymir_lane.ports.SS.sdc
   51da85869fa396ce590542e2554eae4e9d8f558d0136465dfbe10d2ad1d6401e  ymir_lane.ports.TT.sdc
   0e337a427f0a2e0609dcf89a7b650e66ba50e9323cdff9bd3d7afeb7cd69bdb4  ymir_lane.shift.FF.sdc
   d16b55fe6701e1fad4e3f5601fc4e8ac87a776fc5cf0ae7e2b2878f7dfff1159  ymir_lane.shift.SS.sdc
   6dcddf28bee77b2387d03acc2b37653d9f349d9e57732fad0c4439a19258752f  ymir_lane.shift.TT.sdc
   0d79ceec9bba7b5d262d66bb74a2f49d89e8de1697b1c5b58287ee47068cd9fc  ymir_lane_fast.lib
   6d82772aab59e1df7c8eed88145d07308daadde1b53aa2d19d433a0bd57767df  ymir_lane_slow.lib
   97f49b69b37e68dd9f2fff4743f859caead93c97e0302ad7e6f7a6a9b246294b  ymir_lane_typical.lib

   eco_power/ymir_ec
   2c89db0e4d0dd32854d58e6af285a899bb14aa849eaf1394c51acfa54b245a9a  6_final.gds
   44718913bdc30a526ca565d46b78d8087c25ddb254f2d3a93e307544cdee5da5  6_final.spef
   70248236673cc0cd5ca2f4a29981cbac5a5cbf89512da7b1f9c513c369202cf3  6_final.v
   ea1fb131772b8b5294f4bdb651f6ab1d5e8b96c2e43a440260f80517ccee3ee2  eco/ymir_ec.func.FF.sdc
   01aef5546b7f2a2a42e5805b0bde445ab662647fe005e13a98622977561441bf  eco/ymir_ec.func.SS.sdc
   ffd62ef0c35ef9e51edf9f90be9a65d3259cd71d347c1c31c3131d70c9cbb606  eco/ymir_ec.func.TT.sdc
   459137e520001831e38e5b0a3032c900236de4c63cbd381b9e5975ecf2eec0b6  eco/ymir_ec.shift.FF.sdc
   3969c9669e58b128a1479da2e57aefcb6897314cfd0b0898871e4591d4d21d71  eco/ymir_ec.shift.SS.sdc
   7ec48c5563011102618f3c663adf01bc7aaa577e5cd37e6decc2b32f04cd0f0c  eco/ymir_ec.shift.TT.sdc
   a4afa91356acf1e5fbe140d179487d3d2fe6e0108b170a8a46124028003b3165  ymir_ec.func.FF.sdc
   45d675a0fd43afdf92f65fcd2a7c60426bb4c79b4736afc14489abb9d3f29aff  ymir_ec.func.SS.sdc
   8f9f4103f5d10f4f9898bfd98c74b1167e5e67097d57ce7b45d81473178231d6  ymir_ec.func.TT.sdc
   6b20a65ddf3f30dd5ee40b387a83661189cddc599b943352a7d265c0cda55e70  ymir_ec.lef
   79db99f690a0d9db4a901def87729b7cb49bab550c22c7649ba3bcbfc411dc5c  ymir_ec.ports.FF.sdc
   2027979fcaf6a47df775e71b34902184300f3e3a66982211cec90904610d48ec  ymir_ec.ports.SS.sdc
   81cd9222328cea8b4298af23e909cd22de3e9766dd90e29ff516f347620380d2  ymir_ec.ports.TT.sdc
   4e400966215f7191ba708b16faa1e96433b6585009ca6d41d04df63e17941b16  ymir_ec.shift.FF.sdc
   3062302891f017da304a6340927e66ab09a63358b9cc31f6e92d6f01882193c2  ymir_ec.shift.SS.sdc
   f22f6e98f7f6d90dc97239e1c78efa190d70fa01b9fd7d604d1e997350740a7d  ymir_ec.shift.TT.sdc
   42d5bc25881da0b5540308507f3f40b91ad3fa5631cf1705577b7b877c6185c8  ymir_ec_fast.lib
   73ba1597826a7f25242054056bab9c0740d947cc64d7a66a3f7e2e43e7317b35  ymir_ec_slow.lib
   908e8e3237d909f566044e63683bcb233025f4e41bc45284f2e4b5ee6fd40704  ymir_ec_typical.lib

Open items
~~~~~~~~~~

- The lane's clock reaches its registers later than in release 1.1 (``make
  power-clock-insertion``): 38.3 ps (earliest) and 58.6 ps (latest) at SS,
  18.7 and 22.5 ps at FF, against 10 ps allowed, in both revisions. Each gate
  adds its own delay and a stage behind it. Three clock-tree settings were
  tried and none brought it within. The tops keep their hold and lose setup
  at the lane pins (+23.0 ps against +121.1 ps in release 1.1).
- The register-paired equivalence of the 1.2 RTL against 1.1 (``make
  power-equiv``) and the sequential miter (``make power-formal``) do not
  pass. The first is INCONCLUSIVE: it counts the new gates as registers
  without a partner. The second, recorded earlier as holding for 24 steps,
  ends with a counterexample at step 9 on this RTL and on that of commit
  2eaecdb: the reset pin falls again between a strobe and the read of its
  products, and the hold view compares 1.2 products not yet loaded with
  1.1's. No lane output differs in that trace; whether the miter's reset
  rules or its hold view are at fault is not settled. The 1.2 netlists are proved against the 1.2
  RTL by sign-off's equiv check, and the bench passes on both.
- Sign-off's mutant runs compare the bench's outputs only, and four mutants
  survive its draws: in the lanes, the allocator's sweep gate with its enable
  held at 1 and the history write enable with its strobe term held at 1; in
  the tops' draws, the ``!strobe`` term of the lane's backlog decrement held
  at 1 and the register port's ``done_taken`` term held at 1. ``make
  power-mutant-faults`` plants the three lane mutants in copies of the 1.2 RTL,
  and the project's bench fails each first on an RTL assertion (two of them,
  ``sweep_gate_closed`` and ``lag_follows_backlog``, were added after the
  sign-off runs; the netlist is byte for byte the same). The register port's
  survivor lies in release 1.0's top RTL, which release 1.2 does not change,
  and has no check of its own.
- A mutant that drops the reset term from the correlator's sequence gate
  enable is invisible to the locked bench, whose registers start at 0, and to
  the four-state run (caught in the earlier runs' draws, not drawn in this
  one).
- The bench gaps of release 1.1 stay listed while the bench is locked: no
  register write in the exact cycle of the 56th fill strobe, no MANUAL write
  in the cycles around a sweep's apply, traffic on port 0 only in
  ``short_windows``.

Release 1.1
-----------

Release 1.1 holds automatic allocation to the integration lengths it is
specified for. The release is commit 5453113, which the release run built
from the RTL and judged; later commits add only these notes and the records
of that run. The release run, one ``make release`` on a fresh clone with an
empty build folder, built both releases from the RTL and gave SIGNOFF PASS
with the release bars, the lock and the record compared, in all eight
configurations, the four 1.1 ones with their ``[frozen]`` tables against the
1.0 databases (run records Whole sign-off by make and Release 1.1 sign-off). Release 1.0 accepts INTEG_LOG2 from 4 to 12 in both allocation
modes, but in the closed-loop model runs no lane settled at K = 4, 27 of 80 did
at K = 5 and one took 16 sweeps at K = 6, so a setting of 4 to 6 with MANUAL at
0 left segments moving on noise with nothing at the pins to show it.

The change
~~~~~~~~~~

The integration length is taken, as in release 1.0, at the end of a window's
fill: max(K, 7) when MANUAL reads 0 then, and K otherwise. A sweep end makes no
automatic move if any window of its sweep integrated fewer than 2^7 errors.
Manual allocation behaves exactly as in release 1.0, INTEG_LOG2 reads back as
written, and no register, port, pin or clock sink is added: the record of short
windows is held in the allocator's ``walking`` flop, which is otherwise idle
from a sweep's apply to its walk. The specification (Window length, Short
windows, Writes of CONTROL during traffic) and the Interface specification
(Automatic allocation) give the rule and what a write of INTEG_LOG2 or MANUAL
does in every phase of a fill and of a sweep. The design review's section
Review of release 1.1 lists the cases E1 to E5 and the run that covers each.

The RTL change, the model, the vector generator, the regenerated vectors and
the new bench run ``short_windows`` are one patch, ``eco/search.patch``, which
``make search-sources`` applies to a copy of the released sources in
``build/search``. The released ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` are unchanged, so make still rebuilds and signs off both 1.0
revisions.

Verification
~~~~~~~~~~~~

- ``short_windows`` fails on the 1.0 RTL (first mismatch a CORRELATOR read of
  lane 1, whose window 1.0 ends after 16 errors) and passes on the 1.1 RTL,
  with every other run of the patched bench (``make search-fault``,
  ``make search-sim``).
- The 1.0 runs that end every fill in manual mode pass unchanged on the 1.1
  RTL with their released vectors (``make search-manual``).
- The model runs of the allocation record, repeated at K = 4, 5 and 6 in
  automatic mode, settle all 240 lanes of seeds 1 to 4 within four sweeps, as
  at K = 7
  (``make search-allocation-runs``, ``runs/search_function.rst``).
- Seven mutants of the changed logic and of the allocator's placement are
  each caught by a bench run (``make search-mutants``). Two of them had
  survived earlier mutation draws of the 1.1 tops, and ``short_windows`` and
  ``sweeps`` gained a case for each (``runs/search_function.rst``). The
  release run's draws caught 29 of 30 and 20 of 20 at the top, 28 of 30 and
  20 of 20 in the lane.
- Both ECO'd lanes are proved equal to the patched RTL, and the 1.0 lane is
  refuted (``make search-equiv``, ``make search-equiv-fault``).

The ECO
~~~~~~~

``make search-lane search-lane-eco`` takes the routed lane of each 1.0
revision to the patched RTL by editing its netlist at the three places that
the change touches (record Release 1.1 ECO). New cells go into free sites
beside the cells they serve, no other cell moves, and only the 23 nets whose
pins changed are routed again. No timing repair was needed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Added
     - Removed
     - Resized or moved
     - Share of the 1.0 revision's instances
     - Whole change from the 1.0 base
   * - base
     - 8
     - 0
     - 0
     - 0.02% (limit 0.5%)
     -
   * - extended temperature
     - 8
     - 0
     - 0
     - 0.02% (limit 0.5%)
     - 25 instances, 0.06% (limit 3%); hold buffers 1.03% of the cell area (limit 8%)

The tops keep the layout of release 1.0 and are signed off again over the
revised lanes' views and GDS, with nothing of their own changed.
``make eco-budget-search`` counts the change of every 1.1 revision, and
``make search-top-same`` requires each 1.1 top's DEF to equal its 1.0 top's
byte for byte.

Figures
~~~~~~~

From the four 1.1 sign-off runs of the release run (``runs/make_signoff.rst``,
``runs/search_signoff.rst``), at SS (0.63 V, 100 C) unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, base
     - Top, base
     - Lane, extended temperature
     - Top, extended temperature
   * - Setup WNS
     - +40.4 ps
     - +121.1 ps
     - +40.4 ps
     - +121.0 ps
   * - Hold WNS at FF
     - +5.1 ps
     - +8.9 ps
     - +5.0 ps (10 ps uncertainty)
     - +5.1 ps (10 ps uncertainty)
   * - Workload power
     - 36.83 mW
     - 296.7 mW
     - 36.83 mW
     - 296.7 mW
   * - Static drop
     - 0.53%
     - 1.97%
     - 0.53%
     - 1.97%
   * - Judged DRC markers
     - 0
     - 0
     - 0
     - 0

The lanes' workload power rose from 35.44 mW because the patched ``workload``
run moves segments at other sweep ends, and the top's drop, which counts each
lane at its own run's power, rose from 1.90% to 1.97% of the 2% allowed.
Coverage of the 1.1 top is 99.7% of lines and 98.5% of branches.

Views
~~~~~

``make handoff-search`` writes ``build/handoff/search`` and
``build/handoff/eco_search``, one folder a level, with the same files as
release 1.0's folders, and ``make handoff-check-search`` times each on its own
against the 1.1 sign-off runs (in the release run, 24 passed, every port
within 0.001 ps of sign-off's). The GDS and SPEF carry no time stamps, so a
rebuild reproduces every file (``runs/reproducible_views.rst``). The 1.0
folders, ``build/handoff/base`` and ``build/handoff/eco``, are written by the
same commit with the base lane's Liberty views from sign-off's extraction
(``runs/lane_views.rst``) and the top's views on the same extraction.

Checksums
^^^^^^^^^

The ``SHA256SUMS`` of the hand-off folders, the 1.1 folders first and then
the 1.0 folders as release 1.1 writes them. They were first taken from a
working build, and the release run, which built everything again from the
RTL on a fresh clone, wrote every one of these 152 files with the same
checksum, the GDS and SPEF included. Within that run the 1.0 GDS and SPEF
were also written twice from the same databases and matched byte for byte
(``runs/reproducible_views.rst``).

.. code-block:: text

   search/ymir_lane
   e9b78eb72a92af11ee0f25f377953b1dcc6e8ffde2e896f1cd7de986d0b6cdc3  6_final.gds
   dbadfaeda0a6c2bdf45570229954e20d5f1ef4c6b6814f0072c1d1c490f6bd5b  6_final.spef
   56591f961a7d67463e3d9b018df71530a12646ff7f1938d699fd1312446ef1b4  6_final.v
   79ea53474ba3c1f2a9c072a6f596240c0e79d065e411dd3ecc6c0cc8284f166b  ymir_lane.func.FF.sdc
   21602ef1da76dfe9fb6168351bb3409cb94861da0f48d501e8233befd9207993  ymir_lane.func.SS.sdc
   927ecaa1f1b40e6053f4520bc078b2445db3af7f3e2b69c3c2a35caf3fee08c1  ymir_lane.func.TT.sdc
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  ymir_lane.lef
   38d6e52b55f5913f58d3cb0df7fbb11472b3b1b933f137d74444176b40d70b05  ymir_lane.ports.FF.sdc
   8c71e5553b0f4048281d98197193ff0bbb6601ce663b8f9f867804346f869e7e  ymir_lane.ports.SS.sdc
   b232dfdff8a0a2e11465afa2fd018cf702f056c3ced8674f77f371cc096e9ef1  ymir_lane.ports.TT.sdc
   0e337a427f0a2e0609dcf89a7b650e66ba50e9323cdff9bd3d7afeb7cd69bdb4  ymir_lane.shift.FF.sdc
   d16b55fe6701e1fad4e3f5601fc4e8ac87a776fc5cf0ae7e2b2878f7dfff1159  ymir_lane.shift.SS.sdc
   6dcddf28bee77b2387d03acc2b37653d9f349d9e57732fad0c4439a19258752f  ymir_lane.shift.TT.sdc
   aec474990bc7efea20b604fa23b216a9eb0c4e4f50d472dda048d094a4406cf1  ymir_lane_fast.lib
   c2479e50b688d9ab633c7a7b12b37df4f613c00b3badfa44afab253a3db727b8  ymir_lane_slow.lib
   8d21da7d66f8d60298bfb90a7c469d74fbd55d1a7722c5e8bb9763e7d7325387  ymir_lane_typical.lib

   search/ymir_ec
   0d3e4ce1a9a462f74c1e0c783a0c27855046eab9119f98e93dd806c89365cf93  6_final.gds
   e5d9b404961269c73f2899d475324cf89e0e1ba1264af1b6f606b8ca64ef043e  6_final.spef
   7e59aebefe43bcfffcd1f68e32d58b020f7b7aecbd60c19f72ace0ec588a9a2e  6_final.v
   a4afa91356acf1e5fbe140d179487d3d2fe6e0108b170a8a46124028003b3165  ymir_ec.func.FF.sdc
   45d675a0fd43afdf92f65fcd2a7c60426bb4c79b4736afc14489abb9d3f29aff  ymir_ec.func.SS.sdc
   8f9f4103f5d10f4f9898bfd98c74b1167e5e67097d57ce7b45d81473178231d6  ymir_ec.func.TT.sdc
   6b20a65ddf3f30dd5ee40b387a83661189cddc599b943352a7d265c0cda55e70  ymir_ec.lef
   5085cfebcd0dd97daa511966919d04c133d08cb3aab19f109e3df7338015a585  ymir_ec.ports.FF.sdc
   b67f6711fb4d80c3aaef9259ab40ebf90029c55d5e68b89d6012e30bbd74e489  ymir_ec.ports.SS.sdc
   367e98eafaacf531f58ac68e5b0e5f3b605c2914889d08f4165298d313ee5c4d  ymir_ec.ports.TT.sdc
   4e400966215f7191ba708b16faa1e96433b6585009ca6d41d04df63e17941b16  ymir_ec.shift.FF.sdc
   3062302891f017da304a6340927e66ab09a63358b9cc31f6e92d6f01882193c2  ymir_ec.shift.SS.sdc
   f22f6e98f7f6d90dc97239e1c78efa190d70fa01b9fd7d604d1e997350740a7d  ymir_ec.shift.TT.sdc
   2c546a1784c2a9248be9259be60de43df6d18cf4f0efc67043829c9f0ef143e2  ymir_ec_fast.lib
   56913ff0c9f28d294c4e450128f61f00cf9d6d3ab9094206938d51b486cb2dff  ymir_ec_slow.lib
   1870f2865ae645e40aca04992acb594bfab46557af551e727bdb915d09c83bfd  ymir_ec_typical.lib

   eco_search/ymir_lane
   8244bb45796e3c2a2ed5c6b056234cede40c84e889479285d6821d6fa8c87e18  6_final.gds
   cb5bafb727d50b1e27ba2e19832058aaeae34caff024c6bb8784dad5d2d776ed  6_final.spef
   d83ec2645c20c82edc8b99179d7edd384d9f21c72652dd81061866d4fe4c911a  6_final.v
   e12701fe0c90f1d1d626d02b5065fbbe6c5b1266bca40273bfe1ea3f4e25aaa8  eco/ymir_lane.func.FF.sdc
   6620c633d29a98219cc821b118e3d9cf2a79b399aefe1aa3d1e165b494898d7d  eco/ymir_lane.func.SS.sdc
   5193e9cadfa457b2ae386730a5a80d351f6a3a7ab17f5538fcc5a7b8bdaa6037  eco/ymir_lane.func.TT.sdc
   530cb86746132d38832fdca73fc40aef6c267cbd2f9d4f77e248f9c818805752  eco/ymir_lane.shift.FF.sdc
   03366b0b1788b77647f535194b8572f76dfe9273ce74bf8e89fb0541e4d0058e  eco/ymir_lane.shift.SS.sdc
   6673a68460d219530fb1b700c7f2eb06eea537f4ce526fa151cb82c7e8729d94  eco/ymir_lane.shift.TT.sdc
   79ea53474ba3c1f2a9c072a6f596240c0e79d065e411dd3ecc6c0cc8284f166b  ymir_lane.func.FF.sdc
   21602ef1da76dfe9fb6168351bb3409cb94861da0f48d501e8233befd9207993  ymir_lane.func.SS.sdc
   927ecaa1f1b40e6053f4520bc078b2445db3af7f3e2b69c3c2a35caf3fee08c1  ymir_lane.func.TT.sdc
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  ymir_lane.lef
   d2bf79d8c6b2950d231ccc7a5ba491b8adb7d5988533f15cac9e4fc01bb23153  ymir_lane.ports.FF.sdc
   50285083260f26a0c863248c9f6a5c286fbde61c2cfde3657cc55daeb20bd0a3  ymir_lane.ports.SS.sdc
   49f4bdf55ce086c0652969ba73ac2cc8519c9d6e986fc01148403fb7ce62bd59  ymir_lane.ports.TT.sdc
   0e337a427f0a2e0609dcf89a7b650e66ba50e9323cdff9bd3d7afeb7cd69bdb4  ymir_lane.shift.FF.sdc
   d16b55fe6701e1fad4e3f5601fc4e8ac87a776fc5cf0ae7e2b2878f7dfff1159  ymir_lane.shift.SS.sdc
   6dcddf28bee77b2387d03acc2b37653d9f349d9e57732fad0c4439a19258752f  ymir_lane.shift.TT.sdc
   eebbbc9e98575dd05b4bc454b7f74b916111cc1407fa90f53f459805f316a464  ymir_lane_fast.lib
   853cf18bd9dbcada7b3ba95330407063444df58cae084bc97782930db190954f  ymir_lane_slow.lib
   4dd8de52b70fddfefb03500e932325a62adff11768a66d548b10346823ac4537  ymir_lane_typical.lib

   eco_search/ymir_ec
   b8a9809844d7c938bec58b29e0c455b7f3767836c29aeda3a5a8e990ca17965a  6_final.gds
   44718913bdc30a526ca565d46b78d8087c25ddb254f2d3a93e307544cdee5da5  6_final.spef
   70248236673cc0cd5ca2f4a29981cbac5a5cbf89512da7b1f9c513c369202cf3  6_final.v
   ea1fb131772b8b5294f4bdb651f6ab1d5e8b96c2e43a440260f80517ccee3ee2  eco/ymir_ec.func.FF.sdc
   01aef5546b7f2a2a42e5805b0bde445ab662647fe005e13a98622977561441bf  eco/ymir_ec.func.SS.sdc
   ffd62ef0c35ef9e51edf9f90be9a65d3259cd71d347c1c31c3131d70c9cbb606  eco/ymir_ec.func.TT.sdc
   459137e520001831e38e5b0a3032c900236de4c63cbd381b9e5975ecf2eec0b6  eco/ymir_ec.shift.FF.sdc
   3969c9669e58b128a1479da2e57aefcb6897314cfd0b0898871e4591d4d21d71  eco/ymir_ec.shift.SS.sdc
   7ec48c5563011102618f3c663adf01bc7aaa577e5cd37e6decc2b32f04cd0f0c  eco/ymir_ec.shift.TT.sdc
   a4afa91356acf1e5fbe140d179487d3d2fe6e0108b170a8a46124028003b3165  ymir_ec.func.FF.sdc
   45d675a0fd43afdf92f65fcd2a7c60426bb4c79b4736afc14489abb9d3f29aff  ymir_ec.func.SS.sdc
   8f9f4103f5d10f4f9898bfd98c74b1167e5e67097d57ce7b45d81473178231d6  ymir_ec.func.TT.sdc
   6b20a65ddf3f30dd5ee40b387a83661189cddc599b943352a7d265c0cda55e70  ymir_ec.lef
   79db99f690a0d9db4a901def87729b7cb49bab550c22c7649ba3bcbfc411dc5c  ymir_ec.ports.FF.sdc
   2027979fcaf6a47df775e71b34902184300f3e3a66982211cec90904610d48ec  ymir_ec.ports.SS.sdc
   81cd9222328cea8b4298af23e909cd22de3e9766dd90e29ff516f347620380d2  ymir_ec.ports.TT.sdc
   4e400966215f7191ba708b16faa1e96433b6585009ca6d41d04df63e17941b16  ymir_ec.shift.FF.sdc
   3062302891f017da304a6340927e66ab09a63358b9cc31f6e92d6f01882193c2  ymir_ec.shift.SS.sdc
   f22f6e98f7f6d90dc97239e1c78efa190d70fa01b9fd7d604d1e997350740a7d  ymir_ec.shift.TT.sdc
   6852ee73cb2b7428c2e01b92e2bf4cdf2c4230123fb1eeb97f9d51687c64f13a  ymir_ec_fast.lib
   9057335a49ce448349a663f645dc038c34d2276b3f8e05eb494056e36ce3e780  ymir_ec_slow.lib
   3dbed985a92091e046ef3b1ceb8a17d1e4baae97d3a27f6b20f3e493bdcc78a8  ymir_ec_typical.lib

   base/ymir_lane
   6cd39d44469fb69a93408216abbdd4203f369b324cc9f2d343380932df1a674e  6_final.gds
   4c16fcf5fe5f6bc6c6400e04d0aa6cc36884f6175177a4b5492fab6b665895d4  6_final.spef
   93d3bd5980761dafb165cb5b168670013af2a5c2149df0b1c833eee473e87652  6_final.v
   79ea53474ba3c1f2a9c072a6f596240c0e79d065e411dd3ecc6c0cc8284f166b  ymir_lane.func.FF.sdc
   21602ef1da76dfe9fb6168351bb3409cb94861da0f48d501e8233befd9207993  ymir_lane.func.SS.sdc
   927ecaa1f1b40e6053f4520bc078b2445db3af7f3e2b69c3c2a35caf3fee08c1  ymir_lane.func.TT.sdc
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  ymir_lane.lef
   38d6e52b55f5913f58d3cb0df7fbb11472b3b1b933f137d74444176b40d70b05  ymir_lane.ports.FF.sdc
   663fe6ee8077550f9fe708e2532839877eee49a5955618d1c42feaec0945a42b  ymir_lane.ports.SS.sdc
   23def2151e18354f18da0b64b465bd461a1d9b38da6bdfe48b61dac5f6d2e2fb  ymir_lane.ports.TT.sdc
   0e337a427f0a2e0609dcf89a7b650e66ba50e9323cdff9bd3d7afeb7cd69bdb4  ymir_lane.shift.FF.sdc
   d16b55fe6701e1fad4e3f5601fc4e8ac87a776fc5cf0ae7e2b2878f7dfff1159  ymir_lane.shift.SS.sdc
   6dcddf28bee77b2387d03acc2b37653d9f349d9e57732fad0c4439a19258752f  ymir_lane.shift.TT.sdc
   a8a636da087e23ff3dcb1e9ab0ca8c9604a68a94367fb36b1804cbd2440d021a  ymir_lane_fast.lib
   4d215aaa5c2d280025ec9c16699121b1ca4c916869e322e83eecae6836173185  ymir_lane_slow.lib
   22e6b5a0d195bcccee8f71de765638a791e43c63849e7540d0e8369d21c27b9e  ymir_lane_typical.lib

   base/ymir_ec
   90ab6e2f13ca64fa1828e4ca65821029d18be44043516586d7a4c158a6f7cdf3  6_final.gds
   e5d9b404961269c73f2899d475324cf89e0e1ba1264af1b6f606b8ca64ef043e  6_final.spef
   7e59aebefe43bcfffcd1f68e32d58b020f7b7aecbd60c19f72ace0ec588a9a2e  6_final.v
   a4afa91356acf1e5fbe140d179487d3d2fe6e0108b170a8a46124028003b3165  ymir_ec.func.FF.sdc
   45d675a0fd43afdf92f65fcd2a7c60426bb4c79b4736afc14489abb9d3f29aff  ymir_ec.func.SS.sdc
   8f9f4103f5d10f4f9898bfd98c74b1167e5e67097d57ce7b45d81473178231d6  ymir_ec.func.TT.sdc
   6b20a65ddf3f30dd5ee40b387a83661189cddc599b943352a7d265c0cda55e70  ymir_ec.lef
   5085cfebcd0dd97daa511966919d04c133d08cb3aab19f109e3df7338015a585  ymir_ec.ports.FF.sdc
   b67f6711fb4d80c3aaef9259ab40ebf90029c55d5e68b89d6012e30bbd74e489  ymir_ec.ports.SS.sdc
   367e98eafaacf531f58ac68e5b0e5f3b605c2914889d08f4165298d313ee5c4d  ymir_ec.ports.TT.sdc
   4e400966215f7191ba708b16faa1e96433b6585009ca6d41d04df63e17941b16  ymir_ec.shift.FF.sdc
   3062302891f017da304a6340927e66ab09a63358b9cc31f6e92d6f01882193c2  ymir_ec.shift.SS.sdc
   f22f6e98f7f6d90dc97239e1c78efa190d70fa01b9fd7d604d1e997350740a7d  ymir_ec.shift.TT.sdc
   e35c6cc5276b1bdacd43a907bc56ead0542bdc8d1e34bae17e6a61dfa56c140a  ymir_ec_fast.lib
   9ac738b937bac9f7190427aa35809fb34f77fce8488cffeec4b28258546a7d32  ymir_ec_slow.lib
   1dc86d9474646d793721d2a810cb7ba6bb78c717dd9ff014bb2b1960ff18cd86  ymir_ec_typical.lib

   eco/ymir_lane
   af8a48ecb200090d4966e3c9b537ea169910e934da5439de0692c0d94ffc37da  6_final.gds
   287a11d2a6a444d04630765ea1f1430b1601bbafa2a39c8ce8a204c01b13e60e  6_final.spef
   6fa1129ea3b10810ed2ce1b59817be260f8dae3c88d15fe6c6ecab22235e0d97  6_final.v
   e12701fe0c90f1d1d626d02b5065fbbe6c5b1266bca40273bfe1ea3f4e25aaa8  eco/ymir_lane.func.FF.sdc
   6620c633d29a98219cc821b118e3d9cf2a79b399aefe1aa3d1e165b494898d7d  eco/ymir_lane.func.SS.sdc
   5193e9cadfa457b2ae386730a5a80d351f6a3a7ab17f5538fcc5a7b8bdaa6037  eco/ymir_lane.func.TT.sdc
   530cb86746132d38832fdca73fc40aef6c267cbd2f9d4f77e248f9c818805752  eco/ymir_lane.shift.FF.sdc
   03366b0b1788b77647f535194b8572f76dfe9273ce74bf8e89fb0541e4d0058e  eco/ymir_lane.shift.SS.sdc
   6673a68460d219530fb1b700c7f2eb06eea537f4ce526fa151cb82c7e8729d94  eco/ymir_lane.shift.TT.sdc
   79ea53474ba3c1f2a9c072a6f596240c0e79d065e411dd3ecc6c0cc8284f166b  ymir_lane.func.FF.sdc
   21602ef1da76dfe9fb6168351bb3409cb94861da0f48d501e8233befd9207993  ymir_lane.func.SS.sdc
   927ecaa1f1b40e6053f4520bc078b2445db3af7f3e2b69c3c2a35caf3fee08c1  ymir_lane.func.TT.sdc
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  ymir_lane.lef
   d2bf79d8c6b2950d231ccc7a5ba491b8adb7d5988533f15cac9e4fc01bb23153  ymir_lane.ports.FF.sdc
   663fe6ee8077550f9fe708e2532839877eee49a5955618d1c42feaec0945a42b  ymir_lane.ports.SS.sdc
   23def2151e18354f18da0b64b465bd461a1d9b38da6bdfe48b61dac5f6d2e2fb  ymir_lane.ports.TT.sdc
   0e337a427f0a2e0609dcf89a7b650e66ba50e9323cdff9bd3d7afeb7cd69bdb4  ymir_lane.shift.FF.sdc
   d16b55fe6701e1fad4e3f5601fc4e8ac87a776fc5cf0ae7e2b2878f7dfff1159  ymir_lane.shift.SS.sdc
   6dcddf28bee77b2387d03acc2b37653d9f349d9e57732fad0c4439a19258752f  ymir_lane.shift.TT.sdc
   23f786d48e771aa90c964b5263c215d5b000a0a779d07b9c6b289fbea6e51f05  ymir_lane_fast.lib
   54d6d392211c66dc15416a60c23ab35f7ab95f285ab415701b9f12181f044a85  ymir_lane_slow.lib
   7ddec98ab7854175e7fa47b0e603fe9e55b06e8a8d093846fc96de3ce3b103b1  ymir_lane_typical.lib

   eco/ymir_ec
   11f9f3bbedf1e3853223757ab94a902da63cd7fc097e02dd57d255e827840413  6_final.gds
   44718913bdc30a526ca565d46b78d8087c25ddb254f2d3a93e307544cdee5da5  6_final.spef
   70248236673cc0cd5ca2f4a29981cbac5a5cbf89512da7b1f9c513c369202cf3  6_final.v
   ea1fb131772b8b5294f4bdb651f6ab1d5e8b96c2e43a440260f80517ccee3ee2  eco/ymir_ec.func.FF.sdc
   01aef5546b7f2a2a42e5805b0bde445ab662647fe005e13a98622977561441bf  eco/ymir_ec.func.SS.sdc
   ffd62ef0c35ef9e51edf9f90be9a65d3259cd71d347c1c31c3131d70c9cbb606  eco/ymir_ec.func.TT.sdc
   459137e520001831e38e5b0a3032c900236de4c63cbd381b9e5975ecf2eec0b6  eco/ymir_ec.shift.FF.sdc
   3969c9669e58b128a1479da2e57aefcb6897314cfd0b0898871e4591d4d21d71  eco/ymir_ec.shift.SS.sdc
   7ec48c5563011102618f3c663adf01bc7aaa577e5cd37e6decc2b32f04cd0f0c  eco/ymir_ec.shift.TT.sdc
   a4afa91356acf1e5fbe140d179487d3d2fe6e0108b170a8a46124028003b3165  ymir_ec.func.FF.sdc
   45d675a0fd43afdf92f65fcd2a7c60426bb4c79b4736afc14489abb9d3f29aff  ymir_ec.func.SS.sdc
   8f9f4103f5d10f4f9898bfd98c74b1167e5e67097d57ce7b45d81473178231d6  ymir_ec.func.TT.sdc
   6b20a65ddf3f30dd5ee40b387a83661189cddc599b943352a7d265c0cda55e70  ymir_ec.lef
   79db99f690a0d9db4a901def87729b7cb49bab550c22c7649ba3bcbfc411dc5c  ymir_ec.ports.FF.sdc
   2027979fcaf6a47df775e71b34902184300f3e3a66982211cec90904610d48ec  ymir_ec.ports.SS.sdc
   81cd9222328cea8b4298af23e909cd22de3e9766dd90e29ff516f347620380d2  ymir_ec.ports.TT.sdc
   4e400966215f7191ba708b16faa1e96433b6585009ca6d41d04df63e17941b16  ymir_ec.shift.FF.sdc
   3062302891f017da304a6340927e66ab09a63358b9cc31f6e92d6f01882193c2  ymir_ec.shift.SS.sdc
   f22f6e98f7f6d90dc97239e1c78efa190d70fa01b9fd7d604d1e997350740a7d  ymir_ec.shift.TT.sdc
   82a5e7a95bfb488dab61a26693ddf03bc11c5ed8c4feb06da7dbca0e6ea55e4f  ymir_ec_fast.lib
   210bb5e68b4f4695a37b7fa3d65e7f871fc46b113863934145d98833440a73df  ymir_ec_slow.lib
   63bc79b6cb8a5f536b3abc0293143c20f0ccd0885577cfc6590bb0b6956b902e  ymir_ec_typical.lib


Rebuilding
~~~~~~~~~~

A chip team rebuilds both releases from a checkout of commit 5453113 as for
release 1.0 below, with ``make release``. On 15 cores the release run took
210 minutes, and the views in ``build/handoff`` then carry the checksums
above, every file included.

Open items
~~~~~~~~~~

- Nothing is open in ``signoff/pending``.
- The minimum input delay of the top's ports must still be agreed with chip
  integration (Release 1.0, Open items), since the 1.1 tops keep the 1.0
  layout.

Known weaknesses
~~~~~~~~~~~~~~~~

- ``short_windows`` writes INTEG_LOG2 and MANUAL in each phase of a fill at
  the resolution of the fill strobes. A write that reaches the lane in the
  very cycle of the 56th strobe, or the cycle before, is not run, because the
  bench's register writes land 8 to 16 cycles after they are issued. MANUAL
  writes in the cycles around a sweep's apply are not run either, and the run
  drives traffic on port 0 only. The seven mutants that
  ``make search-mutants`` plants are all caught (Verification).
- Two survivors of earlier mutation draws of the 1.1 tops are now caught by
  added cases (run record Release 1.1 function). An allocator that applied
  pending moves in any cycle fails ``short_windows``. An inverted
  ``place_write`` condition of lane 0's ``place_idx_q`` left segment 0's
  index unchanged when the walk moved it, and no run moved that segment in
  lane 0. ``sweeps`` now does, and the release run's draw catches it (20 of
  20 in control). The meeting of a register move and a move by the walk of
  the same segment is run at one residue of the register clock only, the one
  at which this bench lands the write in the cycle of the apply
  (``sweeps``).
- The sign-off's frozen check refuses a start layout equal to the final one,
  and the 1.1 tops' DEF is a byte copy of the 1.0 tops'. Their ``[frozen]``
  tables therefore start from the 1.0 tops' netlists (ports, netlist, clock
  tree and logic unchanged), and ``make search-top-same`` compares the DEF
  byte for byte with release 1.0's, which covers placement, wires, pins and
  outline.
- The top's static drop is 1.97% against the 2% allowed, up from the 1.90% of
  release 1.0 because the lanes' workload power rose (Figures).
- The known weaknesses of release 1.0 hold for release 1.1 as well, but for
  automatic allocation at K = 4 to 6, which release 1.1 holds to windows of
  2^7 errors, and for the extraction of the lane views, which is sign-off's.

Release 1.0
-----------

Release 1.0 is its first hand-off to chip integration. It holds two
revisions, each at both levels:

.. list-table::
   :header-rows: 1

   * - Revision
     - Use
     - Hold uncertainty
     - Data transition
     - Made by
   * - base
     - standard temperature range
     - 5 ps
     - 150 ps
     - the layout flow, from the RTL
   * - eco
     - extended temperature range
     - 10 ps
     - 100 ps
     - the hold and transition ECO on copies of the routed base

Both revisions have the same outline, pins, clock trees and macros. The
release is commit fc4b3f4. Its RTL, constraints, flow and scripts are those of
commit fae66ce, which the release run built from the RTL and judged; the
commits up to fc4b3f4 add only these notes and the records of that run. The
layouts are those of the lane at commit 0d9924c and the top at commit
1f9cc18, whose M7 straps meet the grid's via rule (run record Stock-class DRC
markers at the top). The RTL was frozen at commit 1513a80 and changed in
logic once since, in 0d9924c, for the third review's case T4 (covered
clusters measured by amplitude). It later gained assertions and covers only,
with byte-identical netlists. The outlines are locked by goals of the limits
(run record Outlines at RTL freeze), and the worst paths of every level and
revision are in the generated record Worst paths.

Views
~~~~~

``make handoff`` writes one folder a revision, ``build/handoff/base`` and
``build/handoff/eco``, with one folder a level in each. The Integration notes
(section Views) describe the files. Every folder has its ``SHA256SUMS``, and
each revision's folder carries the Interface specification, the budgets, the
pin order and the Integration notes. The eco folder also carries the ECO's
run record.

.. list-table::
   :header-rows: 1

   * - View
     - Files in each level's folder
     - Written by
   * - Layout
     - ``6_final.gds``
     - ``make lane-gds``, ``make top-gds``; for eco, ``make lane-eco top-eco``
   * - Netlist
     - ``6_final.v``
     - ``make lane-route``, ``make top-route``; for eco, ``make lane-eco top-eco``
   * - Parasitics
     - ``6_final.spef``
     - ``make handoff``, with OpenROAD's extraction as sign-off reads it
   * - Abstract
     - ``LEVEL.lef``
     - ``make lane-abstract``, ``make top-abstract``; for eco, ``make lane-eco top-eco``
   * - Timing views
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - the same targets, one session a corner
   * - Constraints
     - ``LEVEL.MODE.CORNER.sdc`` and ``LEVEL.ports.CORNER.sdc``; for eco, also ``eco/LEVEL.MODE.CORNER.sdc``
     - ``make handoff`` (``scripts/handoff_sdc.py``), stand-alone
   * - Pin order
     - ``pin_order.rst`` in the revision's folder
     - ``make pin-order`` (``scripts/pin_order.py``)
   * - Port budgets
     - ``budgets.rst`` in the revision's folder
     - written from the lane's closure runs

``make handoff-check`` times each level's folder on its own, one mode and
corner a session, and compares every port's worst setup and hold slack with
sign-off's. On the release build every port of both levels and revisions matched within
0.001 ps, in both modes at SS, FF and TT.

Checksums
^^^^^^^^^

The ``SHA256SUMS`` of the hand-off folders of the release build. They
identify the files delivered. The GDS and SPEF of that build carried the time
they were written, so a rebuild cannot reproduce those eight checksums; a
rebuild of a later commit writes both without time stamps, and the lane's
Liberty views from sign-off's extraction (Release 1.1, Views).

.. code-block:: text

   base/ymir_lane
   06fc8049dfc40e187d3aab0f3446a783fb139db3a54e7fb15685bb147daef1e5  6_final.gds
   b3d101b11fb04b4fe675342e0617856c75b9efc3308a7e63425ef90bdb0bbd18  6_final.spef
   93d3bd5980761dafb165cb5b168670013af2a5c2149df0b1c833eee473e87652  6_final.v
   79ea53474ba3c1f2a9c072a6f596240c0e79d065e411dd3ecc6c0cc8284f166b  ymir_lane.func.FF.sdc
   21602ef1da76dfe9fb6168351bb3409cb94861da0f48d501e8233befd9207993  ymir_lane.func.SS.sdc
   927ecaa1f1b40e6053f4520bc078b2445db3af7f3e2b69c3c2a35caf3fee08c1  ymir_lane.func.TT.sdc
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  ymir_lane.lef
   38d6e52b55f5913f58d3cb0df7fbb11472b3b1b933f137d74444176b40d70b05  ymir_lane.ports.FF.sdc
   663fe6ee8077550f9fe708e2532839877eee49a5955618d1c42feaec0945a42b  ymir_lane.ports.SS.sdc
   23def2151e18354f18da0b64b465bd461a1d9b38da6bdfe48b61dac5f6d2e2fb  ymir_lane.ports.TT.sdc
   0e337a427f0a2e0609dcf89a7b650e66ba50e9323cdff9bd3d7afeb7cd69bdb4  ymir_lane.shift.FF.sdc
   d16b55fe6701e1fad4e3f5601fc4e8ac87a776fc5cf0ae7e2b2878f7dfff1159  ymir_lane.shift.SS.sdc
   6dcddf28bee77b2387d03acc2b37653d9f349d9e57732fad0c4439a19258752f  ymir_lane.shift.TT.sdc
   299712e5d47c37c9a049c2d0b871467f8c141017b04849c81eab04ec968a5d9a  ymir_lane_fast.lib
   68d6562b5d4274904ab8a597fed642c04e19330933d7d90a9c27837eb4f3c660  ymir_lane_slow.lib
   7023fdd25345a07196c54a6bc9b4e2e9d73a4a25ddff4885905d685742ac3583  ymir_lane_typical.lib

   base/ymir_ec
   430397f86399156a36a1660006c1da4773b4ade80cf8d75c4ca210ee62ad5df7  6_final.gds
   bf85110a9939b03c12a5c52ed028a0be9dcc5077de7d1c4af7949b67f52ab912  6_final.spef
   7e59aebefe43bcfffcd1f68e32d58b020f7b7aecbd60c19f72ace0ec588a9a2e  6_final.v
   a4afa91356acf1e5fbe140d179487d3d2fe6e0108b170a8a46124028003b3165  ymir_ec.func.FF.sdc
   45d675a0fd43afdf92f65fcd2a7c60426bb4c79b4736afc14489abb9d3f29aff  ymir_ec.func.SS.sdc
   8f9f4103f5d10f4f9898bfd98c74b1167e5e67097d57ce7b45d81473178231d6  ymir_ec.func.TT.sdc
   6b20a65ddf3f30dd5ee40b387a83661189cddc599b943352a7d265c0cda55e70  ymir_ec.lef
   5085cfebcd0dd97daa511966919d04c133d08cb3aab19f109e3df7338015a585  ymir_ec.ports.FF.sdc
   b67f6711fb4d80c3aaef9259ab40ebf90029c55d5e68b89d6012e30bbd74e489  ymir_ec.ports.SS.sdc
   367e98eafaacf531f58ac68e5b0e5f3b605c2914889d08f4165298d313ee5c4d  ymir_ec.ports.TT.sdc
   4e400966215f7191ba708b16faa1e96433b6585009ca6d41d04df63e17941b16  ymir_ec.shift.FF.sdc
   3062302891f017da304a6340927e66ab09a63358b9cc31f6e92d6f01882193c2  ymir_ec.shift.SS.sdc
   f22f6e98f7f6d90dc97239e1c78efa190d70fa01b9fd7d604d1e997350740a7d  ymir_ec.shift.TT.sdc
   59a7ab930d5107aa5466473e49d3fd42d365cb063a37d0259cf88280010627c9  ymir_ec_fast.lib
   75250dd549cb72dc51078ef045a3b333e3fd3ea02f0eddac8d83c800dff81b58  ymir_ec_slow.lib
   472279f0bc4d8afea0fdd5ab87e7525bc68f53a574dffb607a38da8df9efd51c  ymir_ec_typical.lib

   eco/ymir_lane
   55d003e032066045ce984b0a6b5819329a5076f463e0d06c90dba1734e3a67ad  6_final.gds
   be752bf07f2751e83c1420ab83001e8c5d19712bfb757f034093a32266bc4621  6_final.spef
   6fa1129ea3b10810ed2ce1b59817be260f8dae3c88d15fe6c6ecab22235e0d97  6_final.v
   e12701fe0c90f1d1d626d02b5065fbbe6c5b1266bca40273bfe1ea3f4e25aaa8  eco/ymir_lane.func.FF.sdc
   6620c633d29a98219cc821b118e3d9cf2a79b399aefe1aa3d1e165b494898d7d  eco/ymir_lane.func.SS.sdc
   5193e9cadfa457b2ae386730a5a80d351f6a3a7ab17f5538fcc5a7b8bdaa6037  eco/ymir_lane.func.TT.sdc
   530cb86746132d38832fdca73fc40aef6c267cbd2f9d4f77e248f9c818805752  eco/ymir_lane.shift.FF.sdc
   03366b0b1788b77647f535194b8572f76dfe9273ce74bf8e89fb0541e4d0058e  eco/ymir_lane.shift.SS.sdc
   6673a68460d219530fb1b700c7f2eb06eea537f4ce526fa151cb82c7e8729d94  eco/ymir_lane.shift.TT.sdc
   79ea53474ba3c1f2a9c072a6f596240c0e79d065e411dd3ecc6c0cc8284f166b  ymir_lane.func.FF.sdc
   21602ef1da76dfe9fb6168351bb3409cb94861da0f48d501e8233befd9207993  ymir_lane.func.SS.sdc
   927ecaa1f1b40e6053f4520bc078b2445db3af7f3e2b69c3c2a35caf3fee08c1  ymir_lane.func.TT.sdc
   7f2d6c8758ed8b57018952490f92a3cd4be2a0ba344860bd250a940e8bbc59d1  ymir_lane.lef
   d2bf79d8c6b2950d231ccc7a5ba491b8adb7d5988533f15cac9e4fc01bb23153  ymir_lane.ports.FF.sdc
   663fe6ee8077550f9fe708e2532839877eee49a5955618d1c42feaec0945a42b  ymir_lane.ports.SS.sdc
   23def2151e18354f18da0b64b465bd461a1d9b38da6bdfe48b61dac5f6d2e2fb  ymir_lane.ports.TT.sdc
   0e337a427f0a2e0609dcf89a7b650e66ba50e9323cdff9bd3d7afeb7cd69bdb4  ymir_lane.shift.FF.sdc
   d16b55fe6701e1fad4e3f5601fc4e8ac87a776fc5cf0ae7e2b2878f7dfff1159  ymir_lane.shift.SS.sdc
   6dcddf28bee77b2387d03acc2b37653d9f349d9e57732fad0c4439a19258752f  ymir_lane.shift.TT.sdc
   23f786d48e771aa90c964b5263c215d5b000a0a779d07b9c6b289fbea6e51f05  ymir_lane_fast.lib
   54d6d392211c66dc15416a60c23ab35f7ab95f285ab415701b9f12181f044a85  ymir_lane_slow.lib
   7ddec98ab7854175e7fa47b0e603fe9e55b06e8a8d093846fc96de3ce3b103b1  ymir_lane_typical.lib

   eco/ymir_ec
   cda7c005c7fcf1181084a4ddf1f7c63e66e9013b8e2644d3ad3bc425f6861668  6_final.gds
   acd9e78645de5fd582f82bb3bd4fa295dbe543c93f5cb06b02a0298d1393a67a  6_final.spef
   70248236673cc0cd5ca2f4a29981cbac5a5cbf89512da7b1f9c513c369202cf3  6_final.v
   ea1fb131772b8b5294f4bdb651f6ab1d5e8b96c2e43a440260f80517ccee3ee2  eco/ymir_ec.func.FF.sdc
   01aef5546b7f2a2a42e5805b0bde445ab662647fe005e13a98622977561441bf  eco/ymir_ec.func.SS.sdc
   ffd62ef0c35ef9e51edf9f90be9a65d3259cd71d347c1c31c3131d70c9cbb606  eco/ymir_ec.func.TT.sdc
   459137e520001831e38e5b0a3032c900236de4c63cbd381b9e5975ecf2eec0b6  eco/ymir_ec.shift.FF.sdc
   3969c9669e58b128a1479da2e57aefcb6897314cfd0b0898871e4591d4d21d71  eco/ymir_ec.shift.SS.sdc
   7ec48c5563011102618f3c663adf01bc7aaa577e5cd37e6decc2b32f04cd0f0c  eco/ymir_ec.shift.TT.sdc
   a4afa91356acf1e5fbe140d179487d3d2fe6e0108b170a8a46124028003b3165  ymir_ec.func.FF.sdc
   45d675a0fd43afdf92f65fcd2a7c60426bb4c79b4736afc14489abb9d3f29aff  ymir_ec.func.SS.sdc
   8f9f4103f5d10f4f9898bfd98c74b1167e5e67097d57ce7b45d81473178231d6  ymir_ec.func.TT.sdc
   6b20a65ddf3f30dd5ee40b387a83661189cddc599b943352a7d265c0cda55e70  ymir_ec.lef
   79db99f690a0d9db4a901def87729b7cb49bab550c22c7649ba3bcbfc411dc5c  ymir_ec.ports.FF.sdc
   2027979fcaf6a47df775e71b34902184300f3e3a66982211cec90904610d48ec  ymir_ec.ports.SS.sdc
   81cd9222328cea8b4298af23e909cd22de3e9766dd90e29ff516f347620380d2  ymir_ec.ports.TT.sdc
   4e400966215f7191ba708b16faa1e96433b6585009ca6d41d04df63e17941b16  ymir_ec.shift.FF.sdc
   3062302891f017da304a6340927e66ab09a63358b9cc31f6e92d6f01882193c2  ymir_ec.shift.SS.sdc
   f22f6e98f7f6d90dc97239e1c78efa190d70fa01b9fd7d604d1e997350740a7d  ymir_ec.shift.TT.sdc
   82a5e7a95bfb488dab61a26693ddf03bc11c5ed8c4feb06da7dbca0e6ea55e4f  ymir_ec_fast.lib
   210bb5e68b4f4695a37b7fa3d65e7f871fc46b113863934145d98833440a73df  ymir_ec_slow.lib
   63bc79b6cb8a5f536b3abc0293143c20f0ccd0885577cfc6590bb0b6956b902e  ymir_ec_typical.lib

Figures
~~~~~~~

Figures at SS (0.63 V, 100 C) unless noted, from the release run of
``make release`` on a fresh clone of commit fae66ce with an empty build
folder (run record Release run).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ymir_lane``
     - ``ymir_ec``
     - ``ymir_lane``, eco
     - ``ymir_ec``, eco
   * - Verdict, with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, SS
     - +40.4 ps
     - +116.2 ps
     - +40.4 ps
     - +120.9 ps
   * - Hold slack, FF
     - +5.1 ps (5 ps uncertainty)
     - +8.9 ps (5 ps)
     - +5.0 ps (10 ps)
     - +5.1 ps (10 ps)
   * - Static drop, worst rail
     - 0.53%
     - 1.90%
     - 0.53%
     - 1.90%
   * - Power, TT, sign-off workload
     - 35.44 mW
     - 285.43 mW, lanes included
     - 35.44 mW
     - 285.43 mW
   * - DRC markers judged, and not judged (stock-class)
     - 0, 15,882
     - 0, 254,511
     - 0, 15,882
     - 0, 256,474
   * - Cells, synthesis and routed
     - 28,933 and 37,453
     - 1,443 and 7,148
     - 17 added
     - 1 added, 1 resized

Both levels time together flat with +32.0 ps of setup and +5.8 ps of hold.
Coverage is 99.7% of lines and 98.5% of branches, and the mutation runs caught
28 of 30 and 20 of 20 in the lane's draw, 29 of 30 and 19 of 20 in the top's.
The ECO changed 0.045% of the lane's instances and 0.028% of the top's, and
its hold buffers are 1.03% of a lane's area, 5.44% of the top's own and 1.11%
of the design's. Targets, below, gives every target with its run, as the
release run of release 1.1 measured it.

Targets
~~~~~~~

Every target of the design against the 1.0 configurations, from the release
run of release 1.1 (commit 5453113). Since release 1.0, the lane's views for
sign-off and hand-off are written from sign-off's extraction (run record Lane
views on sign-off's extraction), and the GDS and SPEF carry no time stamps
(run record Reproducible layout and parasitics views). Neither changes a
layout. That run built the 1.0 levels again from the RTL with these views and
judged them with the release bars. Figures are at SS, 0.63 V, 100 C unless
noted. "Lane run" and "top run" are its whole sign-off runs (run records Lane
sign-off and Top sign-off describe the layouts), and "own checks" are the
project's scripts that ``make release`` runs on the same build.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Lane throughput
     - 400 Msamples/s per lane, no stalls
     - 400.04 on the slowest lane
     - bench ``workload``, lane run
   * - rx to out latency
     - at most 6 cycles
     - 4
     - bench ``workload``, lane run
   * - Error to coefficient latency
     - at most 5 cycles
     - 3 cycles from the top's pins, 2 from the lane's, in every coefficient
       update of every run
     - ``make sim``, every run; ``make latency-fault``
   * - Core clock
     - 900 MHz
     - lane setup +40.4 ps at SS; top +121.1 ps; flat across both levels +39.6 ps
     - lane run; top run; own checks
   * - Hold, 5 ps uncertainty
     - met at SS and FF
     - lane +5.1 ps at FF; top +8.9 ps; flat +5.1 ps
     - lane run; top run; own checks
   * - Max transition
     - 150 ps data, 80 ps clock
     - electrical checks passed at both levels; worst clock net 76.6 ps in the
       lane (SRAM clock buffer), 66.0 ps at the top
     - lane run; top run; own checks
   * - SLVT share
     - at most 35% of cells
     - lane 8.39%, top 18.20%, chip 8.62% of routed cells
     - own checks
   * - Partition
     - rectangle, 52% starting utilization, M5
     - 106.1 x 106.1 um, 52.2%, M2 to M5
     - own checks (floorplan)
   * - Top
     - L-shaped, channels at most 12 um, M7
     - polygon die 464.2 x 352.3 um, 10 um channels, 8 to 12 um strips
     - run record Top-level floorplan on the L-shaped die
   * - Outline goals
     - lane 11,200 to 11,300 um2, top 163,500 to 163,600 um2
     - 11,254 and 163,560 um2
     - lane run; top run
   * - Static IR drop
     - 1% in a lane, 2% at the top, 2 mW a macro
     - lane 0.53%; top 1.90% with each lane at its own run's 35.44 mW
     - lane run; top run
   * - Lane cells
     - 28,000 (estimate)
     - 28,933 at synthesis, 37,453 placed, SEGMENTS = 5
     - lane run
   * - Top cells
     - 10,000 (estimate)
     - 1,443 of its own at synthesis, 7,148 placed; 232,872 in all
     - top run
   * - DRC, LVS
     - clean
     - 0 judged DRC markers and LVS passed at both levels. The deck checks a
       sample of windows: 36 of the lane's 121 and 339 of the top's 1,692 (a
       fifth). Markers in rules that stock blocks break too, not judged:
       15,882 in the lane, 254,511 at the top
     - lane run; top run
   * - Coverage
     - 90% of lines and branches
     - 99.7% lines, 98.5% branches
     - top run
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - lane draw 28 of 30, 20 of 20; top draw 29 of 30, 19 of 20
     - lane run; top run
   * - Scan
     - every chain shifts
     - lane 2 chains of 2,924 and 2,923 flops, top 17 chains
     - own checks
   * - ECO (10 ps hold, 100 ps transition)
     - within 3% of instances, 8% hold-buffer area; setup met
     - lane: 17 cells added (0.045%), hold +5.0 ps, setup +40.4 ps; top: 2
       cells changed (0.028%), hold +5.1 ps, setup +120.9 ps, worst data net
       94.8 ps; hold buffers 1.03% of a lane's area, 5.44% of the top's own,
       1.11% of the design's
     - lane and top ECO runs (run record Hold and transition ECO)

Tools
~~~~~

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
     - Use
   * - ``signoff``
     - 1.6d
     - the project's sign-off, every check of both levels and revisions
   * - OpenROAD-flow-scripts with the ASAP7 platform
     - as installed in ``$FLOW_HOME``
     - flow scripts and platform files for the layout
   * - OpenROAD
     - 26Q2
     - extraction, timing views, hand-off references, own timing sessions
   * - OpenSTA
     - 3.1.0
     - the hand-off check
   * - Yosys with read_slang, SymbiYosys
     - 0.69, 0.68
     - the register port's proof
   * - Verilator
     - 5.046
     - the project's bench runs and fault runs
   * - KLayout
     - 0.30.8
     - the GDS merge
   * - Python
     - 3.11, with NumPy
     - the reference model and the own checks

The synthesis, layout, simulation and equivalence tools, with their versions
and the steps each runs, are listed in ``tools/README.rst``.

Open items
~~~~~~~~~~

- Nothing is open in ``signoff/pending``.
- The top's input ports have a minimum input delay of 0 against the derated
  reference register, with no clock-to-output. 480 of the top's 587 hold
  cells serve them (run record Top hold-buffer area). A minimum of about one
  register's clock-to-output would remove most of them, and must be agreed
  with chip integration.

Known weaknesses
~~~~~~~~~~~~~~~~

- Four mutants survive the sign-off's two draws, and none can be seen at the
  pins with inputs that the interface allows. ``walking`` in the allocator
  was proved equivalent at five segments. A reload of ``reg_rdata`` while
  done is seen copies the value already held. ``make formal`` proves an
  assertion of this, bound into the register port, for every master that
  keeps the four-phase handshake with ``clk_reg`` at 8 to 10 ``clk`` cycles.
  The interface allows ``clk_reg`` to run slower, or to stop outside a
  register-port reset, but the bench runs it at 100 MHz only and the proof
  at 8 to 10 ``clk`` cycles a period, so neither covers a slower or stopped
  ``clk_reg``.
  A history write while the last strobe of a word is awaited is rewritten at
  that strobe before any read, and an inverted clock on the correlator's gate
  moves the ranked table half a cycle early, within the free cycle of a
  register read. Assertions of the specification's write and report timing
  in ``ymir_history`` and ``ymir_correlator`` catch these two in every bench
  run, but the sign-off's mutation run leaves assertions out, so they stay
  survivors there.
- Automatic allocation is specified for K = 7 to 12 only, from model runs,
  and the hardware of release 1.0 accepts K = 4 to 6 in it as well
  (Interface specification, Automatic allocation). Release 1.1 holds the
  search to 2^7 errors a window. In closed-loop model runs on the channel
  types of the bench runs (run record Automatic allocation against
  INTEG_LOG2), no lane settled from the reset placement within 12 sweeps at
  K = 4, and 27 of 80 did at K = 5. At K = 6 every lane settled, but one took
  16 sweeps and the noise excess of a settled lane reached 4,050 against a
  HYSTERESIS of 4096. From K = 7 every lane of these runs settled within four
  sweeps and did not move again. These are model runs with four to eight
  channel seeds, and one or two at K = 10 to 12. With 32 seeds, and on
  channels with a cluster at the bottom of the range, a few lanes settled only
  at the fifth sweep end, or later with weaker clusters beside it, so no
  settling time is specified (Interface specification, Automatic
  allocation). The RTL runs the search only at K = 7, in
  the bench runs ``sweeps`` and ``allocation``. The runs ``workload``,
  ``resets`` and ``sweep_ends`` still use automatic mode at K = 4, where they
  check the allocator's rules but not its search.
- A covered cluster is rated by the larger of its measured energy and its
  halved coefficient energy (specification, Allocator). The measured energy
  carries the noise of one correlator window, so HYSTERESIS must cover the
  noise of two windows where it covered one before. The back-and-forth of the
  old rule is shown at the rule level by model checks. With the current rule,
  no settled lane of the closed-loop model runs moved again at K = 7 to 12.
- The bench runs ``sweep_ends`` and ``windows`` reach two coincidences that
  depend on the register port's latency: a register move in the cycle of an
  allocator move (one of 11 attempts) and a CORRELATOR read in a window's
  energy step (3 of 9). Covers in the RTL count them, but no check fails if a
  later change of the port's latency stops them being reached.
- The latency checker is bound into the lane's update unit and reaches the
  lane's and the top's pins by module name. The sign-off command's bench may
  not reach inside the design, so only the project's own RTL runs
  (``make sim`` and ``make latency-fault``) compile it. The sign-off's bench,
  coverage and gate-level runs do not measure the latency. The checker takes
  its lane number from the instance names ``u_lane0`` to ``u_lane7``.
- The bench turns the design's assertions on only in the first core reset,
  since the gate-level runs start every flop at a random value. The first 48
  ``clk`` cycles of a run are therefore not checked by them.
- The lane's equivalence proof is one way (registers free), with only
  ``scan_en`` held, and the top is not proved by the equivalence checker.
- The scan shift run has no cell delays, so it proves the chains'
  connections and polarities, not their shift timing, which the sign-off runs
  time in the shift mode.
- The flat timing run keeps the port budgets' reference at the top's own
  registers by hiding the lane flops while the constraints are read. If the
  constraints' helper stopped using the registers' list, the reference would
  move, and the run only notes a mismatch.
- In the release build of release 1.0, the lane's Liberty views and the flat
  timing run read the router's own extraction, which put the lane's port
  slacks up to 12.8 ps at SS from sign-off's. The top of release 1.0 was laid
  out and repaired over those views. Release 1.1 writes the 1.0 views again
  from sign-off's extraction, and the top is now signed off and handed off
  over them, but it was not laid out again, since a top rebuilt over the new
  views took its extended-temperature ECO over the hold-buffer budget (run
  record Lane views on sign-off's extraction). At ``rst_n`` the views differ
  from flat timing by design. They are pessimistic in the functional mode,
  and in the shift mode the reset's maximum delay is timed only by the flat
  run (+99.6 ps at SS).
- The top's Liberty views leave out path exceptions given with -through or
  -to, so they may be tighter than the top.
- The hand-off constraints come one set a corner, since no single reference
  pin kept the lane's port slacks within 1 ps of sign-off's at all three
  corners (1.9 ps off at SS). Their shift mode leaves the clock gates' scan
  enable undetermined, which sign-off, reading its own copy of the kit's
  sequential Liberty, does not need. ``make handoff-check`` compares only
  ports that start or end an endpoint's worst path, as sign-off lists them,
  so the clocks, the case-analysis pins and unread inputs are not compared.
- The lane's SRAM clock nets reach 76.6 ps at SS on sign-off's extraction
  (76.5 ps in the release build of release 1.0), 3.4 ps under the clock-net
  limit of 80 ps.
- The top's static drop is 1.90% on VDD against the 2% allowed. The M7 straps
  were narrowed to 0.288 um so that the grid's V6 cuts meet V6.M7.AUX.2,
  which raised the drop from 1.55% (run record Stock-class DRC markers at the
  top). A drop that counts each lane's current at its own M5 straps would be
  lower, so the figure is a bound.
- The sign-off deck does not judge 254,511 markers at the top and 15,882 in
  the lane, in rules that stock blocks break too. Nearly all are AUX.2 via
  rules that the kit's own VIA56 and M7 to M8 vias, and the M2 to M5 via
  stack of the platform's grid, break on any grid (same record). The deck
  checks a sample of windows, a fifth of the top's and 36 of the lane's 121.

Rebuilding
~~~~~~~~~~

A chip team rebuilds both revisions from a checkout of commit fc4b3f4:

#. Install the tools above and those in ``tools/README.rst``, with
   ``$FLOW_HOME`` and ``$PDK_ROOT`` set.
#. Point ``build/`` at an empty folder outside the checkout.
#. Run ``make release`` (or ``make signoff``, without the release bars). It
   builds both levels from the RTL to GDS, makes the ECO revision, runs the
   whole sign-off of all four configurations, the project's own checks with
   their planted faults, ``make handoff`` and the hand-off check. On 15 cores
   it took 104 minutes for the release run.
#. The views are then in ``build/handoff``. Their checksums equal those above
   but for the GDS and SPEF of each folder, which carry the time of writing.

``make ci`` runs the shorter checks of every change (about 20 minutes).
