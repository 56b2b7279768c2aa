# Lopburi-PUCCH

Lopburi-PUCCH is a 64-antenna multi-user PUCCH format 0 receiver in ASAP7 at
1.0625 GHz (941 ps). Four hardened 16-antenna slices (`pucch_slice`, four
256x128 SRAMs each) strip the base sequence, transform each antenna's tones
into cyclic-shift taps and accumulate energies and cross terms. A spine at the
top level (`pucch_rx`, two 256x64 SRAMs) sums the slices, keeps hop records,
runs the joint maximum-likelihood search over up to six users an RB and sends
the decisions.

<img src="runs/pucch_rx_small.png" alt="Routed top level: four slices around the spine band" width="120">

The picture is the routed top level of run r06: the four slices as two
mirrored pairs and the spine band with its two SRAMs between them.

The design is described in `doc/`: the specification (levels, pipeline,
latency, floorplan, clocking, power), the interface (ports and words), the
arithmetic (bit-exact), the design review table and the integration notes.
The tools that run each step, and their versions, are listed in
`tools/README.rst`.

## Status

The RTL is frozen at commit `364c8af`: the runs since (r04 to r06) called for
no RTL change. Both levels are routed to GDS, and the whole sign-off run of
each gives SIGNOFF PASS: the slice in r04 and again in r06, the top in r06.
At placement both levels met the clock within 5% of the period (r03). Flat
timing across both levels closes at SS and FF in both modes, and the
project's own checks pass (r06). `make signoff` in a fresh clone rebuilt
both levels and passed every step in 70 minutes (r06). `signoff/pending`
lists no open item.

| Level | Die | Area | Utilization |
|---|---|---|---|
| `pucch_slice` | 96.024 x 192.240 um | 18,459.7 um2 | 55.4% of the core after routing (53.9% placed) |
| `pucch_rx` | 197.208 x 469.800 um | 92,648.3 um2 | spine band 85.3 um high, channels 5.16 um |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained RB-symbol rate per slice | 192 cycles | 192 cycles | bench, workload run |
| HARQ latency | 75 cycles | 53 cycles | bench, worst over all runs |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | r04, r06 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | r06 |
| Placed setup slack (SS, ideal clock) | better than -47 ps | slice +35.1 ps, top +23.6 ps | r03 |
| Slice setup / hold slack, routed | 0 | +49.8 ps (SS) / +8.2 ps (FF) | r04, r06 |
| Top setup / hold slack, routed | 0 | +45.7 ps (SS) / +9.4 ps (FF) | r06 |
| Flat setup / hold slack, both levels, func | 0 | +40.0 ps (SS) / +9.1 ps (FF) | r06 |
| Skew over every sink of both levels | 100 ps | 76 ps (SS), 41 ps (FF) | r06 |
| Insertion with late derate | 595 ps | 433 ps (SS), 250 ps (FF) | r06 |
| Hold buffers | 10% of cell area | slice 4.2%, top 3.4% | r06 |
| SLVT share of cells | at most 25% | slice 11.2%, top 20.0% | r06 |
| Static IR drop, slice | 0.8% | 0.31% | r04, r06 |
| Static IR drop, top | 1.2% | 0.93% VDD, 0.95% VSS | r06 |
| Slice outline | 2:1 at 53% | 96.0 x 192.2 um, 53.9% placed | r03 |
| Channel between slices | at most 10 um | 5.16 um | r03, r06 |
| Mutants caught, top | 85% | 96.7% | r06 |
| Slice cells (plan 25,000) | 50,000 | 20,318 at synthesis, 23,777 routed | r01, r04 |
| Top cells, own logic (plan 17,000) | 51,000 at synthesis | 40,448 at synthesis, 50,273 routed | r01, r06 |
| Design cells, four slices and the top (plan about 117,000) | none | 121,742 at synthesis, 145,381 placed (4 x 23,777 + 50,273) | r06, r07 |
| Slice DRC, LVS | clean | clean | r04, r06 |
| Top DRC, LVS | clean | clean | r06 |

The figures come from commit `364c8af` for the RTL and from the commits that
add each run record for the layout, with `LAGS` = 2. At the first synthesis
the slice had 16,815 cells with one lag and 20,318 with two (r01). Two lags
come nearest the planned 25,000, and the slice stays about 19% under the
plan. The spine is 2.4 times its planned 17,000 cells, mostly in the search.
The specification's section Sizes gives every unit's count (`make sizes`, r07).

What the checks leave out: DRC runs on a fifth of the top's 10 um windows
and on 40 of the slice's 200, the SRAMs have no layout and are taken as their
LEF pins, LVS traces metal and vias without device extraction, and the
SRAMs' power and timing come from their typical-only views. Three mutants
survive at the two levels; the specification explains why no port can show
them. Current density in the grid is not yet checked, because the kit gives
no current limits.

## Building

| Command | Result |
|---|---|
| `make model` | reference model self-checks (recursion against a full search) |
| `make cases` | regenerates the bench cases in `tests/cases/` from the model |
| `make bench` | every bench run on the RTL in the four-state simulator |
| `make synth`, `make place` | synthesis, floorplan and placement of both levels |
| `make pictures` | layout pictures of the placed levels |
| `make gds-slice views gds-top` | both levels to GDS, with the slice's routed views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level and the own checks |
| `make check-all` | scan shift, four-state reset, flat timing, clock skew and layout targets, and the same checks on broken inputs, which must fail |
| `make equiv` | equivalence of the netlists with the RTL |
| `make early` | sign-off's early checks of constraints and taps |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, places the slice, holds it to the floorplan and scan targets
with `scripts/check_floorplan.tcl`, proves the placed slice and the
synthesized top equal to the RTL, and runs `signoff run --early` on both
levels.

## Tools needed

- The sign-off command `signoff`, which is the project's sign-off. Only its
  SIGNOFF PASS counts.
- Synthesis, layout, simulation and equivalence tools as listed in
  `tools/README.rst`.
- OpenROAD (pictures), KLayout, Verilator and Python 3.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
