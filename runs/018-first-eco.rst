Run 018: the first ECO stage
============================

``flow/eco.tcl`` now runs between ``route`` and ``finish`` at each level. It extracts the routed database at the
slow and the fast corner, repairs slew, capacitance and fanout, setup and hold where the timer shows a miss against
the flow's margins of 10 ps, legalizes only new and resized cells, destroys the wires of nets whose pins changed and
routes them incrementally, then extracts again and writes ``eco_summary.rpt``, ``eco_timing.rpt`` and
``eco_drc.rpt``. A first version that always ran the design-rule repair added 968 buffers to a clean top, and its
detailed route ended with 716 markers, so each repair now runs only on a miss.

In its first run it had no setup, slew, capacitance or fanout miss to fix, and padded the hold margin.

.. list-table::
   :header-rows: 1

   * - database
     - cells added / resized
     - nets rerouted
     - markers
     - setup slack (ps)
     - hold slack (ps)
   * - tile of run 016
     - 317 / 38
     - 710
     - 0
     - 29.7 to 29.7
     - 8.9 to 11.5
   * - top of run 016
     - 1,296 / 331
     - 3,170
     - 0
     - 99.1 to 99.1
     - 6.3 to 10.5
   * - tile of run 017
     - 327 / 46
     - 746
     - 0
     - 19.8 to 19.8
     - 8.6 to 10.4

A second round on the stage's own output printed that it had nothing to fix. The hold repair also pads endpoints that
already meet the 10 ps margin, so most of its buffers go where sign-off would not ask for them. The stage does not
handle a detailed route that stops on a pin without an access point, which has not occurred.

Sign-off of the tile after it (run 019) passed every check except the record.
