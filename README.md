# Narita-PSW

Narita-PSW is the pyramid motion-search window manager of a 1080p30 video encoder, built in IHP
SG13G2 for 115 MHz. For every 16x16 source block it runs a coarse search of plus or minus 128 by 48
pixels on a quarter-resolution band held on chip, then hands the two best candidates to one of four
identical slices, which refine them at half and at full resolution in windows fetched over AXI4.
The design is a top level, `narita_psw`, with four placements (`u_slice0` to `u_slice3`) of one
hardened slice, `psw_slice`, and 20 SRAM macros, with memory BIST and scan.

![Routed top level](doc/images/layout_picture_narita_psw.png)

The picture shows the routed top of run R12 on Metal2 to Metal4: the four band macros along the
north, the band's logic below them, and the four slice placements along the south, each with its
two stacked macro pairs. It is drawn from the GDS by `scripts/layout_picture` (`make
layout-pictures`), as is the slice's picture in `doc/images/`.

## State

The design is **not signed off**. Both levels are routed to GDS at 8.70 ns (run R12, built by
`make handoff` from commit b404319), and a whole `signoff run` of each level ends SIGNOFF OPEN:
every check passes except the items listed in `signoff/pending`. At the slice that is the mutant
draw (25 of 30 caught, bar 26), whose five survivors change no port behaviour. At the top it is
only the `levels` item, which stays open while the slice is open. Of the project's own checks
(`make checks`), scan shift, four-state and flat timing pass, and the layout target check misses
utilization after the clock tree and repair and the slice clock balance by a few picoseconds, both
listed in `signoff/pending`. CI runs `make test` on every landing, with coverage. The RTL is frozen
(below). Figures come from run R12 (`runs/first_full_pass.rst`), whose sign-off figures are recorded
in `runs/signoff.csv`, and short excerpts of the reports are in `runs/signoff_excerpts.rst`.

| Target (specification) | Measured (run R12 unless named) | Source |
|---|---|---|
| Core clock 8.70 ns, func and bist, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | sign-off setup slack +1.786 ns (slice), +0.261 ns (top, with the slice's views); flat timing across both levels +0.168 ns | whole sign-off runs, `make flat-timing` |
| Hold at the fast corner, 50 ps uncertainty | +0.052 ns (slice), +0.052 ns (top); flat +0.028 ns | whole sign-off runs, `make flat-timing` |
| Scan shift at 25 MHz | setup +15.735 ns at the top, flat +12.210 ns; every chain shifts its pattern back | sign-off, `make flat-timing`, `make scan-shift` |
| Throughput, one block per 460 cycles | 221.5 cycles per block, at 64-cycle AXI latency | bench run `workload` |
| Slice chain, 1,840 cycles per block | 888.7 cycles | bench run `workload` |
| BIST under 50,000 cycles, pass/fail per macro over the ring | 20,489 cycles, 20 of 20 pass bits read, also on the routed netlists | bench run `bist`, gatesim |
| Utilization 52% at both levels | placed 52.6% (slice), 53.3% (band); after the tree and repair 54.5% and 55.4% (open) | `make targets`, `signoff/pending` |
| Outline twice as wide as tall, one slice outline placed four times | die 4,392.96 x 2,196.48 um, slice 1,070.88 x 1,515.78 um, four R0 placements | `make targets` |
| Channels between slices at most 30 um | 29.76 um | `make targets` |
| Pin edges and layers | every pin on its edge, slice signals up to Metal5, grid on Metal5 and TopMetal1, top signals up to TopMetal1, TopMetal2 in its grid | `make targets`, sign-off routing |
| Static IR drop 3% (1.5% per level) | worst rail 0.042% in the slice, fed over its TopMetal1 pins, and 0.704% at the top, fed at the west and east ends of its TopMetal2 straps; each rail is judged against 1.5% | whole sign-off runs |
| Scan: 16 boundary chains within 10% | 1,747 to 1,748 flops each (110 top flops ahead of each slice chain), traced in the routed netlists and shifted in simulation | `make targets`, `make scan-shift` |
| Flat timing across both levels in every mode | passes in func, bist and shift at both corners | `make flat-timing` |
| Coverage 90% of lines and branches, in CI | 99.10% and 98.73% (slice), 99.34% and 98.81% (top) | sign-off coverage |
| Size, about 16,000 cells a slice and 15,000 in the top | 22,482 a slice at `AD_UNITS` = 96, 44,168 in the top (synthesis); flops 4,913 and 8,311 | sign-off size, `runs/cell_counts.rst` |
| Sign-off, SIGNOFF PASS at both levels | slice: SIGNOFF OPEN, 28 checks pass, mutants open; top: SIGNOFF OPEN, 29 checks pass, levels open (the slice's open item) | `runs/first_full_pass.rst`, `signoff/pending` |

`AD_UNITS` is 96, the value in the accepted range of 96 to 192 that brings a slice nearest its
estimate (`runs/cell_counts.rst`). The top's own logic is about three times its estimate, most of
it the coarse search's 128 absolute-difference units.

### Open items

- The slice's mutant draw catches 25 of 30 (bar 26). The five survivors change no port behaviour,
  and each has its reason in `signoff/pending`.
- Utilization is 52.6% and 53.3% at placement, and 54.5% and 55.4% once the clock tree, hold cells
  and antenna diodes are in. The outlines were sized at placement and were not grown.
- The mean clock arrival of a slice's registers, placed in the top, lies up to 0.073 ns after the
  top's mean at the slow corner, just past the spread of the top's own registers.
- The kit's extra DRC rules run at the slice but not at the top, where they are left out as at a
  release.

### RTL freeze

The RTL is frozen from this commit on. It was last changed in commit 90acd00, and none of the
runs of R12 called for an RTL change. The frozen design has a die of 4,392.96 x 2,196.48 um and a
slice outline of 1,070.88 x 1,515.78 um, with a utilization of 52.6% in the slice and 53.3% in the
band at placement (54.5% and 55.4% routed). From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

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
| `make test` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels, then `make ci-flow` |
| `make ci-flow` | synthesis of both levels, the slice through global placement with the flow checks, equivalence of that netlist with the RTL, `signoff run --early` on both levels, and the floorplan and scan check |
| `make slice top` | both levels through detailed placement, with the slice's views for the top |
| `make bench-sim` | every testbench run in the four-state simulator (all ten pass in about 9 s) |
| `make model` | the Murphi models of the window fetch protocol (needs Debian's `rumur`) |
| `make handoff` | clock tree, routing, ECO, fill and GDS of both levels, the slice's LEF, Liberty per corner, netlists and SPEF |
| `make signoff` | both levels to GDS, then a whole `signoff run` of the slice and of the top, then `make checks` |
| `make checks` | the own checks: `scan-shift`, `four-state`, `flat-timing` and `targets` (each also a target of its own) |
| `make check-faults` | each own check on a bad input, which it must fail |
| `make layout-pictures` | the routed pictures in `doc/images/` |
| `make pictures` | the placement pictures in `doc/images/` |

`build/` holds every result and is not committed. `make` redoes a stage when the content of its
inputs changes.
