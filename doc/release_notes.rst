Release notes, Ymir-EC 1.0
==========================

Ymir-EC is the sparse echo and NEXT canceller of two 5GBASE-T ports, in ASAP7
at 900 MHz. The top level ``ymir_ec`` holds the port registers, the register
port and the distribution of references and errors around eight copies of the
hardened lane ``ymir_lane``, each with four ``fakeregfile_64x64`` macros.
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
release is tag ``v1.0``. Its RTL, constraints, flow and scripts are those of
commit fae66ce, which the release run built from the RTL and judged; the
commits up to the tag add only these notes and the records of that run. The
layouts are those of the lane at commit 0d9924c and the top at commit
1f9cc18.

Views
-----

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
~~~~~~~~~

The ``SHA256SUMS`` of the hand-off folders of the release build:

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
-------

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
of the design's. The README's targets table gives every target with its run.

Tools
-----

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

Open items and known weaknesses
-------------------------------

Nothing is open in ``signoff/pending``. The README lists the known
weaknesses, each with its reason:

- Four mutants survive the sign-off's two draws. One was proved equivalent at
  five segments, and assertions and a proof answer the other three outside
  the sign-off's mutation run, which leaves assertions out.
- Automatic allocation is specified for INTEG_LOG2 7 to 12 only, from model
  runs.
- Two coincidences of the directed bench runs depend on the register port's
  latency, and no check fails if they stop being reached.
- The latency checker runs only in the project's own RTL runs, and the
  design's assertions are off for the first 48 cycles of a run.
- The lane's equivalence proof is one way, and the top is not proved by the
  equivalence checker.
- The lane's SRAM clock nets reach 76.5 ps against 80 ps.
- The scan shift run has no cell delays.
- The flat timing run and the lane's Liberty views read the flow's own
  extraction, which differs from sign-off's by up to 12.8 ps at the lane's
  ports.
- The top's Liberty views leave out exceptions given with -through or -to.
- The hand-off constraints come one set a corner, and their shift mode leaves
  the clock gates' scan enable undetermined.
- The top's static drop is 1.90% against 2%.
- 254,511 markers at the top and 15,882 in the lane lie in rules that the
  deck does not judge, most of them broken by the kit's own vias, and the
  deck checks a sample of windows.
- The top's input ports carry a minimum input delay of 0 against the derated
  reference, which takes 480 of its 587 hold cells; a realistic minimum must
  be agreed with chip integration.

Rebuilding
----------

A chip team rebuilds both revisions from a checkout of tag ``v1.0``:

#. Install the tools above and those in ``tools/README.rst``, with
   ``$FLOW_HOME`` and ``$PDK_ROOT`` set.
#. Point ``build/`` at an empty folder outside the checkout.
#. Run ``make release`` (or ``make signoff``, without the release bars). It
   builds both levels from the RTL to GDS, makes the ECO revision, runs the
   whole sign-off of all four configurations, the project's own checks with
   their planted faults, ``make handoff`` and the hand-off check. On 15 cores
   it took 104 minutes for the release run.
#. The views are then in ``build/handoff``. Their checksums must equal those
   above.

``make ci`` runs the shorter checks of every change (about 20 minutes).
