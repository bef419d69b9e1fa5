Bench and mutants
=================

The function checks that CI runs were made at commit 6ff99c5:
``signoff run signoff/efpga_top.toml --only lock,design,bench,mutants``.

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed, 199 s
    PASS  mutants      2 of 2 items passed, 1691 s
    figures: bench_le_evals_per_cycle=1024 bench_tile_hop_cycles=1
             bench_cross_tile_cycles=4 bench_bist_cycles=1684

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before (bench of b6f2295)
     - after
   * - all modules, 30
     - 85%
     - 70% (21 caught)
     - 100% (30 caught, one more proved equal)
   * - control logic, 20
     - 70%
     - 70% (14 caught)
     - 85% (17 caught)

The first run left nine survivors in the general draw: switch outputs,
configuration bits and a reset value deep in single tiles, one spine
down-link, the BIST mismatch path, the test-mode clock mux and one
collision-zero bit. Their behaviour never reached ``soc_out`` in the cases
of that time. The bench gained two observation cases (every switch a
permutation, every element the parity of four distinct sources, compared at
``soc_out`` from the first edge and through a readback of all 1,024
elements), a case that folds every block RAM's read data into ``soc_out``,
and a fault run in which the project's SRAM model plants a stuck read bit
in two named macros, so that BIST must fail exactly those, and in which
test mode runs the fabric domain from ``cfg_clk`` with ``fabric_clk``
stopped.

Three control mutants survive. They change no behaviour that the
specification fixes at the ports, so we list them as weaknesses of the
bench rather than as faults:

* ``fabric_control`` ``release_reached`` stuck at 1 reports the release one
  edge early; the answer to RUN still follows the first advancing edge,
  through the two-stage crossing, and only its delay changes.
* A one-cycle shorter BIST warm-up: the root gate still opens before the
  first memory write lands, and the test ends a cycle sooner.
* BIST write enable outside the march: the only extra writes store zeros
  in words 0 and 1 during warm-up, which the first march step writes again.

The proofs that would try the survivors for equivalence were stopped when
the logic synthesizer ran out of memory, so none of the three is proved
harmless.
