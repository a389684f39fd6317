Limpopo-RTI interface
=====================

Limpopo-RTI (module ``rti_top``) tests leaves of triangles against up to eight rays. Software loads rays over the ray port, streams leaves over the fill port and takes one result per ray slot at the end of each leaf from the result port. Settings and counters are reached over AHB-Lite on the fabric clock. This document gives everything that is seen at the ports and registers. The number formats and the arithmetic that decides a hit are defined in the plan (section "Arithmetic").

Clocks and resets
-----------------

======== ========= =====================================================================
port     dir       function
======== ========= =====================================================================
clk      in        compute clock, 943 ps or longer; every port but ``ahb_*`` is timed
                   on it
rst_n    in        compute reset, active low, asserted asynchronously, released through a
                   synchronizer on ``clk``
hclk     in        fabric clock, 2.5 ns or longer, asynchronous to ``clk`` in any ratio
hresetn  in        fabric reset, active low, released synchronously to ``hclk`` as AHB-Lite
                   requires; the slave uses it directly
======== ========= =====================================================================

The reset of the ``clk`` domain takes effect within two ``clk`` cycles of ``rst_n`` falling. ``ray_ready``, ``fill_ready`` and ``res_valid`` are low at every ``clk`` edge from the first at which the domain is in reset up to and including the third after ``rst_n`` rises. Leaves, rays and results in flight are lost.

Ray port
--------

A ray is transferred on a rising edge of ``clk`` at which ``ray_valid`` and ``ray_ready`` are both high. ``ray_valid`` must stay high, with the data stable, until the transfer.

============== ===== ==========================================================
port           dir   function
============== ===== ==========================================================
ray_valid      in    a ray is offered
ray_ready      out   the ray setup can take a ray
ray_origin     in    [95:0], origin as three FP32 values, x in [31:0], y in [63:32], z in [95:64]
ray_dir        in    [95:0], direction, same layout
ray_tmax       in    [31:0], FP32 upper bound of t
ray_slot       in    [2:0], slot and tile that the ray replaces
============== ===== ==========================================================

The ray setup takes one ray every 8 cycles. ``ray_ready`` falls after a transfer and rises again 8 cycles after it, as long as at most one accepted ray is still waiting to be loaded. Up to two accepted rays can wait, in acceptance order. A ray is loaded into its slot only while no leaf is in flight (see "Order of requests"), so ``ray_ready`` stays low while two rays wait for a leaf to end.

A ray stays in its slot until a later ray names the same slot. After a reset of ``clk`` every slot holds no ray, and a slot without a ray never hits.

Fill port
---------

A fill transfer writes one triangle word. It takes place on a rising edge of ``clk`` at which ``fill_valid`` and ``fill_ready`` are both high. Before the transfer ``fill_valid`` may fall, and ``fill_data`` and ``fill_last`` may change. The transfers of one leaf are consecutive transfers up to the one with ``fill_last`` high.

============== ===== ==========================================================
port           dir   function
============== ===== ==========================================================
fill_valid     in    a triangle word is offered
fill_ready     out   the triangle buffer can take it
fill_data      in    [511:0], the triangle word
fill_last      in    the word is the last of its leaf
============== ===== ==========================================================

A leaf holds 1 to 256 triangles. The 256th transfer of a leaf ends it whether ``fill_last`` is high or not, and the next transfer starts a new leaf. Leaves are tested in the order of their first transfers.

Every transfer goes into an input buffer of two words. The oldest word moves on to its bank in the next cycle, or later if the bank may not yet be written at its address (see "Order of requests"). ``fill_ready`` comes from a register. It is low in a cycle when the buffer holds two words, or when it holds one word and, one cycle earlier, the bank of the next transfer held a leaf that had been transferred in full and had not started streaming. ``fill_ready`` therefore falls one cycle after the buffer stops draining, and the second entry takes the word of that cycle's transfer. The following hold at the port:

* With ``fill_valid`` held high and the banks free to be written, one transfer is taken every cycle.
* While both banks hold leaves that have not started streaming, exactly one transfer beyond them is accepted, and ``fill_ready`` stays low until the older of the two leaves starts.
* While a refill waits for reads of the old leaf, or a read holds the bank, up to two words wait in the buffer.

Triangle word
~~~~~~~~~~~~~

The word is used as it is written. Software precomputes the edge lines and the plane.

=========== ================================================================
bits        field
=========== ================================================================
55:0        edge 0 direction, block vector
111:56      edge 0 moment, block vector
167:112     edge 1 direction
223:168     edge 1 moment
279:224     edge 2 direction
335:280     edge 2 moment
391:336     plane normal, block vector
447:392     plane offset: exponent [447:440], mantissa [439:392] (48-bit two's complement)
479:448     triangle ID
511:480     not read
=========== ================================================================

A block vector is 56 bits: x mantissa [15:0], y mantissa [31:16], z mantissa [47:32], each 16-bit two's complement, and the shared exponent [55:48]. Its components are M x 2^(E - 141). The plane offset is M x 2^(E - 173). An edge line through the points p and q has direction e = q - p and moment f = p x e. The plane is the set of points x with n · x = offset.

Result port
-----------

A result is transferred on a rising edge of ``clk`` at which ``res_valid`` and ``res_ready`` are both high. ``res_valid`` and the data stay unchanged until the transfer.

============== ===== ==========================================================
port           dir   function
============== ===== ==========================================================
res_valid      out   a result is offered
res_ready      in    the traversal can take it
res_slot       out   [2:0], ray slot
res_hit        out   the ray hit a triangle of the leaf
res_id         out   [31:0], ID of the closest hit, zero without a hit
res_t          out   [31:0], FP32 t of the closest hit, zero without a hit
============== ===== ==========================================================

Every leaf gives exactly eight results, slots 0 to 7 in that order, whether the slot has a ray, its tile is enabled or not. Results of one leaf come before those of the next. While ``res_ready`` is low the block goes on testing until the output queue is full: the leaf being sent and eight more leaves, of which at most two beyond the one being sent may have a hit. The next leaf end then waits, the candidate queue fills and the stream waits.

AHB-Lite port
-------------

The slave follows AHB-Lite with a 32-bit data bus. Timing is against the ``hclk`` pin.

=============== ===== ==========================================================
port            dir   function
=============== ===== ==========================================================
ahb_hsel        in    slave select
ahb_haddr       in    [7:0], byte address; the fabric decoder selects the slave by ``ahb_hsel``
ahb_htrans      in    [1:0], transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite      in    write
ahb_hsize       in    [2:0], transfer size
ahb_hready      in    the previous transfer on the bus has ended
ahb_hwdata      in    [31:0], write data
ahb_hreadyout   out   the slave ends the data phase
ahb_hresp       out   always OKAY (0)
ahb_hrdata      out   [31:0], read data
=============== ===== ==========================================================

Only word accesses (``ahb_hsize`` = 2) to word-aligned addresses change a register. Narrower writes are completed with OKAY and change nothing, and narrower reads return the whole word. Writes complete without wait states. Reads of the settings and the status complete without wait states, and reads of the counters with wait states (see "Counters").

Registers
~~~~~~~~~

======= ============ ====== =========== ==========================================================
offset  name         access reset       function
======= ============ ====== =========== ==========================================================
0x00    CONTROL      RW     0x00000001  bit 0 ENABLE: leaves start only while set; other bits read zero
0x04    TILE_ENABLE  RW     0x000000FF  bits 7:0, one per tile (a cleared tile reads as a miss); other
                                        bits read zero
0x08    TMIN         RW     0x00000000  FP32 lower bound of t for every slot
0x0C    STATUS       RO     see below   bit 0 SETTINGS_BUSY: a settings copy to ``clk`` is in flight or
                                        not yet applied; bit 1 COMPUTE_RESET: the ``clk`` domain is in
                                        reset; bit 2 COUNT_ZEROED: the last counter read completed during a
                                        ``clk`` reset and returned zero
0x10    TEST_COUNT   RO     0           tests of accepted verdicts (see "Counters")
0x14    AMBIG_COUNT  RO     0           ambiguous verdicts among those tests
======= ============ ====== =========== ==========================================================

After ``hresetn``, STATUS bit 0 is 1 until the copy of the reset values has been applied, bit 1 follows the ``clk`` reset through its synchronizer, and bit 2 is 0.

Other offsets read zero and ignore writes. Writing a read-only register changes nothing. The settings are CONTROL, TILE_ENABLE and TMIN. A write to one of them is copied to the ``clk`` domain together with the other two and applied there between leaves (see "Order of requests"). Reads return the value last written.

Counters
~~~~~~~~

TEST_COUNT grows by the number of enabled tiles holding a ray that is not void for each triangle whose verdicts are accepted at the candidate queue, and AMBIG_COUNT by the number of ambiguous verdicts among them. A triangle that is dropped and read again is counted once. Both wrap at 2^32 and return to zero on a ``clk`` reset only.

A read of either counter takes a snapshot of both in the ``clk`` domain: the slave holds ``ahb_hreadyout`` low while a request crosses to ``clk`` and the snapshot crosses back. With Tclk and Thclk the periods of ``clk`` and ``hclk``, a counter read takes at most 6 + floor(4 Tclk / Thclk) wait states (7 at the rated periods, 10 with both clocks at 2.5 ns), except the reads after a reset that the next paragraph names. A read of TEST_COUNT followed by AMBIG_COUNT returns one snapshot taken for the first read when no other transfer to this slave comes between them. IDLE and BUSY transfers and transfers to other slaves do not end the pair. A counter that is incremented in the cycle of the snapshot is read with the increment.

While the ``clk`` domain is in reset a counter read completes at once with zero, and STATUS bit 2 is set until the next counter read that completes normally. A TEST_COUNT read that completes during a ``clk`` reset also opens a pair, so an AMBIG_COUNT read after it with no other transfer to this slave between them returns zero at once and leaves STATUS bit 2 set. After a counter read that a ``clk`` reset cut short, the next read that takes a snapshot may first wait for the ``clk`` domain to leave reset and for the handshake that the reset cut to finish. It takes at most 4 + floor(4 Tclk / Thclk) + max(2, ceil(6 Tclk / Thclk)) wait states (8 at the rated periods, 14 with both clocks at 2.5 ns). After a reset of ``hclk`` alone, one counter read that takes a snapshot may take longer than the first bound: the first such read, or, when the reset came during a counter read, any later one, the reads before it then taking fewer wait states. That read takes at most 6 + floor(4 Tclk / Thclk) + max(1, ceil(6 Tclk / Thclk)) wait states (10 at the rated periods, 16 with both clocks at 2.5 ns). The bounds count each synchronizer as two edges of its clock.

Scan
----

============== ===== ==========================================================
port           dir   function
============== ===== ==========================================================
scan_en        in    shift enable; low in functional operation
scan_in        in    [95:0], chain inputs
scan_out       out   [95:0], chain outputs
============== ===== ==========================================================

Chains 0 to 31 run through the tiles (tile *i* holds chains 4 *i* to 4 *i* + 3), chains 32 to 91 through the ``clk`` registers of the top and chains 92 to 95 through the ``hclk`` registers. A chain holds at most 512 flops, never mixes clocks and inverts an odd number of times where its flops have only an inverted output; the chain list in the release notes gives each chain's length and polarity. In the ``shift`` mode both clocks run at 10 ns.

Order of requests
-----------------

The block has one sequencer on ``clk`` that orders ray loads, setting changes and leaves.

* A leaf is tested with the rays accepted before its first fill transfer. A ray accepted after the first fill transfer of a leaf is loaded after that leaf and every earlier one have left the exact unit, and before the next leaf starts. A ray and a first fill transfer on the same edge: the ray is older.
* A setting change is applied when it has reached ``clk`` and no leaf is in flight. A leaf that has not started when the change reaches ``clk`` waits for it. Which leaf first uses a change is not fixed by the ports, since the two clocks are unrelated. The settings in force when a leaf starts hold for the whole leaf, replays included.
* After a reset of ``clk`` alone the settings are copied again from the AHB registers, and no leaf starts until the copy has been applied. If ``hresetn`` is low at that time, the reset values apply.
* After a reset of ``hclk`` alone the reset values are copied to ``clk`` and applied between leaves as a change.
* The first transfer after either reset ends is taken: on the ray and fill ports once ``ray_ready`` or ``fill_ready`` is high, which is on the fourth ``clk`` edge after ``rst_n`` rises; on AHB-Lite in the first ``hclk`` cycle after ``hresetn`` rises.
* A counter read and an increment on the same ``clk`` edge: the read returns the incremented value.
* A fill write and a read on the same bank in the same cycle, replays included: the read takes the bank, and the write waits for the first cycle without a read of that bank.
* A fill transfer and a replay of the leaf that used the same bank: a bank is written only after the last read of its old leaf has been issued, and the write to address *a* then waits until every read of the old leaf at or below *a* has been accepted at the candidate queue, because a replay reads again from the dropped address upward. A replay therefore never reads new data.
* A leaf whose results cannot leave (``res_ready`` low) waits in the output queue. The exact unit goes on with the next leaf, and waits only when a leaf ends while eight leaves wait behind the one being sent, or while two leaves with a hit wait and the ending leaf has one.

Throughput
----------

With ``fill_valid`` and ``res_ready`` held high, a leaf of N triangles streams in N cycles, as long as the exact unit keeps up. Leaves then follow each other without a gap when each has at least 13 triangles and none is longer than the one before it. Of two such leaves, one that is longer than the one before it by d triangles starts d cycles late, because a leaf is written in full before it streams. Leaves of fewer than 13 triangles can start later than that. The exact unit keeps up when, in every window of 64 cycles, c times the number of candidates (one for each ray that a triangle hits or may hit) plus the number of leaf ends is at most 64. Here c is the exact unit's cycles per candidate, 4 at six multipliers. Above that rate the candidate queue may fill; a triangle that meets a full queue is dropped and read again, which costs time and never a result.
