Lost resets and the reset sweep
===============================

Each reset of the RTL was taken out in turn and the bench run against the result. With the bench of 8950eaf, 118 of the 166 assignments in a reset branch could be left out with every one of the twelve sign-off runs still passing. Most of them hold state that is at its reset value at the few points where the reset tests (``reset_clk``, ``reset_fill``, ``reset_queue``, ``reset_hclk``, ``fabric_reset_short``) pulled a reset, and the runs start every flop at zero, which hides a reset lost at power-up. The RTL was not changed. The bench was extended, and a set of start runs was added, as follows:

- ``reset_sweep`` (commit e49116d, chained in the run ``+test=reset_clk,reset_fill,reset_queue,reset_sweep``) pulls ``rst_n`` low once in every cycle of a leaf's life, from its first fill transfer to its last result, in four set-ups: a ray in the ray setup's pipeline, two rays waiting behind a leaf whose last word is held back, a replay from an overloaded candidate queue with the refill of its bank waiting, and results held behind ``res_ready`` low. The low time runs from 2 to 6 cycles and the fall over eight phases of the cycle, 520 resets in all. After each release it sends, in alternate rounds, a one-word leaf at the fourth edge before any ray (every slot must miss) or a ray and a leaf both taken at the fourth edge (the leaf uses the ray), then a leaf with three rays waiting behind it, a one-word leaf and a leaf that every ray hits, all checked against the model.
- Monitors in every run: ``ray_ready`` and ``fill_ready`` high at the fourth ``clk`` edge after each rise of ``rst_n``, power-up included; ``ray_ready`` falling only at a ray transfer; at most two rays taken between a leaf's first and last fill transfers; STATUS bit 2 clear and both counters zero after power-up, before any counter read. ``rst_n`` now falls at time zero, so that the reset synchronizer is cleared before the first ``clk`` edge.
- ``make bench-starts`` (commit 96155da, in CI and in ``make own-checks``) builds the bench with ``--x-initial unique`` and runs the twelve runs with every flop started at one (``+verilator+rand+reset+1``) and at random values from seeds 1 and 2 (``+verilator+rand+reset+2 +verilator+seed+N``). ``make bench-starts-bad`` shows it failing on a run list with an unknown test.

Method
------

A scratch copy of ``rtl/`` (not in the tree) guarded each assignment inside an ``if (!rst_n)``, ``if (!hresetn)`` or ``if (!rst_in_n)`` branch with ``if (!$test$plusargs("lost_reset_N_"))``, so that one build of the bench (Verilator, ``--x-initial unique``) could leave out any one of the 166 assignments by a plusarg, which is the same as deleting that line. Every design.json run was then run for each assignment and for none, from zeros (as the sign-off runs them), from all ones and from random values with seeds 1 and 2: 8,016 runs for each bench. With no assignment left out, every run passed in every start with both benches.

Results
-------

Assignments whose loss fails at least one run, by file:

.. list-table::
   :header-rows: 1

   * - file
     - assignments
     - caught from zeros, 8950eaf
     - caught from any start, 8950eaf
     - caught from zeros, e49116d
     - caught from any start, e49116d
   * - ``rti_reset_sync.sv``
     - 2
     - 2
     - 2
     - 2
     - 2
   * - ``rti_sync.sv``
     - 2
     - 0
     - 0
     - 0
     - 0
   * - ``rti_ahb.sv``
     - 14
     - 3
     - 6
     - 3
     - 6
   * - ``rti_counters.sv``
     - 4
     - 2
     - 3
     - 2
     - 4
   * - ``rti_ray_setup.sv``
     - 6
     - 1
     - 4
     - 6
     - 6
   * - ``rti_ray_table.sv``
     - 2
     - 1
     - 1
     - 2
     - 2
   * - ``rti_sequencer.sv``
     - 14
     - 4
     - 5
     - 5
     - 5
   * - ``rti_settings_cdc.sv``
     - 21
     - 2
     - 3
     - 3
     - 3
   * - ``rti_exact.sv``
     - 23
     - 3
     - 6
     - 10
     - 10
   * - ``rti_track.sv``
     - 21
     - 8
     - 12
     - 12
     - 12
   * - ``rti_broadcast.sv``
     - 2
     - 0
     - 0
     - 0
     - 0
   * - ``rti_cand_queue.sv``
     - 8
     - 3
     - 3
     - 3
     - 3
   * - ``rti_fill_stage.sv``
     - 12
     - 8
     - 10
     - 10
     - 11
   * - ``rti_read_issue.sv``
     - 17
     - 7
     - 9
     - 10
     - 10
   * - ``rti_tri_buffer.sv``
     - 3
     - 1
     - 1
     - 2
     - 2
   * - ``rti_verdict.sv``
     - 9
     - 3
     - 4
     - 4
     - 4
   * - ``rti_tile.sv``
     - 6
     - 0
     - 0
     - 0
     - 0
   * - total
     - 166
     - 48
     - 69
     - 74
     - 80

Every assignment that 8950eaf caught is still caught. The ones that had been found to pass every run now fail as below (first failing message, from zeros unless a start is named):

.. list-table::
   :header-rows: 1

   * - assignment left out
     - run that fails, and its first message
   * - ``rti_ray_setup`` ``ready_q``
     - every run: ``ray_ready 0 ... at the fourth edge after rst_n rose``
   * - ``rti_ray_setup`` ``complete``, ``ray_pending``
     - reset_sweep: a slot whose ray was taken before the leaf misses (``hit 0 ... expected hit 1``)
   * - ``rti_ray_table`` ``write_enable``
     - reset_sweep: a slot without a ray hits (``hit 1 ... expected hit 0``)
   * - ``rti_sequencer`` ``ray_apply``
     - reset_sweep: ``ray_ready fell at an edge without a ray transfer``
   * - ``rti_exact`` ``remaining``
     - reset_sweep, on its own test-construction check only: one ray, not two, taken while the second leaf was filled
   * - ``rti_exact`` ``plan_mark``, ``capture_load``, ``line_load``
     - reset_sweep: a wrong hit or miss against the model
   * - ``rti_exact`` ``phase_mark``, ``line_mark``
     - reset_sweep: the third ray after the reset not taken within 300 cycles
   * - ``rti_track`` ``copy``, ``win``, ``slot_load``
     - reset_sweep: a hit where none is due
   * - ``rti_read_issue`` ``rewind_seen``, ``read_start``
     - reset_sweep: ``no progress``
   * - ``rti_read_issue`` ``start_upper``
     - reset_sweep: ``hit 0, expected hit 1``
   * - ``rti_tri_buffer`` ``write_valid``
     - reset_sweep: a one-triangle leaf hits where none is due
   * - ``rti_ray_setup`` ``spacing``
     - every run: ``ray_ready fell at an edge without a ray transfer``
   * - ``rti_track`` ``leaf_done``, ``rti_verdict`` ``rewind_valid``
     - reset_sweep: the third ray after the reset not taken within 300 cycles
   * - ``rti_fill_stage`` ``at_top_q``
     - bench-starts, seed 2 only: ``leaf 0 slot 1: hit 0, expected 1``
   * - ``rti_counters`` ``low_carry``
     - bench-starts, all ones only: ``TEST_COUNT 65536 and AMBIG_COUNT 65536 after power-up``
   * - ``rti_ahb`` ``count_zeroed``
     - bench-starts, all ones and seed 1: ``STATUS.COUNT_ZEROED set after power-up``
   * - ``rti_ahb`` ``data_write``
     - bench-starts, all ones and seed 1: the watchdog in ``reset_clk``

Each new check was seen to fail once on a wrong expectation in a scratch copy of the bench, and each test-construction check of ``reset_sweep`` on a set-up made wrong on purpose.

Run time
--------

The reset run went from 0.2 s to about 5 s, and the twelve runs together from about 4.7 s to about 10 s on this machine. ``reset_sweep`` alone took 3.6 to 7.9 s with other runs beside it.

The crossing sweep
------------------

``reset_crossing`` (commit 1a8df0d, chained in the run ``+test=long_leaves,leaf_ends_after_burst,reset_crossing``) pulls ``hresetn`` low in every ``hclk`` cycle and ``rst_n`` in every ``clk`` cycle of four set-ups: settings writes crossing to ``clk`` while leaves wait on CONTROL.ENABLE, a counter read pair, a counter read cut by a ``clk`` reset, and ``rst_n`` held low across an ``hresetn`` sweep (516 resets). After each release it checks the first transfers, the registers, STATUS, the counter values and their wait states, and the settings that each leaf uses. It takes about 4.5 s.

Run again for the 93 assignments that e49116d did not catch from zeros, it raises the count caught from zeros to 85 of 166 and from any start to 87. Among them are ``rti_sync`` ``stage1`` and ``stage2``, ``tmin``, ``count_fresh``, ``high``, ``settle``, ``copy_wanted``, ``copy_request``, ``copy_needed`` and ``count_acknowledge``. The catches of the two synchronizer flops and of ``copy_request`` depend on the alignment of the two clocks, so a change to the bench can lose them. Of the crossing, AHB-Lite and sequencer assignments that it does not catch, 30 were argued from the RTL to be unable to show at the ports (for example ``test_held``, which every TEST_COUNT read loads, and the handshake flops, whose toggle protocol recovers). ``low_carry`` shows only from all ones. CI passed on a clean clone of 1a8df0d in 1,026 s.

The sweep found the RTL departing from the interface. After a reset of ``clk`` alone the ``clk`` side takes the copy staged on the ``hclk`` side again, and not the AHB registers, so the first leaf after the reset can start with settings older than a completed write. The bench accepts only the settings that STATUS bit 0 has confirmed for those leaves. It is listed open. The sweep also saw a counter read overlapping an ``rst_n`` pulse of 2 to 6 cycles complete normally, once with a snapshot from before the reset, where "Counters" says it completes at once with zero. The bench accepts either outcome within three ``hclk`` cycles of a reset edge.

Not caught
----------

- With the crossing sweep, 79 assignments fail no run from any start. The 49 outside the crossing, the AHB-Lite slave and the sequencer lie in the tiles' valid flops, the candidate queue's flags, the broadcast unit, the read issue, tracking and the exact unit's plan and load registers, and were not read one by one, so which of them cannot show at the ports is not known.
- ``remaining`` shows only as a ray loaded late, which the interface bounds by no time, so only a test-construction check fails on it.
- The start runs catch ``at_top_q`` from one seed and ``low_carry`` from all ones alone. The registers that copy the reset to each unit have no reset, so at power-up each unit can run an edge on its starting values.
- The harnesses that wrap the bench pass with it: the latency runs (all seven, in CI on a clean clone of 96155da) and ``make bench-exact3``. ``make leaf-gap`` was not run again.
