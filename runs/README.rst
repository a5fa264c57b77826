Runs
====

Each row is one layout run of a level, as far as the stage it reached. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 250 ps setup uncertainty. Up to R10 it comes from the detailed
placement's reports, with ideal clocks, and hold is not repaired before the clock tree, so the hold
column is only a reading there. From R11 on it is the layout tool's own figure after routing and
extraction (R12: with the capacitance scaled as in sign-off timing). Overflow is the global
router's total over every layer, and DRC the detailed router's count. Area is the placed cell and
macro area, with the utilization as the specification defines it (slice: over the slice outline,
top: the top's own cells and the band macros over the band).

====  ==========  =================  ============  ========  ========  =========  ========  ===  ==========  ===========
Run   Level       Outline (um)       Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)  Utilization
====  ==========  =================  ============  ========  ========  =========  ========  ===  ==========  ===========
R1    psw_slice   917.28 x 1406.16   detail place  +1.87     0.00      -0.52      not kept  n/a  890,874     69.1%
R1    narita_psw  3778.56 x 1890.00  detail place  -0.21     -0.67     -0.67      not kept  n/a  1,514,586   85.5%
R2    psw_slice   1070.40 x 1515.78  detail place  +1.58     0.00      -0.66      0         n/a  843,700     52.0%
R3    narita_psw  4392.96 x 2196.48  detail place  +0.19     0.00      -0.68      0         n/a  1,510,785   51.7%
R4    narita_psw  4392.96 x 2196.48  detail place  +0.84     0.00      -0.63      not kept  n/a  1,508,729   51.6%
R5    psw_slice   1070.88 x 1515.78  detail place  +1.46     0.00      -0.54      not kept  n/a  845,257     52.1%
R5    narita_psw  4392.96 x 2196.48  detail place  +1.13     0.00      -0.63      not kept  n/a  1,513,198   51.8%
R6    psw_slice   1070.88 x 1515.78  detail place  +1.74     0.00      -0.54      0         n/a  844,854     52.0%
R6    narita_psw  4392.96 x 2196.48  detail place  +0.97     0.00      -0.63      0         n/a  1,515,080   51.8%
R7    psw_slice   1070.88 x 1515.78  detail place  +1.74     0.00      -0.54      0         n/a  844,854     52.0%
R7    narita_psw  4392.96 x 2196.48  detail place  +0.97     0.00      -0.63      0         n/a  1,513,175   51.8%
R8    narita_psw  4392.96 x 2196.48  detail place  +1.09     0.00      -0.64      0         n/a  1,509,969   51.6%
R9    psw_slice   1070.88 x 1515.78  detail place  +1.74     0.00      -0.54      0         n/a  844,854     52.0%
R9    narita_psw  4392.96 x 2196.48  detail place  +0.21     0.00      -0.63      0         n/a  1,509,775   51.6%
R10   psw_slice   1070.88 x 1515.78  detail place  +1.74     0.00      -0.54      0         n/a  844,854     52.0%
R10   narita_psw  4392.96 x 2196.48  detail place  +0.24     0.00      -0.68      0         n/a  n/a         51.7%
R11   psw_slice   1070.88 x 1515.78  routed, GDS   +1.67     0.00      +0.05      0         0    877,508     n/a
R11   narita_psw  4392.96 x 2196.48  routed, GDS   +0.20     0.00      +0.08      0         0    n/a         n/a
R12   psw_slice   1070.88 x 1515.78  routed, GDS   +1.70     0.00      +0.03      0         0    884,270     54.5%
R12   narita_psw  4392.96 x 2196.48  routed, GDS   +0.17     0.00      +0.06      0         0    n/a         55.4%
R13a  psw_slice   1101.12 x 1549.80  routed, GDS   +1.60     0.00      +0.03      n/a       0    n/a         52.3%
R13a  narita_psw  4513.92 x 2256.96  routed, GDS   +0.15     0.00      +0.07      n/a       0    n/a         52.1%
R13   psw_slice   1101.12 x 1549.80  routed, GDS   +0.78     0.00      +0.07      3         0    882,860     51.7%
R13   narita_psw  4513.92 x 2256.96  routed, GDS   +0.17     0.00      +0.04      1,461     0    n/a         51.9%
R14a  psw_slice   1101.12 x 1549.80  routed, GDS   +1.00     0.00      +0.04      not kept  0    875,118     51.3%
R14a  narita_psw  4513.92 x 2256.96  routed, GDS   +0.25     0.00      +0.08      not kept  0    n/a         49.2%
R14b  psw_slice   1086.72 x 1549.80  routed, GDS   +0.98     0.00      +0.02      not kept  0    n/a         51.9%
R14b  narita_psw  4456.32 x 2228.16  routed, GDS   +0.25     0.00      +0.04      not kept  0    n/a         51.5%
R14c  psw_slice   1085.76 x 1549.80  routed, GDS   +0.88     0.00      +0.03      1         0    n/a         51.9%
R14c  narita_psw  4452.48 x 2226.24  routed, GDS   +0.16     0.00      +0.07      57        0    n/a         52.7%
R14   psw_slice   1087.68 x 1546.02  routed, GDS   +1.02     0.00      +0.03      1         0    881,875     52.4%
R14   narita_psw  4472.64 x 2236.32  routed, GDS   +0.78     0.00      +0.05      130       0    n/a         51.6%
R15a  narita_psw  4472.64 x 2236.32  routed, GDS   +0.41     0.00      +0.07      not kept  0    n/a         n/a
R15b  narita_psw  4472.64 x 2236.32  routed, GDS   +0.39     0.00      +0.08      2,806     0    n/a         n/a
R15   psw_slice   1087.68 x 1546.02  routed, GDS   +1.02     0.00      +0.03      1         0    881,875     52.4%
R15   narita_psw  4472.64 x 2236.32  routed, GDS   +0.39     0.00      +0.08      2,806     0    n/a         52.1%
R16   psw_slice   1087.68 x 1546.02  routed, GDS   +1.02     0.00      +0.03      1         0    881,875     52.4%
R16   narita_psw  4472.64 x 2236.32  routed, GDS   +0.39     0.00      +0.08      2,806     0    n/a         52.1%
====  ==========  =================  ============  ========  ========  =========  ========  ===  ==========  ===========

R1 is the first placement of both levels, at 128 absolute-difference units and the outline of the
plan. The top RTL did not elaborate then, so R1's top was built from a copy of it with its port names
corrected. R2 and R3 are the first placements at 96 units in the outlines derived from the measured
areas. R4 adds the band read-data regions and moves each slice's reset pipeline flop into its port
bank. R5 puts the slice budgets taken from R4 into the slice constraints, and R6 raises the four
budgets that R5's top exceeded. R7 legalizes the placement at the end of the global placement
stage, because the CI floorplan check found 264 repair buffers of R6's slice inside macro
keep-outs there (the detailed placement stage had always removed them). R8 repeats R7 after a
comment change in the slice constraints. The slice came out the same, but the top placed
differently and exceeded four slice budgets, which the flow now reports as a failure. R9, the
flow, holds the top's boundary paths to the slice budgets while the top is placed and
repaired (see ``slice_budgets.rst``). R10 is the same flow on the RTL with the enable-rule
assertion and the rewritten quarter-pixel write, from a clean checkout (``make slice top
floorplan-check``). The top's area report of that run counts the slice blocks too, so its area column is left empty.
R11 is the first routed build in the project's build folder (``make handoff``, see
``first_route.rst``), with clock trees, hold repair and extracted parasitics. Its slacks are the
layout tool's own. The global router left no edge without free tracks, and the detailed router
ended with no violation. Utilization after the tree and repair was not measured against the
specification's definition.

R12 is the first full pass (``first_full_pass.rst``): sign-off-scaled extraction in the ECO, a
slew bound in repair, station regions clear of the port banks, chains ending on reset flops and the
top's tree offset at the slice clock pins. Its utilization is read after the tree and repair.

R13a  is the first build on the outline sized from R12's routed areas, with spare cells, and R13 the
closure build (``closure.rst``): slice port budgets from the routed top, and the ECO's trims of the
slice clock pins and of a late SRAM clock. From R13 on, the overflow column gives the global
router's final total over the adjusted capacity. Every edge in it still had free tracks
(``GRT-9010 ... all have free tracks``), and the detailed router ended with no violation.

R14a to R14 are the clock-gated design of release 1.2 (``power_recovery.rst``). R14a is built in
release 1.1's outline, and each later run in the outline solved from the routed areas of the one
before, until both levels came within the 51.5% to 52.5% of the target check. Between R14c and R14
two builds in R14's slice outline did not count: the first (R14d) failed the slice's A_DOUT load,
which the slice's read-data strips mended, and the second (R14e) routed the top at 52.6%, which
the top's wider side margins mended.

R15a to R15 carry the mends at the top's ports (``port_mends.rst``). The slice's RTL and layout
did not change, and every R15 slice build came out byte for byte as R14's. R15a failed sign-off's
crossing and antenna checks, R15b its slew check on the nets behind ``test_mode``, and R15 adds
the ECO's repair of those nets and a last round that holds each SRAM's clock to its own registers.
The top's global route of R15b and R15 left more over the adjusted capacity than R14, all with free
tracks, and detailed routing ended with no violation.

R16 holds the slice port budgets on the routed top (``budget_hold.rst``): the top's ECO stage now
measures every slice pin's share and sizes the path of any that exceeds its budget. Up to routing
the top is R15's, and the slice again came out byte for byte as R14's.

The records below explain the runs that decided something.

================================ ==================================================================
Record                           Decision
================================ ==================================================================
``cell_counts.rst``              96 absolute-difference units a slice, and the flops per level
``outline_resize.rst``           outlines at 52% utilization, from R1 to R2 and R3
``band_read_region.rst``         band read-data registers held to the macros' pin edge (R3 to R4)
``slice_budgets.rst``            the slice's port budgets, and the top held to them
``flow_checks.rst``              the CI flow checks, each shown failing on a faulty input
``dr8_band_to_array.rst``        placed timing from the band to the coarse array
``dr10_slice_congestion.rst``    global-route congestion and corridor use of the placed slice
``bench_and_mutants.rst``        testbench figures, mutants and coverage at both levels
``bist_enable_rule.rst``         the macros' enable rule as an assertion, shown failing once
``signoff_excerpts.rst``         the sign-off command's lines: R16's whole and release runs, and CI
``first_route.rst``              the first clock trees, routing and GDS, and the first whole runs
``first_full_pass.rst``          run R12: flow fixes from R11's runs, whole runs and own checks
``closure.rst``                  run R13: outline at 52% routed, budgets, clock trims, spares
``release_1_0.rst``              release 1.0: the release runs, views and their read-back
``release_1_1.rst``              release 1.1: slice monitors, passing whole and release runs
``extra_rules.rst``              the top's DRC with the kit's extra rules, its stand-ins, and antenna
                                 rules across the slice's edge
``power_recovery.rst``           release 1.2: power breakdown, clock gating, proofs and run R14
``release_1_2.rst``              release 1.2: whole and release runs, own checks, clean checkout
``port_mends.rst``               the mends at the top's ports, runs R15a to R15 and their sign-off
``budget_hold.rst``              the slice port budgets held on the routed top, run R16 and its
                                 sign-off
``worst_paths.rst``              worst paths of both levels' R16 whole runs (generated)
================================ ==================================================================
