Flow checks on faulty inputs
============================

CI runs ``flow/ci_checks.tcl`` on the globally placed slice in each mode, and
``scripts/check_floorplan`` on the same placement. On the R7 slice both pass (``flow checks in func:
0 failed``, and likewise in ``bist`` and ``shift``). To show that each check can fail, they were run
once on faulty copies, kept under the build folder and not in the project.

=====================================================  ==========================================================
Fault put in                                           What the check printed
=====================================================  ==========================================================
slice constraints without the ``scan_out`` delays      ``There are 3 unconstrained endpoints.`` and
                                                       ``check failed: func: the constraints leave endpoints,
                                                       ports or clocks untimed``
a line naming a port that does not exist               ``check failed: func: get_ports no_such_port matches
                                                       nothing``
source buffer macro unfixed and turned R90             ``macro u_source.u_mem.u_macro is not fixed (PLACED)``,
                                                       ``is turned R90`` and ``is off the site grid``
one cell's ``VDD`` pin disconnected                    ``check failed: supply pin _17828_/VDD is not on a POWER
                                                       net``
source buffer turned R90 in the placed DEF             two ``FAIL`` lines from ``check_floorplan``, for the
                                                       stack's orientation and for the macro's own
=====================================================  ==========================================================

Each faulty run ended with exit code 1. The constraint faults were each run in ``func`` mode only.
