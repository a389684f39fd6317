Runs
====

Each run that decided something has a record beside this table. Figures are at SS (0.63 V, 100 C) with the SRAM's typical-only view derated by 10%, so every top figure that passes through an SRAM is an estimate. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `synth_buffers <synth_buffers.rst>`_
     - 00ea857
     - tile
     - placement
     - +54.5
     - 0
     - not timed
     - -
     - -
     - 1,447 (cells)
