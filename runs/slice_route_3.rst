====================
Slice routes 3 and 4
====================

Sign-off on the layout of route 2 passed routing, and met setup at +7.2 ps
and hold at +4.3 ps (FF), but failed the electrical check.

::

   electrical FAIL: 42 pins over 320 ps slew, all on the test_mode net
   to the 367 clock-gate test enables

The functional constraints hold ``test_mode`` at 0 by case analysis, so the
design repair of the flow never saw the slew of that net. Route 3 (scratch
folder build/wdec_slice/route_try2) frees ``test_mode`` from the case
analysis for the slew repair alone. Its slew was then clean.

Route 2's setup misses came from the port budgets. The input delay of
473 ps counts from a reference register at the mean clock arrival, and that
register had been chosen when the constraints were read at setup, before any
routed parasitics. Under extraction it arrived 39 ps after the mean (253
against 215 ps). The clock gate was clocked 108 ps before the mean, and
ICGx8DC needs 66 ps of setup. Sign-off reads the constraints after its own
parasitics and passed these paths. Route 4 (build/wdec_slice/route_try3)
reads the constraints again after the global route estimate and after
extraction, so that the flow's port timing matches sign-off, and the paths
met.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - WNS ps
     - TNS ps
     - Hold ps
     - Router markers
     - Area um2
     - Change
   * - route 2
     - -8.5
     - -16.8
     - +8.4
     - 0
     - 24,838
     -
   * - route 3
     - -6.4
     - -12.5
     - +8.4
     - 0
     - 24,839
     - ``test_mode`` free for slew repair
   * - route 4
     - +4.7
     - 0
     - +6.7
     - 0
     - 24,845
     - constraints read again after global route and extraction

The clock spread was not repaired in these runs. ``repair_clock_tree`` with
a skew target of 50 ps was tried on route 4 first and was undone, because it
cost setup (-2.4 ps).
