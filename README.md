# Ymir-EC

Ymir-EC is a sparse echo and NEXT canceller for two ports of an octal
5GBASE-T PHY, in ASAP7 at 900 MHz. Each of its eight lanes cancels the echo
tail and near-end crosstalk of one receive pair at delays 32 to 487 symbols,
beyond what the equalizer's dense canceller covers, and delivers one 12-bit
cancelled sample per symbol at 400 MBd. The top level `ymir_ec` holds the port
registers, the register port and the distribution of references and errors
around eight copies of the hardened lane `ymir_lane`, each with four
`fakeregfile_64x64` history macros.

![ymir_ec, the L-shaped top with its eight routed lanes](doc/images/ymir_ec.png)

## Releases

The repository holds no tags. Each release is named by its commit.

| Release | Commit | Contents | Signed off by |
|---|---|---|---|
| 1.1 | 5453113 | the automatic search held to its specified window, a functional ECO of both 1.0 revisions; the 1.0 views written again from sign-off's extraction and without time stamps | one `make release` on a fresh clone of 5453113, all eight configurations of both releases (`runs/make_signoff.rst`) |
| 1.0 | fc4b3f4 (sources, flow and scripts of fae66ce) | base and extended-temperature revisions, both levels | one `make release` on a fresh clone of fae66ce (`runs/make_signoff.rst`) |

**Release 1.1.** Automatic allocation now integrates every correlator window
over at least 2^7 errors, and a sweep with a shorter window moves nothing
(specification, Window length and Short windows). The change is a patch,
`eco/search.patch`, on the released sources, and a scripted ECO on the routed
1.0 lanes of both revisions: 8 cells added in each lane (0.02% of its
instances), no 1.0 cell moved, no register, pin or clock sink added
(`runs/search_eco.rst`). The tops keep their 1.0 layout. The release
run of commit 5453113, on a fresh clone with an empty build folder, built both
releases from the RTL and gave SIGNOFF PASS with the release bars and the
record compared in all eight configurations, the four 1.1 ones with their
`[frozen]` tables against the 1.0 databases (`runs/make_signoff.rst`,
`runs/search_signoff.rst`). The ECO'd lanes are proved equal to the patched
RTL while the 1.0 lane is refuted. The release notes
(`doc/release_notes.rst`) give the views, checksums and what is open.

**Release 1.0.** Both revisions are signed off and handed to chip
integration: `ymir_lane` and `ymir_ec`, and their extended-temperature
revision made by the hold and transition ECO on copies of the routed
databases (`runs/eco.rst`). It was released after one `make release` run on
a fresh clone of commit fae66ce with an empty build folder, which built every
level from the RTL to GDS and gave SIGNOFF PASS in all four configurations.
Since then the lane's views for sign-off and hand-off are written from
sign-off's extraction (`runs/lane_views.rst`), and the GDS and SPEF carry no
time stamps (`runs/reproducible_views.rst`). Neither changes a layout. The
release run of release 1.1 (commit 5453113) built the 1.0 levels again with
these views and judged them with the release bars, and the figures below come
from it (`runs/make_signoff.rst`).

The layouts are those of the lane at commit 0d9924c and the top at commit
1f9cc18, whose M7 straps meet the grid's via rule
(`runs/ymir_ec_drc_markers.rst`). The RTL was frozen at commit 1513a80 and
changed in logic once since, in 0d9924c, for the third review's case T4
(covered clusters measured by amplitude). It later gained assertions and
covers only, with byte-identical netlists. The outlines are locked by goals
of the limits (`runs/outlines.rst`), and the worst paths of every level and
revision are in `runs/worst_paths.rst`.

## Targets

Figures at SS, 0.63 V, 100 C unless noted, from the release run of commit
5453113. "Lane run" and "top run" are the whole sign-off runs of that run
(`runs/ymir_lane_signoff.rst`, `runs/ymir_ec_signoff.rst` describe the
layouts); "own checks" are the project's scripts that `make release` runs on
the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane throughput | 400 Msamples/s per lane, no stalls | 400.04 on the slowest lane | bench `workload`, lane run |
| rx to out latency | at most 6 cycles | 4 | bench `workload`, lane run |
| Error to coefficient latency | at most 5 cycles | 3 cycles from the top's pins, 2 from the lane's, in every coefficient update of every run | `make sim`, every run; `make latency-fault` |
| Core clock | 900 MHz | lane setup +40.4 ps at SS; top +121.1 ps; flat across both levels +39.6 ps | lane run; top run; own checks |
| Hold, 5 ps uncertainty | met at SS and FF | lane +5.1 ps at FF; top +8.9 ps; flat +5.1 ps | lane run; top run; own checks |
| Max transition | 150 ps data, 80 ps clock | electrical checks passed at both levels; worst clock net 76.6 ps in the lane (SRAM clock buffer), 66.0 ps at the top | lane run; top run; own checks |
| SLVT share | at most 35% of cells | lane 8.39%, top 18.20%, chip 8.62% of routed cells | own checks |
| Partition | rectangle, 52% starting utilization, M5 | 106.1 x 106.1 um, 52.2%, M2 to M5 | own checks (floorplan) |
| Top | L-shaped, channels at most 12 um, M7 | polygon die 464.2 x 352.3 um, 10 um channels, 8 to 12 um strips | Top-level floorplan on the L-shaped die |
| Outline goals | lane 11,200 to 11,300 um2, top 163,500 to 163,600 um2 | 11,254 and 163,560 um2 | lane run; top run |
| Static IR drop | 1% in a lane, 2% at the top, 2 mW a macro | lane 0.53%; top 1.90% with each lane at its own run's 35.44 mW | lane run; top run |
| Lane cells | 28,000 (estimate) | 28,933 at synthesis, 37,453 placed, SEGMENTS = 5 | lane run |
| Top cells | 10,000 (estimate) | 1,443 of its own at synthesis, 7,148 placed; 232,872 in all | top run |
| DRC, LVS | clean | 0 judged DRC markers and LVS passed at both levels. The deck checks a sample of windows: 36 of the lane's 121 and 339 of the top's 1,692 (a fifth). Markers in rules that stock blocks break too, not judged: 15,882 in the lane, 254,511 at the top | lane run; top run |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | top run |
| Mutants | 85% of 30, 70% of 20 in control | lane draw 28 of 30, 20 of 20; top draw 29 of 30, 19 of 20 | lane run; top run |
| Scan | every chain shifts | lane 2 chains of 2,924 and 2,923 flops, top 17 chains | own checks |
| ECO (10 ps hold, 100 ps transition) | within 3% of instances, 8% hold-buffer area; setup met | lane: 17 cells added (0.045%), hold +5.0 ps, setup +40.4 ps; top: 2 cells changed (0.028%), hold +5.1 ps, setup +120.9 ps, worst data net 94.8 ps; hold buffers 1.03% of a lane's area, 5.44% of the top's own, 1.11% of the design's | lane and top ECO runs (`runs/eco.rst`) |

### Release 1.1

Figures of the four 1.1 sign-off runs and the own checks of the release run
of commit 5453113 (`runs/make_signoff.rst`, `runs/search_signoff.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Automatic windows | at least 2^7 errors; no move after a short window | bench run `short_windows` against the model; fails on the 1.0 RTL | `make search-sim`, `make search-fault`, 1.1 sign-off bench |
| Manual allocation | as in 1.0 | the six 1.0 manual-mode runs pass on the 1.1 RTL with their released vectors | `make search-manual` |
| Model runs, K = 4 to 6 | every lane settles as at K = 7 | 240 of 240 lanes within 4 sweeps | `make search-allocation-runs` |
| Change | at most 0.5% of the lane's instances | 8 cells added in each lane (0.021%), none removed, resized or moved; the tops unchanged | lane and top 1.1 runs (frozen, goals), `make eco-budget-search`, `make search-top-same` |
| Extended-temperature revision from the 1.0 base | 3% of instances, 8% hold-buffer area | 25 instances (0.06%), 1.03% | `make eco-budget-search` |
| Equivalence | ECO'd lanes equal to the patched RTL | both EQUIVALENT; the 1.0 lane NOT-EQUIVALENT | `make search-equiv`, `make search-equiv-fault`, sign-off equiv |
| Core clock | 900 MHz | lane +40.4 ps, top +121.1 ps (both revisions within 0.2 ps) | 1.1 runs |
| Hold | met; 10 ps uncertainty in the extended-temperature revision | lane +5.1 ps (+5.0 at 10 ps), top +8.9 ps (+5.1 at 10 ps) | 1.1 runs |
| Static IR drop | 1% lane, 2% top | lane 0.53%, top 1.97% | 1.1 runs |
| Coverage, mutants | 90%; 85% and 70% | top 99.7% lines, 98.5% branches; 29 of 30 and 20 of 20; lane 28 of 30 and 20 of 20 | 1.1 runs |

## Known weaknesses

- Four mutants survive the sign-off's two draws, and none can be seen at the
  pins with inputs that the interface allows. ``walking`` in the allocator
  was proved equivalent at five segments. A reload of ``reg_rdata`` while
  done is seen copies the value already held: `make formal` proves an
  assertion of this, bound into the register port, for every master that keeps
  the four-phase handshake with ``clk_reg`` at 8 to 10 ``clk`` cycles. A
  history write while the last strobe of a word is awaited is rewritten at
  that strobe before any read, and an inverted clock on the correlator's gate
  moves the ranked table half a cycle early, within the free cycle of a
  register read. Assertions of the specification's write and report timing in
  ``ymir_history`` and ``ymir_correlator`` catch these two in every bench run,
  but the sign-off's mutation run leaves assertions out, so they stay
  survivors there.
- In release 1.0, automatic allocation is specified for K = 7 to 12 only and
  the hardware accepts K = 4 to 6 in it as well (Interface specification,
  Automatic allocation); release 1.1 holds the search to 2^7 errors a window.
  In closed-loop model runs on the
  channel types of the bench runs (run record Automatic allocation against
  INTEG_LOG2), no lane settled from the reset placement within 12 sweeps at
  K = 4 and 27 of 80 did at K = 5. At K = 6 every lane settled, but one took
  16 sweeps and the noise excess of a settled lane reached 4,050 against a
  HYSTERESIS of 4096. From K = 7 every lane settled within four sweeps and
  did not move again. These are model runs with four to eight channel seeds,
  and one or two at K = 10 to 12. The RTL runs the search only at K = 7, in
  the bench runs ``sweeps`` and ``allocation``. The runs ``workload``,
  ``resets`` and ``sweep_ends`` still use automatic mode at K = 4, where they
  check the allocator's rules but not its search.
- Release 1.1's run ``short_windows`` writes INTEG_LOG2 and MANUAL in each
  phase of a fill at the resolution of the fill strobes: a write that reaches
  the lane in the very cycle of the 56th strobe, or the cycle before, is not
  run, since the bench's register writes land 8 to 16 cycles after they are
  issued. MANUAL writes in the cycles around a sweep's apply are not run
  either, and the run drives traffic on port 0 only. The six mutants of the
  changed logic that `make search-mutants` plants are all caught.
- Two survivors of earlier mutation draws of the 1.1 tops are now caught by
  added cases (`runs/search_function.rst`). An allocator that applied pending
  moves in any cycle fails ``short_windows``. An inverted ``place_write``
  condition of lane 0's ``place_idx_q`` left segment 0's index unchanged when
  the walk moved it, and no run moved that segment in lane 0. ``sweeps`` now
  does, and the release run's draw catches it (20 of 20 in control). The
  meeting of a register move and a move by the walk of the same segment is
  run at one residue of the register clock only.
- The sign-off's frozen check refuses a start layout equal to the final one,
  and the 1.1 tops' DEF is a byte copy of the 1.0 tops'. Their `[frozen]`
  tables therefore start from the 1.0 tops' netlists (ports, netlist, clock
  tree and logic unchanged), and `make search-top-same` compares the DEF byte
  for byte with release 1.0's, which covers placement, wires, pins and
  outline.
- The bench runs ``sweep_ends`` and ``windows`` reach two coincidences that
  depend on the register port's latency: a register move in the cycle of an
  allocator move (one of 11 attempts) and a CORRELATOR read in a window's
  energy step (3 of 9). Covers in the RTL count them, but no check fails if a
  later change of the port's latency stops them being reached.
- The latency checker is bound into the lane's update unit and reaches the
  lane's and the top's pins by module name. The sign-off command's bench may
  not reach inside the design, so only the project's own RTL runs (`make sim`
  and `make latency-fault`) compile it; the sign-off's bench, coverage and
  gate-level runs do not measure the latency. The checker takes its lane
  number from the instance names `u_lane0` to `u_lane7`.
- The bench turns the design's assertions on only in the first core reset,
  since the gate-level runs start every flop at a random value. The first
  48 ``clk`` cycles of a run are therefore not checked by them.
- The lane's equivalence proof is one way (registers free), with only
  ``scan_en`` held; the top is not proved by the equivalence checker.
- A covered cluster is now rated by the larger of its measured energy and
  its halved coefficient energy (specification, Allocator). The measured
  energy carries the noise of one correlator window, so HYSTERESIS must cover
  the noise of two windows where it covered one before. The back-and-forth
  of the old rule is shown at the rule level by model checks. With the
  current rule, no settled lane of the closed-loop model runs moved again at
  K = 7 to 12.
- The lane's SRAM clock nets reach 76.6 ps at SS, 3.4 ps under the clock-net
  limit.
- The scan shift run has no cell delays, so it proves the chains' connections
  and polarities, not their shift timing, which the sign-off runs time in the
  shift mode.
- The flat timing run keeps the port budgets' reference at the top's own
  registers by hiding the lane flops while the constraints are read; if the
  constraints' helper stopped using the registers' list, the reference would
  move, and the run only notes a mismatch.
- The top's Liberty views leave out path exceptions given with -through or
  -to, so they may be tighter than the top.
- The top's static drop is 1.90% on VDD against the 2% allowed. The M7
  straps were narrowed to 0.288 um so that the grid's V6 cuts meet
  V6.M7.AUX.2, which raised the drop from 1.55% (run record Stock-class DRC
  markers at the top). A drop that counts each lane's current at its own M5
  straps would be lower; the figure is a bound.
- The sign-off deck does not judge 254,511 markers at the top and 15,882 in
  the lane, in rules that stock blocks break too. Nearly all are AUX.2 via
  rules that the kit's own VIA56 and M7 to M8 vias, and the M2 to M5 via
  stack of the platform's grid, break on any grid (same record). The deck
  checks a sample of windows, a fifth of the top's and 36 of the lane's 121.
- The top's input ports have a minimum input delay of 0 against the
  derated reference register, with no clock-to-output. 480 of the top's 587
  hold cells serve them (run record Top hold-buffer area). A minimum of about
  one register's clock-to-output would remove most of them, and must be
  agreed with chip integration.
- The top of release 1.0 was laid out and repaired over lane views written
  from the router's own extraction, which put the lane's port slacks up to
  12.8 ps at SS from sign-off's. It is now signed off and handed off over views
  from sign-off's extraction, but was not laid out again, since a top rebuilt
  over the new views took its extended-temperature ECO over the hold-buffer
  budget (`runs/lane_views.rst`). At ``rst_n`` the views differ from flat
  timing by design: pessimistic in the functional mode, and in shift mode the
  reset's maximum delay is timed only by the flat run (+99.6 ps at SS).
- The hand-off constraints come one set a corner, since no single reference
  pin kept the lane's port slacks within 1 ps of sign-off's at all three
  corners (1.9 ps off at SS). Their shift mode leaves the clock gates' scan
  enable undetermined, which sign-off, reading its own copy of the kit's
  sequential Liberty, does not need. `make handoff-check` compares only ports
  that start or end an endpoint's worst path, as sign-off lists them, so the
  clocks, the case-analysis pins and unread inputs are not compared.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/sim/` holds simulation models of the macro and the kit clock gate |
| `tb/`, `model/`, `tests/cases/` | testbench and its latency checker, Python reference model and vector generator, generated vectors |
| `tests/formal/` | formal harness of the register port |
| `tests/faults/` | patches that plant the faults of the own checks' fault runs |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | flow settings and layout hooks for the lane and the top |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, budgets, design review |
| `runs/` | run table and run records |
| `scripts/` | the project's own checks |

## Building and testing

The test command, which CI runs, is

    make ci

It runs, one step at a time, the sign-off command's lock, design and bench
checks at both levels with coverage and mutants at the top, the same lock,
design and bench checks of release 1.1 on the patched copy of the sources, the
lane's flow
through detailed placement, the project's floorplan and scan check, the
equivalence of the placed lane with its RTL, the four-state run from
power-up (each of these three also on a bad input, where it must fail), the
bench's latency check on a lane with one register too many on its error path,
and the early sign-off of both levels. It closes with a count of passed and
failed steps. `make release` is `make signoff` with the sign-off command's release bars in
each level's run, and is how releases 1.0 and 1.1 were signed off. `make signoff` builds both levels to GDS and runs the whole sign-off of
each and the project's own checks: the floorplan and scan targets, the
four-state power-up run, the equivalence of the placed lane, the scan shift
through every chain, flat timing across both levels, clock-net transition
and the SLVT share, each also on a bad input where it must fail, the proof
of the register port's read data with its fault run, the latency fault run,
and the worst-path tables of both levels and revisions (`runs/worst_paths.rst`),
checked against sign-off's slacks. It then does the same for release 1.1:
the four 1.1 sign-off runs, the own checks of the 1.1 databases, every run of
the patched bench with its fault runs, the 1.0 manual-mode runs and the
mutants of the changed logic, the model runs at K = 4 to 6, and the lane pins
over the views against flat timing (`runs/lane_pin_views.rst`). It closes
with the hand-off of both releases, its timing check and the
reproducibility of its GDS and SPEF. `make hold-cells` sorts the top's hold cells
by the path each one serves. `make handoff`
gathers the views for chip integration (GDS, LEF, Liberty at three corners,
netlist, SPEF and stand-alone constraints of each level), `make handoff-check`
times each hand-off folder on its own against sign-off's port slacks,
`make reproducible-views` writes the GDS and SPEF of both levels and revisions
twice from the same databases and requires every byte to match between the two
and with the build's own files (`runs/reproducible_views.rst`), and
`make pin-order` writes
`doc/pin_order.rst`. `make` builds the lane and
top through placement, `make sim` runs the bench, `make formal` proves the
register port's read data, and `make cases`
regenerates the vectors from the model. `make allocation-runs` repeats the
model runs at the lowest K specified for automatic allocation, and
`make allocation-runs-fault` and `make allocation-fault` show that these runs,
the generator of the bench run `allocation` and that run itself fail when
HYSTERESIS is too small.

Release 1.1 holds automatic allocation to correlator windows of at least 2^7
errors (specification, Window length and Short windows). Its RTL change, model,
generator and vectors are one patch, `eco/search.patch`, on the released
sources. `make search-sources` applies it to a copy in `build/search`, which
`designs/ymir_ec_search.json` and `designs/ymir_lane_search.json` describe.
`make search-sim` runs every run of the patched bench on the copy,
`make search-fault` shows its run `short_windows` failing on the 1.0 RTL and on
a copy without the record of short windows, `make search-manual` runs the
release 1.0 manual-mode runs on the 1.1 RTL, and `make search-allocation-runs`
repeats the model runs at K = 4 to 6 (`runs/search_function.rst`).

Release 1.1 has the same own checks, named after the 1.0 targets with
`-search` added (the equivalence is `search-equiv`), and `make signoff` runs
them after the 1.0 ones.
`make signoff-search` builds the 1.1 layouts and runs the four 1.1 sign-offs
one at a time, each lane ahead of its top. The checks cover both 1.1
revisions: the floorplan check on each revised lane's final layout against
the floorplan of the 1.0 lane, the four-state run on the patched RTL, the
equivalence of both revised lanes, the scan shift, flat timing and clock-net
transition of each revision (`flat-timing-eco-search` and
`clock-slew-eco-search` for the extended-temperature one), the SLVT share and
the change budget. The budget counts each revised lane against the 1.0 lane it
starts from (at most 0.5% of the instances), the extended-temperature lane
also against the 1.0 base (3% of the instances and 8% hold-buffer area, as for
the 1.0 ECO), and each top, whose own cells must not change.
`make worst-paths-search` writes `runs/worst_paths_search.rst` from the 1.1
sign-off runs, `make handoff-search` writes the folders `build/handoff/search`
and `build/handoff/eco_search`, and `make handoff-check-search` times them
against the 1.1 sign-off runs. The worst paths and the hand-off check fail
before any timing session while a 1.1 sign-off run is missing. The 1.1 checks
run the same scripts as the 1.0 checks, so the 1.0 fault runs show that they
fail on a bad input.

Every run of `make sim` checks the error to coefficient latency of each lane. A
checker bound into the lane's update unit pairs each error at the top's pins
(`err_valid`) with the same error at the lane's pins and with the lane's own
decision to apply or drop it. For an applied error that changes the
coefficients of the segment in turn, the change must be visible exactly three
cycles after the error at the top's pins and two after the lane's, and must
equal the lane's update. A coefficient change with no update in the cycle
before also fails. Before `BENCH PASS` each run prints a line such as

    error to coefficient latency: 3 cycles at the top's pins, 2 at the lane's (10064 updates in 8 lanes)

and `make sim` fails a run that does not print it. `make latency-fault`
applies `tests/faults/latency_extra_stage.patch` to a copy of the sources,
which adds a register between the lane's error input register and the update,
and requires the run `lags` to fail first on the latency assertion while the
clean bench passes it.

Tools needed: the sign-off command `signoff` (version 1.6d), which is the
project's sign-off; OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform; OpenROAD, Yosys with its slang front end, SymbiYosys and Verilator;
Python 3 with NumPy; and the four tools listed in `tools/README.rst`.
