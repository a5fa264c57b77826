# Narita-PSW

Narita-PSW is the pyramid motion-search window manager of a 1080p30 video encoder, built in IHP
SG13G2 for 115 MHz. For every 16x16 source block it runs a coarse search of plus or minus 128 by 48
pixels on a quarter-resolution band held on chip, then hands the two best candidates to one of four
identical slices, which refine them at half and at full resolution in windows fetched over AXI4.
The design is a top level, `narita_psw`, with four placements (`u_slice0` to `u_slice3`) of one
hardened slice, `psw_slice`, and 20 SRAM macros, with memory BIST and scan.

![Placed top level by unit](doc/images/unit_picture_narita_psw.png)

The picture shows the top of run R16 as placed and routed, its cells coloured by unit: the four
band macros along the north, the coarse search below them, the allocator and AXI master to the
east, the port banks in a strip over the four slice placements. It is drawn from the routed DEF by
`scripts/unit_picture` (`make unit-pictures`). The slice's picture and routed pictures of both
levels by layer pair are in `doc/images/`.

## State

This is **release 1.2 with three mends at the top's ports**: an early `src_sof` now waits for a
pending BIST, a frame keeps the configuration captured before its `src_sof` was taken, and a status
capture in or just after a core reset reads no BIST result. The slice's port budgets now hold on
the routed top as well as on the placed one. The design, constraints and sign-off configuration
are those of commit b1335ad (RTL 665ac3f, testbench 141a43b), and the flow that of commit 8dcda20,
whose ECO stage holds every slice port share to its budget; later commits change only documents
and records.
Both levels' whole and release `signoff run`s end SIGNOFF PASS on its layout, and the workload
energy still meets its goal, 26.2% below release 1.1. `runs/port_mends.rst` records the defects,
their tests, the mends and their runs, and `runs/budget_hold.rst` the budgets on the routed top.

The layout is run R16 (`make handoff`): the slice is R14's byte for byte (routed DEF
`32fa3de3...`), and the top is R15's up to routing, with one buffer sized up in the ECO (routed
DEF `43d60682...`), in R14's outline (slice 1,087.68 x 1,546.02 um, die 4,472.64 x 2,236.32 um).
A clean clone of commit d7c6a8e ran `make signoff THREADS=8` with an empty HOME in 1 h 19 min:
it rebuilt both routed DEFs byte for byte, both whole runs ended SIGNOFF PASS (the slice's with
30 passed, its record compared, and the top's with 31), and every own check passed.

```
SIGNOFF PASS psw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS psw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS narita_psw: 30 passed; not applicable: frozen, rebuilt, faults, record
SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults
```

Those are the whole runs with `--record` and the `--release` runs of the slice and the top on R16,
on 25 December with sign-off command 1.6d, all from commit 8dcda20. Their summaries and both
levels' worst paths are in `runs/signoff_excerpts.rst` and `runs/worst_paths.rst`.

### Power on the workload

The workload energy stays 26.2% below release 1.1's, against the 10% that the target asks for and
the goal of at most 113,403.5 nJ in `signoff/narita_psw.toml`. Every column comes from the same
sign-off command (1.6d) on the same workload of 720,821.1 ns, at the typical corner: R13's from
release 1.1's whole runs, R14's from release 1.2's, R15's and R16's from their own. The top's
figures of R15 and R16 agree to the last digit shown, and the slice of both is R14's. `make
power-breakdown` breaks the figures down by unit (`runs/power_recovery.rst`).

| Power on the workload (mW) | Slice, R13 | Slice, R14 to R16 | Top, R13 | Top, R14 | Top, R15 and R16 |
|---|---|---|---|---|---|
| clock | 5.461 | 4.371 | 16.813 | 10.373 | 9.962 |
| sequential | 13.280 | 9.633 | 40.602 | 21.493 | 21.630 |
| combinational | 4.143 | 4.203 | 14.130 | 12.618 | 12.791 |
| macro (top: four slices and the band macros) | 1.788 | 1.793 | 103.260 | 84.569 | 84.569 |
| leakage | 0.008 | 0.008 | 0.015 | 0.014 | 0.014 |
| total (`power_mw`) | 24.673 | 20.000 | 174.806 | 129.052 | 128.951 |
| top's own cells and band macros | | | 76.114 | 49.052 | 48.951 |
| `workload_energy_nj` | 17,784.8 | 14,416.5 | 126,003.9 | 93,023.6 | 92,950.4 |
| change of energy against R13 | | -18.9% | | -26.2% | -26.2% |

The bench's cycle counts are unchanged: 221.5 cycles a block, 888.7 slice cycles a block and
20,489 BIST cycles, each within the goals of 2% around release 1.1's that `signoff/narita_psw.toml`
holds beside the energy goal.

### Targets

| Target (specification) | Measured (run R16) | Source |
|---|---|---|
| Core clock 8.70 ns, func and bist, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | sign-off setup slack +1.016 ns (slice), +0.444 ns (top, with the slice's views) | whole runs |
| Hold at the fast corner, 50 ps uncertainty | +0.048 ns (slice), +0.078 ns (top) | whole runs |
| Flat timing across both levels in every mode | setup +0.391 ns (func and bist, slow) and +9.815 ns (shift), hold +0.066 ns (fast), no failing endpoint in any mode at either corner; worst path from the ring's configuration register to the allocator's clip flag | `make flat-timing`, on copies of both whole runs |
| Throughput, one block per 460 cycles | 221.5 cycles per block, at 64-cycle AXI latency | bench run `workload` |
| Slice chain, 1,840 cycles per block | 888.7 cycles | bench run `workload` |
| BIST under 50,000 cycles, pass/fail per macro over the ring | 20,489 cycles; the gate-level runs of both levels pass | bench run `bist`, gatesim of both whole runs |
| Utilization 52% at both levels, as routed | 52.4% (slice), 52.1% (band); 50.7% and 49.3% placed | `make targets` |
| Outline twice as wide as tall, one slice outline placed four times; die goals 10.3 and 1.73 mm2 | die 4,472.64 x 2,236.32 um (10.00 mm2), slice 1,087.68 x 1,546.02 um (1.68 mm2), four R0 placements | `make targets` |
| Channels between slices at most 30 um | 29.76 um | `make targets` |
| Every SRAM clocked 0.6 ns ahead of its registers, within 0.1 ns | -0.557 to -0.651 ns against each macro's own registers at the slow corner, all 20 macros | `make targets` |
| No BIST or scan cell between a macro pin and its register; read data registered in the access cycle | every input of the 20 macros from a flop through buffers only, every read bit straight to its register | `make targets` |
| Static IR drop 3% (1.5% per level) | 0.043% (slice), 0.432% (top) | whole runs |
| Scan: 16 boundary chains within 10% | 1,756 to 1,759 flops each, traced in the routed netlists and shifted in simulation | `make targets`, `make scan-shift` |
| Slice clock balance at the top | each slice's register mean within the top's register spread at both corners, -0.072 to +0.021 ns (slow) and -0.017 to +0.016 ns (fast) from the top's mean | `make targets` |
| Workload energy at least 10% below release 1.1's 126,003.9 nJ | 92,950.4 nJ, 26.2% below | top's whole run, goal in `signoff/narita_psw.toml` |
| Coverage 90% of lines and branches, in CI | 99.65% and 99.13% (slice), 99.57% and 99.11% (top) | sign-off coverage |
| Size, about 16,000 cells a slice and 15,000 in the top (79,000 in all) | 21,866 a slice and 35,146 in the top at synthesis; as routed 29,276 and 52,394, 169,498 in all | sign-off size, `runs/cell_counts.rst` |
| Mutant draws | slice 27 of 30 and 17 of 20, top 26 of 30 and 17 of 20, against bars of 26 and 14 | whole runs |
| Every gated unit equal to release 1.1 (with the port mends) with `test_mode` at 0 | 33 proofs | `make gating-equiv` |
| Slice port budgets hold in all four placements | all 17 groups on the placed and on the routed top; least routed margin 0.083 ns (`wfill_data` at `u_slice0`), `bist_start` at most 0.800 ns against 0.9 ns | `doc/slice_budgets.rst` (`make slice-budget-doc RUN=R16`); the top's ECO stage fails on a share over budget |

`AD_UNITS` is 96, the value in the accepted range of 96 to 192 that brings a slice nearest its
estimate. The design holds 169,498 cells as routed, about 2.1 times the requirements' estimate of
79,000 (`runs/cell_counts.rst`).

### Open items

- The top's DRC with the kit's extra rules (`make drc-extra`) has no verdict from the sign-off
  command. The release runs leave the extra rules out, as the command does at a release of over
  10,000 cells, and the slice's whole run passes with them. On R13 and R14 all but two of the
  top's parts ended, marking only M3.d at slice wire ends, from the command's black-box view of the
  slice (`checks/extra_drc/min_area_markers` measures 0.1449 um2 of Metal3 at each against 0.144),
  and the other two did not end in five runs of 2 h 30 min to 4 h 50 min. On R16, started at
  23:34 on 25 December, one of them, extra0 (the deck's remaining rules), ended for the first time,
  after 3 h 04 min, with no marker; extra1, extra2, extra3 and the main rules ended with none, and
  extra5 with the two M3.d markers of the known kind, both settled at 0.1449 um2. extra4 (LU.c and
  LU.c1) ran 4 h 15 min without ending and was stopped to land this change. `make windowed-extra`
  runs the kit's whole extra deck on 23 overlapping strips of the top instead, and passes on R16
  with no marker counted (five strips at a time). Both are `tool:` rows in `signoff/pending`
  (`runs/extra_rules.rst`).
- The top's draw catches 26 of 30, exactly its bar. Survivor 26 (25 in release 1.2's draw) holds
  the gate of the BIST control's run counter open, which only makes the counter count while it is
  not read; the command's prover did not decide it.
- Mutant survivors not excluded, each listed with the run that would catch it in
  `signoff/pending` (rows `testbench:*`): slice 105 of release 1.1 (104 in the later draws), top
  94 and 108 of release 1.1 (108 is 107 of release 1.2's draw and 108 of R15's and R16's), and
  top 3 of the later draws, a bit of a SAD in the coarse ranking, which the testbench cannot see
  because it compares only the results. The review table gives every survivor's effect at the
  ports. The runs that would catch them were not part of this change.
- The testbench never stalls `cand_*` or `wreq_*` at a slice (`runs/bench_and_mutants.rst`), so a
  change of a slice port's handshake is covered only by a proof. The unit proofs of `make
  gating-equiv` cover every changed skid buffer and port unit (review item R4-1).
- `make gating-equiv` proves 17 of its 33 units by property-directed reachability on a miter of
  the two RTLs, where the equivalence checker gave no answer or, for five units whose gates open in
  reset, released the reset at an edge that no core reset in the design uses. Outputs that a gate
  now keeps while their valid is low are compared only under that valid, and five reader proofs
  show that their readers take them only then. Its reference is release 1.1's RTL with the port
  mends applied (`checks/gating_equiv/mends.patch`).
- A status capture whose edge meets the assertion of a core reset may take the result's bits
  partly before and partly after the mask falls, since the mask clears asynchronously. Every later
  capture reads 0 until a run finishes.
- The top's own sign-off runs the testbench without the slice monitors, since they would reach
  inside its design. The same runs with the monitors pass in the slice's sign-off on the harness.
- The bench check took 127 s at the slice and 82 s at the top in CI, Verilator's build included,
  against the command's note of 40 s for the runs, which makes the gate-level and mutant runs slow.
- The slice's views and the GDS merges of both levels follow their inputs' dates, not their
  content, so a build beside newer scripts writes them again. In R16 the slice's GDS was so merged
  again, with only new time stamps, and the slice was signed off again on that file before the
  top's runs (`runs/budget_hold.rst`).

### Release 1.1

Release 1.1 (commit d8674d1, layout R13) stays buildable from its commit in a checkout of its own:
`git worktree add ../narita-psw-1.1 d8674d1`, then `make signoff` and `make release RUN=R13` there.
Its runs are recorded in `runs/release_1_1.rst`.

### RTL changes

The RTL of release 1.1 was frozen at commit 90acd00. Release 1.2 changes it in commits f0d9533,
8d91b5f and 5da559e, each with its reason from the power breakdown, a proof or a failing run, and
commit 665ac3f mends three defects at the top's ports, each shown by a testbench run that fails
before it (141a43b). An RTL change needs such a reason, written in its commit.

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
- `runs/port_mends.rst`: the mends at the top's ports, the layout runs R15a to R15 and their
  sign-off and own checks, and `runs/budget_hold.rst`: the slice port budgets held on the routed
  top, run R16, its sign-off and own checks.
- `runs/power_recovery.rst`: release 1.2, from the power breakdown of release 1.1 to the gated
  layout R14, and `runs/release_1_2.rst`: its sign-off runs, own checks and clean-checkout repeat.
- `runs/README.rst`: the table of layout runs and the records of the runs that decided something,
  with the sign-off command's lines of R16's runs and of CI in `runs/signoff_excerpts.rst`.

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
| `make gating-equiv`, `make gating-equiv-fault` | every clock-gated unit proved equal to its release 1.1 RTL (commit d8674d1, read from the repository's history, with the port mends of `checks/gating_equiv/mends.patch`) with `test_mode` at 0, and three planted faults that must each give a difference |
| `make power-breakdown` | the workload power of both levels by unit, kind and measure, from the last whole sign-off runs |
| `make drc-extra` | the top's DRC with the kit's extra rules, which its whole run leaves out as at a release (two of its parts do not end on the whole die within a session), then the own measure of its minimum-area markers inside the slices (`runs/extra_rules.rst`) |
| `make windowed-extra` | the kit's whole extra DRC deck on 23 overlapping strips of the top, eight at a time (about an hour), standing in for the two parts of `make drc-extra` that do not end on the whole die |
| `make check-faults` | each own check on a bad input, which it must fail |
| `make layout-pictures` | the routed pictures in `doc/images/` |
| `make pictures` | the placement pictures in `doc/images/` |
| `make unit-pictures PICTURE_RUN=R16` | the placement pictures by unit and the routed pictures by layer pair in `doc/images/` |
| `make release RUN=R16` | the hand-off folder `build/release/` with every view of both levels, its manifest, and a read-back of each view |
| `make cell-counts`, `make chain-listing`, `make slice-budget-doc RUN=R16`, `make worst-paths RUN=R16`, `make pin-map`, `make supply-feeds` | the generated tables: cell counts, scan chain listings, the slice budget document, the worst paths of the whole runs, the pin map and the top's supply feed points |

`build/` holds every result and is not committed. `make` redoes a layout stage when the content of
its inputs changes; the slice's views and the GDS merges follow their inputs' dates.
