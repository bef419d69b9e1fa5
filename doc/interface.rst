Cesme-EFPGA interface
=====================

This document gives everything that is seen at the ports and registers of
``efpga_top`` and ``efpga_tile``, fully enough to verify the macro from it.
The architecture, the network wiring and the bitstream layout are in the
plan document, "Cesme-EFPGA plan". Numbers in this document are binding for
the RTL, the reference model and the testbench.

Top ports
---------

All ports are on the west edge of the macro. Inputs are sampled and outputs
are launched on the rising edge of the named clock.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``fabric_clk``
     - 1
     - in
     - clock
     - user fabric clock, 850 MHz
   * - ``cfg_clk``
     - 1
     - in
     - clock
     - configuration ring clock, 200 MHz, and the test clock
   * - ``tck``
     - 1
     - in
     - clock
     - JTAG clock, 50 MHz at most
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - fabric domain reset, active low
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - configuration domain reset, active low
   * - ``trst_n``
     - 1
     - in
     - async
     - TAP reset, active low
   * - ``soc_in``
     - 128
     - in
     - ``fabric_clk``
     - SoC user inputs
   * - ``soc_out``
     - 128
     - out
     - ``fabric_clk``
     - SoC user outputs
   * - ``soc_out_advance``
     - 1
     - out
     - ``fabric_clk``
     - the user ports transfer at the next edge
   * - ``ring_in``
     - 8
     - in
     - ``cfg_clk``
     - command and bitstream bytes
   * - ``ring_in_valid``
     - 1
     - in
     - ``cfg_clk``
     - ``ring_in`` holds a byte
   * - ``ring_out``
     - 8
     - out
     - ``cfg_clk``
     - response and readback bytes
   * - ``ring_out_valid``
     - 1
     - out
     - ``cfg_clk``
     - ``ring_out`` holds a byte
   * - ``tms``, ``tdi``
     - 1 each
     - in
     - ``tck``
     - IEEE 1149.1 inputs
   * - ``tdo``
     - 1
     - out
     - ``tck``
     - IEEE 1149.1 output, launched on the rising edge
   * - ``scan_en``
     - 1
     - in
     - ``cfg_clk``
     - scan shift enable
   * - ``scan_in``
     - 32
     - in
     - ``cfg_clk``
     - scan chain inputs
   * - ``scan_out``
     - 32
     - out
     - ``cfg_clk``
     - scan chain outputs

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - edge
     - clock
     - function
   * - ``fabric_clk``, ``cfg_clk``
     - 1 each
     - in
     - south
     - clock
     - fabric and ring clocks
   * - ``fabric_rst_n``
     - 1
     - in
     - south
     - ``fabric_clk``
     - synchronous user reset, active low
   * - ``down_link``
     - 64
     - in
     - south
     - ``fabric_clk``
     - level links from the spine
   * - ``up_link``
     - 64
     - out
     - south
     - ``fabric_clk``
     - level links to the spine
   * - ``cfg_shift``
     - 1
     - in
     - south
     - ``cfg_clk``
     - shift the ring by one position
   * - ``cfg_capture``
     - 1
     - in
     - south
     - ``cfg_clk``
     - load the status bits from the element flops
   * - ``ring_in``
     - 8
     - in
     - west
     - ``cfg_clk``
     - ring lanes in
   * - ``ring_out``
     - 8
     - out
     - east
     - ``cfg_clk``
     - ring lanes out
   * - ``scan_in``
     - 16
     - in
     - west
     - ``cfg_clk``
     - scan chains in
   * - ``scan_out``
     - 16
     - out
     - east
     - ``cfg_clk``
     - scan chains out
   * - ``scan_en``
     - 1
     - in
     - south
     - static
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - south
     - static
     - opens the ring clock gates for scan

Resets
------

``fabric_rst_n`` and ``cfg_rst_n`` each pass a two-flop synchronizer on the
clock of their domain, and the logic behind it uses the synchronized reset
as a synchronous reset. Every register of the domain therefore takes the
assertion, and later the release, at one edge: the third edge of the
domain's clock after the pin changes, or the fourth where the pin changes
within the first stage's setup and hold window. ``fabric_clk`` and
``cfg_clk`` must run for at least 4 cycles while their reset is asserted.
``trst_n`` resets the TAP asynchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what it leaves alone
   * - ``fabric_rst_n``
     - every ``fabric_clk`` flop: element flops, level-link registers, spine
       and SoC port registers, the BIST sequencer and its results, the
       fabric side of the hold and stop handshakes
     - configuration bits, the ring controller, the TAP and ``test_mode``,
       block RAM contents and read data, the fabric side of the BIST start
       handshake (section BIST data register)
   * - ``cfg_rst_n``
     - the ring controller: state becomes "not loaded, fabric held, fabric
       clock running"; ``cfg_shift`` and ``cfg_capture`` low; a load or
       readback in progress is abandoned
     - configuration bits (left as they are, and no longer trusted), the
       TAP, BIST results, block RAM contents
   * - ``trst_n``
     - the TAP: Test-Logic-Reset, instruction IDCODE, ``test_mode`` 0, a
       pending BIST start request dropped
     - a running BIST and its results, which live in the ``fabric_clk``
       domain

``cfg_rst_n`` is the one reset that reaches beyond its own domain: it holds
the user fabric in reset until the next complete load. A ``cfg_rst_n`` in
mid-load therefore never lets a half-shifted bitstream run.

No port accepts a transfer while the logic behind it is in reset.
``soc_out_advance`` is low while the fabric is held or in reset, the ring
controller ignores ``ring_in_valid`` during ``cfg_rst_n``, and the TAP is in
Test-Logic-Reset during ``trst_n``. The first transfer after a reset ends
is accepted in the first cycle that the port allows it: the first edge with
``soc_out_advance`` high, the first ``cfg_clk`` edge after ``cfg_rst_n``
rises, and the first ``tck`` edge after ``trst_n`` rises.

``trst_n`` is released directly, without a synchronizer, so that the TAP
follows ``tms`` from the first ``tck`` edge. ``tck`` must be idle (low) when
``trst_n`` rises.

At power-up the SoC must assert ``cfg_rst_n``, ``fabric_rst_n`` and
``trst_n`` together. The configuration bits are then unknown and the fabric
stays held until the first complete load.

SoC user ports
--------------

``soc_in`` is registered at the spine, and every ``soc_out`` bit comes from
a spine register. A transfer happens at a rising edge of ``fabric_clk`` at
which ``soc_out_advance`` is high. At such an edge the macro samples
``soc_in``, and after it ``soc_out`` shows the next word. At an edge with
``soc_out_advance`` low the macro ignores ``soc_in``, and ``soc_out`` keeps
its value or becomes 0. Once 0, it stays 0 until the next transfer.

``soc_out_advance`` is a register on the ungated ``fabric_clk``. It is high
before an edge exactly when that edge reaches the user fabric (the root
clock gate passes it) and the fabric is not held in reset. It goes low one
cycle ahead of a fabric clock stop (readback, status capture), of a hold
(load, ``cfg_rst_n``, BIST) and of a ``fabric_rst_n`` reaching the user logic,
so an SoC that transfers only when it is high never repeats or loses a word.

From ``soc_in`` to an element flop takes 4 advancing edges (SoC input
register, spine down-link register, tile down-link register, element), and
from an element to ``soc_out`` 2 more (up-link register, SoC output
register).

Configuration ring controller
-----------------------------

The controller runs on ``cfg_clk``. The host writes bytes on ``ring_in`` with
``ring_in_valid`` high for one cycle each, and the controller answers on
``ring_out`` with ``ring_out_valid`` high for one cycle each. Bytes may be
sent back to back. A command byte is taken only while the controller is
idle, that is, from the first ``cfg_clk`` edge at which the previous
response's ``ring_out_valid`` is high. A byte sampled at an earlier edge,
other than a data byte of a load, is dropped. The first data byte of a load
follows the same rule after the ready response.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - command
     - action
     - response
   * - ``0x00``
     - STATUS
     - none
     - one status byte
   * - ``0x01``
     - LOAD
     - asserts the hold, restarts a stopped clock under the hold, waits for
       the hold acknowledge, answers, then takes exactly ``RING_BYTES`` data
       bytes and shifts each into the ring
     - a status byte when ready for data, and a status byte after the last
       data byte
   * - ``0x02``
     - RUN
     - if loaded: waits until at least 4 cycles have passed since the last
       shift, releases the hold and the clock stop, and waits until the
       fabric domain reports both released
     - a status byte; if not loaded, the refused bit is set and nothing
       changes
   * - ``0x03``
     - STOP
     - gates the fabric root clock and waits for the acknowledge
     - a status byte
   * - ``0x04``
     - CAPTURE
     - with the clock stopped: one ``cfg_capture`` cycle, which loads every
       status bit from its element flop
     - a status byte; refused if the clock is not stopped
   * - ``0x05``
     - READBACK
     - with the fabric held or its clock stopped: rotates the ring once,
       ``RING_BYTES`` shifts, sending each byte that leaves the ring
     - ``RING_BYTES`` data bytes, then a status byte; refused if neither
       held nor stopped
   * - ``0x06``
     - HOLD
     - asserts the hold with the fabric clock running, waits for the
       acknowledge
     - a status byte
   * - other
     - none
     - sets refused
     - a status byte

``RING_BYTES`` is 6,018 (8 tiles of 720 positions and two spine segments of
129). Every byte that the host sends with ``ring_in_valid`` during the data
phase of a load is a data byte, whatever its value. Only ``cfg_rst_n`` ends
a load early. A readback leaves every configuration and status bit where it
was. Readback in the held state returns status bits as they were last
captured or loaded.

The hold is a synchronous reset of the user fabric with its clock running.
It reaches the tiles through two registers, and the acknowledge returns only
after the hold has reached every tile and the block RAM enable register. The
stop gates the fabric root clock, so user state is kept. RUN after a STOP
resumes the user design exactly where it stopped; RUN after a LOAD or HOLD
starts it from reset. The fabric is freed (clock running and hold released)
at least 4 ``cfg_clk`` cycles after the last shift; the clock may restart
earlier under an acknowledged hold, as during a load.

While BIST runs, the fabric domain keeps the fabric held and its clock
running, whatever the controller asks. A RUN or STOP during BIST therefore
answers only once the test has finished.

Status byte
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - loaded
     - a complete load has ended since ``cfg_rst_n``
   * - 1
     - held
     - the fabric domain reports the hold in force
   * - 2
     - stopped
     - the fabric domain reports the root clock gated
   * - 3
     - bist_busy
     - BIST is running
   * - 4
     - bist_done
     - BIST has finished since the last accepted start
   * - 5
     - bist_pass
     - the last BIST passed on all 8 macros
   * - 6
     - refused
     - the command just answered was refused
   * - 7
     - reserved
     - reads 0

Bits 1 to 5 cross from the ``fabric_clk`` domain through synchronizers, so
they can lag the fabric by up to 3 ``cfg_clk`` cycles. Bits 1 and 2 are
exact in the response to the command that changed them. While
``fabric_rst_n`` is in effect, held reads 1 and stopped reads 0, also while
the controller asks for a stop.

Bitstream format
~~~~~~~~~~~~~~~~

The ring has 8 lanes and ``RING_BYTES`` positions. Position 0 is the first
stage after the controller, position ``RING_BYTES`` - 1 the last before it.
Bit L of a ring byte belongs to lane L. The bitstream is the sequence of
bytes B[0] to B[RING_BYTES - 1] in the order that the host sends them in a
load. After a load, B[k] sits at position ``RING_BYTES`` - 1 - k. A readback
sends the bytes in the same order, B[0] first.

The positions are, in order from the controller:

.. list-table::
   :header-rows: 1

   * - positions
     - segment
   * - 0 to 719
     - tile 0 (row 0, column 0)
   * - 720 to 2879
     - tiles 1, 2, 3 (row 0, columns 1 to 3), 720 each
   * - 2880 to 3008
     - spine segment A (129)
   * - 3009 to 5888
     - tiles 4 to 7 (row 1, columns 0 to 3), 720 each
   * - 5889 to 6017
     - spine segment B (129)

Each segment is a list of bits. Bit n of a segment is in lane n mod 8 at
the segment's position n div 8. The plan document lists every segment's
bits in order.

Block RAM
---------

Each of the 8 block RAMs is 128 words of 64 bits, with one write port and
one read port, both on the gated ``fabric_clk``. The spine selects each port
field from configured candidates (the plan lists them).

* A write at an edge with the write enable high stores the write data into
  each byte k whose mask bit k is 1. Other bytes keep their value.
* A read at an edge with the read enable high returns the addressed word on
  the read data after that edge, for one cycle at least; the read data
  holds its value until the next read.
* A read and a write to the same address at one edge: the write happens,
  and the read data after that edge is all zeros. The wrapper forces the
  zeros, because the memory's own read in that cycle is undefined.
* A read and a write to different addresses at one edge are independent.
* While the fabric is held or in reset, and while the root clock is
  stopped, the user port does not write or read the memory. Its contents
  are kept across holds, loads, readback, ``fabric_rst_n`` and
  ``cfg_rst_n``.
* Contents after power-up are unknown. A hold or reset does not clear the
  read data either, which keeps the last word read. After a BIST the read
  data shows the BIST's last read, which is a word of zeros.
* In test mode (``test_mode`` = 1, scan test only) the memory is still
  written and read, but its read data is replaced by the block RAM's
  64-bit control register, with its 8-bit observation register XOR the
  low byte (bit k of the word, k < 8, is control bit k XOR observation
  bit k; bits 8 to 63 are control bits 8 to 63), and the BIST compare sees
  that word too.

  * At each ``fabric_clk`` edge in test mode the observation register
    takes, as bit k, the XOR of bits k, k + 8, ..., k + 80 of the 88-bit
    word {write enable, read enable, write address, read address, write
    data, byte mask} that the memory's pins see, with the byte mask as
    bits 0 to 7 and the write enable as bit 87. In functional use it holds.
  * The control register takes, at every ``fabric_clk`` edge in either
    mode, the 64 write-data bits that the memory's pins see at that edge
    (the user's write data, or the BIST's write value in every bit while
    the BIST runs), whether or not the edge writes. In test mode the read
    data after an edge therefore shows the write data of that edge, its
    low byte XOR the observation register.
  * The collision zeros still apply: after a read and a write of one
    address at one edge, the read data is zero until the next user read,
    in test mode too.

From an element driving a read address to an element receiving the data
takes 5 advancing edges. From written data to an element reading it back
takes 6, since the read must come at least one edge after the write.

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``tdi`` and
``tms`` are sampled, and ``tdo`` is launched, on the rising edge of ``tck``.
``tdo`` is driven at all times: in every cycle of a Shift state it shows
the first stage of the selected register, launched on the rising edge that
entered that cycle, and it is 0 otherwise. An SoC that drives a package
TDO pin must retime it on the falling edge of ``tck`` and tri-state it
outside the Shift states, as the standard requires at a pin.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - width
   * - ``0001``
     - IDCODE (after reset)
     - device identification
     - 32
   * - ``1000``
     - BIST
     - start and results
     - 25
   * - ``1001``
     - SCAN_SEL
     - ``test_mode``
     - 1
   * - ``1111`` and every other code
     - BYPASS
     - bypass
     - 1

The instruction register captures ``0001``. The IDCODE value is
``0x2CE51001``: version 2, part number ``0xCE51``, manufacturer field 0, to
be replaced by the integrator's code, and the mandatory 1. The version
field names the release, since a tester picks its scan patterns by it and
the block RAM test points change the capture responses:

.. list-table::
   :header-rows: 1

   * - release
     - IDCODE
     - what differs
   * - 1.0
     - ``0x1CE51001`` (version 1)
     - no block RAM test points
   * - 1.1
     - ``0x2CE51001`` (version 2)
     - block RAM observation and control registers (section Block RAM)

BYPASS captures 0. Every register shifts least significant bit first.

BIST data register
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - captured value
     - on Update-DR
   * - 7:0
     - done, one bit per macro
     - bit 0 set requests a start; other bits are ignored
   * - 15:8
     - pass, one bit per macro
     -
   * - 23:16
     - fail, one bit per macro
     -
   * - 24
     - refused: the last start request was refused
     -

A start request is raised at the ``tck`` edge that leaves Update-DR, so
``tck`` may stop after it. It is held in the ``tck`` domain until the fabric
domain acknowledges it through a synchronizer handshake, so a request is
never lost while the fabric clock is slow or briefly stopped. The fabric domain accepts
the start only if the controller's hold is in force and no test is running.
Otherwise it refuses: it sets refused and leaves done, pass and fail as
they were. An accepted start clears refused, done, pass and fail. A start
made while ``fabric_rst_n`` is in effect is answered after the reset, and is
accepted if the hold is then in force.

From Update-DR with a start until the fabric domain's answer, the captured
done bits read 0, so a tester never reads an old result as new. The answer
crosses to ``tck`` through synchronizers. Counting only the rising edges of
``tck`` after the fabric domain gives it, a Capture-DR at the sixth edge or
later shows a refusal, and one at the fifth or later shows the results of a
finished test. Done, pass and fail live in the ``fabric_clk`` domain. A ``trst_n`` or Test-Logic-Reset
during a test neither stops the test nor clears its results. The results
cross to ``tck`` qualified by a synchronized done.

A ``fabric_rst_n`` ends a running test, and clears its results, at the edge
at which it takes effect (section Resets). No new test starts after the
reset unless a new start is made. The test reads and writes no block RAM
at the first five edges after the one that accepts it, at which
``bist_busy`` rises, so a ``fabric_rst_n`` asserted before the third of them
leaves every word as it was. Where the pin's timing to ``fabric_clk`` is
unknown, it must be asserted before the second.

The test runs March C- and then a byte-mask pass on all 8 macros in
parallel, in under 3,000 ``fabric_clk`` cycles from acceptance to done:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations (data, mask)
   * - M0
     - up
     - w(0, all)
   * - M1
     - up
     - r(0), w(1, all)
   * - M2
     - up
     - r(1), w(0, all)
   * - M3
     - down
     - r(0), w(1, all)
   * - M4
     - down
     - r(1), w(0, all)
   * - M5
     - up
     - r(0), w(0, all)
   * - M6
     - up
     - w(1, ``0x55``)
   * - M7
     - up
     - r(``0x00FF00FF00FF00FF``), w(0, ``0xAA``)
   * - M8
     - up
     - r(``0x00FF00FF00FF00FF``), w(1, ``0xAA``)
   * - M9
     - up
     - r(1), w(0, ``0x55``)
   * - M10
     - up
     - r(``0xFF00FF00FF00FF00``), w(0, ``0xAA``)
   * - M11
     - up
     - r(0)

Here 0 and 1 are words of all zeros and all ones, and a mask selects bytes
(bit k for byte k). Each byte is written against its mask once while it
holds the complement of the data (M6 and M9 for odd bytes, M7 for even
bytes), so a mask that is ignored changes a byte that the next read
expects unchanged. From M0 to M4 words at odd addresses are written with
the complement of the table's data, and M1 to M5 compare them against it,
a checkerboard of words, so a read port that answers from the neighbouring
word reads the complement. M5 writes plain zeros, and the test leaves
every word zero.
The BIST never reads and writes one address at the same edge. A macro
passes when every read matched.

SCAN_SEL data register
~~~~~~~~~~~~~~~~~~~~~~

One bit, ``test_mode``. Capture-DR loads its current value and Update-DR
sets it. ``fabric_clk`` must be held low while ``test_mode`` changes, since
the fabric clock then switches between ``fabric_clk`` and ``cfg_clk``. In test mode the fabric clock tree is driven from ``cfg_clk``, the
root clock gate and every ring clock gate are open, and ``scan_en`` selects
shift. The TAP's own flops are not scanned, so ``test_mode`` holds through
the scan patterns.

Requests that can meet
----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one block RAM address at one edge
     - the write happens; the read returns zeros
   * - command byte during the data phase of a load
     - taken as data
   * - command byte while a command is being carried out
     - dropped
   * - BIST start while a test runs
     - refused; the running test goes on
   * - BIST start while the fabric runs (no hold)
     - refused
   * - RUN or STOP while BIST runs
     - answered after the test ends, when the fabric is released or its
       clock stopped
   * - BIST start while the fabric clock is stopped
     - accepted if the hold is in force, and the root clock then runs for
       the test and stops again after it; refused otherwise
   * - CAPTURE while the fabric clock runs (running or held)
     - refused
   * - READBACK while the fabric runs
     - refused
   * - SoC transfer during a hold, stop or reset
     - none: ``soc_out_advance`` is low
   * - ``fabric_rst_n`` during a load
     - the load goes on; the fabric stays held
   * - ``fabric_rst_n`` ending before a LOAD or HOLD is acknowledged
     - the fabric may run from reset until the hold arrives
   * - ``cfg_rst_n`` during a load, readback or run
     - the fabric is held until the next complete load
