BIST enable rule at every macro
===============================

The macros want both memory enables (``A_MEN`` and ``A_BIST_MEN``) low in the cycle before and the
cycle after each edge of ``A_BIST_EN``. The testbench sees only the ports, so we put the rule into
each SRAM wrapper as a concurrent assertion. Every testbench run then checks it at all 20 macros,
and a failure ends the run with an error. A core reset
ends a BIST run at once, so the assertion is disabled while ``core_rst_n`` is low.

To see that the assertion can fail, the ``bist`` run was repeated on a copy of the project whose sequencer
raised ``A_BIST_EN`` only together with the first access (``cmd.en <= phase == RUN``, with no quiet
cycles). The sign-off bench check failed at the first macro:

.. code-block:: text

   FAIL  bench        0 of 1 items passed, 28 s
           fail run/test=bist: %Error: psw_sram_512x64.sv:54: Assertion failed in
           narita_psw_tb.dut.u_band.g_macro[0].u_sram: 'assert' failed.

On the unchanged design all runs pass with the assertion in place (``signoff run
signoff/narita_psw.toml --only lock,design,bench``: 13 of 13 items). Synthesis and sign-off read the
RTL with assertions ignored, so the assertion adds no cells.
