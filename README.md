# Lopburi-PUCCH

Lopburi-PUCCH is a 64-antenna multi-user PUCCH format 0 receiver in ASAP7 at
1.0625 GHz (941 ps). Four hardened 16-antenna slices (`pucch_slice`, four
256x128 SRAMs each) strip the base sequence, transform each antenna's tones
into cyclic-shift taps and accumulate energies and cross terms. A spine at the
top level (`pucch_rx`, two 256x64 SRAMs) sums the slices, keeps hop records,
runs the joint maximum-likelihood search over up to six users an RB and sends
the decisions.

<img src="runs/pucch_rx_small.png" alt="Routed top level: four slices around the spine band" width="120">

The picture is the routed top level of the release run r08: the four slices
as two mirrored pairs and the spine band with its two SRAMs between them.

The design is described in `doc/`: the specification (levels, sizes,
pipeline, latency, floorplan, clocking, power), the interface (ports and
words), the arithmetic (bit-exact), the design review table, the clock budget
and the integration notes. The run records are in `runs/`. The tools that run
each step, and their versions, are listed in `tools/README.rst`.

## Release 1.0

Release 1.0 is commit `7108ded`. Its release run r08 started from a fresh
clone of that commit with an empty build folder and ran `make release`
(`make signoff`, `make handoff`, then `signoff run --release` at each level
with its own output folder), from 19:41 to 22:17 UTC (155 min), and passed every step:

| Step | Verdict |
|---|---|
| Whole sign-off, `pucch_slice` | SIGNOFF PASS, 30 checks passed |
| Whole sign-off, `pucch_rx` | SIGNOFF PASS, 31 checks passed |
| Own checks (`make check-all`) | 13 of 13 passed |
| Hand-off views (`make handoff`) | 18 views, manifest in the run record |
| Release bars, `pucch_slice` | SIGNOFF PASS, 30 checks passed |
| Release bars, `pucch_rx` | SIGNOFF PASS, 31 checks passed |

`runs/r08_release.rst` gives the times, the figures, the manifest's
checksums and the worst paths. Later commits change only documents, run
records, pictures, `signoff/pending` and the script that maps DRC windows for
the run records. CI passed on the last of them. The pending list holds the survivors of the
further mutant draws (run r07), each with its draw's figure; all draws pass
their bars.

## Targets

Every target of the requirements, with the figure measured in the release run
r08 unless the run column says otherwise. The RTL is frozen at `364c8af`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, 5% OCV | met at both levels and flat | r08 |
| Scan shift | 100 MHz | met at both levels and flat | r08 |
| Setup / hold uncertainty | 30 ps / 8 ps | applied in every timing run | r08 |
| Slice setup / hold slack, routed | 0 | +49.8 ps (SS) / +8.2 ps (FF) | r08 |
| Top setup / hold slack, routed | 0 | +45.2 ps (SS) / +9.2 ps (FF) | r08 |
| Flat timing across both levels, extracted | no violation at SS and FF | setup +34.7 ps (SS), hold +9.1 ps (FF), both modes | r08 |
| Input delay on tones / output delay on decisions | 380 ps / 420 ps | met | r08 |
| Skew over every sink of both levels, SRAM clock pins included | 100 ps | 67 ps (SS), 49 ps (FF) | r08 |
| Insertion from the west clock port | 595 ps | 405 ps (SS), 255 ps (FF), late derate included | r08 |
| Clock budget by sink group | every line met | met at SS and FF | r08 |
| Hold buffers | under 10% of cell area | slice 4.2%, top 3.9% | r08 |
| SLVT share | at most 25% of cells | 16.1% of the design (slice 11.2%, top 25.0%) | r08 |
| Slice outline | 2:1 at 53% | 96.024 x 192.240 um, 55.4% after routing | r08 |
| Slice pins | all on the spine edge, two mirrored pairs | 0 of 156 off the edge; R0, MX, MY, R180 | r08 |
| Channels between slices | at most 10 um | 5.16 um | r08 |
| Layers | slice M1 to M5, top M1 to M7, M8 and M9 for power | as required | r08 |
| Static IR per rail | 2% in all (0.8% slice, 1.2% top) | 1.21% VDD, 1.26% VSS (slice 0.28/0.31%, top 0.93/0.95%) | r08 |
| HARQ latency | 75 cycles | 53 cycles | bench |
| RB-symbol interval per slice | 192 cycles | 192 cycles | bench |
| Outline goals | slice 18,460 um2, top 92,650 um2 | 18,459.7 um2, 92,648.3 um2 | r08 |
| Design cells | about 117,000 | 121,742 at synthesis, 147,347 placed (4 x 23,777 + 52,239) | r07, r08 |
| Slice cells (plan 25,000) | 50,000 at synthesis | 20,318 at synthesis, 23,777 placed | r01, r08 |
| Spine and top cells (plan 17,000) | 51,000 at synthesis | 40,448 at synthesis, 52,239 placed | r01, r08 |
| Whole sign-off, both levels | SIGNOFF PASS | SIGNOFF PASS (slice 30 checks, top 31) | r08 |
| DRC, LVS | clean | clean at both levels, and on three further DRC draws each | r07, r08 |
| Mutants caught, top / slice | 85% | 96.7% / 96.7% (default draw) | r08 |

Every row's figure comes from the release commit `7108ded`, built from a fresh clone in run r08, except the
bench rows (the testbench's FIGURE lines in the same run) and the synthesis counts (r01 and `make sizes`, r07).

## What is open

- Three survivors of the top's further mutant draws (seed 1: 95 and 101;
  seed 2: 5) have neither a test nor an argument yet. The other survivors of
  those draws, and the three of the default draws, are argued unobservable
  at the ports by reading the RTL (specification, Verification; run record
  r07), which no tool has proved. All are in `signoff/pending`.
- The two top-level survivors of the default draw are killed only by fault
  injection at the slice boundary (`make check-slice-fault`), which the
  sign-off bench may not hold, because it rejects a bench that reaches
  inside the design. The faults check of the top's whole run plants both as
  patches against that check.
- DRC runs on sampled 10 um windows: over four draws, 327 of the top's 940
  windows and 75 of the slice's 200, all clean (r07, r08).
- The SRAMs have no layout and are taken as their LEF pins; their power and
  timing come from their typical-only views, derated by 10%.
- LVS traces metal and vias to the cells' pins without device extraction,
  because the kit has no LVS deck.
- Current density in the grid is not checked, because the kit gives no
  current limits.
- The slice's Liberty views give wrong arcs for `pm_data[0]`, `pm_data[50]`
  and `pm_data[95]`, which share their nets with scan outputs; flat timing
  holds those paths (integration notes).
- 93 of the 404 metric paths take longer in the spine than the slice's
  output budget allows for at SS; flat timing holds them with at least
  522 ps of setup slack (clock budget).
- The top's own cells are 25.0% SLVT, at the limit; the design as a whole
  is at 16.1%.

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
| SPEF | the extracted top | the extracted slice |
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
| `make release` | `make signoff`, `make handoff` and the release bars of each level |
| `make check-all` | the own checks (scan shift, four-state reset, flat timing, clock budget, layout targets, slice-boundary fault injection) and each on a broken input, which must fail |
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
- OpenROAD (pictures and timing scripts), KLayout, Verilator and Python 3.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
