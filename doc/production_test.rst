Cesme-EFPGA production test
===========================

The macro is tested through scan. Every flop except the TAP's own is an
ASAP7 scan flop (``SDFHx1``), which has only a QN output, so a chain inverts once per flop.
In test mode the clock mux feeds the fabric tree from ``cfg_clk``, every
clock gate is open, and ``cfg_clk`` clocks every scanned flop. The
patterns are stuck-at patterns with one capture pulse at 200 MHz. The
architecture of the chains is in "Cesme-EFPGA plan", section Test, and the
TAP and its registers in "Cesme-EFPGA interface", section JTAG TAP.

A tester applies one file per level, written in a subset of STIL (IEEE
1450-1999). The top's file is the production test. The tile's file tests
the hardened tile alone in the same way, and both are replayed on their
final netlists.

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
     - 112
     - 1,616
     - 9
     - no
   * - 1
     - ``scan_in[1]`` / ``scan_out[1]``
     - 1 of tiles 0 to 3
     - 113
     - 1,617
     - 9
     - yes
   * - 2
     - ``scan_in[2]`` / ``scan_out[2]``
     - 2 of tiles 0 to 3
     - 113
     - 1,617
     - 10
     - yes
   * - 3
     - ``scan_in[3]`` / ``scan_out[3]``
     - 3 of tiles 0 to 3
     - 112
     - 1,616
     - 11
     - no
   * - 4
     - ``scan_in[4]`` / ``scan_out[4]``
     - 4 of tiles 0 to 3
     - 110
     - 1,614
     - 10
     - no
   * - 5
     - ``scan_in[5]`` / ``scan_out[5]``
     - 5 of tiles 0 to 3
     - 116
     - 1,620
     - 11
     - no
   * - 6
     - ``scan_in[6]`` / ``scan_out[6]``
     - 6 of tiles 0 to 3
     - 113
     - 1,617
     - 11
     - yes
   * - 7
     - ``scan_in[7]`` / ``scan_out[7]``
     - 7 of tiles 0 to 3
     - 112
     - 1,616
     - 11
     - no
   * - 8
     - ``scan_in[8]`` / ``scan_out[8]``
     - 8 of tiles 0 to 3
     - 113
     - 1,617
     - 11
     - yes
   * - 9
     - ``scan_in[9]`` / ``scan_out[9]``
     - 9 of tiles 0 to 3
     - 113
     - 1,617
     - 9
     - yes
   * - 10
     - ``scan_in[10]`` / ``scan_out[10]``
     - 10 of tiles 0 to 3
     - 112
     - 1,616
     - 9
     - no
   * - 11
     - ``scan_in[11]`` / ``scan_out[11]``
     - 11 of tiles 0 to 3
     - 113
     - 1,617
     - 10
     - yes
   * - 12
     - ``scan_in[12]`` / ``scan_out[12]``
     - 12 of tiles 0 to 3
     - 113
     - 1,617
     - 11
     - yes
   * - 13
     - ``scan_in[13]`` / ``scan_out[13]``
     - 13 of tiles 0 to 3
     - 113
     - 1,617
     - 11
     - yes
   * - 14
     - ``scan_in[14]`` / ``scan_out[14]``
     - 14 of tiles 0 to 3
     - 112
     - 1,616
     - 11
     - no
   * - 15
     - ``scan_in[15]`` / ``scan_out[15]``
     - 15 of tiles 0 to 3
     - 113
     - 1,621
     - 10
     - yes
   * - 16
     - ``scan_in[16]`` / ``scan_out[16]``
     - 0 of tiles 4 to 7
     - 113
     - 1,617
     - 10
     - yes
   * - 17
     - ``scan_in[17]`` / ``scan_out[17]``
     - 1 of tiles 4 to 7
     - 112
     - 1,616
     - 11
     - no
   * - 18
     - ``scan_in[18]`` / ``scan_out[18]``
     - 2 of tiles 4 to 7
     - 113
     - 1,617
     - 11
     - yes
   * - 19
     - ``scan_in[19]`` / ``scan_out[19]``
     - 3 of tiles 4 to 7
     - 113
     - 1,617
     - 10
     - yes
   * - 20
     - ``scan_in[20]`` / ``scan_out[20]``
     - 4 of tiles 4 to 7
     - 113
     - 1,617
     - 10
     - yes
   * - 21
     - ``scan_in[21]`` / ``scan_out[21]``
     - 5 of tiles 4 to 7
     - 112
     - 1,616
     - 10
     - no
   * - 22
     - ``scan_in[22]`` / ``scan_out[22]``
     - 6 of tiles 4 to 7
     - 113
     - 1,617
     - 11
     - yes
   * - 23
     - ``scan_in[23]`` / ``scan_out[23]``
     - 7 of tiles 4 to 7
     - 113
     - 1,617
     - 10
     - yes
   * - 24
     - ``scan_in[24]`` / ``scan_out[24]``
     - 8 of tiles 4 to 7
     - 112
     - 1,616
     - 10
     - no
   * - 25
     - ``scan_in[25]`` / ``scan_out[25]``
     - 9 of tiles 4 to 7
     - 113
     - 1,617
     - 10
     - yes
   * - 26
     - ``scan_in[26]`` / ``scan_out[26]``
     - 10 of tiles 4 to 7
     - 113
     - 1,617
     - 10
     - yes
   * - 27
     - ``scan_in[27]`` / ``scan_out[27]``
     - 11 of tiles 4 to 7
     - 113
     - 1,617
     - 10
     - yes
   * - 28
     - ``scan_in[28]`` / ``scan_out[28]``
     - 12 of tiles 4 to 7
     - 112
     - 1,616
     - 10
     - no
   * - 29
     - ``scan_in[29]`` / ``scan_out[29]``
     - 13 of tiles 4 to 7
     - 113
     - 1,617
     - 10
     - yes
   * - 30
     - ``scan_in[30]`` / ``scan_out[30]``
     - 14 of tiles 4 to 7
     - 113
     - 1,617
     - 9
     - yes
   * - 31
     - ``scan_in[31]`` / ``scan_out[31]``
     - 15 of tiles 4 to 7
     - 113
     - 1,621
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
     - resets inactive, as the patterns assume: each reset synchronizer's
       first stage captures its pin like any scanned flop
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

The top's file first resets the TAP and reads IDCODE, which is the
instruction after a reset, so that a file applied to a part of another
release fails there plainly and not with thousands of capture mismatches
(the releases and their IDCODE values are in "Cesme-EFPGA interface",
section JTAG TAP). The setup then enters test mode through the TAP with
``cfg_clk`` and ``fabric_clk`` low. ``tdo`` is strobed before the rising
``tck`` edge of the same cycle, so in a Shift state it shows the bit that
the previous edge launched. The tile has no TAP, so its file reads no
IDCODE and starts with the setup.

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
   * - to Shift-DR
     - 3
     - 1 0 0
     - 0
     - 0 0 0
   * - shift IDCODE
     - 32
     - 0, then 1 in the last
     - 0
     - the 32 bits of the IDCODE, bit 0 first
   * - Update-DR, Run-Test/Idle
     - 2
     - 1 0
     - 0
     - 0 0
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

The steps up to the IDCODE read's Run-Test/Idle are the macro
``read_idcode``, and the rest is ``test_setup``. ``test_mode`` is set at
the rising edge that leaves Update-DR in the write step, and the read-back
shows it as 1 in its one Shift-DR cycle. The patterns follow with ``tck``
low and the TAP in Run-Test/Idle.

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
   tile, 1,621 at the top). In each cycle the next bit of every chain is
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
  holds ``read_idcode`` (top only), ``test_setup`` and ``test_end``, written
  as ``W``, ``V`` and ``Shift`` statements. As STIL defines, a signal keeps
  its value from one ``V`` to the next until it is assigned again.
* In ``read_idcode`` an annotation ``Ann {* IDCODE 0x2CE51001 ... *}`` comes
  right before the 32 ``V`` statements whose ``tdo`` strobes are the IDCODE,
  bit 0 first. ``scripts/scan_tester.py`` takes the value from the TAP's
  RTL (``IDCODE_VALUE``), which the tester files and the BIST vector file
  share, so a new release changes it in one place. A tester must stop on a
  failure in this macro.
* The ``Pattern`` block calls ``read_idcode`` (top only) and
  ``test_setup``, then for each pattern an annotation
  ``Ann {* pattern F.N *}``, a ``load_unload`` and, unless it is a flush
  pattern, a ``capture``, and ends with ``test_end``. F.N names pattern N
  of pattern file F, counted from 0.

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
   * - ``make scan-replay-idcode``
     - replays the top's file on a copy of the final top netlist that
       answers release 1.0's IDCODE, and passes only if the replay fails at
       the IDCODE read and nowhere else (also one of ``make own-checks``)
   * - ``make scan-replay-observe-hold``
     - replays the top's file on a copy in which block RAM 4's observation
       register holds in test mode, and passes only if the replay runs the
       whole file and reports mismatches (also one of ``make own-checks``)
   * - ``make scan-fault-confirm``
     - replays samples of the pattern generator's fault list with each
       fault put in (see below)

The replay fails on any mismatch, on a missing file, on a statement outside
the subset, on a simulator error and on a time-out (``REPLAY_TIMEOUT``,
7,200 s a level by default). It also fails when the number of cycles applied or bits
compared differs from the file's.

The replay treats the IDCODE read as a tester does. The top's file must
have one, inside a macro and ahead of the first pattern, and its 32
strobes must spell the value of its annotation. If any bit up to the end
of ``read_idcode`` mismatches, the bench applies nothing after it, and the
replay fails with the word that the part answered, for example::

    FAIL efpga_top replay: IDCODE read 0x1CE51001, expected 0x2CE51001; the
    replay stops there, after 46 of 1253801 cycles, 43 bits compared,
    2 mismatches

These are the replays of the final netlists of commit 22a26be by ``make
scan-replay``. The time is the simulator's wall time for one level, with
one thread, on a loaded machine, in one run of each file. Expanding a file
into cycles takes one to three more minutes.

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
     - 50 s
   * - top
     - 3 flush, 768 capture
     - 1,253,801
     - 40,023,721
     - 0
     - 177 s

The top's count includes the IDCODE read, 37 cycles and as many bits
compared. The flipped-bit replay reports exactly the flipped bit on both
levels of the same netlists.

Negative cases
~~~~~~~~~~~~~~

Two copies of the final top netlist, each with one known change, show that
the replay fails where it must. ``scripts/netlist_edit.py`` writes them
into ``build/checks/scan_replay/cases`` and fails when its edit finds
nothing to change, so neither target can pass on an unchanged netlist.

* ``make scan-replay-idcode`` uses a copy that answers release 1.0's
  IDCODE. Synthesis folds the IDCODE into the input logic of each
  identification flop, so no tie cell or constant net holds it. The tie
  cells on the flops' set and reset pins give only the reset value, which
  Capture-DR overwrites. The script therefore reads the value that each
  flop captures from its input logic (``0x2CE51001``), and for bits 28 and
  29 adds a copy of that logic with its data inputs and its output
  inverted. Shift and hold are kept and the captured constant is inverted.
  It also swaps the two flops' set and reset pins, and it reads the copy
  again, which must give ``0x1CE51001``. The target passes only if the
  replay stops at the IDCODE read and fails nowhere else.
* ``make scan-replay-observe-hold`` uses a copy in which the eight flops of
  block RAM 4's observation register (``g_bram[4].u_bram.observe_q``)
  take their own output as their data. That is the survivor of run
  signoff-5, ``test_mode`` stuck at 0 as the register's capture enable.
  The target passes only if the replay runs through the whole file and
  reports mismatches.

.. list-table::
   :header-rows: 1

   * - case
     - replay
     - first failure
   * - release 1.0's IDCODE
     - IDCODE read ``0x1CE51001``, expected ``0x2CE51001``, stopped after 46
       of 1,253,801 cycles and 43 bits compared, with 2 mismatches
     - IDCODE bit 28
   * - observation register of block RAM 4 held
     - 1,253,801 cycles, 40,023,721 bits compared, 3,092 mismatches, 186 s
     - unload of pattern 1.2, ``scan_out[20]`` bit 8

These ran on the same netlists and commit as the table above. The held
register gives more mismatches than on the netlists of commit 964b554,
since its value now also reaches the control register's low byte. On those
netlists, with their IDCODE edited to ``0x2CE51001`` by the same script,
the same copy gave 1,560 mismatches, the first at unload of pattern 1.2,
``scan_out[22]`` bit 75, which is what run signoff-5 records for its
one-off copy.

Each target was seen to fail on a bad input: with
``OTHER_RELEASE_IDCODE=0x2CE51001`` the edit finds nothing to change, with
a register name that matches no flop (``HOLD_REGISTER``) the hold edit
fails, and the replay of the unchanged netlist with ``--expect idcode``
fails because it passes. The tests of ``scripts/scan_replay.py`` and
``scripts/netlist_edit.py`` hold the same cases on small netlists.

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
     - 70 to 85 s
   * - top
     - 10 of 10
     - 10 of 10
     - 0 and 3
     - 117 to 197 s
   * - top, with the test points
     - 10 of 10
     - 10 of 10
     - 0 and 0
     - 77 to 104 s
   * - top, control register on the write data
     - 10 of 10
     - 9 of 10
     - 0 and 1
     - 305 to 892 s

The tile's row and the first top row are from the final netlists and
patterns of commit 7e73d63, before the block RAM test points; the tile's
are unchanged since. The second top row is from those of commit 964b554,
with the test points (``make scan-fault-confirm``, run at 185e205 on the
same netlists). The third top row is from the final netlists and patterns
of commit 9bbae4f, run beside other jobs, and the tile's samples agreed
there too (10 of 10 and 10 of 10).

On 9bbae4f one undetected sample fails the confirmation:

::

    FAIL efpga_top u_ring_controller.byte_count[7]$_DFFE_PP_/SE stuck at 0
         (proven), tied in a netlist copy: stated undetected, but 1250519
         mismatches, the first at unload of pattern 1.0, scan_out[2] bit 0
         observed x

The generator lists this scan-enable fault as proven untestable with one
capture pulse, but with the flop's scan enable stuck at 0 its chain takes
the flop's functional input while shifting, and the simulator sees an
unknown on every later unload of that chain. The generator's flush
simulation leaves out scan-enable faults whose functional input closes a
loop through their own chain (646 at the top), and the SAT proof, which
covers one capture cycle, then proves them untestable. The spine's figure
may thus be pessimistic for such faults, though an unknown at the unload
is not a detection that a tester can rely on either. We have not counted
how many of the 646 end in that class. The miss stays listed, and the
generator is not changed in this release.

The tile's undetected samples are all faults that the generator proves
untestable with one capture pulse, and none of them mismatches. At the top
before the test points, three faults that the generator lists as
undetected because they need known register-file outputs do change a bit
in the simulator; with the test points no sample does. In all three
the generator states an unknown difference at or before that pattern, so
the simulator decides a bit that the generator leaves unknown, and the
generator's coverage is pessimistic there rather than wrong.

Coverage
--------

The pattern generator's fault simulation counts stuck-at faults on every
cell pin, collapsed into classes of equivalent faults. The tile's figure
covers its own cells, and the top's covers the spine's own cells, since the
tiles' cells are counted in the tile's figure.

The tile's capture patterns are random. The top keeps random patterns 64 at
a time while a step still finds 0.5% of its faults, which gives 320, and
then adds patterns built by a SAT solver for the faults left, up to 768
capture patterns in all. For each such fault we solve a miter of the good
and faulty logic of one capture cycle, with the scan flops and free inputs
as variables, and merge the answers that agree into one pattern. The fault
simulator must confirm every fault that a pattern was built for, or the
generation stops. A fault whose miter is unsatisfiable is proven untestable
with one capture pulse. Both pattern sets are seeded and repeat exactly.

The top's figures below are from its final netlist of commit 5b219f4, in
which each block RAM's 64-bit control register takes the write data at the
memory's pins and the reset synchronizers are scanned. The tile's netlist is unchanged since commit 7e73d63, and
its patterns come out the same.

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
     - 2 flush, 768 capture (320 random, 448 SAT)
     - 245,260 (148,045)
     - 133,603
     - 90.24%
   * - macro, eight tiles and the spine
     - as above
     - 1,703,893 collapsed
     - 1,653,739
     - 97.06%

The macro's figure counts the tile's collapsed faults and detections once
for each tile instance in the top netlist and adds the spine's:
8 x 194,481 + 148,045 faults, of which 8 x 190,017 + 133,603 are detected.
The eight instances are one netlist, so each is counted with the tile's own
figure, and the coverage run refuses to add them if the tile's figure was
measured on another tile netlist or if an instance differs from it in cell
count. The tile's figure is that of the tile's file, whose patterns are the
same for every tile. The top's file loads the tiles' flops with the top's
own patterns, and its coverage of the tiles' cells is not graded, so the
macro's figure assumes that each placed tile is tested as the tile's file
tests it. ``make scan-coverage`` prints it as its last result line.

The faults left undetected fall into these classes, as shares of the
collapsed faults:

.. list-table::
   :header-rows: 1

   * - class
     - tile
     - top, spine cells
   * - reach only register-file inputs, which scan does not observe
     - 0
     - 0.49%
   * - need known register-file outputs
     - 0
     - 0.37%
   * - need state outside the chains (TAP, synchronizers)
     - 0
     - 0.01%
   * - unreachable: no scanned flop in the fan-out, or only flops outside
       the chains (split below)
     - 0.09%
     - 2.09%
   * - tied or blocked by the test-mode constants, or a lockup latch left
       open
     - 0.02%
     - 2.54%
   * - proven untestable with one capture pulse
     - 2.06%
     - 3.63%
   * - aborted (no solver answer within 20 s, or a miter too large)
     - 0.02%
     - 0.02%
   * - testable, but not detected by the patterns
     - 0.10%
     - 0.61%

The spine's figure has had three attempts, all below the usual 95%:

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - capture patterns
     - collapsed faults
     - coverage
   * - random and SAT patterns, no test points
     - 7e73d63
     - 320 random, 208 SAT
     - 130,993
     - 68.59%
   * - 8-bit observation register per block RAM, repeated over the read
       data
     - 964b554
     - 320 random, 72 SAT
     - 140,504
     - 89.45%
   * - 64-bit control register per block RAM under the read data, loaded
       from the write data (first form: following the read data, 88.76% of
       147,795 at 4263c03)
     - 9bbae4f
     - 320 random, 448 SAT
     - 147,819
     - 89.99%

Without test points 26.63% of the spine's faults sat in front of the
register files or on their read-data paths, which one capture pulse could
neither observe nor load. The control registers give every read-data bit a
scanned flop of its own, and since they take the write data at the
memory's pins, each of those 64 pins is observed by a flop of its own too.
The faults proven untestable fell from 8,166 at 964b554 (7,149 on the first
form) to 5,720. The figure rose by only 0.54 points over the second
attempt, since the registers add 7,315 collapsed faults, the faults tied or
blocked grew by about 1,600, and the top-up stopped at its 768 capture
patterns with 876 testable faults left. 96.24% of the 138,232 testable
faults are detected. On the netlist of commit 5b219f4, 96.17% of the
138,919 testable faults are detected, and this is what is left:

* 3.63% are proven untestable with one capture pulse. On the first form
  5,210 of the 7,149 such faults reached no scanned flop but the
  observation registers. That split was not made again on this netlist.
  The observation register folds the register file's 88 input pins by XOR
  into 8 bits, 11 pins a bit, so a fault that changes an even number of
  the pins of one bit cancels there. The BIST's write value is one bit
  driven onto all 64 data pins, eight of them in every bit of the fold,
  and the user and BIST controls reach several pins each.
* 2.54% are tied or blocked by the test-mode constants, or leave a lockup
  latch open. Most sit on the register files' own read data in front of
  the test multiplexer, which only functional mode selects. The memory
  BIST reads through that leg (its compare takes the multiplexer's output
  in functional mode), but the stuck-at figure does not count it.
* 2.09% are unreachable (below).
* 0.86% are at the register files. 0.49% reach only their input pins
  (addresses, enables and the byte mask widened to the 64 bit-mask pins)
  that the fold does not take or cancels, and 0.37% need known read data.
* 0.61% are testable but not detected. They are left because the top-up
  stops at 768 capture patterns, which keeps the replay to minutes.

The unreachable faults are split by what their comb fan-out reaches, from
the netlist's flops, the chain lists, the TAP's clock port and the
synchronizer wrappers' instances. ``make scan-coverage`` prints the split:

.. list-table::
   :header-rows: 1

   * - place
     - tile
     - top, spine cells
     - why it is left, or what observes it
   * - the TAP: only the TAP's flops, on ``tck``
     - 0
     - 1.63% (2,410)
     - The TAP is not scanned by design, since it holds ``test_mode``
       through the scan test. Its state machine, instruction, IDCODE, BIST
       and SCAN_SEL registers and ``tdo`` are exercised by the setup of
       every tester file (TAP reset, IDCODE read, SCAN_SEL write and
       read-back) and by the BIST vectors (IDCODE, the BIST instruction,
       start, check and result reads), both replayed on the final
       netlist. No fault simulation grades those vectors, and BYPASS is in
       neither.
   * - synchronizer first stages: only their data inputs
     - 0
     - 0.00% (6)
     - The first stages of the TAP's three synchronizers from the BIST
       (start acknowledge, done, refused). The BIST vectors pass through
       them, ungraded: the start is acknowledged, done reads low and then
       high, and refused reads low.
   * - other synchronizer stages outside the chains
     - 0
     - 0
     - None: the reset synchronizers (``u_cfg_reset_sync``,
       ``u_fabric_reset_sync``) are plain flops and are scanned.
   * - the clock network: only clock pins
     - 0.09% (173)
     - 0.05% (70)
     - A clock fault counts as detected only where the flush shows that
       it stops a shift clock (class above), and these do not. At the top
       they are the functional enables of clock gates, which ``test_mode``
       overrides, the gates' test enables, the ``fabric_clk`` input and its
       leg of the clock mux, which test mode deselects, and clock buffers
       that reach only lockup latches, which a stuck clock leaves open.
   * - nothing: no flop, latch, register file or output in the fan-out
     - 0
     - 0.41% (614)
     - The carry outputs of full adders that drive no net: synthesis uses
       307 full adders as three-input XORs in the observation registers'
       folds and leaves their carries open. A stuck-at there changes no
       logic value, so no test can detect it.
   * - several of the above together
     - 0
     - 0
     - None on this netlist.

The tile's figure is unchanged, and its missed faults were not targeted.

``make scan-patterns`` on the netlists of commit 9bbae4f, with four
threads and beside other jobs, took 7 min 17 s for both levels from an
empty build: 275 s of the top's run went to the SAT top-up and 59 s to
expected responses. ``make scan-coverage`` with four threads took 23 min
48 s beside other jobs: 597 s on the tile and 778 s at the top, each
including the SAT proofs of the faults that it leaves (526 s and 276 s).

Memory BIST
-----------

The memory BIST runs March C- and then a byte-mask pass on the eight block
RAMs at once (see "Cesme-EFPGA interface", section BIST data register). The
tester starts it and reads its result through the TAP in functional mode,
with ``fabric_clk`` running at speed. One table of TAP cycles carries the
whole test from power-up, and ``make bist-vectors`` writes it from
``scripts/bist_vectors.py`` into ``build/checks/bist/bist.vectors``.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - level
   * - ``fabric_clk``
     - free-running at 850 MHz (1.176 ns) from the first row, since the
       BIST runs on it and the hold passes through its domain
   * - ``cfg_clk``
     - free-running at 200 MHz (5.0 ns) from the first row
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``fabric_rst_n``,
       ``cfg_rst_n``
     - as the table gives them in each row
   * - ``scan_en``, ``scan_in``, ``ring_in``, ``ring_in_valid``,
       ``soc_in``
     - 0
   * - ``tdo``
     - compared where the table gives 0 or 1
   * - every other output
     - not compared

Both free-running clocks are asynchronous to ``tck``, and the table does
not depend on their phase. Replays of the RTL with ``fabric_clk`` at 1.15
and 1.2 ns and ``cfg_clk`` at 4.9 to 5.3 ns matched every ``tdo`` bit.
After ``cfg_rst_n`` the ring controller holds the fabric until a load, and
the BIST accepts a start only while that hold is in force, so the test
needs no command on the ring. ``test_mode`` stays 0 from the TAP reset on.

Procedure
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - rows
     - ``tms``
     - ``tdi``
     - ``tdo`` compared
   * - reset
     - 0 to 1, ``tck`` low
     - 1
     - 0
     - none, all three resets low
   * - release
     - 2, ``tck`` low
     - 1
     - 0
     - none, the resets rise
   * - Test-Logic-Reset, then Run-Test/Idle
     - 3 to 10
     - 1 1 1 1 1 0 0 0
     - 0
     - none
   * - IDCODE scan
     - 11 to 47
     -
     - 0
     - the 32 bits of the IDCODE, bit 0 on row 14
   * - instruction BIST (``1000``)
     - 48 to 58
     -
     - 0 0 0 1
     - the captured ``0001``
   * - start, bit 0 set
     - 59 to 89
     -
     - 1, then 24 zeros
     - 25 zeros, since there is no result before the first test
   * - wait
     - 90 to 99
     - 0
     - 0
     - none
   * - check read
     - 100 to 129
     -
     - 0
     - 25 zeros, since done reads low while the test runs and refused
       stays 0 once the start is taken
   * - wait
     - 130 to 269
     - 0
     - 0
     - none
   * - result read
     - 270 to 299
     -
     - 0
     - done ``FF``, pass ``FF``, fail ``00``, refused 0
   * - end
     - 300 to 306
     - 0 0 1 1 1 1 1
     - 0
     - none, the TAP ends in Test-Logic-Reset

The table has 307 rows (6.14 us) and compares 111 ``tdo`` bits. A failing
block RAM b reads 0 on row ``result.pass[b]`` and 1 on row
``result.fail[b]``, so the tester's fail log names the macro.

The result is captured 183 rows (3,660 ns) after the start's Update-DR
edge. That covers 3,000 ``fabric_clk`` cycles (3,528 ns), the BIST's
bound, and 6 ``tck`` periods for the start and done synchronizers and the
TAP's result register. The BIST takes 1,557 cycles (below), so the wait
of 3,010 cycles is 1.9 times the count. The replay fails if the wait falls
below 1.25 times the measured count.

Vector file
~~~~~~~~~~~

The file is plain text. A line that starts with ``#`` is a comment. The
settings come first, one to a line:

* ``period_ns``, ``input_ns``, ``tck_rise_ns``, ``tck_fall_ns`` and
  ``tdo_strobe_ns`` give the row timing: 20 ns rows in the same ``tap``
  waveform as the scan setup (inputs at 0 ns, ``tdo`` strobed at 8 ns,
  ``tck`` high from 12 ns to 18 ns).
* ``bist_wait_fabric_cycles`` and ``crossing_rows`` state the wait above.
* ``free_clock NAME PERIOD_NS`` gives a clock that runs from the first row.
* ``static PIN LEVEL`` holds every bit of a pin at the level.
* ``columns`` names the columns of the rows.

One line per row follows, and ``end N`` closes the table with its row
count. The replay fails on any other line.

.. list-table::
   :header-rows: 1

   * - column
     - values
     - meaning
   * - ``row``
     - 0, 1, ...
     - the row number
   * - ``tck``
     - P or 0
     - P pulses ``tck`` high within the row, 0 keeps it low
   * - ``tms``, ``tdi``
     - 0 or 1
     - applied at the row's start and taken at its rising edge
   * - ``tdo``
     - 0, 1 or X
     - compared at the strobe, before the row's rising edge, so in a Shift
       row it is the bit that the previous edge launched; X is not compared
   * - ``trst_n``, ``fabric_rst_n``, ``cfg_rst_n``
     - 0 or 1
     - applied at the row's start
   * - ``state``
     - a TAP state name
     - the TAP's state during the row, for reading only
   * - ``note``
     - text
     - the scan and register bit that the row shows, for example
       ``result.fail[3]``, or ``-``

Replay and cycle count
~~~~~~~~~~~~~~~~~~~~~~

``scripts/bist_replay.py`` applies every row of the file to the design in
the simulator, with the kit's cell models and no cell timing, and compares
every ``tdo`` bit. A bit that the design leaves unknown counts as a
mismatch. The replay fails on any mismatch, on a file that does not parse
or ends early, on a simulator error and on a time-out (900 s by default).

The replay also counts the ``fabric_clk`` rising edges from the first one
after the TAP's start request rises to the one at which the sequencer sets
done. It reads the two registers directly, in a netlist as the output nets
of the flops named after them. ``make bist-replay-rtl`` at commit 934605e
and ``make bist-replay`` on the final netlists of commit 22a26be (the top
with the tile in its eight places) each compare the 111 ``tdo`` bits without
a mismatch and count 1,557 cycles, under the target of 3,000. The
testbench's figure (``bench_bist_cycles``, 1,633 in run signoff-9) is an
upper bound, from Update-DR to the first TAP capture that shows done. In
the CI tests, a replay that inverts one expected ``tdo`` bit
(``result.fail[3]``) reports exactly that row.

The IDCODE read comes first. If any of its bits mismatches, the bench
applies no row after it and the replay reports only the word that the part
answered::

    FAIL other_release IDCODE read 0x1CE51001, expected 0x2CE51001; the
    replay stops there, after row 45 of 307

``make bist-replay-idcode`` replays the vector file on the copy of the
final top netlist that answers release 1.0's IDCODE (section Negative
cases) and passes only on that failure, which it gave on the netlists
above. With ``BIST_OTHER_IDCODE=0x2CE51001`` its edit finds nothing to
change and it fails, and the replay of the unchanged netlist with
``--expect idcode`` fails because it passes.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make bist-vectors``
     - writes the vector file
   * - ``make bist-replay``
     - replays it on the final netlists (also one of ``make own-checks``)
   * - ``make bist-replay-rtl``
     - replays it on the RTL
   * - ``make bist-replay-idcode``
     - replays it on a copy of the final top netlist that answers release
       1.0's IDCODE, and passes only if the replay fails at the IDCODE read
       (also one of ``make own-checks``)
   * - ``make bist-faults``
     - replays it with each planted memory fault (below)

Memory faults
~~~~~~~~~~~~~

The register-file model can plant one fault, in the instances whose path
contains the name given by ``+sram_fault_macro`` (for example
``g_bram[3]``). Its place is set by ``+sram_fault_word`` (45),
``+sram_fault_bit`` (17), ``+sram_fault_other`` (82) and
``+sram_fault_value`` (0). A faulty macro starts from a fixed mixed
pattern instead of unknown content, as silicon starts from random content,
so that a word which the fault keeps from every write reads as a definite
value.

.. list-table::
   :header-rows: 1

   * - ``+sram_fault``
     - fault
   * - ``stuck_at_0``, ``stuck_at_1``
     - bit ``bit`` of word ``word`` reads 0 or 1
   * - ``no_rise``, ``no_fall``
     - that cell keeps 0 on a write of 1, or 1 on a write of 0
   * - ``address_alias``
     - address ``other`` reaches word ``word`` on both ports
   * - ``coupling``
     - a write that raises bit ``bit`` of word ``word`` sets that bit of
       word ``other``
   * - ``mask_ignored``
     - byte ``bit`` is written whatever its mask bit
   * - ``read_address_stuck``, ``write_address_stuck``
     - address bit ``bit`` of that port is stuck at ``value``

``make bist-faults`` plants each kind in each of the eight macros of the
RTL, and in two macros per kind of the final netlists, moving the word,
bit, byte and address bit from macro to macro. A case passes when the
result read shows fail for its macro alone and pass for the other seven.
The fault-free replay passes on both. The table lists the cases and the
simulator's time for one replay, from the run on the final netlists of
commit 7e73d63 (3.5 minutes, one replay at a time). The 96 replays ran
again on the final netlists of commit 964b554, with the block RAM test
points, in about 4 minutes, and every case passed again, and so did all
96 on the final netlists with the block RAM control registers (scripts of
commit 33bd4d4).

.. list-table::
   :header-rows: 1

   * - fault
     - RTL, macros
     - netlist, macros
     - result
     - time, RTL and netlist
   * - cell stuck at 0
     - 0 to 7
     - 0, 4
     - fails that macro alone
     - 0.7 to 1.1 s, 5.0 to 6.9 s
   * - cell stuck at 1
     - 0 to 7
     - 3, 7
     - fails that macro alone
     - 0.7 to 1.1 s, 4.1 to 8.9 s
   * - cell cannot rise
     - 0 to 7
     - 2, 6
     - fails that macro alone
     - 0.8 to 1.2 s, 6.8 to 8.0 s
   * - cell cannot fall
     - 0 to 7
     - 1, 5
     - fails that macro alone
     - 0.6 to 1.0 s, 4.9 to 7.5 s
   * - two addresses on one word
     - 0 to 7
     - 0, 4
     - fails that macro alone
     - 0.6 to 1.3 s, 6.8 to 7.7 s
   * - coupling between two words
     - 0 to 7, the aggressor above and below the victim
     - 3, 7
     - fails that macro alone
     - 0.6 to 0.8 s, 7.4 to 8.0 s
   * - mask ignored on an odd byte
     - 0 to 7
     - 2, 6
     - fails that macro alone
     - 0.6 to 0.8 s, 7.6 to 7.7 s
   * - read address bit 1 to 6 stuck at 0 or 1
     - 0 to 7
     - 1, 5
     - fails that macro alone
     - 0.5 to 0.7 s, 7.5 to 9.1 s
   * - write address bit 0 to 6 stuck at 0 or 1
     - 0 to 7
     - 0, 4
     - fails that macro alone
     - 0.5 to 0.8 s, 8.5 to 9.1 s
   * - mask ignored on an even byte (byte 0 or 6)
     - 1, 6
     -
     - fails that macro alone
     - 0.6 s
   * - read address bit 0 stuck at 0 or 1
     - 0, 7
     -
     - fails that macro alone
     - 0.6 to 0.8 s

The last two rows were escapes of the first sequence, and they are kept as
cases of their own. Its mask pass wrote each even byte, outside its mask,
with the value that the byte already held, and with read address bit 0
stuck a read met the neighbouring word as the write landed on it, holding
the expected value. The sequence now has a mask element that writes the
even bytes against their mask while they hold ones, and writes odd words
inverted in March C- (see "Cesme-EFPGA interface", section BIST data
register).

Sign-off plants five of these faults as patches of the model
(``tests/faults/sram_*.patch``), and the replay must then read the faulty
macro as failed: a stuck cell in block RAM 5, an address alias in block RAM
2, a coupled pair in block RAM 0 and an ignored mask in block RAM 7 on the
RTL, and a stuck read address bit in block RAM 3 on the final netlists,
which runs only at a release. The four RTL faults pass sign-off's faults
check. The fifth was replayed by hand with its patch and fails as
expected, but has not yet run inside a release.

The replays use no cell timing, so the BIST's margins at 850 MHz rest on
static timing in the ``bist`` mode, and no tester's own pattern compiler
has read the file yet.
