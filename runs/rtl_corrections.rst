Corrections of the laid-out RTL
===============================

Five faults were shown at the ports of the RTL that the layout of f00ba1e was built from: four in the RTL and one in the constraints. Each of the first four has a bench test of its own (design review D1 to D4), chained onto an existing run of the sign-off bench so that the bench keeps twelve runs. Each test was run on the RTL of commit 5412b4d, on the mended RTL, and on the mended RTL with that one mend taken back, with the bench of the mended tree (Verilator 5.046, clocks at 943 ps and 2.5 ns unless the test sets its own).

Results
-------

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 5412b4d
     - mended, this mend taken back
     - mended
   * - ``ray_after_begun_leaves``
     - fails: leaf D uses the old slot 1 ray, then the ray port locks
     - fails: same, and the port locks at cycle 4,269
     - passes, 20,326 cycles
   * - ``zero_numerator``
     - fails: slots 0, 1, 5 and 7 give no hit where t = +0 is due
     - fails: same slots
     - passes
   * - ``leaf_ends_after_burst``
     - fails: 818, 773 and 2,186 cycles
     - fails: same figures
     - passes: the number of transfers in every stream, no drift
   * - ``fabric_reset_short``
     - fails: leaves after the reset use 0xFF, then 0x0F
     - fails at hclk 6 ns
     - passes at hclk 6, 10 and 25 ns
   * - the twelve runs of the sign-off bench
     - pass (without the new tests)
     - every run but the one holding the test passes
     - pass

Bench lines on the mended RTL with one mend taken back::

    BENCH FAIL cycle 1382: leaf 13 (1 triangles) slot 3: hit 1 id 000aae7f t 41306198, expected hit 1 id 000aae7f t 4117c567 (...)
    BENCH FAIL cycle 4269: ray port locked: ray_ready 0 with 1 rays offered and the block idle
    BENCH FAIL cycle 6867: leaf 42 (1 triangles) slot 0: hit 0 id 00000000 t 00000000, expected hit 1 id 00001234 t 00000000 (...)
    BENCH FAIL cycle 11473: leaves of 16, 15 candidates per 64 at 4 cycles each: 640 fill transfers took 818 cycles (limit 644), results fell 192 cycles further behind (limit 2)
    BENCH FAIL cycle 14705: leaves of 13, 14 candidates per 64 at 4 cycles each: 1716 fill transfers took 2186 cycles (limit 1720), results fell 260 cycles further behind (limit 2)
    BENCH FAIL cycle 1996: leaf 14 (1 triangles) slot 4: hit 0 id 00000000 t 00000000, expected hit 1 id 000dbbab t 412f9e72 (...)

and on the mended RTL::

    leaf_ends_after_burst: 40 leaves of 16, 0 candidates per 64 bunched: 640 transfers in 641 cycles, results up to 0 cycles later than 32 leaves before
    leaf_ends_after_burst: 40 leaves of 16, 15 candidates per 64 bunched: 640 transfers in 640 cycles, results up to 0 cycles later than 32 leaves before
    leaf_ends_after_burst: 40 leaves of 16, 14 candidates per 64 bunched: 640 transfers in 640 cycles, results up to 0 cycles later than 32 leaves before
    leaf_ends_after_burst: 132 leaves of 13, 14 candidates per 64 bunched: 1716 transfers in 1716 cycles, results up to 0 cycles later than 64 leaves before
    leaf_ends_after_burst: 40 leaves of 16, 4 candidates per 64 one per leaf: 640 transfers in 640 cycles, results up to 0 cycles later than 16 leaves before
    fabric_reset_short: hclk 25.0 ns, 2 settings changes before the reset, TILE_ENABLE of the six leaves: ff ff ff ff ff ff

``make bench-exact3`` runs ``leaf_ends_after_burst`` on a copy of the top with three multipliers (eight cycles a candidate, 7 candidates per 64). On the RTL of 5412b4d 7 per 64 took 719 cycles for 640 transfers and 6 per 64 drifted 96 cycles; it passes on the mended RTL.

Causes and mends
----------------

Ray behind begun leaves. The sequencer foresaw a leaf start at the current edge from its start permission and a registered copy of the bank's full flag, but the read issue also starts a leaf through the write-register bypass, so one start went unseen and the next leaf started ahead of a waiting ray. The ray's mark then never matched the count of finished leaves. A first mend passed the read issue's start decision for the coming edge to the sequencer. It passed the bench, but on the placed top (clock tree stage) the path from ``start_allow`` to the read issue in the spine and back into the sequencer's counts read -104.6 ps at SS, about 350 ps of it wire and buffers. The mend that stands keeps every signal between the two units registered: the read issue counts its own starts and stops at the mark of the oldest waiting ray (``start_limited``, ``start_limit``, registers of the sequencer), and the sequencer applies a ray or a setting only in a cycle in which ``start_allow`` is low, when its count of started leaves, seen an edge late, is complete. The prediction is gone from both the ray hold and the drain condition.

Zero numerator. The hit was cleared by the overflow limit of the quotient's exponent, which for a zero numerator still comes from the scale of its terms. A zero quotient now passes the limits; the packing already gave it t = +0.

Leaf ends behind a burst. A leaf end that found the single output buffer still sending held the exact unit for up to eight cycles, so leaf ends bunched behind a burst of candidates cost up to eight cycles each. Tracking now has an output queue of eight leaves behind the buffer, with two waiting buffers for leaves with a hit. Its depth comes from ``scripts/queue_depth.py``, a cycle model of the exact unit and the result port that grows patterns within the keep-up rule::

    c 4 leaves of 13: at most 3 leaves in the output, 3 with a candidate
    c 4 leaves of 14: at most 3 leaves in the output, 3 with a candidate
    c 4 leaves of 16: at most 3 leaves in the output, 2 with a candidate
    c 8 leaves of 13: at most 5 leaves in the output, 3 with a candidate
    c 8 leaves of 14: at most 5 leaves in the output, 2 with a candidate
    c 8 leaves of 16: at most 3 leaves in the output, 2 with a candidate

In the first version the room for a leaf end was formed from the queue counts after this edge, which take ``res_ready`` through the pop and two small adders before ``track_hold_next`` stalls the exact unit: on the placed top (clock tree stage) the path from ``res_ready`` to the exact unit's gate enables read -177.9 ps at SS against -104.6 ps for the next path. The room is now formed for both outcomes of the port at this edge and picked by it last, and the same stage read -75.1 ps on that path, with ``u_track/buffer_open_reg`` worst at -77.9 ps; these are repaired in the later stages like the rest.

The search is not a proof: a pattern that it did not find could need more waiting buffers, and would then cost cycles, never results. Tracking grew from 3,753 to 6,519 cells in synthesis, and the top's outline from 87,618 to 88,745 um2 at the same 52% (``runs/top_corrected.rst``).

Fabric reset of one edge. The reset dropped the copy request on the edge at which ``hresetn`` was sampled low, but the source of the copy was clocked only from the next edge, so with ``hclk`` slower than about 2.9 ns the ``clk`` side could capture the settings from before the reset after the reset values. The source's clock gate is now also open whenever ``hresetn`` is low.

``hresetn`` timing. The input delay of ``hresetn`` counted from the mean ``hclk`` arrival, so its hold check assumed that the reset never changes before the mean insertion. It now takes the AHB-Lite budget against the ``hclk`` pin in the functional mode, as the top's limits state, and the project's own port entry for it is gone from the top's sign-off configuration. The new layout repairs its hold at SS and FF like any other input; its figures are in the layout's records.

Not run
-------

The unit benches were run again on the mended RTL (``unit-stream``, ``unit-control`` and ``unit-exact`` at three and six multipliers); the stream and control benches follow the new port of the read issue and the sequencer. The gate-level bench runs and the mutant runs of sign-off are in the layout's records.
