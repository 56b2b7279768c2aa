# Lopburi-PUCCH

Lopburi-PUCCH is a 64-antenna multi-user PUCCH format 0 receiver in ASAP7 at
1.0625 GHz (941 ps). Four hardened 16-antenna slices (`pucch_slice`, four
256x128 SRAMs each) strip the base sequence, transform each antenna's tones
into cyclic-shift taps and accumulate energies and cross terms. A spine at the
top level (`pucch_rx`, two 256x64 SRAMs) sums the slices, keeps hop records,
runs the joint maximum-likelihood search over up to six users an RB and sends
the decisions.

<img src="runs/pucch_rx_small.png" alt="Routed top level: four slices around the spine band" width="120">

The picture is the routed top level of release 1.3 (run r15): the four
slices as two mirrored pairs and the spine band with its two SRAMs between
them.

The design is described in `doc/`: the specification (levels, sizes,
pipeline, latency, floorplan, clocking, power), the interface (ports and
words), the arithmetic (bit-exact), the design review table, the clock budget
and the integration notes. The run records are in `runs/`. The tools that run
each step, and their versions, are listed in `tools/README.rst`. The release
notes in `doc/release_notes.rst` give each release's commit, changes and
figures, and how to build it again.

## Targets

Every target of the requirements and of releases 1.2 and 1.3, with the figure
measured in run r15, the whole recorded sign-off of release 1.3, unless the
run column says otherwise. The release run r16 rebuilt the same layouts and
gave the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, 5% OCV | met at both levels and flat | r15 |
| Scan shift | 100 MHz | met at both levels and flat | r15 |
| Setup / hold uncertainty | 30 ps / 8 ps | applied in every timing run | r15 |
| Slice setup / hold slack, routed | 0 | +47.0 ps (SS) / +7.8 ps (FF) | r15 |
| Top setup / hold slack, routed | 0 | +49.5 ps (SS) / +9.3 ps (FF) | r15 |
| Flat timing across both levels, extracted | no violation at SS and FF | setup +46.9 ps (SS), hold +7.8 ps (FF), both modes | r15 |
| Slice boundary paths against the slice budgets | every path within its budget | 148 tone and 404 metric paths, least margin 5.2 ps (metric hold, SS) | r15 |
| Input delay on tones / output delay on decisions | 380 ps / 420 ps | met | r15 |
| Skew over every sink of both levels, SRAM clock pins included | 100 ps | 60 ps (SS), 45 ps (FF) | r15 |
| Insertion from the west clock port | 595 ps | 409 ps (SS), 258 ps (FF), late derate included | r15 |
| Clock budget by sink group | every line met | met at SS and FF | r15 |
| A slice's spread with its SRAM clock pins | within its 25 ps line | 27.7 ps (SS), 20.7 ps (FF), missed (25.2 ps in r12) | r15 |
| Hold buffers | under 10% of cell area | slice 4.58%, top 3.69% | r15 |
| SLVT share | at most 25% of cells | 14.5% of the design (slice 12.4%, top 19.5%) | r15 |
| Slice outline | 2:1 at 53% | 95.832 x 191.700 um, 55.6% after routing | r15 |
| Slice pins | all on the spine edge, two mirrored pairs | 0 of 156 off the edge; R0, MX, MY, R180 | r15 |
| Channels between slices | at most 10 um | 5.11 um | r15 |
| Layers | slice M1 to M5, top M1 to M7, M8 and M9 for power | as required | r15 |
| Static IR per rail | 2% in all (0.8% slice, 1.2% top) | 1.14% VDD, 0.87% VSS (slice 0.31/0.30%, top 0.83/0.57%) | r15 |
| HARQ latency | 75 cycles | 67 cycles | bench |
| RB-symbol interval per slice | 192 cycles | 192 cycles | bench |
| Recursion step (add, four-way compare, select) | two cycles | two cycles | specification, Search schedule |
| Outline goals | slice 18,460 um2, top 92,650 um2 (locked) and 90,420 um2 (own goal) | 18,371 um2, 90,107.7 um2 | r15 |
| Slice power, workload at TT (`power_mw`, SRAM allowance included) | 29.0 mW | 27.81 mW (40.45 in release 1.2) | r15 |
| Block power, workload at TT | 130.0 mW | 124.21 mW (174.79 in release 1.2) | r15 |
| Top level's own power, workload at TT | 17.0 mW | 12.95 mW (12.98 in release 1.2) | r15 |
| Top level's own cells at synthesis | 32,000 | 32,647, missed (40,448 in release 1.1) | r15 |
| Top outline | 90,000 um2 | 90,107.7 um2, missed (90,412 in release 1.2) | r15 |
| Design cells | about 117,000 | 112,099 at synthesis, 134,309 placed (4 x 23,576 + 40,005) | r15 |
| Slice cells (plan 25,000) | 50,000 at synthesis | 19,863 at synthesis, 23,576 placed | r15 |
| Global route before detailed routing | no overflow | none at either level after repair | r15 |
| Whole sign-off, both levels | SIGNOFF PASS | SIGNOFF PASS (slice 29 checks, top 30), with `--record` | r15 |
| DRC, LVS | clean | clean at both levels (sampled DRC windows; further draws with seed 5 on both levels clean) | r15 |
| Mutants caught, top / slice | 85% | 100% / 96.7% (default draw); top seed 1 draw 83.3%, open | r15 |
| View arcs against the routed levels | within 1 ps | 2,142 arcs, largest 0.83 ps | r16 |

The bench rows come from the testbench's FIGURE lines in the same runs.

## What is open

- Targets missed after three attempts, with their best figures
  (`signoff/pending`, `targets:`): the top level's own cells at synthesis,
  32,647 against 32,000, held by 8,806 state registers, 2,560 of them the
  allocation table; the top outline, 90,107.7 against 90,000 um2, because
  the band rule at 50% needs a spine of at most 7,082 um2 and synthesis gives
  7,289 um2.
- A slice's clock spread over its registers and SRAM clock pins is 27.7 ps at
  SS against its 25 ps line (25.2 ps in release 1.2), after three attempts
  (clock budget, Changes for release 1.3). The third, an ECO of the SRAM
  clock buffers' threshold voltage on the routed slice, met it at 20.0 ps,
  but no rebuild of the top around the changed slice views held the spine's
  clock line (run r17). Every line of the clock budget that the check judges
  holds.
- The top's tree script balances the spine against the slices with one
  chain of delay buffers at the tree stage, and the spine's registers spread
  21 to 25 ps after routing. Release 1.3 holds the spine's line (-20 to
  +20 ps against the slices' mean) with 6.8 ps to spare at SS and 3.8 ps at
  FF; in run r17 five rebuilds of the top around a slightly changed slice
  missed it by 1.8 to 4.5 ps.
- The slice's outline follows its cell area and shrank with the gated
  netlist (95.832 x 191.700 um against 96.024 x 192.240 um); its SRAM
  columns, pins and mirrored placements are kept. A slice held to the old
  outline had a slower tree, and the top around it missed the spine's clock
  line (run r17; `signoff/pending`, `layout:slice_outline`).
- The top's seed 1 mutant draw catches 25 of 30 (83.3%, under the bar of
  85%). Every survivor of the further draws is argued in the specification
  (Verification, Further draws of release 1.2) but not proved by a tool, and
  each is a row in `signoff/pending`. The default draws catch 30 of 30 at
  the top and 29 of 30 in the slice.
- The top's control survivor of the default draw (`sum_mismatch` stuck at 0)
  is killed only by fault injection at the slice boundary (`make
  check-slice-fault`), which the sign-off bench may not hold, because it
  rejects a bench that reaches inside the design.
- The `paircuts` case, which holds the boundaries of design review DR-38
  and DR-39, was added after release 1.3's commit and runs on the same RTL.
  The sign-off bench takes twelve runs at most and the design description
  holds twelve, so `paircuts` runs only in `make bench` and the own checks,
  and no gate-level, mutant or coverage run of the sign-off sees it
  (`signoff/pending`, `verification:paircuts`).
- `make check-sram-reads` and `make check-slice-words` see only what the
  14 cases exercise, and never run in scan mode.
- DRC runs on sampled 10 um windows: 184 of the top's 920 windows and 40 of
  the slice's 200 in each sign-off run, and a further draw with seed 5 on
  each level (run r15).
- The SRAMs have no layout and are taken as their LEF pins; their power and
  timing come from their typical-only views, derated by 10%.
- LVS traces metal and vias to the cells' pins without device extraction,
  because the kit has no LVS deck.
- Current density in the grid is not checked, because the kit gives no
  current limits.
- Releases 1.0, 1.1 and 1.2 were not built again for release 1.3.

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
| `make check-all` | the own checks (scan shift, four-state reset, flat timing, clock budget, slice boundary budgets, layout targets, floorplans, slice-boundary fault injection, slice words against release 1.2, SRAM read timing, spare cells) and each on a broken input, which must fail |
| `make check-spares` | the spare clusters of both final layouts against their plan, with their reach, area share and leakage at TT |
| `make slice-power`, `make power-groups` | the slice's power by unit and group, and each level's own power by group, from the sign-off runs |
| `make equiv` | equivalence of the netlists with the RTL |
| `make early` | sign-off's early checks of constraints and taps |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels and the slice-fault
checks, places the slice and holds it to the floorplan and scan targets,
proves the placed slice and the synthesized top equal to the RTL, and runs
`signoff run --early` on both levels.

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

## Tools needed

- The sign-off command `signoff`, which is the project's sign-off. Only its
  SIGNOFF PASS counts.
- Synthesis, layout, simulation and equivalence tools as listed in
  `tools/README.rst`.
- OpenROAD (pictures, the final extraction and timing scripts), KLayout, Verilator and Python 3.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
