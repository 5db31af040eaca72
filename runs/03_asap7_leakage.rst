Leakage recovery on ASAP7
=========================

Synthesis mixes the RVT, LVT and SLVT libraries, and the repairs add cells of
all three. After routing the block already met the Vt targets (SLVT at most
32% of the cells, RVT at least 30%), because synthesis picks RVT wherever its
estimate allows. The recovery stage still moves each cell to the slowest
flavour that its slack allows, on the routed and extracted database. It takes
the cells with the most setup slack first, swaps the master (the footprints
are the same, so no wire changes), and keeps the swap only if the worst setup
slack stays above 10 ps and no hold slack falls below the repair margin. Clock
tree cells keep their flavour, so the tree keeps its balance.

The 10 ps floor is wider than the 5 ps that the repairs aim for. Sign-off's
extraction read 3 ps better than ours on the first run, and we did not want
the swaps to spend that.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - after routing
     - after recovery
   * - SLVT cells
     - 705 (3.4%)
     - 425 (2.1%)
   * - LVT cells
     - 1,693 (8.2%)
     - 665 (3.2%)
   * - RVT cells
     - 18,264 (88.4%)
     - 19,572 (94.7%)
   * - leakage, TT
     - 11.1 uW
     - 8.58 uW (-23%)
   * - leakage, SS
     - 91.7 uW
     - 74.0 uW (-19%)
   * - setup slack, slow corner
     - +27.4 ps
     - +10.0 ps
   * - hold slack, fast corner
     - +8.9 ps
     - +8.9 ps

Cells are counted without fill (20,662 in all, taps included). Leakage is
``report_power`` on the routed database with the extracted wires, in the
functional mode. The clock tree's own cells (SLVT buffers) hold 4.6 uW of the
8.6 uW at TT, and they were left alone.

Lines from the stage log::

    recover: before: cells 20662, SL 705 (3.4%), L 1693 (8.2%), R 18264 (88.4%)
    recover: 1376 cells swapped
    recover: after: cells 20662, SL 425 (2.1%), L 665 (3.2%), R 19572 (94.7%)

Not tried: moving the clock tree to RVT. It would save about half of what is
left, but the tree would have to be balanced again after the swap.
