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

The setup misses that remain are the exact unit's carry chain, and they come from the clock, not from the logic. Read at SS on the route before the ECO, ``u_exact/sum_a[0]_reg`` launches at 455.9 ps and ``u_exact/first_value[32]_reg`` captures at 393.1 ps: both hang on clones of the exact unit's run gate (``u_run_gate.u_icg_clone4`` and ``_clone5``), on different area taps, and the clone of the launch has two delay buffers of the balancing step ahead of it (``clkdelay17764``, ``clkdelay18066``, 47 ps), which the clone of the capture has not. The 62.8 ps between the two clock arrivals is more than three times the miss (19.1 ps on that reading). Balancing clones of one gate to one arrival, or keeping the chain on one clone, is a change to the tree stage (``flow/clock_balance.tcl``) and has not been made.
