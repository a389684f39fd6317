Size of the top's own logic
===========================

Run ``top-size`` on the working tree that became commit cea7a60: ``make top-synth``, then ``signoff run signoff/rti_top.toml --only size``.

::

    fail cells: 64432 cells (at most 60000), buffers and ties aside; 40000 planned
    note: cells inside rti_tile are not counted
    figures: synth_cells=64860

The first synthesis of the full RTL with the current script gave 87,165 cells for the top's own logic (commit 00ea857). The area work since then removed only cells that served no function:

- the word delay line and row clones hold alternating polarity, so the inverted flop outputs need no inverter (10,508 to 5,279);
- the queue lost a head word register that copied the exact unit's entry register, and three select copies (18,021 to 15,156);
- the ray table uses gated entries without hold multiplexers (5,462 to 2,798);
- the exact unit uses prefix adders, a 61-bit numerator window with a sticky bit, one shared edge sign unit and an SRT divider in place of eight restoring stages (34,747 to 23,822), and tracking gates each slot (4,722 to 3,753).

What remains is mostly storage that the plan asks for: 24,181 of the cells are flops, of which the 20-entry queue holds 9,847 and the seven-stage word delay line and row clones 4,766. The exact unit at M = 6 has ten 16 x 16 multipliers (six shared, four for the tie rule) at about 860 cells each. An area-oriented ABC script (``&nf -a``) gave the same 64,876 cells, and ``amap`` gave 67,020.

At M = 3 the exact unit has 17,500 cells and the top would have about 58,600, below the bar. That halves the exact unit's rate, which the throughput target of the specification states at M = 6, so M stays at 6 and the size check stays open in ``signoff/pending``. Not tried: a queue of 16 entries (the plan's original depth, before the leaf-end entries were added), which would save about 2,900 cells and needs the window guarantee shown again.
