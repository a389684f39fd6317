Settings copy after a reset of clk
==================================

After a reset of ``clk`` alone the first leaf could start with settings older than a completed AHB-Lite write, against the interface ("Order of requests"). ``rst_n`` cleared the ``clk`` side of the copy handshake (``copy_seen``, ``copy_acknowledge`` and the request synchronizer) and left the ``hclk`` side's ``copy_request`` as it was. With the toggle at 1 when ``rst_n`` fell, the ``clk`` side took that old toggle once its synchronizer refilled, applied the copy staged in ``source`` for it, and cleared ``copy_needed``, so no copy of the AHB registers followed. A write that had completed before the reset but whose copy had not started then reached ``clk`` only later, as an ordinary change between leaves. With the toggle at 0 no old toggle was seen and the fresh copy came as specified, so the fault showed in about half of the resets.

Mend
----

Commit b7cbf46 changes ``rtl/control/rti_settings_cdc.sv`` alone. For the three ``clk`` edges after the release, the ``clk`` side takes the synchronized request as seen and acknowledged, and starts no capture, from a request or from the fabric reset (``copy_settle``, two flops). Every copy that the ``hclk`` side started before then is dropped, the ``hclk`` side goes idle, and ``copy_needed`` asks for a new copy. The ``hclk`` side loads ``source`` on the edge of each toggle, so every copy that the ``clk`` side takes afterwards holds the AHB registers of an edge after the release, or the reset values while ``hresetn`` is low. The synchronizers, their resets and the crossings of the sign-off configuration are unchanged.

Test
----

``reset_copy`` (commit f9f89f3, chained in the run ``+test=long_leaves,leaf_ends_after_burst,reset_crossing,reset_copy``) builds the case in each round. With every slot holding a ray, six leaves that every ray hits are held behind ``res_ready`` low, so a leaf stays in flight and no change can be applied. A first write is copied to ``clk`` and waits there, and ten ``hclk`` cycles later a second write waits behind it. ``rst_n`` then falls with ``hresetn`` high, for 2 to 6 cycles, at a phase that moves across the ``hclk`` cycle, and a ray to slot 7 and a one-triangle leaf are offered across the release.

.. list-table::
   :header-rows: 1

   * - kind
     - first write
     - second write
     - due at the ports
   * - CONTROL cleared
     - TILE_ENABLE 0xFF
     - CONTROL 0
     - no result within 300 ``clk`` and 12 ``hclk`` cycles, then slot 7 hits once CONTROL is written 1
   * - TMIN 1e30
     - TMIN 0
     - TMIN 0x7149F2CA
     - slot 7 misses
   * - tile 7 enabled
     - TILE_ENABLE 0x7F
     - TILE_ENABLE 0xFF
     - slot 7 hits
   * - tile 7 disabled
     - TILE_ENABLE 0xFF
     - TILE_ENABLE 0x7F
     - slot 7 misses

Each kind runs 16 rounds with ``hclk`` at 2.5 ns and 8 rounds each at 10 and 25 ns, 128 in all, and odd rounds add one copy so that the falls of ``rst_n`` meet the request toggle at both values. In a scratch copy of the bench that read ``copy_request`` at each fall (the bench itself reaches no signal inside the design), every group met both values on the mended RTL, and on the RTL before the mend every group's first failure came with the toggle at 1.

The settings model of the bench now records when each version reaches the AHB registers (the end of its write's data phase, or the fall of ``hresetn`` for the reset values). At every edge of ``rst_n`` the oldest version that a later leaf may use is raised to the newest version in the registers, in every test. ``reset_crossing`` had held the first leaf after ``rst_n`` only to settings that STATUS bit 0 had confirmed. It still passes on the RTL before the mend, because in its settings set-up the stale copy and the registers both hold CONTROL 0, and the leaf waits for the set-up's own write of CONTROL 1.

Results
-------

Bench built with Verilator from ``tb/rti_tb.sv`` of f9f89f3, runs from zeros at ``+period_ns=0.943``:

.. list-table::
   :header-rows: 1

   * - RTL
     - chained run with ``reset_copy``
     - the other eleven runs
   * - before the mend (8da3169)
     - fails in all 12 groups of kind and period
     - pass
   * - mended (b7cbf46)
     - passes, 12.6 s
     - pass, about 28 s for the twelve

One failure on the RTL before the mend::

    BENCH FAIL cycle 172647: leaf 2334 (1 triangles) slot 7: hit 1 id 005d1430 t 41306198, expected hit 0 ... tmin 7149f2ca, tiles ff
    BENCH FAIL cycle 172648: leaf 2334 after rst_n rose at cycle 172572: slot 7 hit 1, where the registers hold TMIN 1e30 and hit 0 is due
    reset_copy: failed with TMIN 1e30 at hclk 10.0 ns, rst_n falling 0.500 ns after an hclk edge in round 16, low for 3 cycles

With the reset of ``copy_settle`` left out in a scratch copy of the mended RTL, the chained run fails in the same way as the RTL before the mend. ``scripts/bench_starts.sh`` passed all 36 runs on the mended RTL (all ones and two random starts). Sign-off's function checks (``signoff run signoff/rti_top.toml --only lock,design,bench,coverage,mutants``) passed on f9f89f3 with the same four surviving mutants as before; the bench's runs took 43 s together beside a detailed route, over the 40 s that the sign-off asks for.

STATUS bit 0 across a reset of clk
----------------------------------

The mend left STATUS bit 0 (SETTINGS_BUSY) clear for one ``hclk`` cycle after the release, before the copy that the reset needs had started. While ``rst_n`` is low, ``copy_needed`` reaches ``hclk`` and the ``hclk`` side starts a copy that the ``clk`` side, in reset, does not acknowledge. In the settle window after the release that copy is acknowledged and dropped, ``copy_idle`` becomes true at the acknowledge, and ``copy_wanted``, a register, takes ``copy_needed_sync`` only at the next edge. For that cycle ``settings_write``, ``copy_wanted`` and ``~copy_idle`` were all 0. Commit 8cbc6c7 adds ``copy_needed_sync`` to ``settings_busy``: ``copy_needed`` is set by the reset and cleared only when a copy is captured, which comes before that copy is applied and acknowledged.

The new test then showed a second gap, at the fall. The ``clk`` side's registers take ``rst_n`` at a ``clk`` edge, so ``copy_needed`` rises only at the first ``clk`` edge after the fall, while the synchronizer of COMPUTE_RESET samples the fall itself. With an ``hclk`` edge in that cycle, STATUS read 2 for one cycle and then 3. Commit 5753d1c adds ``compute_reset`` to ``settings_busy``, so bit 0 is set in every read in which bit 1 is. Both terms are ``hclk`` flops already, so no crossing, flop or constraint is added.

``status_copy`` (commit 68d571c, chained after ``reset_copy``) reads STATUS back to back across a reset of ``clk`` alone with ``hresetn`` high and no write in the window, at ``hclk`` 2.5, 10 and 25 ns, at both parities of the copy handshake (odd rounds first write TMIN with its own value), with ``rst_n`` low for 3 to 12 ``hclk`` cycles and the fall over eight phases of ``hclk``: 37 rounds, each followed by a one-triangle leaf. From the first read with COMPUTE_RESET set, bit 0 must read 1 up to a single fall, within 12 ``hclk`` and 16 ``clk`` cycles of the release, and then 0 for at least 40 ``hclk`` and 60 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - settings crossing
     - ``status_copy``
   * - f9f89f3 (stale copy mended)
     - every group of period and parity fails in its first round
   * - 8cbc6c7 (``copy_needed_sync`` added)
     - 4 of 6 groups fail on a read of 2 at the fall (2.5 ns at both parities, 10 and 25 ns at even parity)
   * - 5753d1c (``compute_reset`` added)
     - passes, 37 rounds; the chained run takes 7 to 11 s on a loaded machine

On f9f89f3 and on 8cbc6c7 (reads between the bars are those after the fall and after the rise)::

    BENCH FAIL cycle 875: status_copy at hclk 2.5 ns, odd parity, round 2, rst_n low from 660.249 to 667.409 ns: SETTINGS_BUSY read 0 first in read 9 and then 1 again from read 10; reads (| at the fall and the rise) 000|033|3310111111000...
    BENCH FAIL cycle 493: status_copy at hclk 2.5 ns, even parity, round 1, rst_n low from 283.713 to 308.126 ns: SETTINGS_BUSY read 0 first in read 4 and then 1 again from read 5; reads (| at the fall and the rise) 000|0233333333|3311111111000...

The parity of a round cannot be seen at the ports. Its label rests on every round leaving the request toggle even, which a scratch copy of the bench that read the toggle confirmed at all 37 falls. The test checks the shape of bit 0 and an upper bound on its fall, not the moment at which the copy is applied, since the copy carries the same values. It runs with the block idle, ``clk`` at 943 ps only, and no write during the reset, and it does not check COUNT_ZEROED.

Not checked: a ``clk`` reset that ends while ``hresetn`` is low was run only in the older tests (``reset_crossing``, ``fabric_reset_short``), and no run holds ``rst_n`` for fewer than two cycles, which the integration notes forbid.
