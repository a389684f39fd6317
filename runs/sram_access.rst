SRAM pin access
===============

Run ``sram_access`` with ``flow/sram_access.tcl`` as committed with this record, on the placed top of run top4 (commit f7e537b), four threads.

The SRAMs keep the orientation of the plan: bank A (west column) mirrored with its M4 pins facing east into the spine channel, bank B (east column) unmirrored with its pins facing west. The trial keeps every signal net that reaches an SRAM pin and has at most 64 pins, removes all other nets from a copy of the placed database, and routes what is left on M2 to M7 with the cells of the channel where placement put them. The clock is left to the clock tree stage and is not part of the trial.

::

    sram access trial: 1714 nets kept, 77557 removed
    [INFO GRT-0018] Total wirelength: 135147 um
    [INFO GRT-0014] Routed nets: 1743
    Completing 100% with 3038 violations.
    Completing 100% with 533 violations.
    Completing 100% with 305 violations.
    Completing 100% with 12 violations.
    Completing 100% with 0 violations.
    sram access trial: 1714 nets, 0 routing violations

Global routing had no overflow on any layer, and detailed routing ended clean after five passes in 12 minutes. Every SRAM pin is therefore reachable in the chosen orientation with the channel as placed. What the trial leaves out: the rest of the top's nets, which will compete for the same M4 and M5 tracks in the channel, the clock net and its hold buffers, and antenna checks.
