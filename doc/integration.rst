Limpopo-RTI integration
=======================

Limpopo-RTI is handed to chip integration as the hardened block ``rti_top``. It contains eight placed copies of the hardened tile ``rti_tile``, eight ``fakeram_256x128`` SRAMs in the spine between the two tile columns, and the rest of the logic in the south region. It is built in ASAP7 for 943 ps on ``clk`` at SS (0.63 V, 100 C), with hold checked at FF as well. What is seen at the ports and registers is specified in the interface document, and the arithmetic, pipeline, floorplan and clocking in the plan.

The design is not signed off in the specification's terms: one of the project's own checks fails, the leaf-gap run (see "Open items"). Both levels pass sign-off (SIGNOFF PASS), and the other own checks pass, flat timing over both levels among them. Every figure of the top here comes from its final layout at commit d82f6a8 and that layout's full sign-off run, and the tile's from its sign-off run at commit 9289ef2.

Outline and pins
----------------

The outline is a 2:7 rectangle, laid with its long side north to south, and its size is 159.408 um by 557.820 um (the top's LEF, ``SIZE``). Every signal pin lies on the edge of its interface, on M4 on the west edge and on M5 on the north and south edges.

============== ====== ==================================================================
interface      edge   ports
============== ====== ==================================================================
compute clock  west   ``clk``
ray input      west   ``ray_*``
results        west   ``res_*``
leaf fill      north  ``fill_*``
AHB-Lite       south  ``ahb_*``, ``hclk``, ``hresetn``
scan, reset    south  ``scan_en``, ``scan_in[95:0]``, ``scan_out[95:0]``, ``rst_n``
============== ====== ==================================================================

The block uses every routing layer from M1 to M9. Signals are routed on M2 to M7, and M8 and M9 carry power alone. The LEF blocks every one of them over the core area, so no chip wire crosses the block.

Clocks
------

======== ================ ======================================================================================
port     period           registers
======== ================ ======================================================================================
clk      943 ps or longer every register of both levels but the AHB-Lite slave, the tiles included
hclk     2.5 ns or longer the AHB-Lite slave and its half of each crossing, asynchronous to ``clk`` in any ratio
======== ================ ======================================================================================

In the ``shift`` mode both clocks run at 10 ns. Uncertainty is 28 ps for setup and 8 ps for hold on both clocks in both modes.

The neighbours of the block on the shader core's clock spine run at matched latency with it. The budgets of the ray, result and fill ports therefore count from the mean arrival of ``clk`` at the block's registers, not from the pin. The spine must deliver the edge to the neighbours' registers at the time that it reaches the block's pin plus the mean insertion below, and any difference comes out of the port budgets. The specification limits the insertion from the pin to any flop, tiles included, to 595 ps, and the skew over both levels to 100 ps.

The insertion of ``clk`` is measured flat over both levels, from the pin to every register clock pin, on the routed layout with extracted parasitics (``make flat-timing``, the late arrival at each of the 32,646 cell flops on ``clk``).

====== =============== =============== =============== ===============
corner minimum (ps)    mean (ps)       maximum (ps)    skew (ps)
====== =============== =============== =============== ===============
SS     426.7           467.8           518.8           92.0
TT     328.6           359.8           392.8           64.2
FF     272.6           298.7           327.2           54.6
====== =============== =============== =============== ===============

The AHB-Lite ports are timed against the ``hclk`` pin, so the fabric needs no matched latency. The mean insertion of ``hclk`` at SS is 144.7 ps over its 178 flops (same run).

The pin of ``clk`` lies on the west edge in the gap between the tile stack and the south region (y = 257.05 um, the pin's centre), near the centroid of the registers that it clocks. The pin of ``hclk`` lies on the south edge (x = 57.13 um).

Port budgets
------------

An input delay is the latest time after the clock edge at which the signal is valid at the pin. An output delay is the time that the outside needs before the next edge. Both are counted from the reference in the table. The minimum delay is 0 in both directions on every port, so an input must hold until the reference time and an output holds at least until then. Every input is driven by a BUFx4_ASAP7_75t_L, the clocks included, and every output drives 5 fF.

================= =========================== ============= ============== ================================
interface         ports                       input (ps)    output (ps)    counted from
================= =========================== ============= ============== ================================
ray input         ``ray_*``                   377           377            mean ``clk`` arrival
results           ``res_*``                   424           424            mean ``clk`` arrival
leaf fill         ``fill_*``                  519           519            mean ``clk`` arrival
AHB-Lite          ``ahb_*``                   1250          1250           ``hclk`` pin
fabric reset      ``hresetn``                 1250                         ``hclk`` pin
scan at speed     ``scan_in``, ``scan_out``   100           100            mean arrival of the chain's clock
================= =========================== ============= ============== ================================

The handshake signals of an interface take that interface's budget in both directions. The scan ports are only held at speed, so the tester side keeps 100 ps and the wires to the tiles get the rest of the cycle. In the ``shift`` mode every data port, AHB-Lite and scan included, gets 5000 ps in and out, counted from the mean arrival of its clock.

``rst_n`` is asserted asynchronously at the reset synchronizer. It is bounded to one ``clk`` period (943 ps) from the pin to the synchronizer and has no hold check. ``scan_en`` is static in each mode and changes only between shift and capture with the clocks at 10 ns. It must reach every scan flop and clock gate within half a shift cycle (5 ns).

The clock crossings between ``clk`` and ``hclk`` lie inside the block. Each is bounded to one ``clk`` period and has no hold check, and the chip needs no constraint for them.

Timing model
~~~~~~~~~~~~

The Liberty of each corner is a timing model of the block written by OpenSTA from the routed database and its SPEF. Each corner is written in a session of its own, because with several corners loaded every view takes the slow clock-to-output and a fast view would hide hold misses. The model holds the setup and hold arcs of every input against its clock, the clock-to-output arc of every output, and the minimum and maximum clock tree path of each clock pin.

The clock ports are ideal in the model, with no driving cell, so the chip times its own driver into ``clk`` and ``hclk``. The block's clock tree is inside the arcs, and the chip adds no latency for it. The model is written from the constraints with ``scan_en`` free, so its arcs cover both modes.

The model carries no derates, because OpenSTA's ``write_timing_model`` leaves ``set_timing_derate`` out. The chip applies its own on-chip variation to the block's arcs, as the top's sign-off applies its 5% to the tiles' models.

The SRAM has a typical view only (TT, 0.7 V, 25 C). The block's constraints read it at every corner with its arcs derated by 10%, so every sign-off figure of ``rti_top`` at SS and FF that passes through an SRAM rests on that view and is an estimate. These are the top's internal setup and hold slack and the flat timing of both levels. The top's timing model takes the SRAM's typical view without the derate, and its library comment says so. The tile contains no SRAM, and none of its figures rest on that view.

Power
-----

The block has one supply net, ``VDD``, and one ground, ``VSS``, with no power domains. The supply is 0.63 V at SS (100 C), 0.7 V at TT (25 C) and 0.77 V at FF (0 C).

========== ======= ======== ====================================================================
level      net     layer    pins
========== ======= ======== ====================================================================
rti_top    VDD     M9       straps 1.6 um wide, one of each net every 5.4 um, 0.4 um apart
rti_top    VSS     M9       (same pattern as VDD)
rti_tile   VDD     M5       straps 0.12 um wide at a pitch of 5.4 um, joined from the top's M6
rti_tile   VSS     M5       (same pattern as VDD)
========== ======= ======== ====================================================================

M9 is the top routing layer of the kit, so the chip can feed the block only from bumps above it. Each rail takes one bump every 50 um in x and in y. The VDD bumps stand at 25 um plus multiples of 50 um from the lower left corner of the outline in both directions, and the VSS bumps are offset from them by half a pitch (25 um) in both directions. Each bump is a 16 um pad that lands on every M9 strap of its net below it, and the strap pitch of 5.4 um puts at least two straps of each net under every pad. Fewer or smaller bumps raise the drop above the figures below.

The specification allows a static drop of 3% on each rail. It is shared between the levels, because their drops add. The tile takes 1.0%, from its M5 pins to its cells, and the top 2.0%, from the bumps to the tile pins and to the top's own cells. Each share is judged by the ir check of sign-off at its level. The top's check is fed at the bump pads above and draws each tile's power at the tile's pins, so the 3% on each rail holds when both levels pass. The drop counts from the bumps, and the chip's own drop above them is not part of it.

================================ =========== =============== ===============
static drop, workload power      limit       VDD             VSS
================================ =========== =============== ===============
tile, from its M5 pins           1.0%        0.16%           0.16%
top, from the bumps              2.0%        0.99%           1.41%
================================ =========== =============== ===============

The tile's drop comes from its sign-off run at commit 9289ef2, and the top's from sign-off's ir check of its final layout at commit d82f6a8, with the M8 and M9 straps a pair every 5.4 um: 6.96 mV on VDD at ``u_tile5`` and 9.87 mV on VSS at ``u_tile0``, at 0.70 V. Power on the workload run is 118.9 mW at TT in the same run's power check, with each tile counted at the 4.37 mW of its own run. Each active SRAM is counted at 1.5 mW, as the specification assumes, so the power and drop figures of the top are estimates.

Scan
----

Every flop of both levels is a scan flop, except the two of the reset synchronizer of ``clk``. There are 96 chains, each between ``scan_in[i]`` and ``scan_out[i]``, shifted with ``scan_en`` high. ``scan_en`` is also the test enable of every clock gate, so every gated branch runs while the chains shift. A chain holds at most 512 flops, never mixes clocks and is stitched by placement.

========== ========== ======== ================================================== =================
chains     clock      count    flops                                              longest chain
========== ========== ======== ================================================== =================
0 to 31    clk        32       tile *i* holds chains 4 *i* to 4 *i* + 3           221 flops
32 to 91   clk        60       the top's own ``clk`` registers                    427 flops
92 to 95   hclk       4        the AHB-Lite slave and the ``hclk`` half of each   45 flops
                               crossing
========== ========== ======== ================================================== =================

The chains of a tile pass from the top's ``scan_in`` pins to the tile's pins and back to the top's ``scan_out`` pins without a flop of the top between them, so chains 0 to 31 have the tile's chain lengths in every tile. The scan flops have only an inverted output, and each link takes the output of one flop to the scan input of the next. A chain therefore inverts the shifted data once for each flop, and a chain of odd length delivers its input inverted. The chain list of each level (``LEVEL_scan_chains.txt`` among the views) gives the flops of every chain in shift order, from ``scan_in`` to ``scan_out``, and its length gives its polarity.

``u_reset_sync.stage1_reg`` and ``compute_rst_n_reg`` form the synchronizer of ``rst_n``. They have an asynchronous reset, and no ASAP7 scan flop has one, so they are left off the chains. Their output is the compute reset, which every unit takes through a register of its own, and those registers are on the chains. ``rst_n`` must be held high during test, and for at least two ``clk`` edges before the first capture, so that the synchronizer has released the reset. The synchronizers between the domains are on the chains, and no chain ends on the first stage of one. The SRAMs are on no chain and have no test access of their own.

Resets
------

Each clock domain has a reset of its own, and either can be applied alone. Both are active low.

======== ======= ====================================== =================================================
port     domain  assertion                              release
======== ======= ====================================== =================================================
rst_n    clk     asynchronous, takes effect within two  through a two-stage synchronizer on ``clk``
                 ``clk`` cycles
hresetn  hclk    synchronous to ``hclk``                synchronous to ``hclk``, as AHB-Lite requires
======== ======= ====================================== =================================================

Every register behind the synchronizer has a synchronous reset, so the clock must run while its reset is low. ``rst_n`` must stay low for at least two ``clk`` cycles. ``hresetn`` is used directly by the AHB-Lite slave, so it must meet setup and hold at ``hclk`` like any other AHB-Lite input, and it must stay low for at least one ``hclk`` edge.

No port accepts a transfer while the logic behind it is in reset. While the ``clk`` domain is in reset, ``ray_ready``, ``fill_ready`` and ``res_valid`` are low, and leaves, rays and results in flight are lost. The first transfer after a reset is taken as soon as the port can take it. On the ray and fill ports that is when ``ray_ready`` or ``fill_ready`` rises, and on AHB-Lite it is the first ``hclk`` cycle after ``hresetn`` rises. After a reset of either domain alone, the ``clk`` domain takes a full copy of the AHB-Lite settings, so both domains hold the same values. A counter read while the ``clk`` domain is in reset completes at once with zero, so the fabric is never held by a domain in reset. The interface document gives the exact cycles (sections "Clocks and resets" and "Order of requests").

Hand-off views
--------------

``make views`` builds the views of each level from its final routed database into ``build/views/rti_tile/`` and ``build/views/rti_top/``. None of them is committed. The chip takes the top's views. The tile's views serve the top's own sign-off and a flat timing run of the chip. After writing them it reads each view back once with the tool that takes it, and the target fails if any view cannot be read. The file ``read_back.txt`` in each folder lists what was read.

=================================== ==================================================================================
view                                written by and from
=================================== ==================================================================================
``LEVEL.gds``                       KLayout, from the final DEF with the kit's cell layouts and, in the top, the
                                    tile's GDS. The SRAM cell is empty, because the kit has no layout for
                                    ``fakeram_256x128``.
``LEVEL.lef``                       OpenROAD abstract of the final database, with pins on their layers and every
                                    used layer blocked over the core area
``LEVEL_SS.lib``, ``_TT``, ``_FF``  OpenSTA timing model, one corner a session (see "Timing model")
``LEVEL.v``                         OpenROAD netlist of the final database, without taps, fillers and supply pins.
                                    The top's netlist instantiates ``rti_tile`` and ``fakeram_256x128`` as cells.
``LEVEL_SS.spef``, ``_TT``, ``_FF`` OpenRCX extraction of the final database. ASAP7 has one set of extraction rules,
                                    so the three files hold the same extraction.
``LEVEL_func.sdc``, ``_shift.sdc``  OpenSTA, from the block's constraints in each mode on the routed database
``LEVEL_scan_chains.txt``           the flow's stitch step, every chain with its clock, length and flops in shift
                                    order
=================================== ==================================================================================

The SDC of each mode is written with all three corners loaded. Its port delays refer to the one register whose clock arrival lies nearest the mean at every corner (``-reference_pin``), so the file serves every corner alike. It carries the drivers, loads, derates and exceptions of the block's own constraints, whose written reasons stay in the project's constraint files. Times are in ps and capacitances in fF, the units of the kit's Liberty.

The readers are OpenROAD for the LEF (with the kit's technology LEF), OpenSTA for the Liberty, netlist, SPEF and SDC, and KLayout's Python module for the GDS. For each corner OpenSTA reads the kit's Liberty and the view, links the netlist and reads the SPEF, which must annotate every driver that has a load. A driver without a load, such as an unused input port or SRAM output, has no wire and so nothing to annotate. For each mode it reads the SDC on the linked netlist with every warning fatal, and in the ``func`` session it finds every flop of the chain list in the netlist. The top is read with the tile's views of the same corner. ``make views-bad`` shows that each reader fails on a scratch copy of the tile's views in which one view is cut to half its length, and that the SPEF's reader fails when the parasitics of one net are left out.

For timing across both levels flat, read ``rti_top.v`` and ``rti_tile.v``, link the top, and read each level's SPEF, the tile's once for each of ``u_tile0`` to ``u_tile7`` with its instance as the path.

Open items
----------

* Leaves of 8 to 12 triangles do not always follow each other without a gap, which the specification asks for: in the project's leaf-gap run 22 of 38 such leaves start late, by up to 12 cycles. With two single-port banks, a leaf shorter than the one before waits while the older leaf still reads the other bank, and the refill guard frees an address only when its read is accepted at the queue. The interface document gives what a host may count on (leaves of at least 13 triangles). A third bank or a release at issue would change the architecture.
* The SRAM has no layout in the kit. The chip must place the SRAM's own layout in the empty ``fakeram_256x128`` cell of the top's GDS, and its timing rests on the typical view derated by 10%.
* The three SPEF files of a level are the same extraction, so the block's parasitics do not change with the corner.
* In the ``shift`` mode the test enable of every clock gate is held at 1, and OpenSTA then passes only the falling edge through the gate, so an OpenSTA run of the chip in that mode leaves the gated registers untimed unless the constant is set on the loads of the ``scan_en`` tree and the gates' test enables are left free, as ``make flat-timing`` does.
