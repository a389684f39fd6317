Limpopo-RTI plan
================

Limpopo-RTI is the ray-triangle intersection unit of the ray-tracing core. It tests a leaf of triangles against eight rays at once. A leaf is written into one SRAM bank over the fill port while the other bank streams one triangle per cycle to eight tester tiles. Each tile holds one ray, tests the broadcast triangle with short mantissas and reports a miss, a hit or an ambiguous verdict. Triangles with a hit or an ambiguous verdict are queued to the exact unit, which repeats the test with full mantissas, computes t and updates the closest hit of each ray. At the end of each leaf one result per ray leaves over the result port. What is seen at the ports and registers is specified in the interface document.

The block is built in ASAP7 and closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with hold also met at FF. It has two levels: ``rti_tile``, hardened once and placed eight times (``u_tile0`` to ``u_tile7``, tile *i* holding ray slot *i*), and ``rti_top``, which holds everything else.

Clocks and modes
----------------

======== ========== ======================================================================
name     period     domain
======== ========== ======================================================================
clk      943 ps     every register of both levels but the AHB-Lite slave
hclk     2.5 ns     AHB-Lite slave and its half of each crossing, asynchronous to ``clk``
======== ========== ======================================================================

The ``func`` mode has ``scan_en`` low and both clocks at speed. The ``shift`` mode has ``scan_en`` high and both clocks at 10 ns. Uncertainty is 28 ps for setup and 8 ps for hold on every clock in every mode, and derates are 5% early and late on cells and nets, 10% on the SRAMs, which have only a typical view.

Both resets are active low. ``rst_n`` is asserted asynchronously and released through a two-stage synchronizer on ``clk``. ``hresetn`` is released synchronously to ``hclk`` by the fabric, so the slave uses it directly and meets setup and hold on it like any ``hclk`` input; only its copy into ``clk`` goes through a synchronizer. Every register after a synchronizer uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one.

Arithmetic
----------

Block vectors
~~~~~~~~~~~~~

A block vector holds a 3-vector as one 8-bit exponent E and three 16-bit two's-complement mantissas M. A component is M x 2^(E - 141), so with the largest magnitude in [2^14, 2^15) the exponent is that of an FP32 number of the same size. The zero vector is E = 0 with all mantissas zero. The plane offset has a 48-bit mantissa and is M x 2^(E - 173). Triangle words are used as written, so their vectors need not be normalized.

Conversion of the ray
~~~~~~~~~~~~~~~~~~~~~

Each FP32 component with a biased exponent of 0 is taken as zero (denormals are flushed). A component with exponent 255 makes the ray void. For a vector that is not all zero, let e be the largest biased exponent among its components and try E = e. Each component x gives M = x x 2^(141 - E), rounded to the nearest integer, ties to even, with the sign applied to the rounded magnitude. If a magnitude reaches 2^15, E becomes e + 1 and every component is rounded again from its exact value. E may reach 255.

The moment m = o x d is formed exactly from the block vectors of origin and direction. Its components are I x 2^(Eo + Ed - 282), with I a 33-bit integer such as Mo_y Md_z - Mo_z Md_y. If every I is zero, m is the zero vector. Otherwise let L be the bit length of the largest ``|I|``. The moment takes E = Eo + Ed + L - 156 and M = I x 2^(15 - L), rounded to nearest even, and a magnitude that reaches 2^15 raises E by one with every component rounded again. A moment whose E is above 255 makes the ray void. A moment whose E is below 1 becomes the zero vector.

The ray is also void when its direction is the zero vector or t-max is a NaN. A void ray never hits. Infinite t-max is allowed.

The tie axis of a ray is the index c of the direction mantissa with the largest magnitude (x before y before z on equal magnitudes). Then i = c + 1 and j = c + 2, modulo 3.

Test in the tile
~~~~~~~~~~~~~~~~

The tile uses the leading 10 bits of each mantissa, q = floor(M / 64), in [-512, 511]. For each edge it forms the permuted inner product of the ray line (d, m) and the edge line (e, f) in two halves:

* h1 = sum of q(d_k) q(f_k), at scale s1 = Ed + Ef;
* h2 = sum of q(e_k) q(m_k), at scale s2 = Ee + Em.

With D = s1 - s2, the larger-scale half is kept and the other is shifted right arithmetically by ``|D|`` (floor), giving S. With B = 3072, the bound is T = B + (B >> ``|D|``) + 2. The edge sign is positive when S >= T, negative when S <= -T, and unknown otherwise.

The bound covers truncation. With M = 64 q + r and 0 <= r < 64, each product of two mantissas differs from 4096 q q' by less than 4096 x 1009, so each half is within 3027 units of its exact value. The shifted half adds at most 3027 / 2^``|D|`` + 1, and 3027 + 3027 / 2^|D| + 1 is below T for every D. A sign that the tile decides is therefore the exact sign.

The verdict is a miss if one edge is positive and another negative, a hit if all three are positive or all three negative, and ambiguous otherwise. The verdict of a tile that is disabled, or whose slot holds a void ray or no ray, is taken as a miss by the verdict merge, which masks it with the slot's enable and ray state.

Exact test
~~~~~~~~~~

The exact unit repeats each edge with full mantissas: P1 = sum of M(d_k) M(f_k) and P2 = sum of M(e_k) M(m_k), both 34-bit, and the sign of V = P1 x 2^s1 + P2 x 2^s2 is found exactly. Where V is zero the edge takes the sign of (d x e)_i formed from the mantissas of d and e, or of (d x e)_j where that is zero. This is the sign that V takes when the origin is moved by a small step along axis i and then a smaller one along j. Where both are zero the ray is parallel to the edge and misses the triangle. The rule depends on the ray alone, so an edge shared by two triangles (stored with opposite directions, so with exactly negated lines) belongs to exactly one of them. A vertex shared by several triangles belongs to exactly one of them only where their edge lines are exact in block format, as for vertices on a small integer grid. Otherwise the rounded edge moments no longer meet in one point, and a ray that passes within about 2^-15 of the vertex's size from it can hit none or two of the triangles.

A ray hits the triangle when the three signs are equal. The distance is t = (offset - n · o) / (n · d), with n · o and n · d formed exactly from the mantissas and the numerator aligned exactly. t is the quotient rounded to 24 significant bits, nearest even, as if the exponent range were unbounded. An exactly zero numerator gives t = +0. A zero denominator, a quotient that rounds to 2^128 or above in magnitude, and a NaN t-min give no hit. A rounded quotient below 2^-126 in magnitude becomes zero of its sign.

The hit is accepted when t-min <= t <= t-max, compared as FP32 values with -0 equal to +0. Per slot the closest accepted hit is kept: a hit replaces the kept one when its t is smaller, or equal with a lower ID (unsigned), with t compared as in the acceptance test. The result carries the kept hit's own t.

Pipeline and latency
--------------------

The latency from the read address register to the candidate queue is 10 cycles for every test, against a limit of 13.

===== ============================== =============================================
cycle register                       place
===== ============================== =============================================
0     read address                   spine channel, centre
1     SRAM array                     spine
2     read word (bank select)        spine channel beside each SRAM pair
3     row clone, one per tile row    spine channel at the row
4     tile input                     tile, at its pin edge
5     tile stage 1                   tile
6     tile stage 2                   tile
7     tile verdict                   tile, at its pin edge
8     verdict capture, one per row   spine channel
9     verdict merge with read tag    spine channel, south end
10    candidate queue write          south region
===== ============================== =============================================

Stage 1 of the tile forms the 18 products with the ray operand Booth-recoded at load and reduces the three products of each half to two rows. Stage 2 adds each half and aligns the two halves. Stage 3 adds them and compares the sum with the bound. A word delay line carries the 480 used bits of each triangle from the read word register to the queue (cycles 3 to 9). Its stages, and the row clones, hold the word in alternating polarity, because every flop of the library has an inverted output and a plain delay stage would need an inverter for each bit.

The tile rows also take their reset, ray load, tile enable and reduced ray from registers of their own in the spine channel beside the row clones, one cycle after the control group drives them. The sequencer's drain before a ray or setting is applied covers that cycle. Every unit of the top, and each port handshake, takes the compute reset from a register of its own at the same depth as the tile rows, so that no reset net crosses the die and the whole ``clk`` domain leaves reset on one edge.

Throttle and replay
-------------------

The candidate queue holds 20 triangles. A triangle enters it when some enabled tile with a ray gives a hit or an ambiguous verdict, with its word and an 8-bit mask of those tiles. The last triangle of every leaf also enters it, with an empty mask if no tile hit it, and carries the leaf-end mark. The exact unit takes c = ceil(24 / M) cycles for each candidate (each set mask bit), with M multipliers, and one cycle for an empty mask. The sign products of the tie rule come from separate logic that overlaps the multiplier work, so a candidate never takes more than c cycles.

A triangle that needs an entry and meets a full queue is dropped. Every later verdict in flight is discarded by its read tag, and the read issue rewinds to the dropped triangle once an entry is free. The rewind runs north along the spine, registered at both ends. The counters count accepted verdicts only, so a replay is counted once.

A bank may be refilled once its leaf's last read is issued. A fill write to address a waits while a read of the old leaf at an address at or below a is in flight, since a replay starts at the dropped address and reads upward.

A sequencer serializes ray loads, setting changes and leaves. A ray or a setting change is applied only when no read is in flight, the queue is empty and the exact unit is idle, and a pending one holds back the next leaf start. A ray accepted after a leaf's first fill transfer is applied after that leaf ends. The read issue counts its starts and, while a ray waits, stops at the ray's mark (the count of leaves begun before it) by itself, since the sequencer sees a start only an edge later; the sequencer then applies a ray or a setting only in a cycle in which it does not allow a start. After a ``clk`` reset the first leaf waits for the settings copy. The tile's ray register has a clock gate of its own, opened by a ray load whatever the tile enable.

When the exact unit finishes the entry with the leaf-end mark, the eight results of its slots leave the tracking state, which is cleared in the same cycle. The output buffer sends a leaf's results one per cycle in slot order. A leaf that ends while the buffer still sends an earlier one waits in the output queue, which holds up to eight leaves in order. A waiting leaf with a hit also takes one of two waiting buffers of eight results, and a leaf without a hit is sent as eight empty results from its entry alone. The exact unit waits only when a leaf-end entry finds no room.

The depths follow from the leaf ends that bunch behind a burst of candidates. Under the keep-up rule of the interface (section "Throughput"), with leaves of at least 13 triangles, the exact unit can fall up to 64 cycles behind the stream and then pass several leaf ends in consecutive cycles, while the result port needs eight cycles a leaf. Leaves without a hit cost only their entry, and two leaves with a hit are at least c cycles apart in the exact unit. A search over patterns that the rule allows, at c = 4 and 8 with leaves of 13 to 16 triangles, found at most five leaves in the output at once, three of them with a hit (the one being sent and two waiting).

Units
-----

``rti_top`` instantiates the units below. Signals between units are registered at the sender unless noted.

========================= =================================================================
module                    function
========================= =================================================================
rti_tile                  tester tile, eight copies
rti_ray_setup             ray port, FP32 to block conversion, moment, ray hold
rti_ray_table             per-slot ray in full block format, tile ray loads
rti_tri_buffer            fill port, eight SRAMs as two banks, bank and leaf bookkeeping
rti_sram                  wrapper of fakeram_256x128
rti_read_issue            read address, bank select, rewind, read tags
rti_broadcast             read word register, row clones, word delay line
rti_verdict               verdict capture, merge with the read tag, drop decision, counter increments
rti_cand_queue            candidate queue of 20 triangles
rti_exact                 exact unit with EXACT_MULTIPLIERS multipliers and the t divider
rti_track                 closest-hit tracking, output queue and result port
rti_sequencer             leaf starts, ray and setting application
rti_ahb                   AHB-Lite slave, settings, status, counter read
rti_settings_cdc          settings copy and counter snapshot handshakes
rti_counters              test and ambiguity counters
rti_reset_sync            reset synchronizer
rti_sync                  two-stage synchronizer for one bit
rti_clock_gate            ICG wrapper with ``scan_en`` as test enable
========================= =================================================================

Reduced forms
~~~~~~~~~~~~~

A reduced line is 76 bits, used for the ray in the tile and for each edge of the broadcast: the six 10-bit leading parts q and the two exponents.

=========== =================================================
bits        ray (tile ``ray_in``) / edge (``tri_in`` slice)
=========== =================================================
9:0         q(d_x) / q(e_x)
19:10       q(d_y) / q(e_y)
29:20       q(d_z) / q(e_z)
39:30       q(m_x) / q(f_x)
49:40       q(m_y) / q(f_y)
59:50       q(m_z) / q(f_z)
67:60       Ed / Ee
75:68       Em / Ef
=========== =================================================

The broadcast ``tri_in`` is 228 bits, edge 0 in [75:0], edge 1 in [151:76] and edge 2 in [227:152].

Tile ports
~~~~~~~~~~

=============== ===== =======================================================================
port            dir   function
=============== ===== =======================================================================
clk             in    compute clock
rst_n           in    synchronous reset, already synchronized by the top
scan_en         in    scan enable, also the test enable of every clock gate
scan_in         in    [3:0], chain inputs
scan_out        out   [3:0], chain outputs
tile_enable     in    the tile tests; when low the pipeline clock is gated and the verdict is a miss
ray_load        in    one-cycle pulse: load ``ray_in``; the ray is in force two cycles later
ray_in          in    [75:0], reduced ray
tri_valid       in    ``tri_in`` holds a triangle this cycle
tri_in          in    [227:0], reduced triangle
verdict         out   [1:0]: 00 miss, 01 hit, 10 ambiguous; three cycles after ``tri_in`` is sampled
=============== ===== =======================================================================

Every input is registered at the tile's pin edge and ``verdict`` comes from a register. ``tile_enable`` and ``ray_load`` never change while a triangle is in the tile.

Floorplan
---------

The first plan sized both levels from 0.14 um2 a cell. The first synthesis replaced those figures with the corrected plan below, and the outlines follow from it at the utilization targets. The design is neither padded nor cut to meet the specification's cell figures, which are estimates.

==================== ==========================================================================
item                 corrected plan
==================== ==========================================================================
tile                 about 9,500 cells, outline 35.5 um by 71 um (1:2) at 58%, about 2,520 um2,
                     pins on the spine edge, M1 to M5
top's own logic      about 68,700 cells, 25,800 of them flops
SRAM                 fakeram_256x128, 16.72 um by 84 um, pins on one long edge on M4
top outline          159.41 um by 557.82 um (2:7 as laid, long side north to south) at 52%,
                     88,921 um2
spine                about 87 um wide between the tile columns, 45 um between the SRAM columns
outline limits       tile die at most 2,560 um2, top die at most 89,000 um2
cell limits          tile 20,000 and top 130,000, twice the corrected sizes
==================== ==========================================================================

Sizes from synthesis
~~~~~~~~~~~~~~~~~~~~

The counts below come from ``make top-synth`` (Yosys, ABC at 943 ps, flops mapped to DFFHQN before the scan swap, no buffers). The first column is the full RTL as first synthesized with this script (commit 00ea857), the second the current RTL, after the area work on the delay line, the queue, the ray table and the exact unit and with the output queue of tracking.

========================================= ============ ============
unit                                      first        current
========================================= ============ ============
tile (each of eight)                      9,643        9,537
exact unit, M = 6                         34,747       23,868
candidate queue (20 x 489 bits)           18,021       15,156
word delay line, row clones, read word    10,508       5,279
ray setup                                 7,759        7,797
ray table                                 5,462        2,798
closest-hit tracking and output queue     4,722        6,519
buffer, read issue, verdict, control      5,946        6,271
top's own logic                           87,165       68,697
whole design (eight tiles and the top)    164,309      144,993
========================================= ============ ============

Flops are 25,756 of the top's current cells. The plan's estimate of 25,000 cells for the tile was high by a factor of 2.6, and the top's 35,000 low by a factor of 1.9, mainly because every flop of the queue and the delay line is a scan flop of its own and the exact unit needs ten 16 x 16 multipliers, not six.

``EXACT_MULTIPLIERS`` is 6, the largest accepted value. At 3 the exact unit has 17,500 cells and the whole design about 134,800, so 6 brings the design nearest the specification's 220,000 cells. The specification's 20,000 cells for the top did not hold its storage (queue, delay line and ray table), and its estimate for the tile was high. The cell limits are therefore set at twice the corrected sizes, and the outlines at the areas that 58% and 52% give.

The tile stack takes the north 297 um: four rows of 71 um with channels of 4.32 um. Tiles 0 to 3 form the west column, facing east, and tiles 4 to 7 the east column, mirrored to face west. Beside the stack bank A stands as a column of four SRAMs on the west side of the spine (mirrored, pins east) and bank B on the east side (pins west). SRAM pair *k* holds word bits 128 *k* + 127 to 128 *k*, and the pair holding the plane and ID is southmost. The channel between the SRAM columns, about 45 um, holds the read issue, the read word registers, the row clones and the verdict captures. Every ``fill_*`` input is registered in the fill input stage, which is placed in a region at the north end of the channel below the ``fill_*`` pins, sized at 35% of its registers' area (about 40 by 26.5 um), with its port buffers, hold cells and clock buffers as members, and ``fill_ready`` leaves from a register there. The write registers beside each SRAM pair take the word in the next cycle; they and their inverters are laid in the channel's rows level with the data pins that they drive and held there through global placement. The top is placed at a density of 0.50 (its cells take about 35% of the free area), and its global route holds back 25% of every layer's tracks. The south region, about 255 um tall, holds the delay line's end, the candidate queue, the exact unit, tracking, the ray setup and table near the west pins, and the AHB-Lite slave near the south pins.

Clock, power and test
---------------------

``clk`` enters on the west edge level with the gap between the tile stack and the south region. Its tree is laid by the flow from the floorplan (``flow/clock_top.tcl``), not by the tree builder alone:

- a trunk of two BUFx16f from the pin to a root tap in the spine at the same height;
- north, a two-level split up the spine channel to one row tap and one channel tap beside each tile row; the row tap drives its two tiles' clock pins and its SRAM pair directly, and the channel tap the top's own registers in the spine channel of that row;
- south, an H-tree of three levels over the south region to 16 area taps;
- every top clock gate at the centroid of its registers, cloned where they spread over more than 50 um (378 clones at commit 54f13e5), each gate, clone and gate-depth buffer of the ungated registers hung on the channel tap of its row where it lies in the spine channel or level with the tile stack, else on the nearest area tap;
- the tree builder below the taps and gates only, with no delay chain at any root, its wires estimated on M5, where they run, and without its obstruction handling, which merges each column of macros into one blockage reaching into the south region. The trunk, the branches and the taps' nets are routed on M6 and M7 at double spacing and the minimum width of 32 nm: the kit's width table on those layers allows 32 nm and then 160 nm, and its rule deck forbids every even multiple of the minimum (M6.W.3, M7.W.3), so the plan's double width is not drawable there.

After the tree each gate group (a gate or clone and its registers, or an ungated leaf) is measured at SS and at FF and brought up to the latest group by buffers ahead of its clock pins (a BUFx2 before a gate, a BUFx4 before a leaf's own registers). A group gets the smallest count that either corner asks for, since a branch of buffers and a branch of wire scale differently between the corners. The gates whose registers mostly take input ports are held 25 ps (at SS) ahead of the others, because an input's hold is timed from the mean arrival with no minimum delay. A tile counts with the insertion delay of its timing view. The tile's own tree, from its pin through its clock gates to any flop, is about 180 ps at SS. Over both levels, measured flat, insertion is at most 595 ps (540 ps at placement), skew at most 60 ps, and the gate groups' means lie within 30 ps. Registers on port paths lie within 30 ps of the mean arrival, which the input port gates' lead of 25 ps nearly fills; sign-off's port skew check bounds them at 47 ps (5% of the period).

After the route, the ECO stage clocks later a register that misses setup on the extracted wires, or keeps less than 5 ps, while every path that it launches keeps room, by a BUFx2 of its own on its leaf (``flow/useful_skew.tcl``); at commit b768dc3 it moved 20 registers of the exact unit, whose launch and capture clocks part at the south H-tree's first branch, onto 13 such buffers. It then adds repeaters at most 120 um apart with margins of 40% on slew and 30% on capacitance, repairs setup to 25 ps, and repairs hold last, to 20 ps and then to 10 ps, so that no later buffer takes the hold margin. The margins cover the stage's full reroute, which routes the clock nets again as well: it moved hold by up to 20 ps on unrepaired links at b768dc3, setup by up to about 22 ps and the slew of unchanged scan links by up to 136 ps. Buffers and logic cells whose outputs drive nothing are removed before the route; tie cells without a load (264 in the exact unit) stay. A slew ECO follows on the new route: each net with a pin over 288 ps at SS on its extracted wires, 90% of the 320 ps limit, gets a BUFx4f beside its driver for the loads more than 10 um away, and only the changed nets are routed again, around the wires of every other net (``flow/eco_slew.tcl``); on the route of 9289ef2 it took four nets, two of them over the limit by up to 5.5 ps. A skew ECO comes last: the top's flops are timed at SS on the extracted wires of that route, and each clock gate with a flop more than 95 ps ahead of the latest top flop gets a BUFx4 behind it, beside the gate, and only the gate's net and the new one are routed (``flow/eco_skew.tcl``); on the route of 9289ef2 it took the ray setup's third input gate clone, whose tree of BUFx12 cells reached its 57 registers at 418.4 to 426.4 ps at SS, up to 8.3 ps ahead of the next earliest group and 100.4 ps ahead of the latest flop.

The tile grid has M1 rails, M2 followpins and M5 straps, with its supply pins on M5. The top adds M6 straps (0.288 um every 5.4 um) and M7 straps (0.544 um every 10.8 um), a macro grid of M5 over the SRAMs' M4 stripes, and M8 and M9 straps of 1.6 um, a pair every 5.4 um, for power alone. The tiles' M5 pins are joined from the M6 straps. The top is fed only from bumps on M9, the kit's top routing layer: each rail has a 16 um bump every 50 um in both directions, VSS offset by half a pitch from VDD, and a bump feeds each M9 strap of its net under the pad (``scripts/bump_sources.tcl`` writes them into the top's sign-off configuration). The static drop of 3% per rail is shared as 1.0% inside the tile, fed at its M5 pins, and 2.0% in the top from the bumps with every tile's power included, with each SRAM at 1.5 mW.

Every flop is scanned in chains of at most 512 flops that never mix clocks. The tile's chains and the top's ``hclk`` chains are stitched by placement after global placement. The top's ``clk`` chains are stitched again after the tree: the flops are ordered by the gate, clone or gate-depth buffer above them, then by leaf, so that the two flops of a scan link share their clock path down to a leaf wherever they can, and the 60 chains are cut from that order. Clock gates are ICG cells behind ``rti_clock_gate``, with ``scan_en`` as test enable, and every gate enable comes from a register.
