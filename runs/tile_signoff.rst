Tile sign-off
=============

The tile was taken from its stitched placement through the clock tree, timing repair at SS and FF, global and detailed routing, fill, GDS and its views (``make tile-gds tile-abstract``, six threads), at commit 4e4ee9a. A full ``signoff run signoff/rti_tile.toml --record`` then passed every check::

    PASS  routing      6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rti_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its main figures are kept in ``runs/signoff.csv``, against which the check ``record`` compares later runs.

The GDS carried its write time, so a rebuild from the same database changed its hash, which the top's ``levels`` check compares. With the time stamps left out (commit 5215ba3) the tile's GDS was rebuilt and the full run repeated: SIGNOFF PASS, 27 checks, with the same figures (``record`` 15 of 15).

The first tree failed in hold repair. The flow's own mode leaves ``scan_en`` free and gave it an input delay against the ideal clock, so after the tree every SE pin saw a hold miss of about 160 ps (``tri_q[8]_reg/SE`` at -158.8 ps). The input delay of ``scan_en`` now counts from the mean clock arrival like the other ports. Hold repair also stopped on an input port (RSZ-3009), because the port buffers that are kept through setup repair had no room for a delay ahead of them. They are now released for hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (f7e537b)
     - routed (4e4ee9a)
   * - setup slack at SS
     - +54.5 ps (ideal clock)
     - +46.7 ps
   * - hold slack, worst corner (FF)
     - not timed
     - +10.5 ps
   * - clock latency, mean at SS
     - -
     - 173.8 ps
   * - clock skew, port skew
     - -
     - 21.1 ps, 14.1 ps
   * - cells, utilization
     - 9,537, 60%
     - 11,358 placed, 65.0%
   * - wire length, router and DRC violations
     - -
     - 48,363 um, 0, 0
   * - power (workload), static drop
     - -
     - 4.52 mW, 0.18%

Hold repair added 1,233 buffers (6.1% of the area) for 524 endpoints, most of them port inputs, whose minimum input delay is zero from the mean clock arrival, and scan paths at FF. The utilization therefore rose from 58.8% at the floorplan to 65.0%, above the specification's 58%, which is listed as open. The tile's stage balance on the routed database, with its SPEF and propagated clocks, is 690.9, 713.7 and 828.2 ps for the three stages (``make stage-balance``), so the largest difference is 137.3 ps against 236 ps.

Input registers ahead of the mean
---------------------------------

Under the corrected limits the tile was hardened again at commit 37fac3e and passed a full ``signoff run signoff/rti_tile.toml -j 4 --record``: SIGNOFF PASS, 27 checks, with the die at 2,519.3 um2 against the new goal of 2,560 um2 and 9,537 synthesized cells against 20,000.

The hold buffers of the first run were read on the placed tile after the tree, with one corner loaded at a time. The tree itself was balanced (group means 185 to 201 ps at SS). The misses were the input registers: a tile input is timed from the register nearest the mean clock arrival with no minimum delay, and with 5% derates on both clock paths, 8 ps of uncertainty and about 6 ps of library hold, a register at the mean needs about 24 ps of data path where the input buffer gives 14 ps::

    ray_in[72] (in) -> input409/Y (BUFx4)         112.8 arrival at FF
    ray_in_q[72]_reg/CLK, 121.6 + 8.0 uncertainty   135.1 required
    slack                                          -22.3 (both corners loaded), -12.0 (FF alone)

With both corners in the session the miss read about twice as large, and a margin of 15 ps took 1,233 buffers. The gate whose registers take the triangle input (``u_input_gate``, 228 registers, every one fed from a port) now hangs on the root buffer's net, one level up the tree, so those registers clock about 35 ps ahead of the mean at SS and 15 ps at FF. The margin is the 6 ps by which hold inside a tile reads worse flat than alone. A buffer ahead of the moved gate gave the delay back and 738 hold buffers, so the gate takes the whole level.

.. list-table::
   :header-rows: 1

   * - figure
     - 4e4ee9a
     - 37fac3e
   * - hold buffers, margin
     - 1,233, 15 ps
     - 545, 6 ps
   * - cell area, utilization routed
     - 1,544.2 um2, 65.0%
     - 1,494.1 um2, 62.9%
   * - utilization at the floorplan
     - 57.9%
     - 57.9%
   * - setup slack at SS, hold slack at FF
     - +46.7 ps, +10.5 ps
     - +34.0 ps, +3.0 ps
   * - clock latency at SS, skew, port skew
     - 173.8 ps, 21.1 ps, 14.1 ps
     - 168.1 ps, 46.2 ps, 26.7 ps
   * - power, static drop
     - 4.52 mW, 0.18%
     - 4.37 mW, 0.16%

The skew inside the tile rose by the offset given to the input group, which stays within the port window (26.7 ps against 47 ps). Mutants left three survivors (``input_valid_q``, ``stage1_valid_q`` and ``stage2_valid_q`` stuck at 1), 96.7% and 90% against 85% and 70%.

Rebuilt from an empty build folder
----------------------------------

On a new machine the tile was built again from an empty build folder at commit 6f3c6b3, whose tile sources and flow scripts give the same tile as 37fac3e (``make top-grt``, which builds the tile to its views, six threads), and a full ``signoff run signoff/rti_tile.toml -j 4`` passed again: SIGNOFF PASS, 28 checks (``goals`` now among them), with ``record`` passing 15 of 15 against the figures above (setup +34.0 ps, hold +3.0 ps, 44,635 um of wire, 4.37 mW). Its detailed route took 907 s. ``make stage-balance`` on that database reads 696.4, 710.7 and 840.6 ps for the three stages, largest difference 144.3 ps against 235.8 ps; the scan shift (four chains, longest 221 flops) and four-state reset checks passed, and the views were read back (``make build/views/rti_tile/read_back.txt``).

Again on the kept build
-----------------------

``signoff run signoff/rti_tile.toml -j 4`` at commit 2e6d2c5, on the tile build kept from 6f3c6b3 (its sources and flow scripts unchanged since), as the tile run that the top's levels check reads::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_leaf_overhead_cycles=0 synth_cells=9537 die_area_um2=2519.3 core_area_um2=2405.5 cell_area_um2=1494.1 wire_length_um=44635 power_mw=4.3666 period_ns=0.943 setup_slack_ns=0.034021 hold_slack_ns=0.002962 timed_endpoints=3528 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

On a new machine, from an empty build folder
--------------------------------------------

The machine was replaced and its build folder lost, so the tile was built again from an empty folder at commit b4bdcd6, whose tile sources and flow scripts are those of 2e6d2c5 (``make top-route tile-gds tile-abstract``, six threads; detailed route 377 s). ``signoff run signoff/rti_tile.toml -j 3`` on it (727 s)::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_leaf_overhead_cycles=0 synth_cells=9537 die_area_um2=2519.3 core_area_um2=2405.5 cell_area_um2=1493.4 wire_length_um=44591 power_mw=4.3495 period_ns=0.943 setup_slack_ns=0.040792 hold_slack_ns=0.001792 timed_endpoints=3528 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its ir check reads 0.16% (1.13 mV) on VDD and 0.19% (1.30 mV) on VSS against the tile's 1.0% share; its mutant check passes with 96.7% of all mutants and 90.0% of the control mutants caught by the design's own bench.

Again on a new machine, from an empty build folder
--------------------------------------------------

The machine was replaced again and its build folder lost. The tile was built from an empty folder at commit 9289ef2, whose tile sources and flow scripts are those of 2e6d2c5 (``make -j3 views``, six threads), and ``signoff run signoff/rti_tile.toml -j 3`` on it passed with the figures of 37fac3e and 6f3c6b3, not those of the run above::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_leaf_overhead_cycles=0 synth_cells=9537 die_area_um2=2519.3 core_area_um2=2405.5 cell_area_um2=1494.1 wire_length_um=44635 power_mw=4.3666 period_ns=0.943 setup_slack_ns=0.034021 hold_slack_ns=0.002962 timed_endpoints=3528 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its ir check reads 0.162% (1.13 mV) on VDD and on VSS. This is the tile of the top's layout in ``runs/top_margins.rst``.

The bench's workload after the reset changes
--------------------------------------------

On a new machine the tile was built from an empty folder at commit 5753d1c, whose tile sources and flow scripts are those of 2e6d2c5 (``make -j3 views``, six threads). ``signoff run signoff/rti_tile.toml -j 3`` failed on ``record`` alone, every other check passing::

    FAIL  record       14 of 15 items passed, 0 s
            fail power_mw: 4.2782, recorded as 4.3666 (within 0.0873)

Every other figure equals the record, so the layout is that of 37fac3e. The power check takes its activity from the top-level bench's workload run, which has changed since the record was written. ``signoff --only power`` on the same tile views gave 4.3666 mW with the bench and RTL of 6baff50 and 4.2782 mW with those of 8da3169, before the settings crossing was changed for the ``clk`` reset, so the move comes from the bench's reset changes between them (``rst_n`` falls at time zero since e49116d). The full run was repeated with ``--record`` (1,424 s) and gave SIGNOFF PASS with 27 checks and ``record`` writing the tile's figures::

    figures: bench_leaf_overhead_cycles=0 synth_cells=9537 die_area_um2=2519.3 core_area_um2=2405.5 cell_area_um2=1494.1 wire_length_um=44635 power_mw=4.2782 period_ns=0.943 setup_slack_ns=0.034021 hold_slack_ns=0.002962 timed_endpoints=3528 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rti_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
