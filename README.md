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
| 1.1 | 5453113 | the automatic search held to its specified window, a functional ECO of both 1.0 revisions; the 1.0 views written again from sign-off's extraction and without time stamps | one `make release` on a fresh clone of 5453113, all eight configurations of both releases ([Whole sign-off by make](runs/make_signoff.rst)) |
| 1.0 | fc4b3f4 (sources, flow and scripts of fae66ce) | base and extended-temperature revisions, both levels | one `make release` on a fresh clone of fae66ce ([Whole sign-off by make](runs/make_signoff.rst)) |

Release 1.2, the lane's power recovered by clock gating and threshold
recovery in both revisions, is signed off run by run but not released. All
four 1.2 configurations give SIGNOFF PASS on the layouts of commit 835d812:
the lane draws 32.948 mW against its 33.1 mW target (36.83 mW in 1.1) and the
top 265.68 mW against 267 mW, with a static drop of 1.763% against 1.8%
([Release 1.2 lane power recovery](runs/power_recovery.rst)). Open in
`signoff/pending`: the new lane's clock arrives 19 to 59 ps later than 1.1's
against 10 ps, and the proofs of the 1.2 RTL against 1.1 do not close. The
release run is split in two: `make release` (releases 1.0 and 1.1) and `make
release-power` (release 1.2). A first run of the first part on commit
2eaecdb gave SIGNOFF PASS in six of the eight 1.0 and 1.1 configurations and
then stopped on a full disk ([Whole sign-off by make](runs/make_signoff.rst));
both parts are still to be run.

## Targets of release 1.1

Figures of the four 1.1 sign-off runs and the own checks of the release run
of commit 5453113 ([Release 1.1 sign-off](runs/search_signoff.rst)). The
other targets, measured on the 1.0 configurations in the same run, are in the
release notes (Release 1.0, Targets).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Automatic windows | at least 2^7 errors; no move after a short window | bench run `short_windows` against the model; fails on the 1.0 RTL | `make search-sim`, `make search-fault`, 1.1 sign-off bench |
| Manual allocation | as in 1.0 | the six 1.0 manual-mode runs pass on the 1.1 RTL with their released vectors | `make search-manual` |
| Model runs, K = 4 to 6 | every lane settles as at K = 7 | 240 of 240 lanes of seeds 1 to 4 within 4 sweep ends, as at K = 7 | `make search-allocation-runs` |
| Change | at most 0.5% of the lane's instances | 8 cells added in each lane (0.021%), none removed, resized or moved; the tops unchanged | lane and top 1.1 runs (frozen, goals), `make eco-budget-search`, `make search-top-same` |
| Extended-temperature revision from the 1.0 base | 3% of instances, 8% hold-buffer area | 25 instances (0.06%), 1.03% | `make eco-budget-search` |
| Equivalence | ECO'd lanes equal to the patched RTL | both EQUIVALENT; the 1.0 lane NOT-EQUIVALENT | `make search-equiv`, `make search-equiv-fault`, sign-off equiv |
| Core clock | 900 MHz | lane +40.4 ps, top +121.1 ps (both revisions within 0.2 ps) | 1.1 runs |
| Hold | met; 10 ps uncertainty in the extended-temperature revision | lane +5.1 ps (+5.0 at 10 ps), top +8.9 ps (+5.1 at 10 ps) | 1.1 runs |
| Static IR drop | 1% lane, 2% top | lane 0.53%, top 1.97% | 1.1 runs |
| Coverage, mutants | 90%; 85% and 70% | top 99.7% lines, 98.5% branches; 29 of 30 and 20 of 20; lane 28 of 30 and 20 of 20 | 1.1 runs |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the shorter checks of every change and counts the passed and failed
steps. `make signoff` builds both releases from the RTL to GDS, runs the
whole sign-off of all eight configurations and the own checks, each with a
planted fault on which it must fail, and writes the hand-off. `make release`
adds the sign-off command's release bars, and signed off releases 1.0 and
1.1. `build/` must link to an empty folder outside the checkout.
[Building and testing](doc/build.rst) describes every target and the
repository.

## Tools

The project's sign-off is the sign-off command `signoff` (version 1.6d),
which judges each configuration in `signoff/`. Only SIGNOFF PASS is signed
off. SIGNOFF OPEN means that all that failed stands in `signoff/pending`, and
SIGNOFF PARTIAL that checks were left out, as in CI. A pending row names a
configuration and a check or one of its items, with the reason. The check
still runs, a row under which nothing fails must be removed, and the release
bars allow no open row. The list is empty in both releases, and holds the
open items of release 1.2.

Synthesis, place and route, simulation and equivalence run on four tools,
listed by step with their versions in [tools/](tools/README.rst). Open tools
do the rest: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
OpenROAD (extraction, views, pictures, timing), OpenSTA (hand-off check),
KLayout (GDS merge), Yosys with its slang front end and SymbiYosys (the
register port's proof), Verilator (bench runs) and Python 3 with NumPy. Their
versions are in the release notes (Release 1.0, Tools).

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst)
- [Release notes](doc/release_notes.rst), with each release's open items and known weaknesses
- [Runs](runs/runs.rst) and the run records in [runs/](runs/)
