# Narita-PSW

Narita-PSW is the pyramid motion-search window manager of a 1080p30 video encoder, built in IHP
SG13G2 for 115 MHz. For every 16x16 source block it runs a coarse search of plus or minus 128 by 48
pixels on a quarter-resolution band held on chip, then hands the two best candidates to one of four
identical slices, which refine them at half and at full resolution in windows fetched over AXI4.
The design is a top level, `narita_psw`, with four placements (`u_slice0` to `u_slice3`) of one
hardened slice, `psw_slice`, and 20 SRAM macros, with memory BIST and scan.

![Placed top level by unit](doc/images/unit_picture_narita_psw.png)

The picture shows the top of run R14 as placed and routed, its cells coloured by unit: the four
band macros along the north, the coarse search below them, the allocator and AXI master to the
east, the port banks in a strip over the four slice placements. It is drawn from the routed DEF by
`scripts/unit_picture` (`make unit-pictures`). The slice's picture and routed pictures of both
levels by layer pair are in `doc/images/`.

## State

This is **release 1.2**, the release 1.1 design with clock gating, at commit 5c0b290 for the
design, constraints and sign-off configuration; later commits change only records and the make
rule of one. It is **signed off**: the whole and the release `signoff run` of both levels on its
layout end SIGNOFF PASS, and the top's workload energy meets its goal of 10% below release 1.1
with 26.2% (`runs/release_1_2.rst`).

The layout is run R14: both levels routed to GDS at 8.70 ns, in an outline solved again from the
gated design's routed areas (slice 1,087.68 x 1,546.02 um, die 4,472.64 x 2,236.32 um), built by
`make handoff` (routed DEFs `32fa3de3...` for the slice and `153dd5dd...` for the top). The power
breakdown of release 1.1, the gated groups, the proofs, the layout runs and the findings on the way
are recorded in `runs/power_recovery.rst`.

```
SIGNOFF PASS psw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS psw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS narita_psw: 30 passed; not applicable: frozen, rebuilt, faults, record
SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults
```

Those are the whole runs with `--record` and the `--release` runs of the slice and the top on R14,
from commit 20ec043 on 25 December (sign-off command 1.6d). `make signoff` and `make release` on a
clean clone with an empty HOME rebuilt both routed DEFs byte for byte and repeated the verdicts,
with every own check passing. Their summaries and both levels' worst paths are in
`runs/signoff_excerpts.rst` and `runs/worst_paths.rst`.

### Power on the workload

Release 1.2 spends 26.2% less energy on the testbench's workload than release 1.1, against the 10%
that the target asks for and the goal of at most 113,403.5 nJ in `signoff/narita_psw.toml`. Every
column comes from the same sign-off command (1.6d) on the same workload of 720,821.1 ns, at the
typical corner: R13's from release 1.1's whole runs, R14's from release 1.2's. `make
power-breakdown` breaks the figures down by unit (`runs/power_recovery.rst`).

| Power on the workload (mW) | Slice, R13 | Slice, R14 | Top, R13 | Top, R14 |
|---|---|---|---|---|
| clock | 5.461 | 4.371 | 16.813 | 10.373 |
| sequential | 13.280 | 9.633 | 40.602 | 21.493 |
| combinational | 4.143 | 4.203 | 14.130 | 12.618 |
| macro (top: four slices and the band macros) | 1.788 | 1.793 | 103.260 | 84.569 |
| leakage | 0.008 | 0.008 | 0.015 | 0.014 |
| total (`power_mw`) | 24.673 | 20.000 | 174.806 | 129.052 |
| top's own cells and band macros | | | 76.114 | 49.052 |
| `workload_energy_nj` | 17,784.8 | 14,416.5 | 126,003.9 | 93,023.6 |
| change of energy | | -18.9% | | -26.2% |

The bench's cycle counts are unchanged: 221.5 cycles a block, 888.7 slice cycles a block and
20,489 BIST cycles, each within the goals of 2% around release 1.1's that `signoff/narita_psw.toml`
holds beside the energy goal.

### Targets

| Target (specification) | Measured (run R14) | Source |
|---|---|---|
| Core clock 8.70 ns, func and bist, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | sign-off setup slack +1.016 ns (slice), +0.842 ns (top, with the slice's views) | whole runs |
| Hold at the fast corner, 50 ps uncertainty | +0.048 ns (slice), +0.079 ns (top) | whole runs |
| Flat timing across both levels in every mode | setup +0.695 ns (func and bist, slow) and +11.066 ns (shift), hold +0.066 ns (fast), no failing endpoint in any mode at either corner; worst path inside the allocator, from its request level to its row address | `make flat-timing`, on copies of both whole runs |
| Throughput, one block per 460 cycles | 221.5 cycles per block, at 64-cycle AXI latency | bench run `workload` |
| Slice chain, 1,840 cycles per block | 888.7 cycles | bench run `workload` |
| BIST under 50,000 cycles, pass/fail per macro over the ring | 20,489 cycles; the gate-level runs of both levels pass | bench run `bist`, gatesim of both whole runs |
| Utilization 52% at both levels, as routed | 52.4% (slice), 51.6% (band); 50.7% and 48.6% placed | `make targets` |
| Outline twice as wide as tall, one slice outline placed four times; die goals 10.3 and 1.73 mm2 | die 4,472.64 x 2,236.32 um (10.00 mm2), slice 1,087.68 x 1,546.02 um (1.68 mm2), four R0 placements | `make targets` |
| Channels between slices at most 30 um | 29.76 um | `make targets` |
| Every SRAM clocked 0.6 ns ahead of its registers, within 0.1 ns | -0.529 to -0.700 ns at the slow corner, all 20 macros | `make targets` |
| No BIST or scan cell between a macro pin and its register; read data registered in the access cycle | every input of the 20 macros from a flop through buffers only, every read bit straight to its register | `make targets` |
| Static IR drop 3% (1.5% per level) | 0.043% (slice), 0.435% (top) | whole runs |
| Scan: 16 boundary chains within 10% | 1,745 to 1,749 flops each, traced in the routed netlists and shifted in simulation | `make targets`, `make scan-shift` |
| Slice clock balance at the top | each slice's register mean within the top's register spread at both corners, -0.121 to -0.056 ns (slow) and -0.020 to -0.003 ns (fast) from the top's mean | `make targets` |
| Workload energy at least 10% below release 1.1's 126,003.9 nJ | 93,023.6 nJ, 26.2% below | top's whole run, goal in `signoff/narita_psw.toml` |
| Coverage 90% of lines and branches, in CI | 99.65% and 99.13% (slice), 99.56% and 99.10% (top) | sign-off coverage |
| Size, about 16,000 cells a slice and 15,000 in the top (79,000 in all) | 21,866 a slice and 34,632 in the top at synthesis; as routed 29,276 and 51,224, 168,328 in all | sign-off size, `runs/cell_counts.rst` |
| Mutant draws on the gated RTL | slice 27 of 30 and 17 of 20, top 26 of 30 and 17 of 20, against bars of 26 and 14 | whole runs |
| Every gated unit equal to release 1.1 with `test_mode` at 0 | 33 proofs | `make gating-equiv` |
| Slice port budgets hold in all four placements | placed top: all 17 groups; routed top: 16 of 17, `bist_start` at `u_slice2` 0.940 ns against 0.9 ns (open) | `doc/slice_budgets.rst` (`make slice-budget-doc RUN=R14`) |

`AD_UNITS` is 96, the value in the accepted range of 96 to 192 that brings a slice nearest its
estimate. The gated design holds 168,328 cells as routed, about 2.1 times the requirements'
estimate of 79,000 (`runs/cell_counts.rst`).

### Open items

- The slice port budget of `bist_start` (0.9 ns) is exceeded on the routed top of R14 by 0.040 ns
  at `u_slice2` (`doc/slice_budgets.rst`); every other budget holds in all four placements, placed
  and routed. The whole path closes with 6.28 ns of slack in flat timing, because the slice
  registers the pin directly. A budget of 1.0 ns would hold, but the slice constraints carry the
  budget, so raising it means building and signing off the slice again; release 1.2 keeps 0.9 ns
  (review item PR-4).
- The top's DRC with the kit's extra rules (`make drc-extra`) has no verdict from the sign-off
  command. The release runs leave the extra rules out, as the command does at a release of over
  10,000 cells, and the slice's whole run passes with them. On R13 seven of the top's nine parts
  ended, marking only M3.d twice at slice wire ends, from the command's black-box view of the
  slice (`checks/extra_drc/min_area_markers` measures 0.1449 um2 of Metal3 at each against 0.144),
  and the other two did not end in four runs of over 3 h 36 min. On R14 a fifth run marked one
  M3.d of the same kind by `u_slice2`, settled at 0.1449 um2, and the same two parts had not ended
  after 2 h 30 min (`runs/release_1_2.rst`). `make windowed-extra` runs the kit's whole extra deck
  on 23 overlapping strips of the top instead, and passes on R14 with no marker counted. Both are `tool:` rows in `signoff/pending` (`runs/extra_rules.rst`).
- The top's draw on the gated RTL catches 26 of 30, exactly its bar. Survivor 25 holds the gate of
  the BIST control's run counter open, which only makes the counter count while it is not read;
  the command's prover did not decide it.
- Mutant survivors not excluded, each listed with the run that would catch it in
  `signoff/pending` (rows `testbench:*`): slice 105 of release 1.1 (104 of release 1.2's draw), top
  94 and 108 of release 1.1 (108 is 107 of release 1.2's draw), and top 3 of release 1.2's draw, a
  bit of a SAD in the coarse ranking, which the testbench cannot see because it compares only the
  results. The review table gives every survivor's effect at the ports. The testbench is frozen
  for this release, so none of these runs was added.
- The testbench never stalls `cand_*` or `wreq_*` at a slice (`runs/bench_and_mutants.rst`), so a
  change of a slice port's handshake is covered only by a proof. For release 1.2 the unit proofs of
  `make gating-equiv` cover every changed skid buffer and port unit (review item R4-1).
- The slice's mutant row of release 1.1 (`tool:` row `psw_slice:mutants:all`, with `make
  mutant-lockstep` standing in) is removed: on the gated RTL the same change is mutant 17, proved
  equivalent, and the draw catches 27 of 30, a survivor over its bar, without that proof. `make
  mutant-lockstep` still runs in `make test` and passes on the gated RTL.
- `make gating-equiv` proves 17 of its 33 units by property-directed reachability on a miter of
  the two RTLs, where the equivalence checker gave no answer or, for five units whose gates open in
  reset, released the reset at an edge that no core reset in the design uses. Outputs that a gate
  now keeps while their valid is low are compared only under that valid, and five reader proofs
  show that their readers take them only then.
- The top's own sign-off runs the testbench without the slice monitors, since they would reach
  inside its design. The same runs with the monitors pass in the slice's sign-off on the harness.
- The bench runs take 64 to 71 s in all against the command's note of 40 s, which makes the
  gate-level and mutant runs slow.
- The slice's views and the GDS merges of both levels follow their inputs' dates, not their
  content, so in a new checkout beside an old build they are written again (the views came out
  byte for byte the same on R14).

### Release 1.1

Release 1.1 (commit d8674d1, layout R13) stays buildable from its commit in a checkout of its own:
`git worktree add ../narita-psw-1.1 d8674d1`, then `make signoff` and `make release RUN=R13` there.
Its runs are recorded in `runs/release_1_1.rst`.

### RTL changes

The RTL of release 1.1 was frozen at commit 90acd00. Release 1.2 changes it in commits f0d9533,
8d91b5f and 5da559e, each with its reason from the power breakdown, a proof or a failing run.
From here on an RTL change needs such a reason, written in its commit.

## Documents

- `doc/specification.rst`: the specification, with the algorithm, pipeline, memories, window
  protocol, register ring, resets, BIST, scan and floorplan.
- `doc/interface.rst`: ports and ring registers of both levels, and what happens where requests
  meet.
- `doc/integration.rst`: notes for chip integration, with the pin map in `doc/pin_map.rst`.
- `doc/test.rst`: the BIST and scan description for the test team, with the chain listings in
  `doc/scan_chains/`.
- `doc/slice_budgets.rst`: the slice port budgets against the top's shares in all four placements.
- `doc/design_review.rst`: the review findings and the tests or runs that cover them.
- `runs/power_recovery.rst`: release 1.2, from the power breakdown of release 1.1 to the gated
  layout R14, and `runs/release_1_2.rst`: its sign-off runs, own checks and clean-checkout repeat.
- `runs/README.rst`: the table of layout runs and the records of the runs that decided something,
  with the sign-off command's lines of R14's runs and of CI in `runs/signoff_excerpts.rst`.

## Building and testing

The project needs the machine's EDA tools (synthesis, layout, simulation and equivalence, named
with their versions in `tools/README.rst`), Verilator, Yosys, KLayout, the IHP SG13G2 PDK under
`$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command of CI: `make slice-harness-check`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, `make mutant-lockstep` and its fault, then `make ci-flow` |
| `make ci-flow` | synthesis of both levels, the slice through global placement with the flow checks, equivalence of that netlist with the RTL, `signoff run --early` on both levels, and the floorplan and scan check |
| `make slice top` | both levels through detailed placement, with the slice's views for the top |
| `make bench-sim` | every testbench run in the four-state simulator, on the top and on the slice harness with its monitors |
| `make monitor-faults` | 23 faults in the slice monitors' view, each of which must fail its run with its own check's message |
| `make slice-harness`, `make slice-harness-check` | the slice harness of the testbench, generated from the top's RTL, and the CI check that the committed one equals it |
| `make mutant-lockstep`, `make mutant-lockstep-fault` | the bench with a copy of each slice that carries slice mutant 15, every output compared at both clock edges (in release 1.1 the stand-in for the slice mutant draw's `tool:` row), and its bad input |
| `make model` | the Murphi models of the window fetch protocol (needs Debian's `rumur`) |
| `make handoff` | clock tree, routing, ECO (with the clock trims), fill and GDS of both levels, the slice's LEF, Liberty per corner, netlists and SPEF |
| `make signoff` | both levels to GDS, then a whole `signoff run` of the slice and of the top, then `make checks` |
| `make checks` | the own checks: `scan-shift`, `four-state`, `flat-timing`, `targets`, `mutant-lockstep` and `gating-equiv` (each also a target of its own) |
| `make gating-equiv`, `make gating-equiv-fault` | every clock-gated unit proved equal to its release 1.1 RTL (commit d8674d1, read from the repository's history) with `test_mode` at 0, and three planted faults that must each give a difference |
| `make power-breakdown` | the workload power of both levels by unit, kind and measure, from the last whole sign-off runs |
| `make drc-extra` | the top's DRC with the kit's extra rules, which its whole run leaves out as at a release (two of its parts do not end on the whole die within a session), then the own measure of its minimum-area markers inside the slices (`runs/extra_rules.rst`) |
| `make windowed-extra` | the kit's whole extra DRC deck on 23 overlapping strips of the top, eight at a time (about an hour), standing in for the two parts of `make drc-extra` that do not end on the whole die |
| `make check-faults` | each own check on a bad input, which it must fail |
| `make layout-pictures` | the routed pictures in `doc/images/` |
| `make pictures` | the placement pictures in `doc/images/` |
| `make unit-pictures PICTURE_RUN=R14` | the placement pictures by unit and the routed pictures by layer pair in `doc/images/` |
| `make release RUN=R14` | the hand-off folder `build/release/` with every view of both levels, its manifest, and a read-back of each view |
| `make cell-counts`, `make chain-listing`, `make slice-budget-doc RUN=R14`, `make worst-paths RUN=R14`, `make pin-map`, `make supply-feeds` | the generated tables: cell counts, scan chain listings, the slice budget document, the worst paths of the whole runs, the pin map and the top's supply feed points |

`build/` holds every result and is not committed. `make` redoes a layout stage when the content of
its inputs changes; the slice's views and the GDS merges follow their inputs' dates.
