Cesme-EFPGA production test
===========================

The macro is tested through scan. Every flop except the TAP's own and the
asynchronous stages of the reset synchronizers is an ASAP7 scan flop
(``SDFHx1``), which has only a QN output, so a chain inverts once per flop.
In test mode the clock mux feeds the fabric tree from ``cfg_clk``, every
clock gate is open, and ``cfg_clk`` clocks every scanned flop. The
patterns are stuck-at patterns with one capture pulse at 200 MHz. The
architecture of the chains is in "Cesme-EFPGA plan", section Test, and the
TAP and its registers in "Cesme-EFPGA interface", section JTAG TAP.

A tester applies one file per level, written in a subset of STIL (IEEE
1450-1999). The top's file is the production test. The tile's file tests
the hardened tile alone, in the same way, and is replayed on its netlist
at sign-off.

Chains
------

Each tile has 16 chains from ``scan_in[15:0]`` on its west edge to
``scan_out[15:0]`` on its east edge. Each chain has a lockup latch where it
changes between the fabric tree and the ring tree, and one at its end.

.. list-table::
   :header-rows: 1

   * - tile chain
     - scan-in / scan-out
     - flops
     - lockup latches
     - inverting
   * - 0 to 14
     - ``scan_in[c]`` / ``scan_out[c]``
     - 376
     - 2
     - no
   * - 15
     - ``scan_in[15]`` / ``scan_out[15]``
     - 377
     - 2
     - yes

Top chain j enters on ``scan_in[j]``, passes tile chain j mod 16 of the
four tiles of row j div 16 from west to east, then a segment of spine
flops, and leaves on ``scan_out[j]``. A lockup latch starts every spine
segment and sits at every change of clock tree inside it. The latch count
below includes the eight of the four tile chains.

.. list-table::
   :header-rows: 1

   * - top chain
     - scan-in / scan-out
     - tile chain
     - spine flops
     - flops
     - lockup latches
     - inverting
   * - 0
     - ``scan_in[0]`` / ``scan_out[0]``
     - 0 of tiles 0 to 3
     - 94
     - 1,598
     - 9
     - no
   * - 1
     - ``scan_in[1]`` / ``scan_out[1]``
     - 1 of tiles 0 to 3
     - 95
     - 1,599
     - 9
     - yes
   * - 2
     - ``scan_in[2]`` / ``scan_out[2]``
     - 2 of tiles 0 to 3
     - 94
     - 1,598
     - 10
     - no
   * - 3
     - ``scan_in[3]`` / ``scan_out[3]``
     - 3 of tiles 0 to 3
     - 95
     - 1,599
     - 11
     - yes
   * - 4
     - ``scan_in[4]`` / ``scan_out[4]``
     - 4 of tiles 0 to 3
     - 94
     - 1,598
     - 11
     - no
   * - 5
     - ``scan_in[5]`` / ``scan_out[5]``
     - 5 of tiles 0 to 3
     - 95
     - 1,599
     - 11
     - yes
   * - 6
     - ``scan_in[6]`` / ``scan_out[6]``
     - 6 of tiles 0 to 3
     - 94
     - 1,598
     - 10
     - no
   * - 7
     - ``scan_in[7]`` / ``scan_out[7]``
     - 7 of tiles 0 to 3
     - 95
     - 1,599
     - 11
     - yes
   * - 8
     - ``scan_in[8]`` / ``scan_out[8]``
     - 8 of tiles 0 to 3
     - 95
     - 1,599
     - 10
     - yes
   * - 9
     - ``scan_in[9]`` / ``scan_out[9]``
     - 9 of tiles 0 to 3
     - 94
     - 1,598
     - 10
     - no
   * - 10
     - ``scan_in[10]`` / ``scan_out[10]``
     - 10 of tiles 0 to 3
     - 95
     - 1,599
     - 10
     - yes
   * - 11
     - ``scan_in[11]`` / ``scan_out[11]``
     - 11 of tiles 0 to 3
     - 95
     - 1,599
     - 9
     - yes
   * - 12
     - ``scan_in[12]`` / ``scan_out[12]``
     - 12 of tiles 0 to 3
     - 94
     - 1,598
     - 10
     - no
   * - 13
     - ``scan_in[13]`` / ``scan_out[13]``
     - 13 of tiles 0 to 3
     - 95
     - 1,599
     - 11
     - yes
   * - 14
     - ``scan_in[14]`` / ``scan_out[14]``
     - 14 of tiles 0 to 3
     - 94
     - 1,598
     - 11
     - no
   * - 15
     - ``scan_in[15]`` / ``scan_out[15]``
     - 15 of tiles 0 to 3
     - 95
     - 1,603
     - 11
     - yes
   * - 16
     - ``scan_in[16]`` / ``scan_out[16]``
     - 0 of tiles 4 to 7
     - 95
     - 1,599
     - 10
     - yes
   * - 17
     - ``scan_in[17]`` / ``scan_out[17]``
     - 1 of tiles 4 to 7
     - 94
     - 1,598
     - 10
     - no
   * - 18
     - ``scan_in[18]`` / ``scan_out[18]``
     - 2 of tiles 4 to 7
     - 95
     - 1,599
     - 11
     - yes
   * - 19
     - ``scan_in[19]`` / ``scan_out[19]``
     - 3 of tiles 4 to 7
     - 94
     - 1,598
     - 11
     - no
   * - 20
     - ``scan_in[20]`` / ``scan_out[20]``
     - 4 of tiles 4 to 7
     - 95
     - 1,599
     - 11
     - yes
   * - 21
     - ``scan_in[21]`` / ``scan_out[21]``
     - 5 of tiles 4 to 7
     - 95
     - 1,599
     - 10
     - yes
   * - 22
     - ``scan_in[22]`` / ``scan_out[22]``
     - 6 of tiles 4 to 7
     - 94
     - 1,598
     - 10
     - no
   * - 23
     - ``scan_in[23]`` / ``scan_out[23]``
     - 7 of tiles 4 to 7
     - 95
     - 1,599
     - 11
     - yes
   * - 24
     - ``scan_in[24]`` / ``scan_out[24]``
     - 8 of tiles 4 to 7
     - 94
     - 1,598
     - 10
     - no
   * - 25
     - ``scan_in[25]`` / ``scan_out[25]``
     - 9 of tiles 4 to 7
     - 95
     - 1,599
     - 10
     - yes
   * - 26
     - ``scan_in[26]`` / ``scan_out[26]``
     - 10 of tiles 4 to 7
     - 95
     - 1,599
     - 10
     - yes
   * - 27
     - ``scan_in[27]`` / ``scan_out[27]``
     - 11 of tiles 4 to 7
     - 94
     - 1,598
     - 9
     - no
   * - 28
     - ``scan_in[28]`` / ``scan_out[28]``
     - 12 of tiles 4 to 7
     - 95
     - 1,599
     - 10
     - yes
   * - 29
     - ``scan_in[29]`` / ``scan_out[29]``
     - 13 of tiles 4 to 7
     - 94
     - 1,598
     - 10
     - no
   * - 30
     - ``scan_in[30]`` / ``scan_out[30]``
     - 14 of tiles 4 to 7
     - 95
     - 1,599
     - 10
     - yes
   * - 31
     - ``scan_in[31]`` / ``scan_out[31]``
     - 15 of tiles 4 to 7
     - 95
     - 1,603
     - 9
     - yes

The chains of the final netlists are listed in ``handoff/scan``, one file
per level, and ``make scan-chains`` writes them again from the netlists.
Each chain starts with a line that gives its pins, flops, latches and
inversion. Then follows one line per cell from scan-in to scan-out:

* A flop line holds its bit, its inversion and its instance. Bit 0 is the
  flop nearest scan-out. Load bit b ends in the flop of bit b, and unload bit
  b is the value that the flop of bit b held. The inversion is 1 if the flop
  holds the complement of its load bit. The unload bit is inverted against
  the flop's value when the flop's inversion differs from the chain's.
* A latch line holds ``latch``, the inversion at its input and its
  instance.
* In the top's list a tile line stands for a whole tile chain. It gives the
  tile instance, the tile chain and the range of top bits that the chain's
  bits take, in the tile chain's order. A tile flop's inversion in the top
  chain is its inversion in the tile's list plus the tile line's, modulo 2.

Test mode
---------

Only the top has a TAP. These pins keep one level from the start of the
setup to the end of the test, apart from the TAP pins during the setup.

.. list-table::
   :header-rows: 1

   * - pin
     - level
     - reason
   * - ``fabric_clk``
     - 0
     - the clock mux is a plain select, so ``fabric_clk`` must be low while
       ``test_mode`` changes, and in test mode it reaches no flop
   * - ``fabric_rst_n``, ``cfg_rst_n``
     - 1
     - resets inactive, so the unscanned synchronizer stages settle at 0
       within two ``cfg_clk`` pulses
   * - ``trst_n``
     - 1
     - the TAP holds ``test_mode``
   * - ``tck``, ``tms``, ``tdi``
     - 0
     - the TAP waits in Run-Test/Idle
   * - ``scan_en``
     - 1 while shifting, 0 for capture and outside the test
     -

Every other input is free. It is driven 0 while shifting and takes the
pattern's value for the capture. The tile's test holds its ``test_mode``
pin at 1 and pulses both of its clock pins together, as the top drives
them in test mode.

The setup enters test mode through the TAP with ``cfg_clk`` and
``fabric_clk`` low. ``tdo`` is strobed before the rising ``tck`` edge of the
same cycle, so in a Shift state it shows the bit that the previous edge
launched.

.. list-table::
   :header-rows: 1

   * - step
     - ``tck`` cycles
     - ``tms``
     - ``tdi``
     - ``tdo`` expected
   * - TAP reset
     - 2, ``tck`` low
     - 0
     - 0
     - X, with ``trst_n`` low
   * - release
     - 1, ``tck`` low
     - 0
     - 0
     - X, ``trst_n`` rises
   * - Test-Logic-Reset, then Run-Test/Idle
     - 6
     - 1 1 1 1 1 0
     - 0
     - 0 0 0 0 0 0
   * - to Shift-IR
     - 4
     - 1 1 0 0
     - 0
     - 0 0 0 0
   * - shift SCAN_SEL (``1001``, LSB first)
     - 4
     - 0 0 0 1
     - 1 0 0 1
     - 1 0 0 0, the captured ``0001``
   * - Update-IR, Run-Test/Idle
     - 2
     - 1 0
     - 0
     - 0 0
   * - write ``test_mode``
     - 6
     - 1 0 0 1 1 0
     - 0 0 0 1 0 0
     - 0 0 0 0 0 0
   * - read ``test_mode`` back
     - 6
     - 1 0 0 1 1 0
     - 0 0 0 1 0 0
     - 0 0 0 1 0 0
   * - idle
     - 1, ``tck`` low
     - 0
     - 0
     - X

``test_mode`` is set at the rising edge that leaves Update-DR in the write
step, and the read-back shows it as 1 in its one Shift-DR cycle. The
patterns follow with ``tck`` low and the TAP in Run-Test/Idle.

Timing
------

Both waveform tables apply inputs at the start of the cycle and strobe
outputs before the clock rises. A ``scan_in`` bit thus changes 2 ns after
the previous rising edge of ``cfg_clk`` and ``scan_out`` is strobed 1 ns
before the next, inside the 2.0 ns budgets of the scan ports in the shift
constraints. The free inputs and ``scan_en`` change a whole cycle ahead of
the capture pulse, and the outputs are strobed more than a cycle after the
last shift pulse, so the SoC and ring ports have more than their budgets.
The TAP table keeps inside the 10 ns budgets of ``tms``, ``tdi`` and
``tdo`` in the same way.

.. list-table::
   :header-rows: 1

   * - table
     - period
     - inputs
     - strobe
     - clock rise
     - clock fall
     - clock
   * - ``shift``
     - 5 ns
     - 0 ns
     - 2 ns
     - 3 ns
     - 4.5 ns
     - ``cfg_clk`` (the tile's test also ``fabric_clk``)
   * - ``tap``
     - 20 ns
     - 0 ns
     - 8 ns
     - 12 ns
     - 18 ns
     - ``tck``

The clock is high for 1.5 ns of the 5 ns period. A shorter high phase only
lengthens the low phase, in which the lockup latches pass data.

Shift and capture
-----------------

A pattern is applied in these steps:

#. One cycle with ``scan_en`` at 1, the free inputs at 0 and no clock pulse.
#. N shift cycles, where N is the longest chain of the level (377 on the
   tile, 1,603 at the top). In each cycle the next bit of every chain is
   applied to its ``scan_in``, the bit leaving every chain is strobed at its
   ``scan_out``, and ``cfg_clk`` pulses once. The bits strobed are the
   unload of the pattern before.
#. One cycle with ``scan_en`` at 0 and the pattern's free inputs, without a
   clock pulse.
#. The capture cycle. Every output is strobed against the pattern's
   expected outputs, and then ``cfg_clk`` pulses exactly once.

The next pattern's shift unloads the captured values. After the last
pattern one more load and unload shifts in zeros. A flush pattern has no
capture, so the next shift unloads what it loaded.

Leaving test mode
-----------------

After the last unload ``scan_en`` returns to 0 and ``cfg_clk`` stays low.
The TAP writes 0 into SCAN_SEL with a Shift-DR cycle that shows the old 1 on
``tdo``, and five cycles with ``tms`` at 1 then take it to Test-Logic-Reset,
which also clears ``test_mode``. The flops, the configuration bits and the
block RAM contents are left as the patterns left them. The SoC must reset
the macro and load a bitstream before it runs the fabric again.

Pattern file
------------

The file is plain STIL 1.0 in the subset below, and
``scripts/scan_tester.py`` writes it. The replay reads the same subset and
fails on anything outside it.

* ``Signals`` lists every port bit of the level (for example
  ``"soc_in[5]" In;``).
* ``SignalGroups`` defines ``data_inputs`` (every input but the pulsed
  clocks), ``test_clocks``, ``all_outputs`` and ``capture_inputs`` (the free
  inputs), as sums of signals.
* ``ScanStructures`` gives each chain's length and pins, for reference.
* ``Timing`` has the waveform tables above. The characters are 0 and 1
  (drive), P (a clock pulse), L and H (compare) and X (no compare).
* ``Procedures`` holds ``load_unload`` and ``capture`` and ``MacroDefs``
  holds ``test_setup`` and ``test_end``, written as ``W``, ``V`` and
  ``Shift`` statements. As STIL defines, a signal keeps its value from one
  ``V`` to the next until it is assigned again.
* The ``Pattern`` block calls ``test_setup``, then for each pattern an
  annotation ``Ann {* pattern F.N *}``, a ``load_unload`` and, unless it is a
  flush pattern, a ``capture``, and ends with ``test_end``. F.N names
  pattern N of pattern file F, counted from 0.

Each ``load_unload`` call gives N characters for every ``scan_in`` and
``scan_out`` signal, consumed one per shift cycle, the first one first. A
shorter chain's load is padded at the front with 0, so that its first load
bit ends in its bit 0, and its unload is padded at the end with X. The
first call's unload is all X. A ``capture`` call gives one character per
free input and one per output.

The tester file holds two pattern files. File 0 is the flush pattern
built from the chain trace, and file 1 is the pattern generator's, which
starts with a flush pattern of its own and gives the reasons for the held
pins in the header's annotations.

Flush pattern
-------------

The flush pattern checks every chain without a capture. Its load is a
marker of ``1110`` and the chain number in six bits, followed by ``0011``
repeated, so a chain that is swapped with another or shifts a multiple of
four bits wrong also fails. The expected unload is the load through the
chain's inversion. It is built from the chains traced in the final
netlists, independently of the pattern generator.

Replay on the netlists
----------------------

We check each tester file by replaying it on the final netlist in the
simulator, with the kit's cell models and no cell timing. The replay reads
the STIL file as a tester's pattern compiler would, expands the macros,
procedures and shifts into cycles, and a testbench applies every cycle to
the netlist. Every bit with L or H is compared at its strobe time, so the
replay covers the setup's ``tdo`` bits, every unload bit and every expected
output. A bit that the netlist leaves unknown counts as a mismatch. The
tile is replayed alone, and the top with the tile netlist in its eight
places and the block RAM model.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make scan-chains``
     - writes the chain lists in ``handoff/scan`` from the final netlists
   * - ``make scan-replay``
     - writes each level's flush pattern from the traced chains, checks the
       committed chain lists against the same trace, writes both STIL
       files into ``build/checks/scan_replay`` and replays them
   * - ``make scan-replay-flip``
     - replays copies with one expected ``scan_out[3]`` bit of the last
       unload inverted, and passes only if that bit is the one mismatch
   * - ``make scan-fault-confirm``
     - replays samples of the pattern generator's fault list with each
       fault put in (see below)

The replay fails on any mismatch, on a missing file, on a statement outside
the subset, on a simulator error and on a time-out (``REPLAY_TIMEOUT``,
7,200 s a level by default). It also fails when the number of cycles applied or bits
compared differs from the file's.

These are the replays of the final netlists from one run of
``make scan-replay``. The time is the simulator's wall time for one level,
with one thread, and varies by about half with the machine's load.
Expanding the tile's file into cycles takes about another minute.

.. list-table::
   :header-rows: 1

   * - level
     - patterns
     - cycles
     - bits compared
     - mismatches
     - time
   * - tile
     - 3 flush, 2,304 capture
     - 877,035
     - 14,083,971
     - 0
     - 68.5 s
   * - top
     - 3 flush, 64 capture
     - 109,244
     - 3,432,144
     - 0
     - 18.1 s

The flipped-bit replay reports exactly the flipped bit on both levels.

Fault confirmation
------------------

The pattern generator's fault simulation states, for samples of its fault
list, the first pattern and chain bit at which each fault changes the
response, or that no pattern detects it. ``scripts/fault_confirm.py``
replays 10 detected and 10 undetected samples of each level, spread evenly
over the list, with the fault put in:

* A fault on an output pin is a ``force`` of its net in the testbench.
* The simulator merges a cell's input pin with its net, so a force there
  would also reach the net's other loads. An input pin is tied to the stuck
  value in a copy of the netlist instead. For a pin inside one tile of the
  top, that tile instance takes a faulty copy of the tile module.

The generator evaluates the faulty circuit in three values. From the first
pattern in which a fault gives an unknown value where the good circuit's
is known, it cannot say whether a bit differs, and it states that pattern
as the fault's first unknown difference. The simulator knows those values,
so it decides there. A detected sample therefore passes when the stated bit
mismatches in the stated pattern and no earlier pattern mismatches, except
from the first unknown difference on. An undetected sample passes when none
of the generator's patterns mismatches, or when the first mismatch comes at
or after its first unknown difference. Mismatches in file 0 and the setup
come first and are only counted, since a chain fault shows in the first
flush pattern.

.. list-table::
   :header-rows: 1

   * - level
     - detected samples agreeing
     - undetected samples agreeing
     - of them decided by the simulator at an unknown difference
     - time a replay
   * - tile
     - 10 of 10
     - 10 of 10
     - 0 and 0
     - 50 to 90 s
   * - top
     - 10 of 10
     - 10 of 10
     - 2 and 2
     - 16 to 30 s

At the top, two faults that the generator lists as undetected, one on a
path from the register files and one that needs state outside the chains,
do change a bit in the simulator. Two detected faults show a wrong bit
some patterns before the generator's first certain detection. In all four
the generator has an unknown difference at or before that pattern, so its
coverage is pessimistic there rather than wrong.

Coverage
--------

The pattern generator's fault simulation counts stuck-at faults on every
cell pin, collapsed into classes of equivalent faults. The tile's figure
covers its own cells, and the top's covers the spine's own cells, since the
tiles' cells are counted in the tile's figure.

The tile's capture patterns are random. The top keeps random patterns 64 at
a time while a step still finds 0.5% of its faults, which gives 320, and
then adds 208 patterns built by a SAT solver for the faults left. For each
such fault we solve a miter of the good and faulty logic of one capture
cycle, with the scan flops and free inputs as variables, and merge the
answers that agree into one pattern. The fault simulator must confirm every
fault that a pattern was built for, or the generation stops. A fault whose
miter is unsatisfiable is proven untestable with one capture pulse. Both
pattern sets are seeded and repeat exactly.

.. list-table::
   :header-rows: 1

   * - level
     - patterns
     - faults (collapsed)
     - detected
     - coverage
   * - tile
     - 2 flush, 2,304 capture
     - 246,588 (194,481)
     - 190,017
     - 97.70%
   * - top, spine cells
     - 2 flush, 528 capture (320 random, 208 SAT)
     - 209,054 (130,993)
     - 89,842
     - 68.59%

The faults left undetected fall into these classes, as shares of the
collapsed faults:

.. list-table::
   :header-rows: 1

   * - class
     - tile
     - top, spine cells
   * - reach only register-file inputs, which scan does not observe
     - 0
     - 19.28%
   * - need known register-file outputs
     - 0
     - 7.35%
   * - need state outside the chains (TAP, synchronizers)
     - 0
     - 0.15%
   * - no scanned flop in the fan-out, or only a flop outside the chains
     - 0.09%
     - 1.88%
   * - tied or blocked by the test-mode constants, or a lockup latch left
       open
     - 0.02%
     - 0.13%
   * - proven untestable with one capture pulse
     - 2.06%
     - 2.61%
   * - aborted (no solver answer within 20 s, or a miter too large)
     - 0.02%
     - 0.02%
   * - testable, but not detected by the patterns
     - 0.10%
     - 0

At the top the SAT solver found a pattern for, or proved untestable with
the register files unknown, every fault that the random patterns left,
apart from 85 on which it gave up. 21 of these are counted as aborted, and
the coverage run puts the others in the classes that it decides first.

The rest of the gap to the usual 95% lies at the register files. 26.63% of
the spine's collapsed faults sit on the field and BIST muxes in front of
the register files or on their read-data paths, and a stuck-at pattern with
one capture pulse can neither observe the first nor load the second. Closing that gap
needs a capture sequence through the register files (write, read, then
capture) or test points at their ports, which the frozen RTL does not have.
The top's coverage is therefore an open item. The tile's figure is
unchanged, and its missed faults were not targeted.

These are the wall times of one run of ``make scan-coverage`` with two
threads, 21 minutes in all, in at most 1.3 GB. The top's pattern generation
includes 280 s of SAT top-up, and each coverage run includes the SAT proofs
of the faults that it leaves (340 s on the tile, 48 s at the top).

.. list-table::
   :header-rows: 1

   * - level
     - pattern generation
     - coverage run
   * - tile
     - 33 s
     - 408 s
   * - top
     - 345 s
     - 475 s
