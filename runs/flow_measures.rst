Flow measures on the closing RTL
================================

This run tried the flow changes that do not depend on the RTL, on commit
f10a76d and the old outline (271.89 x 194.40 um core), before the outline was
derived again.

Changes
-------

* Repair may use SLVT besides RVT and LVT (``ASAP7_USE_VT``), with RVT still
  first so that flops and clock buffers stay RVT. Synthesis keeps RVT and LVT.
* Both corners are repaired with the B-stepping margins: hold to 5 ps and
  transition to 90 ps (``SLEW_MARGIN`` 25 against the 120 ps limit), while
  the constraints keep the A limits.
* ``make timing`` reports hold at FF as well as SS, and counts the endpoints
  that hold by less than 4 ps at FF.
* The root-level clock gates are no longer stood at the clock root. After
  global placement each gate is moved to the centroid of the registers it
  clocks and fixed there, and placement is run again incrementally around
  it. The tree above a gate then carries most of the insertion delay, so its
  enable, which for the issue, level and bank gates starts at an input port
  or far across the block, is checked against a later clock edge.
* Every port that switches keeps its own buffer, and the port nets are held
  against repair.

A first try also set ``RECOVER_POWER``, which stopped at global routing
because the power report behind it refuses two corners (STA-0103). It was
dropped, since SLVT stayed well under its limit without it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first layout
     - this run
     - limit
   * - setup WNS ``func`` SS, routed (ps)
     - -101
     - +58.4
     - 0 or better
   * - setup TNS ``func`` SS (ns)
     - -186
     - 0
     -
   * - setup WNS ``func`` SS, placed (ps)
     - -374 to -431
     - -3.2
     - -56
   * - hold WNS FF, routed (ps)
     - not measured
     - +9.5
     - 0 or better
   * - placed cells
     - 145,950
     - 94,764
     -
   * - SLVT share
     - 0%
     - 7.7%
     - 35%
   * - router violations
     - 0
     - 0
     - 0

Gate enables no longer appear among the failing endpoints. Most of the gain
comes from the RTL, which fell from 108,142 to 72,497 cells in synthesis.

The equivalence check of this placed netlist gave no answer within its
30 minute budget, and neither did a check of the synthesized netlist of the
same RTL, so the flow changes were not the cause. The checker could not pair
some registers of the RTL with the netlist and found no relation that held
between the two state sets. Synthesis now leaves out the rewrites that the
checker finds hardest (see ``tools/README.rst``), and the placed netlist of
93eed40 was then proved in 33 seconds, with the same synthesized area
within 0.1%.
