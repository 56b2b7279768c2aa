# Lopburi-PUCCH

Lopburi-PUCCH is a 64-antenna multi-user PUCCH format 0 receiver in ASAP7 at
1.0625 GHz (941 ps). Four hardened 16-antenna slices (`pucch_slice`, four
256x128 SRAMs each) strip the base sequence, transform each antenna's tones
into cyclic-shift taps and accumulate energies and cross terms. A spine at the
top level (`pucch_rx`, two 256x64 SRAMs) sums the slices, keeps hop records,
runs the joint maximum-likelihood search over up to six users an RB and sends
the decisions.

<img src="runs/pucch_rx_small.png" alt="Routed top level: four slices around the spine band" width="120">

The picture is the routed top level of the release 1.2 candidate (run r11):
the four slices as two mirrored pairs and the lower spine band with its two
SRAMs between them.

The design is described in `doc/`: the specification (levels, sizes,
pipeline, latency, floorplan, clocking, power), the interface (ports and
words), the arithmetic (bit-exact), the design review table, the clock budget
and the integration notes. The run records are in `runs/`. The tools that run
each step, and their versions, are listed in `tools/README.rst`.

## Release 1.2 (not yet released)

The spine's area recovery is on main but has not had its release run, so the
signed-off release is still 1.1. The changes (specification, Sizes, Study of
the spine): the search runs its four chains through one lane, the metrics of
shifts 0 and 1 are wrapped through the stream window, copies and widths are
removed, and each spine SRAM is clocked only in cycles with an access. Run
r11 gives the figures of this build against release 1.1:

| Figure | Release 1.1 (r09) | Release 1.2 candidate (r11) | Target |
|---|---|---|---|
| Top level's own cells at synthesis | 40,448 | 32,647 | 32,000, missed |
| Top outline | 92,648.3 um2 | 197.208 x 458.460 um = 90,412 um2 | 90,000 um2, missed |
| Top level's own power, workload at TT | 18.9 mW | 13.0 mW | 17.0 mW |
| HARQ latency | 53 cycles | 67 cycles | 75 cycles |

Open for release 1.2: the release run from a fresh clone; a whole sign-off
run recorded into `runs/signoff.csv` (the file holds partial runs' figures,
and its top `power_mw` leaves out the slices, so the record check of a whole
run fails until then); a further DRC window draw with a new seed on the final
top; the specification's Floorplan and Power, the interface's decision timing,
the clock budget and the integration notes brought to the new run; new cases
for the survivors of the further mutant draws, whose seed 1 draw of the top
catches 25 of 30 (83.3 %, under the bar of 85 %). Each open item of the
sign-off is a row in `signoff/pending`.

## Release 1.1

Release 1.1 is commit `ed291d7`. Its release run r09 started from a fresh clone
of that commit with an empty build folder and ran `make release` (`make
signoff`, `make handoff`, `make handoff-arcs` and its fault, then `signoff run
--release` at each level with its own output folder), from 04:05 to 06:01
UTC (116 min), and passed every step:

| Step | Verdict |
|---|---|
| Whole sign-off, `pucch_slice` | SIGNOFF PASS, 30 checks passed |
| Whole sign-off, `pucch_rx` | SIGNOFF PASS, 31 checks passed |
| Own checks (`make check-all`) | 15 of 15 passed |
| Hand-off views (`make handoff`) | 18 views, manifest in the run record |
| View arcs (`make handoff-arcs`) | 2,142 arcs, none over 1 ps |
| Release bars, `pucch_slice` | SIGNOFF PASS, 30 checks passed |
| Release bars, `pucch_rx` | SIGNOFF PASS, 31 checks passed |

`runs/r09_release.rst` gives the times, the figures, the manifest's
checksums and the worst paths. The RTL is unchanged since release 1.0.
Release 1.1 changed:

- Every scan output has a buffer of its own, so the slice's `pm_data[0]`,
  `pm_data[50]` and `pm_data[95]` no longer share their nets with scan
  outputs, and every port arc of both levels' views agrees with the routed
  level within 1 ps.
- The slice's port budgets are split by what each side needs (specification,
  Clocking): `pm_*` leave the spine 480 ps and hold 10 ps, and the tones
  arrive 26 to 460 ps after the mean register clock. `make check-boundary`
  holds every tone and metric path to its budget in the top's own timing.
- The views, the hand-off SPEF and the own checks use the sign-off
  extraction; the router's own extraction made flat timing read the top's
  worst path 10.5 ps low in release 1.0.
- The top buffers every input that meets a slice pin.
- The bench has cases for resets at every point of a two-symbol allocation,
  shares at the DTX threshold and exact candidate ties; `make model` replays
  the slice-fault case with its fault.

Release 1.0 is commit `7108ded` (run r08) and can be built again from a fresh
clone: `git checkout 7108ded`, link `build` to an empty folder and run `make
release`. It was not built again for release 1.1.

## Targets

Every target of the requirements, with the figure measured in the release run
r09 unless the run column says otherwise. The RTL is frozen at `364c8af`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, 5% OCV | met at both levels and flat | r09 |
| Scan shift | 100 MHz | met at both levels and flat | r09 |
| Setup / hold uncertainty | 30 ps / 8 ps | applied in every timing run | r09 |
| Slice setup / hold slack, routed | 0 | +42.0 ps (SS) / +8.5 ps (FF) | r09 |
| Top setup / hold slack, routed | 0 | +34.0 ps (SS) / +8.9 ps (FF) | r09 |
| Flat timing across both levels, extracted | no violation at SS and FF | setup +33.4 ps (SS), hold +8.5 ps (FF), both modes | r09 |
| Slice boundary paths against the slice budgets | every path within its budget | 148 tone and 404 metric paths, least margin 2.6 ps (metric hold, SS) | r09 |
| Input delay on tones / output delay on decisions | 380 ps / 420 ps | met | r09 |
| Skew over every sink of both levels, SRAM clock pins included | 100 ps | 63 ps (SS), 48 ps (FF) | r09 |
| Insertion from the west clock port | 595 ps | 407 ps (SS), 257 ps (FF), late derate included | r09 |
| Clock budget by sink group | every line met | met at SS and FF | r09 |
| Hold buffers | under 10% of cell area | slice 4.95%, top 3.36% | r09 |
| SLVT share | at most 25% of cells | 13.7% of the design (slice 12.7%, top 15.7%) | r09 |
| Slice outline | 2:1 at 53% | 96.024 x 192.240 um, 55.7% after routing | r09 |
| Slice pins | all on the spine edge, two mirrored pairs | 0 of 156 off the edge; R0, MX, MY, R180 | r09 |
| Channels between slices | at most 10 um | 5.16 um | r09 |
| Layers | slice M1 to M5, top M1 to M7, M8 and M9 for power | as required | r09 |
| Static IR per rail | 2% in all (0.8% slice, 1.2% top) | 1.33% VDD, 1.36% VSS (slice 0.40/0.41%, top 0.93/0.95%) | r09 |
| HARQ latency | 75 cycles | 53 cycles | bench |
| RB-symbol interval per slice | 192 cycles | 192 cycles | bench |
| Outline goals | slice 18,460 um2, top 92,650 um2 | 18,459.7 um2, 92,648.3 um2 | r09 |
| Design cells | about 117,000 | 121,053 at synthesis, 148,660 placed (4 x 24,418 + 50,988) | r09 |
| Slice cells (plan 25,000) | 50,000 at synthesis | 20,180 at synthesis, 24,418 placed | r09 |
| Spine and top cells (plan 17,000) | 51,000 at synthesis | 40,448 at synthesis, 50,988 placed | r09 |
| Whole sign-off, both levels | SIGNOFF PASS | SIGNOFF PASS (slice 30 checks, top 31) | r09 |
| DRC, LVS | clean | clean at both levels (sampled DRC windows) | r09 |
| Mutants caught, top / slice | 85% | 96.7% / 96.7% (default draw) | r09 |

Every row's figure comes from the release commit `ed291d7`, built from a fresh clone in run r09, except the
bench rows (the testbench's FIGURE lines in the same run).

## What is open

- Mutant survivors: the three of the default draws and every survivor of the
  further draws with seeds 1 and 2 are argued unobservable at the ports by
  reading the RTL (specification, Verification; run record r07), which no
  tool has proved. The new cases of release 1.1 did not kill the top's seed 1
  survivors 95 and 101 or its seed 2 survivor 5. All are in `signoff/pending`.
- The two top-level survivors of the default draw are killed only by fault
  injection at the slice boundary (`make check-slice-fault`), which the
  sign-off bench may not hold, because it rejects a bench that reaches
  inside the design. The faults check of the top's whole run plants both as
  patches against that check.
- DRC runs on sampled 10 um windows: 188 of the top's 940 windows and 40 of
  the slice's 200 in each sign-off run. Further draws were made on the
  layouts of release 1.0 (r07), not on those of release 1.1.
- The SRAMs have no layout and are taken as their LEF pins; their power and
  timing come from their typical-only views, derated by 10%.
- LVS traces metal and vias to the cells' pins without device extraction,
  because the kit has no LVS deck.
- Current density in the grid is not checked, because the kit gives no
  current limits.
- The clock budget's spread within a slice counts the slice's registers
  (13 ps at SS), as the skew budget adds the SRAM clock pins' lead (18 ps)
  as a line of its own. Counted with its SRAM pins, a slice spreads 25.2 ps
  at SS, just over the 25 ps of that line (clock budget).
- The metric hold condition at SS has 2.6 ps to spare on its tightest path
  (specification, Slice boundary); at FF it has 20.2 ps.
- Release 1.0 was not built again for release 1.1.

## Hand-off views

`make handoff` writes every view of both levels into `build/handoff/` with a
manifest of sizes, sha256 sums, the commit and the run, after `make signoff`
has built the levels. `doc/integration.rst` describes each view and how chip
integration uses it.

| View | `pucch_rx` | `pucch_slice` |
|---|---|---|
| GDS | the top with its four slices merged | the slice |
| LEF | west and east pins on M4, M1 to M8 blocked, VDD and VSS on M9 | pins on M5 on the spine edge, M1 to M5 blocked |
| Liberty | SS, TT and FF | SS, TT and FF |
| Netlist | final Verilog, the slices as instances | final Verilog |
| SPEF | the extracted top, from the sign-off extraction | the extracted slice, from the sign-off extraction |
| SDC | `func` and `shift` | `func` and `shift`, with the slice's port budgets |

## Building

| Command | Result |
|---|---|
| `make model` | reference model self-checks (recursion against a full search) |
| `make cases` | regenerates the bench cases in `tests/cases/` from the model |
| `make bench` | every bench run on the RTL in the four-state simulator |
| `make sizes` | cell and register count of each unit of both levels |
| `make synth`, `make place` | synthesis, floorplan and placement of both levels |
| `make gds-slice views gds-top` | both levels to GDS, with the slice's routed views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level and the own checks |
| `make handoff` | the hand-off views and their manifest |
| `make handoff-arcs` | every port arc of the views against the routed levels, within 1 ps |
| `make release` | `make signoff`, `make handoff` and the release bars of each level |
| `make check-all` | the own checks (scan shift, four-state reset, flat timing, clock budget, slice boundary budgets, layout targets, slice-boundary fault injection) and each on a broken input, which must fail |
| `make equiv` | equivalence of the netlists with the RTL |
| `make early` | sign-off's early checks of constraints and taps |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels and the slice-fault
checks, places the slice and holds it to the floorplan and scan targets,
proves the placed slice and the synthesized top equal to the RTL, and runs
`signoff run --early` on both levels.

## Tools needed

- The sign-off command `signoff`, which is the project's sign-off. Only its
  SIGNOFF PASS counts.
- Synthesis, layout, simulation and equivalence tools as listed in
  `tools/README.rst`.
- OpenROAD (pictures, the final extraction and timing scripts), KLayout, Verilator and Python 3.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
