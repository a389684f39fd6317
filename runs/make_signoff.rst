Sign-off from an empty build folder, and the summary of make signoff
====================================================================

Commit 6baff50 (the design of d82f6a8, the bench with the ``reset_queue`` test, and the summary at the end of ``make signoff``) was built on a new machine from an empty build folder with ``make -j3 views`` in 3 h 36 min. Every stage of the top repeated the figures of 9289ef2, 9c43169 and d82f6a8 (``runs/top_margins.rst``, ``runs/top_slew_eco.rst``, ``runs/top_skew_eco.rst``): the tree stage gave the same balance (insertion 460.4 ps, skew 47.6 ps at SS), the detailed route and the ECO stage's full reroute passed through the same violation counts to zero, the slew ECO buffered the same four nets and its route stopped on the same two pins before it ended clean in the third try, and the skew ECO buffered the same clock gate. The flow's extracted timing of the final layout is that of d82f6a8 (setup +6.9 ps at SS, hold +2.9 ps at FF).

.. list-table::
   :header-rows: 1

   * - top stage
     - time (s)
   * - detailed route
     - 1,981
   * - ECO repair, then full reroute
     - 780, 2,590
   * - slew ECO: extraction, buffers, route (three tries)
     - 61, 100, 2,193
   * - skew ECO: extraction, buffer, route (one try)
     - 73, 124, 800

Sign-off
--------

The tile's full run (``signoff run signoff/rti_tile.toml -j 4``, beside the top's build) gave SIGNOFF PASS with 28 checks and the figures of 37fac3e (setup +34.0 ps, hold +3.0 ps, ``record`` 15 of 15). Its bench ran while the new test was being written, so its bench, gatesim, coverage and mutants checks were run again on the committed bench (``--only bench,gatesim,coverage,mutants``): all four pass.

The top's full run (``signoff run signoff/rti_top.toml -j 10 --record``, started when the views were written, with the own checks below beside it) ended in 8,026 s::

    PASS  slack        42 of 42 items passed, 2680 s
    PASS  electrical   13 of 13 items passed, 2675 s
    PASS  ir           2 of 2 items passed, 7492 s
    figures: ... power_mw=118.94 period_ns=0.943 setup_slack_ns=0.006903 hold_slack_ns=0.002944 ...
    SIGNOFF PASS rti_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of d82f6a8, and ``record`` wrote ``runs/signoff.csv`` without a change. Mutants leave the same four survivors at the top. Paths through the SRAMs, and the power and drop, rest on the SRAM's typical-only view and are estimates.

The summary of make signoff
---------------------------

``make signoff`` was run on this build with the two level runs made by hand beside it, as above: a stand-in on ``PATH`` printed the tile's run and the verdict ``SIGNOFF STAND-IN`` for the top, so the summary's lines of the own checks are real and its top line is not. It ended::

    sign-off summary (build/signoff_summary.txt)
    rti_tile: SIGNOFF PASS rti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    rti_top: SIGNOFF STAND-IN signoff/rti_top.toml
    PASS tile-check
    PASS top-check
    PASS vt-mix
    PASS clone-report
    PASS stage-balance
    PASS scan-shift
    PASS reset-xcheck
    PASS flat-timing
    PASS latency
    FAIL leaf-gap, listed in signoff/pending: 22 of 38 leaves of 8 to 12 triangles start late, by up to 12 cycles ...
    PASS tile-check-bad
    PASS vt-mix-bad
    PASS clone-report-bad
    PASS stage-balance-bad
    PASS scan-shift-bad
    PASS reset-xcheck-bad
    PASS flat-timing-bad
    PASS views-bad
    NOT SIGNED OFF: 2 of the lines above failed
    make: *** [Makefile:471: signoff] Error 1

It took 1,690 s. In that run the leaf-gap target printed only the simulator's closing report, so its failure showed no figure; from commit 11af0cf it prints the bench's lines::

    leaf_gap: 22 of 38 leaves of 8 to 12 triangles started late, by up to 12 and 68 cycles in all
    BENCH FAIL cycle 627: leaves of 8 to 12 triangles followed each other with gaps of up to 12 cycles
    leaf_gap: 655 clk cycles
    BENCH FAIL 1 checks failed in leaf_gap

The own checks repeat the figures of d82f6a8. The leaf gap fails as listed (22 of 38 leaves of 8 to 12 triangles late, by up to 12 cycles), so ``make signoff`` exits with 2 while that miss stands, with every sign-off check passing. Every line that starts with ``FAIL`` in the output of the own checks comes from a bad-input run; from this commit each such run prints it behind "failed on its bad input, as it must".

The reset_queue test
--------------------

After a reset of ``clk`` the output queue's tag ring and its two hit buffers start empty. No earlier run reset the compute domain with their read positions away from zero, so a design that kept ``tag_read``, ``waiting_read`` or ``waiting_write`` of ``rti_track`` through the reset passed every run. The new test (in the run ``+test=reset_clk,reset_fill,reset_queue``) holds ``res_ready`` low while ten leaves without a hit fill the ring, lets three through and resets, then queues a leaf with a hit and one without and checks every result against the model; it does this twice, so that one of the two resets follows an odd count of leaf ends and of hits through the queue. With each of the three resets removed in a scratch copy of the RTL the run fails (for ``tag_read``: ``BENCH FAIL cycle 4371: leaf 82 (32 triangles) slot 0: hit 0 ... expected hit 1``), and with the RTL as it is every run passes. The run takes 0.36 s (0.25 s before).
