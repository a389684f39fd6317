Top layout with the settings mends
==================================

The settings crossing of 5753d1c (the copy after a reset of ``clk`` alone, and STATUS bit 0 across it) changes the top's netlist by two flops and two OR terms, so the top was laid out again from synthesis. It was built on a new machine from an empty build folder with ``make -j3 views``. The tile, whose sources are unchanged, repeated the layout of 37fac3e figure for figure (``runs/tile_signoff.rst``).

Tree stage with the balancing of d82f6a8
----------------------------------------

A first run from the netlist of 8cbc6c7 was stopped in its global route when the second OR term was added. The run from 5753d1c placed the top differently from d82f6a8, and its tree stage gave::

    clock built SS: 25592 sinks, insertion 475.4 ps, earliest 355.9 ps, skew 119.5 ps, 122 groups, group means 369.8 to 463.1 ps
    balancing added 942 buffers
    clk SS: 724 groups, latest 499.3 ps, spread of group means 89.8 ps
    balancing added 798 buffers
    balancing added 348 buffers
    balancing added 3 buffers
    clock balanced SS: 25592 sinks, insertion 500.5 ps, earliest 418.4 ps, skew 82.1 ps, 122 groups, group means 423.3 to 482.2 ps

Before balancing the latest group was ``u_track/u_buffer_gate.u_icg_clone1`` at 470.8 ps. The group means read from the placed database before and after the first round show that one group passed it: the two tiles of row 0 (``clk_row_tap_0_net``) were 37.5 ps early at SS and 22 ps at FF, one step at each corner, so the round put a BUFx4 ahead of their clock pins. That buffer drives the tiles' pin load over the row's long wires and added 66 ps at SS (433.3 to 499.3 ps), where the balancing takes a step as 34 ps. Every other group was then raised to that row in the later rounds. The tree stage went on to find 2,910 hold endpoints at FF (worst -98.4 ps) and to add 2,659 hold cells (137 at d82f6a8), setup read -58.0 ps after it, and the ECO stage's repair on the routed top added 4,294 hold buffers (648 at 9289ef2) and ended at setup -3.6 ps on estimates before its full reroute (+18.9 ps at 9289ef2). That run was stopped in its reroute.

Balancing and hardened blocks
-----------------------------

From commit 02a74d1 a leaf group that drives a block's clock pin gets no delay buffer (``flow/clock_balance.tcl``), so a row of tiles stays where the tree put it. On the same placed database the first round then left the latest group at 466.7 ps and the spread at 57.1 ps, and the rounds added 941, 279, 44 and 11 buffers. The tree stage of 02a74d1 gave:

.. list-table::
   :header-rows: 1

   * - tree stage, SS
     - d82f6a8
     - 5753d1c
     - 02a74d1
   * - insertion
     - 460.4 ps
     - 500.5 ps
     - 471.9 ps
   * - skew
     - 47.6 ps
     - 82.1 ps
     - 58.5 ps
   * - group means
     - 415.9 to 454.1 ps
     - 423.3 to 482.2 ps
     - 415.5 to 470.5 ps
   * - hold endpoints at FF before repair
     - 2,140
     - 2,910
     - 2,212
   * - hold cells
     - 137
     - 2,659
     - 356
   * - setup, hold after the global route's repair
     - -10.1 ps, -6.4 ps (9289ef2)
     - -14.3 ps, -10.7 ps
     - -22.2 ps, -10.4 ps

The row of tiles now stays up to 37.5 ps ahead of the latest group at SS, which its setup from the top's registers has to absorb. The spread of group means (55.0 ps) is still wider than at d82f6a8 (38.2 ps) and than the 30 ps of the plan, and ``u_track/u_buffer_gate.u_icg_clone1`` stands 12 ps after every other group.

Stages from 02a74d1
-------------------

The global route (771 s) had no overflow (1,351,304 um, 21.67% of the tracks). Its repair took setup from -73.7 ps to -22.2 ps (``u_track/win_reg`` first, then the exact unit's sign and ``sum_a`` registers) and added 187 hold cells::

    worst slack max -22.2
    worst slack min -10.4
    tns max -204.7

The detailed route at twelve threads was clean after eight passes (1,921 s, 1,180,592 um)::

    violations = 31556, 4195, 2551, 64, 15, 10, 10, 0

On the routed top's extracted wires the ECO stage's repair (1,075 s) started from setup -16.9 ps and hold -11.7 ps. Useful skew took setup to +5.2 ps, setup repair to 25 ps reached +9.7 ps, and hold repair took 19,637 endpoints under the 20 ps margin to +10.3 ps with 113 buffers (648 at 9289ef2, 4,294 in the run of 5753d1c). That brought ``u_sequencer.quiet[0]_reg`` back under zero, and the last setup pass left it there::

    after repair, placement estimates on the changed nets:
    worst slack max -2.4
    worst slack min 10.3
    tns max -2.4

At 9289ef2 the same stage ended at +18.9 ps and its full reroute took 12.0 ps of that. ``quiet[0]`` is loaded whenever a ray or a settings copy is applied. It was the worst setup endpoint after hold repair in this run and in that of 5753d1c, and its paths were not read.

The full reroute was clean after eight passes (2,123 s), and on its extracted wires the slew ECO stage read, with the slow and fast corners loaded::

    violations = 31101, 4507, 2583, 94, 23, 2, 2, 0
    routed, before the slew ECO:
    worst slack max 4.4
    worst slack min 8.0
    pins over 288 ps at SS: 12

The slew ECO buffered three nets (``row_ray_in[106]``, ``row_ray_in[132]`` and ``tri_in[607]``; 73 s to extract, 122 s to buffer) and its route ended clean in its first try (974 s). The run was stopped in its skew ECO stage. Every database up to the slew ECO's route is kept in the build folder.

Not run
-------

The skew ECO, ``flow/finish.tcl`` and the views did not finish, so this layout has no flow timing at each corner, no sign-off run and no own check, flat timing and skew among them. The figures above are the flow's, on placement estimates or on the flow's own extraction, and every path through an SRAM rests on its typical-only view and is an estimate. The ``quiet[0]`` paths and the tree's spread were not read further.
