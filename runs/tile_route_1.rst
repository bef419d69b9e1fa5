Tile routed and timed at sign-off
=================================

The tile was taken through clock trees, routing and extraction at commit
d761ef4, and a copy of that database was timed by the sign-off command
(``--only slack,electrical,clocks,corners,parasitics``) with fresh
extraction, in every tile mode at the slow, typical and fast corners.

::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        60 of 60 items passed
    PASS  corners      17 of 17 items passed
    PASS  clocks       26 of 26 items passed
    figures: period_ns=1.176 setup_slack_ns=0.062219 hold_slack_ns=0.003714

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold FF (ps)
   * - ``func``
     - +62.2
     - +22.2
   * - ``config``
     - +62.2
     - +22.2
   * - ``shift``
     - +378.3
     - +3.7
   * - ``capture``
     - +1,929.0
     - +3.7

Clock latency is 237 ps, skew 54 ps, clock-pin slew 22.9 ps at the typical
corner and port-register skew 46.7 ps. The shift and capture SDCs carry the
30 ps test-mode pin-skew budget in their hold uncertainty, so the 3.7 ps of
hold there is margin beyond that budget. The flow had delayed the
``fabric_clk`` root by four buffers so that the two trees arrive within
12 ps of each other, since in the test modes both carry ``cfg_clk``.

The router left no DRC marker. The slack is 7 ps better at sign-off than in
the flow's own report (+55.8 ps), which reads one RC corner.

Not run on this database: the layout, decks and logic groups of sign-off
(placement, routing, antenna, grid, power, IR drop, DRC, LVS, equivalence,
structure, crossings). Its GDS was older than the routed database, so a
whole run waits for a consistent GDS.
