Integration notes
=================

Cesme-EFPGA is delivered as one hard macro, ``efpga_top``, with its LEF,
GDS, Liberty views per corner, netlist with SPEF and the SDC of each mode.
The ports and registers are specified in "Cesme-EFPGA interface". These
notes cover what the SoC around the macro must provide.

Clocks
------

* ``fabric_clk`` at up to 850 MHz, ``cfg_clk`` at up to 200 MHz and
  ``tck`` at up to 50 MHz enter on the west edge. They are asynchronous to
  each other, and the macro has its own synchronizers for every crossing.
* ``fabric_clk`` must run whenever ``fabric_rst_n`` or ``cfg_rst_n`` is
  asserted or a command is sent on the ring, because the hold and its
  acknowledge pass through the fabric domain. In test mode the fabric
  domain runs from ``cfg_clk`` instead, and ``fabric_clk`` may be stopped.
* In scan test the SoC drives ``cfg_clk`` as the test clock, sets
  ``test_mode`` through the TAP (SCAN_SEL) and drives ``scan_en``. The
  macro's own clock mux then feeds the fabric tree from ``cfg_clk``. The
  mux is a plain select, so ``fabric_clk`` must be held low while
  SCAN_SEL changes ``test_mode``, in either direction.

Resets and power-up
-------------------

* Assert ``fabric_rst_n``, ``cfg_rst_n`` and ``trst_n`` together at power-up,
  with ``fabric_clk`` and ``cfg_clk`` running for at least 4 cycles.
* Keep ``tck`` low when ``trst_n`` rises. The TAP has no synchronizer on
  ``trst_n`` and follows ``tms`` from the first ``tck`` edge.
* After power-up the configuration is unknown and the fabric stays held
  until the first complete LOAD on the ring.
* ``cfg_rst_n`` alone holds the fabric until the next complete load. Use it
  only to abandon a load or readback.

SoC user ports
--------------

* Transfer on ``soc_in`` and ``soc_out`` only at ``fabric_clk`` edges where
  ``soc_out_advance`` is high. It is low while the fabric is held, in
  reset, stopped for readback or status capture, or running BIST, and it
  falls one cycle ahead, so no word is repeated or lost.
* ``soc_in`` and ``soc_out`` have 590 ps budgets outside the macro against
  the mean clock arrival at the macro's port registers.

JTAG
----

* ``tdo`` is launched on the rising edge of ``tck`` and driven at all
  times. The 10 ns budget assumes that the SoC samples it one full period
  later. Where ``tdo`` drives a package pin, the SoC must retime it on the
  falling edge of ``tck`` and tri-state it outside the Shift states, as
  IEEE 1149.1 requires at a pin.
* The IDCODE manufacturer field is 0 and should be replaced by the
  integrator's own code in ``jtag_tap``.

Physical
--------

* Every signal pin is on the west edge of the macro, centred on the spine.
* Power is taken from a bump array over the whole macro at a 50 um pitch,
  VDD and VSS alternating, on the macro's M9 straps. The macro's own static
  drop is budgeted at 2.4% at the peak workload (0.4% in the tiles and
  2.0% in the spine and top grid), which is 3% at 1.25 times that workload.
* The macro uses M1 to M9. Routing over the macro is not allowed.
