Synthesis without ABC buffering
===============================

Run on commit 00ea857 (``make top-synth``, ``make tile-timing``), compared with the same RTL on commit 26f8524.

The first top synthesis gave 95,850 cells for the top's own logic, against the bar of 60,000 (1.5 times the 40,000 planned). The report showed 8,676 BUFx2 cells and 12,443 inverters among them. ABC's delay script with port constraints (``abc -D -constr``) ends with ``buffer; upsize; dnsize``, which buffers every fanout for an unplaced netlist whose loads are guesses. The placement stage repairs fanout and drive again with real loads, so these buffers only count.

``flow/synth.tcl`` now calls ``abc -D 943`` without ``-constr``. The mapping is still timed, and no buffer is added.

============================ ============ ===========
figure                       before       after
============================ ============ ===========
top cells (own logic)        95,850       87,168
BUFx2 in the top             8,676        0
tile cells                   9,643        9,537
tile worst slack, placed SS  +60 ps       +54.5 ps
============================ ============ ===========

The inverters remain: every flop maps to DFFHQN, whose output is inverted, so a register that only delays a value costs a flop and an inverter. That is taken up in the RTL of the word delay line. Not checked here: the top's placed timing, which was not run on this netlist to the end.
