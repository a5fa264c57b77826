# Narita-PSW

Narita-PSW is the pyramid motion-search window manager of a 1080p30 video encoder, built in IHP
SG13G2 for 115 MHz. For every 16x16 source block it runs a coarse search of plus or minus 128 by 48
pixels on a quarter-resolution band held on chip, then hands the two best candidates to one of four
identical slices, which refine them at half and at full resolution in windows fetched over AXI4.
The design is a top level, `narita_psw`, with four placements (`u_slice0` to `u_slice3`) of one
hardened slice, `psw_slice`, and 20 SRAM macros, with memory BIST and scan.

![Placed top level by unit](doc/images/unit_picture_narita_psw.png)

The picture shows the top of run R13 as placed and routed, its cells coloured by unit: the four
band macros along the north, the coarse search below them, the allocator and AXI master to the
east, the port banks in a strip over the four slice placements. It is drawn from the routed DEF by
`scripts/unit_picture` (`make unit-pictures`). The slice's picture and routed pictures of both
levels by layer pair are in `doc/images/`.

## State

This is **release 1.1**, commit d8674d1 for the design, testbench, constraints and sign-off
configuration (later commits change records, CI's test and the pending list), and it is **signed
off** by the runs below. It holds the layout of run R13, unchanged since release 1.0 (commit 7bce849): both levels routed to GDS at 8.70 ns, built by
`make handoff` from commit c1614be with the configuration of commit 7b14836. At commit d8674d1 the
whole `signoff run`s (with `--record`) and the release runs (`--release`) end SIGNOFF PASS at both
levels:

```
SIGNOFF PASS psw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS psw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults       (--release)
SIGNOFF PASS narita_psw: 30 passed; not applicable: frozen, rebuilt, faults, record
SIGNOFF PASS narita_psw: 31 passed; not applicable: frozen, rebuilt, faults       (--release)
```

Release 1.0 was open on one item, the slice's mutant draw (25 of 30 against a bar of 26). The slice
ports now have a table of their values in reset in the interface description, and the top's
testbench has a monitor beside each of the four slices, which checks the slice interface in every
cycle. The monitors run in the slice's sign-off, on a harness generated from the top's RTL, because
a monitor inside `narita_psw` would reach inside the top's design (`runs/bench_and_mutants.rst`).
They catch the lost reset of the slice's `bist_fail`, and the draw is 26 of 30. The survivors of
both levels, with their effect at the ports, are in the review table (`doc/design_review.rst`). The
project's own checks (`make checks`: scan shift, four-state, flat timing in every mode and corner,
and the layout targets) pass on R13. The release is recorded with its views' manifest in
`runs/release_1_1.rst`, the sign-off figures in `runs/signoff.csv`, and short excerpts in
`runs/signoff_excerpts.rst`. On a clean clone of commit d8674d1 with an empty HOME, `make signoff THREADS=4` rebuilt both levels
byte for byte (both routed DEFs equal R13's), repeated SIGNOFF PASS at both levels and passed every
own check in 2 h 21 min on a shared machine, and `make release` read back all 26 views in 68 s, with
the SHA-256 of release 1.0 in 24 of them. The two GDS files differ only in the time stamps of their
library and structure headers, at the same size.

Three `tool:` rows stand in `signoff/pending` (Open items below). Two are outside the release
runs: the top's DRC with the kit's extra rules has no verdict from the sign-off command, and own
checks stand in for it. The third is the slice's mutant draw: it reaches its bar only when the
command's proof of one mutant ends within a fixed CPU-time limit, which it did in 11 of 13 runs,
including all four above, and not in CI at 3e47a7b. A run in which the proof does not end gives
SIGNOFF OPEN on that row, not SIGNOFF PASS. A release run of the slice with the row, at commit
4a24567, ended SIGNOFF PASS with the command's note that nothing fails under it.

| Target (specification) | Measured (run R13, sign-off runs at commit d8674d1) | Source |
|---|---|---|
| Core clock 8.70 ns, func and bist, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | sign-off setup slack +0.875 ns (slice), +0.088 ns (top, with the slice's views); flat timing across both levels +0.173 ns | whole sign-off runs, `make flat-timing` |
| Hold at the fast corner, 50 ps uncertainty | +0.068 ns (slice), +0.023 ns (top); flat +0.052 ns, set by the top's `m_axi_rready` output | whole sign-off runs, `make flat-timing` |
| Scan shift at 25 MHz | setup +15.728 ns at the top, flat +8.036 ns; every chain shifts its pattern back | sign-off, `make flat-timing`, `make scan-shift` |
| Flat timing across both levels in every mode | passes in func, bist and shift at both corners | `make flat-timing` |
| Throughput, one block per 460 cycles | 221.5 cycles per block, at 64-cycle AXI latency | bench run `workload` |
| Slice chain, 1,840 cycles per block | 888.7 cycles | bench run `workload` |
| BIST under 50,000 cycles, pass/fail per macro over the ring | 20,489 cycles, 20 of 20 pass bits read, also on the routed netlists | bench run `bist`, gatesim |
| Utilization 52% at both levels, as routed | 51.7% (slice), 51.9% (band); 49.9% and 49.8% placed | `make targets` |
| Outline twice as wide as tall, one slice outline placed four times; die goals 10.3 and 1.73 mm2 | die 4,513.92 x 2,256.96 um (10.19 mm2), slice 1,101.12 x 1,549.80 um (1.71 mm2), four R0 placements | `make targets`, sign-off goals |
| Channels between slices at most 30 um | 29.76 um | `make targets` |
| Pin edges and layers | every pin on its edge, slice signals up to Metal5, grid on Metal5 and TopMetal1, top signals up to TopMetal1, TopMetal2 in its grid | `make targets`, sign-off routing |
| No BIST or scan cell between a macro pin and its register; read data registered in the access cycle | every input of the 20 macros from a flop through buffers only, every read bit straight to its register | `make targets` |
| Static IR drop 3% (1.5% per level) | 0.047% in the slice and 0.658% at the top, fed at the ends of its TopMetal2 straps | whole sign-off runs |
| Scan: 16 boundary chains within 10% | 1,747 to 1,748 flops each, traced in the routed netlists and shifted in simulation | `make targets`, `make scan-shift` |
| Slice clock balance at the top | each slice's register mean within the top's register spread at both corners, -0.070 to -0.033 ns (slow) and -0.018 to +0.006 ns (fast) from the top's mean | `make targets` |
| Coverage 90% of lines and branches, in CI | 99.10% and 98.73% (slice), 99.34% and 98.81% (top) | sign-off coverage |
| Size, about 16,000 cells a slice and 15,000 in the top (79,000 in all) | 22,327 a slice and 44,168 in the top at synthesis; as routed 29,815 and 59,818, 179,078 in all | sign-off size, `runs/cell_counts.rst` |
| Sign-off, SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, in the whole and the release runs at commit d8674d1; slice mutants 26 of 30 and 18 of 20, top 27 of 30 and 16 of 20 | `runs/release_1_1.rst`, `runs/signoff.csv` |

`AD_UNITS` is 96, the value in the accepted range of 96 to 192 that brings a slice nearest its
estimate. Even so the whole design holds about 2.3 times the requirements' estimate of cells: a
slice's SAD array alone has 14,372 cells, and the coarse search 17,924 (`runs/cell_counts.rst`).

### Open items

- The top's DRC with the kit's extra rules (`make drc-extra`) has no verdict from the sign-off
  command. The release runs leave the extra rules out, as the command does at a release of over
  10,000 cells, and the slice's whole run passes with them. At the top, seven of the nine parts end
  on R13, and only the metal rules' part marks anything: M3.d twice at slice wire ends, from the
  command's black-box view of the slice, which drops the via pads under them. The own measure
  `checks/extra_drc/min_area_markers` finds 0.1449 um2 of Metal3 at each against 0.144. The other
  two parts (the latch-up rules LU.c and LU.c1, and the deck's remaining rules) run in flat mode on
  one core each and did not end in four runs of 3 h 36 min, 4 h 41 min, 4 h 50 min and over 3 h 40 min; their time
  grows much faster than the die's width. `make windowed-extra` runs the kit's whole extra deck on
  23 overlapping strips of the top instead, and counts no marker. Both are `tool:` rows in
  `signoff/pending` (`runs/extra_rules.rst`).
- Mutant survivors: four of the slice's 30 and two of its 20 control mutants, and three of 30 and four of 20 at
  the top, each within its bar. Slice mutant 105 would change a result if a slice held a block's
  candidates before that block's last beat, which no run did and nothing proves impossible. Top
  mutants 94 (configuration capture) and 108 (band fill busy flag) are only partly analysed; top 7
  and 20 change nothing at the ports. The review table lists each survivor with its effect at the
  ports.
- The slice's mutant draw keeps no margin (`tool:` row `psw_slice:mutants:all`). Mutant 15 only
  clocks lane 1's accumulators after their sums are read, and counts only once the command's proof
  shows that it changes no output. That proof runs under a fixed limit of 20 s of CPU time and
  took 12.6 to 18 s here. In CI at 3e47a7b and on a clean checkout of 583be24 it did not end, and
  the draw caught 25 of 30 against 26. The other four survivors change nothing at the ports in any
  use that the interface allows, so no test can add a catch. An own proof did not end in 45
  minutes. `make mutant-lockstep` stands in: the bench with a mutated copy beside each slice shows
  no output difference in 3,350,020 samples, which covers the bench's inputs only (Testbench,
  mutants and coverage, section The proof of slice mutant 15).
- The top's own sign-off runs the testbench without the slice monitors, since they would reach
  inside its design. The same runs with the monitors pass in the slice's sign-off on the harness,
  which `make slice-harness-check` holds equal to the top's RTL.
- The top's global route ends 1,461 tracks over the router's adjusted capacity, all on edges that
  still had free tracks, and detailed routing ended with no violation.

### RTL freeze

The RTL is frozen. It was last changed in commit 90acd00, and no run since called for an RTL
change. From here on an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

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
- `runs/README.rst`: the table of layout runs and the records of the runs that decided something,
  with the sign-off command's lines from CI in `runs/signoff_excerpts.rst`.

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
| `make mutant-lockstep`, `make mutant-lockstep-fault` | the bench with a copy of each slice that carries slice mutant 15, every output compared at both clock edges (stand-in for the `tool:` row of the slice's mutant draw), and its bad input |
| `make model` | the Murphi models of the window fetch protocol (needs Debian's `rumur`) |
| `make handoff` | clock tree, routing, ECO (with the clock trims), fill and GDS of both levels, the slice's LEF, Liberty per corner, netlists and SPEF |
| `make signoff` | both levels to GDS, then a whole `signoff run` of the slice and of the top, then `make checks` |
| `make checks` | the own checks: `scan-shift`, `four-state`, `flat-timing` and `targets` (each also a target of its own) |
| `make drc-extra` | the top's DRC with the kit's extra rules, which its whole run leaves out as at a release (two of its parts do not end on the whole die within a session), then the own measure of its minimum-area markers inside the slices (`runs/extra_rules.rst`) |
| `make windowed-extra` | the kit's whole extra DRC deck on 23 overlapping strips of the top, eight at a time (about an hour), standing in for the two parts of `make drc-extra` that do not end on the whole die |
| `make check-faults` | each own check on a bad input, which it must fail |
| `make layout-pictures` | the routed pictures in `doc/images/` |
| `make pictures` | the placement pictures in `doc/images/` |
| `make unit-pictures PICTURE_RUN=R13` | the placement pictures by unit and the routed pictures by layer pair in `doc/images/` |
| `make release RUN=R13` | the hand-off folder `build/release/` with every view of both levels, its manifest, and a read-back of each view |
| `make cell-counts`, `make chain-listing`, `make slice-budget-doc RUN=R13`, `make pin-map`, `make supply-feeds` | the generated tables: cell counts, scan chain listings, the slice budget document, the pin map and the top's supply feed points |

`build/` holds every result and is not committed. `make` redoes a stage when the content of its
inputs changes.
