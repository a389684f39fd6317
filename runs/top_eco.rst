Top timing ECO
==============

The routed top (``runs/top_route.rst``) misses hold on about 26,000 endpoints at FF (with a 5 ps margin, on its extracted wires). Read on the global-routed top with placement parasitics, the misses come from the clock: a launch on one gated branch and a capture on another differ by up to about 110 ps at FF (``u_broadcast/delay[3035]_reg`` clocked at 428 ps against ``u_cand_queue/entry_word[2555]_reg`` at 540 ps, placement parasitics), of which the 5% derates on the branches after their common point give about 25 ps. In that reading 13,933 of the 24,169 failing endpoints were scan inputs, and most of the rest flop-to-flop data paths such as the word delay line into the candidate queue (4,153 in ``u_cand_queue``).

Repair (``flow/eco_repair.tcl``, commit 5215ba3)
------------------------------------------------

The stage reads the routed database, extracts it, and repairs on those parasitics, with placement estimates for the nets that it changes. Hold repair may use the delay cells HB1xp67 to HB4xp67, which the flow otherwise bars with the other weak cells; on a trial on the global-routed top, repair chose HB4xp67 for 20,965 of the 21,138 cells that it added. Only new and resized cells are placed; every other cell is locked.

.. list-table::
   :header-rows: 1

   * - step
     - setup, SS
     - hold, FF
     - cells
   * - routed, extracted
     - -49.8 ps (TNS -0.59 ns)
     - -102.3 ps, 26,000 endpoints (margin 5 ps)
     - 
   * - slew, setup repair
     - -29.4 ps
     - 
     - 9 buffers, 45 resized
   * - hold repair, fill nets kept out
     - 
     - -67.1 ps (TNS -4.3 ns)
     - 2,434 hold buffers as the tool counts them, +4.0% area
   * - slew (30% margin), setup repair
     - -2.6 ps (TNS -5 ps)
     - -67.1 ps
     - 53 buffers, 15 resized
   * - placed
     - 
     - 
     - 19,154 new or resized cells, 51,050 um2, 59%

The worst remaining hold misses are at the fill port's skid registers (``u_tri_buffer.skid_data[*]_reg/D``); the stage's log gives the worst slack and the total (-4.3 ns), not the number of endpoints left. Their gate's leaf comes about 90 ps after the register that the port budget counts from, and the budget's minimum input delay is zero, so they miss hold by about 87 ps at FF, while their setup leaves room for only about half of that. An earlier run that repaired them as well put delay cells on the fill nets, and on global-route estimates those nets then broke the slew limit by up to 456 ps and setup by up to 437 ps in that corner of the die, which placement estimates had not shown. The fill nets are therefore kept out of hold repair, and the fix belongs to the clock: the three balancing buffers ahead of ``u_tri_buffer.u_skid_gate`` and the slow leaf below it (read with placement parasitics).

Route
-----

Routing only the nets whose pins changed, around the wires that were kept, went wrong: the global router first stopped on congestion (GRT-0116, about a hundred gcells over by one to three tracks beside the fill port's input buffers), and with congestion allowed the detailed router reported 1,221,480 violations a fifth of the way through its first pass, at 44 GB, and was stopped. ``flow/eco_route.tcl`` therefore removes every signal wire and routes the top again in full; its global route had no overflow (1,265,590 um, against 1,181,292 um before the ECO). Its detailed route was killed twice by the kernel's out-of-memory killer, at 30% and at 60% of its first pass (31 and 36 GB at eight threads), while sign-off and CI ran beside it. The ECO was therefore kept out of the chain to ``final.odb`` until commit cd18170 (below), and the top's sign-off run of that time is of the first route. It needs the machine to itself: ``make top-eco`` alone, about 70 minutes.

ECO on the route of commit cd18170
----------------------------------

From commit cd18170 the ECO stage is in the chain to the top's final database (``make top-gds``: ``13_eco_repair``, ``13_eco``, then ``flow/finish.tcl`` on ``13_eco.odb``). It ran on the clean route of that commit (``runs/top_route.rst``, section "Route with the scan enable tree") with nothing but sign-off and CI beside it.

Repair (708 s). Both corners loaded, on the routed top's extracted wires::

    routed, before repair:
    worst slack max -21.8
    worst slack min -26.8
    tns max -208.0

Slew repair put 32 buffers on 24 nets; setup repair (20 buffers, 28 cells sized up, 6 buffers removed) left -22.5 ps on 19 endpoints; hold repair found 1,360 endpoints under the 5 ps margin and added 406 delay cells, ending at +5.0 ps on placement estimates for the changed nets; slew repair with a 30% margin then sized 399 cells and added 413 buffers; the last setup pass left -22.5 ps on 14 endpoints, all in the exact unit. 1,842 cells are new or resized, 3,864 nets changed, and the design area is 47,587 um2 (55%).

Route (3,931 s at twelve threads, peak 21.1 GB). Every signal wire is removed (79,466 nets) and the top is routed again: the global route has no overflow (21.27%, 1,304,435 um), and the detailed route, 54.5 minutes, ends clean after seven passes::

    [INFO DRT-0199]   Number of violations = 30895.
    [INFO DRT-0199]   Number of violations = 4671.
    [INFO DRT-0199]   Number of violations = 3095.
    [INFO DRT-0199]   Number of violations = 174.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1126976 um.
    Total number of vias = 1065903.

Extracted (``flow/finish.tcl``, 490 s), against the route before the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - route of cd18170
     - after the ECO
   * - setup, SS
     - -21.8 ps (TNS -208.0 ps)
     - -23.0 ps (TNS -119.0 ps)
   * - hold, SS
     - -21.6 ps
     - -4.5 ps
   * - hold, TT
     - -20.4 ps
     - +0.3 ps
   * - hold, FF
     - -26.8 ps
     - -2.6 ps
   * - pins over the slew limit
     - 42 at SS (sign-off's electrical check, worst 380.9 ps on ``_2748_/A``)
     - 2 in the flow's report, by 1.1 ps (a scan link, ``u_broadcast/g_row[2].clone_triangle[147]_reg/QN`` to ``[146]_reg/SI``)

The setup misses that remain are the exact unit's carry chain. Read at SS on the final layout after the ECO, with its SPEF (``report_checks -format full_clock_expanded``), ``u_exact/sum_a[0]_reg`` launches at 465.4 ps on the late clock path and ``u_exact/first_value[32]_reg`` captures at 396.1 ps on the early one: both hang on clones of the exact unit's run gate (``u_run_gate.u_icg_clone4`` behind two delay buffers of the balancing step, and ``_clone5``), under area taps in different quarters of the south H-tree, so that their clock paths part at ``clk_south``. Without the 5% derates the two arrivals are about 443 and 417 ps, and at the tree stage, with placement parasitics, about 519 and 506 ps; the balancing step had therefore brought the two clones within about 13 ps of each other, as it should. The path itself, 862.1 ps from the launch clock pin to the capture's D pin, would pass with ideal clocks by 26.1 ps; the late and early clock paths, with their 5% derates below the common branch and about 26 ps of raw skew, cost 69.3 ps, of which reconvergence pessimism removal gives back 20.2 ps, which leaves -23.0 ps. The reading of an earlier version of this record, that the two clocks arrive 62.8 ps apart and that balancing clones to one arrival would mend it, compared a late with an early arrival and was wrong. The stage clocks such registers later instead, below.

ECO with useful skew on the route of commit b768dc3
---------------------------------------------------

From commit b768dc3 the stage first clocks later each register that misses setup while every path that it launches keeps room (``flow/useful_skew.tcl``): its clock pin moves to a BUFx2 of its own on its leaf net, one a round and at most three rounds, as long as the launched paths keep 5 ps beyond the 25 ps that the buffer is taken to add. Hold repair then works to a 10 ps margin instead of 5 ps, since the reroute of cd18170 moved hold by about 8 ps. Tried first on the final layout of cd18170 with its SPEF (a session of its own, nothing written), the step took the worst setup from -23.0 to -7.0 ps before sizing.

The stage ran in ``make top-gds`` on the clean route of b768dc3 (``runs/top_route.rst``, section "Route with the trunk at the minimum width"), with nothing beside it. Repair (776 s), both corners loaded, on the routed top's extracted wires::

    routed, before repair:
    worst slack max -22.1
    worst slack min -24.5
    tns max -189.3
    ...
    after useful skew:
    worst slack max 0.3
    worst slack min -24.5
    tns max 0.0

The useful skew moved 20 registers of the exact unit onto 13 buffers in three rounds (17, 2 and 1). Setup repair (4 buffers, 3 cells sized up, 8 pin swaps) left +1.2 ps on one endpoint, under the 5 ps margin; hold repair found 2,660 endpoints under the 10 ps margin and reached +10.0 ps with 157 delay cells; slew repair with a 30% margin then sized 405 cells and added 402 buffers on 237 nets, after which hold read +4.4 ps on placement estimates for the changed nets. 2,974 cells are new or resized, 5,967 nets changed, and the design area is 47,704 um2 (55%).

Route (3,510 s at twelve threads, peak 21.3 GB). Wires are removed from 78,499 nets and the top is routed again: the global route has no overflow (21.29%, 1,306,327 um), and the detailed route, 49.4 minutes, ends clean after seven passes::

    [INFO DRT-0199]   Number of violations = 30867.
    [INFO DRT-0199]   Number of violations = 4768.
    [INFO DRT-0199]   Number of violations = 3028.
    [INFO DRT-0199]   Number of violations = 137.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1127775 um.
    Total number of vias = 1070015.

Extracted (``flow/finish.tcl``, 453 s):

.. list-table::
   :header-rows: 1

   * - figure
     - after the ECO of cd18170
     - after the ECO of b768dc3
   * - setup, SS
     - -23.0 ps (TNS -119.0 ps)
     - -10.6 ps (TNS -30.2 ps), 8 endpoints, all in the exact unit
   * - hold, SS
     - -4.5 ps
     - -3.8 ps
   * - hold, TT
     - +0.3 ps
     - +0.3 ps
   * - hold, FF
     - -2.6 ps
     - -8.9 ps, 10 endpoints

The hold figure at SS is that of the flow's final report, which loads the three corners in one session; ``make flat-timing`` reads +1.2 ps at SS on the same SPEF, and sign-off's slack check passes hold at SS (``runs/top_signoff.rst``). The cause of the difference was not read. The setup misses left are the exact unit's paths from the multipliers' registers into ``sum_b``, ``carry_a``, ``carry_b`` and ``sum_a`` (worst ``u_exact/sum_b[15]_reg/D``), which read +0.3 ps or better on the repair's figures before the reroute. The hold misses at FF are direct links from ``u_broadcast/g_edge[2].moment[*]_reg/QN`` to ``u_broadcast/g_row[3].clone_triangle[*]_reg/D``, 0.4 ps of wire, where the capture's leaf buffer (``clkbuf_4_0_0_u_broadcast/clone_clk_clone1``) takes 49.3 ps at FF. The worst slacks moved by 11.8 ps (setup, +1.2 to -10.6 ps) and 13.3 ps (hold, +4.4 to -8.9 ps) from the repair's figures to the extracted ones. ``flow/eco_route.tcl`` removes every wire but the supplies, so the clock nets, whose parasitics the repair had read as extracted, are routed again as well; that the new clock wires are what moved these endpoints is a reading of the stage, not a measurement of the two routes of those nets, and keeping the clock nets' wires in the reroute has not been tried.
