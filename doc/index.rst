Urtite-SAE
==========

Urtite-SAE is the scatter-add sort-and-reduce engine of our CXL
memory-expansion buffer, hardened on ASAP7 at 1.0 GHz. Its documents are:

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - *Urtite-SAE plan*
     - The specification: operation, budgets, clocking, floorplan, power
   * - *Urtite-SAE interface*
     - Ports, registers and the rules at them, for the top and the tile
   * - *Tile internals*
     - Signals between the units of a tile
   * - *Urtite-SAE integration notes*
     - Views, clocks, resets, credits, supply and scan for the chip
   * - *Urtite-SAE design review*
     - Findings of the plan review, their fixes and the tests that cover them
