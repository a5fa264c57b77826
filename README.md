# Narita-PSW

Narita-PSW is the pyramid motion-search window manager of a 1080p30 video encoder, built in IHP
SG13G2 for 115 MHz. For every 16x16 source block it runs a coarse search of plus or minus 128 by 48
pixels on a quarter-resolution band held on chip, then hands the two best candidates to one of four
identical slices, which refine them at half and at full resolution in windows fetched over AXI4.
The design is a top level, `narita_psw`, with four placements (`u_slice0` to `u_slice3`) of one
hardened slice, `psw_slice`, and 20 SRAM macros, with memory BIST and scan.

![Routed top level](doc/images/layout_picture_narita_psw.png)

The picture shows the routed top of run R11 on Metal2 to Metal4: the four band macros along the
north, the band's logic below them, and the four slice placements along the south, each with its
two stacked macro pairs. It is drawn from the GDS by `scripts/layout_picture`. A density map of the
placed top, drawn by `scripts/placement_picture`, is in `doc/images/`.

## State

The design is **not signed off**. Both levels are built at full size at 8.70 ns, the testbench
passes at both levels, and `make` takes both levels from a clean checkout through clock tree,
routing and GDS (run R11, `runs/first_route.rst`). The checks of `make test` (`lock`, `design`,
`bench`, `mutants` and the early constraint checks) run in CI on every landing; whole `signoff run`s
of the routed levels have been run but not yet passed, and their misses are listed in
`runs/first_route.rst`. The open items of the sign-off command stand in `signoff/pending`. The
figures below come from commit bb9dbee (placement, CI) and 41ded5f (routing), each built from the
committed files, and the runs named in each row.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 8.70 ns, func and bist, slow corner (1.08 V, 125 C) | placed worst setup slack +1.74 ns (slice), +0.24 ns (top), ideal clocks, 5% OCV, 250 ps uncertainty, TNS 0; routed and extracted +1.67 ns and +0.20 ns | R10, R11 |
| Hold at the fast corner | +0.05 ns (slice), +0.08 ns (top) after routing, the layout tool's own figure; +0.045 ns in a whole sign-off run of the slice's first routed build | R11, `runs/first_route.rst` |
| Throughput, one block per 460 cycles | 221.5 cycles per block, at 64-cycle AXI latency | bench run `workload` |
| Slice chain, 1,840 cycles per block | 888.7 cycles | bench run `workload` |
| BIST under 50,000 cycles, pass/fail per macro over the ring | 20,489 cycles, 20 of 20 pass bits read | bench run `bist` |
| Utilization 52% at both levels | 52.0% (slice), 51.7% (top band) | `make floorplan-check` |
| Outline twice as wide as tall, one slice outline placed four times | die 4,392.96 x 2,196.48 um, slice 1,070.88 x 1,515.78 um | `runs/outline_resize.rst` |
| Channels between slices at most 30 um | 29.76 um | `make floorplan-check` |
| Pin edges and layers | every pin on its edge, slice signals up to Metal5, grid on Metal5 and TopMetal1, top signals up to TopMetal1 with TopMetal2 in its grid | `make floorplan-check` |
| Scan: 16 boundary chains within 10% | 1,747 to 1,748 flops each (110 top flops ahead of each slice chain) | `make floorplan-check` |
| Static IR drop 3% (1.5% per level) | 0.036% in the slice (whole sign-off run of its first routed build); the top's not yet with its real feed points | `runs/first_route.rst`, open |
| Flat timing across both levels in every mode | not run | open |
| Size, about 16,000 cells a slice and 15,000 in the top | 22,486 a slice at `AD_UNITS` = 96, 44,176 in the top; flops 4,913 and 8,311 (first synthesis: 22,312 and 44,286) | synthesis, `runs/cell_counts.rst` |
| Sign-off, SIGNOFF PASS at both levels | slice: SIGNOFF OPEN, a whole run passes 28 checks, including slack, drc, lvs, ir and gatesim, with only the pending mutant item open (24 of 30, bar 26), and its figures recorded in `runs/signoff.csv`; top: not yet passed (misses in `runs/first_route.rst`) | `runs/first_route.rst`, `signoff/pending` |

`AD_UNITS` is 96, the value in the accepted range of 96 to 192 that brings a slice nearest its
estimate (`runs/cell_counts.rst`). The top's own logic is about three times its estimate, most of
it the coarse search's 128 absolute-difference units.


## Documents

- `doc/specification.rst`: the specification, with the algorithm, pipeline, memories, window
  protocol, register ring, resets, BIST, scan and floorplan.
- `doc/interface.rst`: ports and ring registers of both levels, and what happens where requests
  meet.
- `doc/integration.rst`: notes for chip integration and the test team.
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
| `make test` | the test command of CI: `signoff run --only lock,design,bench,mutants` at both levels, then `make ci-flow` |
| `make ci-flow` | synthesis of both levels, the slice through global placement with the flow checks, equivalence of that netlist with the RTL, `signoff run --early` on both levels, and the floorplan and scan check |
| `make slice top` | both levels through detailed placement, with the slice's views for the top |
| `make bench-sim` | every testbench run in the four-state simulator (all ten pass in about 9 s) |
| `make model` | the Murphi models of the window fetch protocol (needs Debian's `rumur`) |
| `make handoff` | clock tree, routing, ECO, fill and GDS of both levels, the slice's LEF, Liberty per corner, netlists and SPEF |
| `make signoff` | both levels to GDS, then a whole `signoff run` of the slice and of the top |
| `make pictures` | the placement pictures in `doc/images/` |

`build/` holds every result and is not committed. `make` redoes a stage when the content of its
inputs changes.
