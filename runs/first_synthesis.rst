First synthesis
===============

Both levels were synthesized at the slow corner with RVT and LVT cells,
registers kept, from commit a28ec9e (tile) and be97067 (top, with the
placed tile's timing view).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
     - planned cells
   * - ``efpga_tile``, 8 elements per cluster
     - 24,815
     - 6,017
     - 3,610
     - 25,000
   * - ``efpga_top``, spine alone
     - 15,213
     - 3,183
     - 37,573 with the tiles and SRAMs
     - 17,000
   * - macro (8 tiles and the spine)
     - 213,733
     -
     -
     - 217,000

Elements per cluster
--------------------

Trial runs for area alone (no timing, RVT, in a scratch folder) gave
19,185 cells at 6 elements per cluster, 22,243 at 7 and 27,867 at 8. At 10
the ninth and tenth elements are unreachable by the network and are swept,
so the count equals that at 8. The timed run at 8 gives 24,815 cells,
which is within 1% of the planned 25,000, so ``ELEMENTS_PER_CLUSTER``
stays at 8. It is also the only value for which every element has a ring
lane of its own and every input of up level 1 carries an element.

The spine came out at 15,213 cells against the planned 17,000, with the
function as planned. The plan's figure is corrected to the measured one and
nothing is added.
