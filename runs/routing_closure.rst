Routing closure
===============

These runs took the placed block through the clock tree, global and detailed
routing to a GDS. Figures are from the router's own reports at the slow corner
with nominal extraction, except where sign-off is named. Hold is the worse of
the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS at 7.637
     - WNS at 7.41
     - TNS
     - Hold
     - Overflow
     - Router DRC
   * - run2
     - place, repaired
     - +0.979
     - +0.752
     - 0
     -
     -
     -
   * - run2b
     - global route, layer adjustments 0.65/0.5/0.15
     - -1.357
     - -1.584
     - -82.4
     - -1.185
     - 2,640
     -
   * - grB
     - route, no adjustment, no blockage
     - +0.330
     - +0.103
     - 0
     - -0.057
     - 99
     - 4
   * - run9
     - route
     - +0.627
     - +0.400
     - 0
     - +0.046
     - 0
     - 0
   * - run10
     - route, ports buffered
     - +0.972
     - +0.745
     - 0
     - +0.066
     - 0
     - 0

Runs 2 to 10 used the six-lane netlist. The same scripts then routed the
four-lane netlist clean (see the table of runs).

Clock tree. The first tree, of ``buf_4`` cells 150 um apart, had 35 levels and
4.7 ns of insertion delay, from chains of fanout-one buffers on the trunk.
Larger buffers (``buf_8`` and ``buf_16``) 200 um apart gave 23 levels and
2.9 ns, and setup after the tree rose from +0.08 to +0.41 ns at 7.41 ns.

Layer adjustments. The reduced Metal2 to Metal5 capacity of run2b overflowed
2,640 gcell edges, all at the macro channel mouths, and detoured a clock net to
``state_ram1`` far enough to miss hold by 1.19 ns. The channels were sized for
75% of the horizontal tracks, so global routing now runs without adjustment.

State channel mouth. The placer filled the west mouth of the state channel with
extrapolator logic, and 99 edges overflowed there (grB). A soft blockage 200 um
deep over the mouth took the overflow to 0 and the global-route setup slack from
-1.10 to +0.34 ns. A hard blockage over the whole channel emptied it of tie
cells too, raised the overflow to 5,951 edges and was reverted.

Power vias. Where a TopMetal1 stripe beside the dump macros ends on a Metal5
stripe, its clipped TopVia1 array overlapped a rail's via stack and gave four
cut-spacing markers. The power grid stage now removes the smaller array of such
a pair.

Electrical limits at sign-off. On run9 the sign-off command found 109 ports
wired straight to logic and one net at 612 fF against 600 fF, after its 12%
capacitance scaling at the slow corner. Run10 buffers every port and repairs
slew and load with a 15% margin, which cleared both.

Sign-off on run10 (``--only placement,antenna,routing,timing,electrical`` and
the grid, macros and DRC with the extra rules) passed every item run::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.61127 hold_slack_ns=0.063835

Not run on run10: LVS, power and IR drop, equivalence of the routed netlist.
