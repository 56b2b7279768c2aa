# Lopburi-PUCCH

Lopburi-PUCCH is a 64-antenna multi-user PUCCH format 0 receiver in ASAP7 at
1.0625 GHz (941 ps). Four hardened 16-antenna slices (`pucch_slice`, four
256x128 SRAMs each) strip the base sequence, transform each antenna's tones
into cyclic-shift taps and accumulate energies and cross terms. A spine at the
top level (`pucch_rx`, two 256x64 SRAMs) sums the slices, keeps hop records,
runs the joint maximum-likelihood search over up to six users an RB and sends
the decisions.

<img src="runs/pucch_rx_small.png" alt="Routed top level: four slices around the spine band" width="120">

The picture is the routed top level of release 1.5 (run r20): the four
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

Every target of the requirements and of releases 1.2 to 1.5, with the figure
measured in run r20, the whole recorded sign-off of release 1.5, unless the
run column says otherwise. Figures in parentheses are release 1.4's (run
r18). Release 1.5 is commit `2109900`, and its release run r21 from a fresh
clone passed every step.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, 5% OCV | met at both levels and flat | r20 |
| Scan shift | 100 MHz | met at both levels and flat | r20 |
| Setup / hold uncertainty | 30 ps / 8 ps | applied in every timing run | r20 |
| Slice setup / hold slack, routed | 0 | +52.8 ps (SS) / +8.3 ps (FF), the layout of release 1.4 | r20 |
| Top setup / hold slack, routed | 0 | +44.2 ps (SS) / +9.4 ps (FF) (+51.4 / +8.1) | r20 |
| Flat timing across both levels, extracted | no violation at SS and FF | setup +44.2 ps (SS), hold +8.3 ps (FF), both modes | r20 |
| Slice boundary paths against the slice budgets | every path within its budget | 148 tone and 404 metric paths, least margin 12.5 ps (metric hold, SS) (10.4) | r20 |
| Input delay on tones / output delay on decisions | 380 ps / 420 ps | met | r20 |
| Skew over every sink of both levels, SRAM clock pins included | 100 ps | 87 ps (SS), 64 ps (FF) (71 / 61) | r20 |
| Insertion from the west clock port | 595 ps | 408 ps (SS), 262 ps (FF), late derate included | r20 |
| Clock budget by sink group | every line met | met at SS and FF, the metric capture window worked out from the built slice's credit | r20 |
| Spine registers against the slices' mean | -20 to +20 ps, 5 ps to spare at each corner | -4.3 to +13.8 ps (SS), -10.5 to +7.6 ps (FF): 6.2 and 9.5 ps to spare (12.2 / 10.5) | r20 |
| A slice's spread with its SRAM clock pins | within its 25 ps line | 18.8 ps (SS), 17.3 ps (FF) | r20 |
| Spare cells | clusters on a grid, every kind within 25 um of every logic cell, near 2% of logic area | slice 29 clusters, 899 cells, 2.49%, 21.9 um; top 36 clusters, 1,116 cells, 2.07%, 21.4 um | r20 |
| Hold buffers | under 10% of cell area | slice 4.46%, top 4.34% | r20 |
| SLVT share | at most 25% of cells | 14.0% of the design's logic cells (slice 14.3%, top 13.2%) | r20 |
| Slice outline | 2:1 at 53% | 95.832 x 191.700 um, 55.6% after routing (56.1% with the spares) | r20 |
| Slice pins | all on the spine edge, two mirrored pairs | 0 of 156 off the edge; R0, MX, MY, R180 | r20 |
| Channels between slices | at most 10 um | 5.11 um | r20 |
| Layers | slice M1 to M5, top M1 to M7, M8 and M9 for power | as required | r20 |
| Static IR per rail | 2% in all (0.8% slice, 1.2% top) | 1.14% VDD, 0.88% VSS (slice 0.29/0.27%, top 0.85/0.61%) | r20 |
| HARQ latency | 75 cycles | 67 cycles | bench |
| RB-symbol interval per slice | 192 cycles | 192 cycles | bench |
| Recursion step (add, four-way compare, select) | two cycles | two cycles | specification, Search schedule |
| Decisions where users' windows meet | bits sent, or code 1 and no decisions | every such entry rejected with code 1; closest accepted entries decided as sent (`overlap`, 231 of 231) | bench |
| Outline goals | slice 18,460 um2, top 92,650 um2 (locked) and 90,420 um2 (own goal) | 18,371 um2, 89,045 um2 | r20 |
| Slice power, workload at TT (`power_mw`, SRAM allowance included) | 29.0 mW | 27.90 mW (28.06) | r20 |
| Block power, workload at TT | 130.0 mW | 124.28 mW (125.14) | r20 |
| Top level's own power, workload at TT | 17.0 mW | 12.67 mW (12.92) | r20 |
| Top level's own cells at synthesis | 32,000 | 28,708 (32,647, missed) | r20 |
| Top outline | 90,000 um2 | 89,045 um2 (90,107.7, missed) | r20 |
| Design cells | about 117,000 | 108,160 at synthesis; 129,536 logic cells placed (4 x 23,578 + 35,224) and 4,712 spares | r20 |
| Slice cells (plan 25,000) | 50,000 at synthesis | 19,863 at synthesis, 23,578 placed and 899 spares | r20 |
| Global route before detailed routing | no overflow | slice none; top one M7 gcell edge one track over the adjusted capacity, none short of tracks, open (five M6 edges) | r20 |
| Whole sign-off, both levels | SIGNOFF PASS | SIGNOFF PASS (slice 30 checks, top 31), figures equal to r20's `--record` | r21 |
| DRC, LVS | clean | clean at both levels (sampled DRC windows) | r20 |
| Mutants caught, top / slice | 85% | 100% / 96.7% (default draw); top seed 1 draw of release 1.2 83.3%, open | r20 |
| View arcs against the routed levels | within 1 ps | 2,142 arcs, largest 0.90 ps | r21 |

The bench rows come from the testbench's FIGURE lines in the same runs.

## What is open

- The slot entry check rejects every entry in which a candidate of one user
  lies in the window of another user's candidate, so at window widths 2 and
  3 an RB takes fewer users (at width 2 three one-bit or six SR-only users,
  at width 3 two one-bit users, and a four-candidate user alone). This is a
  restriction of the interface, because no window metric can tell such users
  apart (Interface, Slot entry checks).
- The search ring keeps its four chains and its closure, although without
  the ownership term one chain would give the same decisions (design review
  DR-57). About 2,000 cells and 12 cycles could be saved by a new schedule,
  which this release does not make. Mutants in the redundant lanes may
  survive a draw.
- `make check-cases` holds a case whose words changed with the window rule to
  a fresh run of the case generator rather than to release 1.4's words. Every
  case of release 1.4 changed, so every case is held that way.
- The top's global route ends with one M7 gcell edge one track over the
  capacity that the layer adjustment leaves, none short of tracks, and
  detailed routing is clean (`signoff/pending`, `targets:top_global_route`).
  The same top with release 1.4's spine aims ended with none, but kept only
  4.9 ps to the clock line at FF. No attempt was made on the edge itself.
- `make check-spares` numbers the clusters from the layout and does not work
  out from the grid how many a level should have, so a lost last cluster
  would show only in the reach. The reach is measured between cell centres to
  the nearest spare of each kind; cells along the slice's SRAM pin edges and
  its pin edge have only one cluster within 25 um (design review DR-46). No
  metal-only change has been made yet, so the procedure of the integration
  notes (Metal-only changes) has not been run end to end.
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
  and DR-39, and the `overlap` case, which holds the slot entry check's
  window rule, run only in `make bench` and the own checks, because the
  sign-off bench takes twelve runs at most and the design description holds
  twelve. No gate-level, mutant or coverage run of the sign-off sees them
  (`signoff/pending`, `verification:paircuts`).
- `make check-sram-reads` and `make check-slice-words` see only what the
  15 cases exercise, and never run in scan mode. `make check-slice-words`
  lets `basic`, `framing` and `overlap` keep their words where release 1.2's
  spine fails their bench, because it accepts entries that are now rejected.
- DRC runs on sampled 10 um windows: 184 of the top's 920 windows and 40 of
  the slice's 200 in each sign-off run, and a further draw with seed 5 on
  each level (run r15).
- The SRAMs have no layout and are taken as their LEF pins; their power and
  timing come from their typical-only views, derated by 10%.
- LVS traces metal and vias to the cells' pins without device extraction,
  because the kit has no LVS deck.
- Current density in the grid is not checked, because the kit gives no
  current limits.
- Releases 1.0 to 1.4 were not built again for release 1.5.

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
manifest of sizes, sha256 sums, the commit and the run, and the sha256 of
each level's final database and DEF, which a metal-only change starts from,
after `make signoff`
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
