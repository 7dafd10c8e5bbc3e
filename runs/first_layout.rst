First layout sign-off
=====================

The routed database of the first flow pass was judged by the layout and deck
checks of the sign-off command, with setup and hold left to a separate timing
run. The database had been synthesized from the working tree of about 17:40,
while the mark network still had 16 lanes (108,142 cells after synthesis,
13,956 registers, 145,950 placed cells, 57.2% utilization).

Command::

   signoff run signoff/evsched.toml --only layout,decks -j 4 --out build/signoff/first_layout

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - check
     - verdict
     - detail
   * - placement
     - pass
     - every cell placed and within reach of a tap
   * - grid
     - pass
     - both supplies connected, every supply pin on its net
   * - macros
     - pass
     - 11 of 11 items
   * - routing
     - pass
     - no router marker, no open or short, 1.11 m of signal wire
   * - lvs
     - pass
     - 7 of 7 items, macros as black boxes
   * - drc
     - fail
     - 186 markers beyond the stock rules on the 112 windows checked
   * - power, ir
     - error
     - the workload failed on the routed netlist, so no activity was
       measured and the drop was not computed

Lines from the report::

   FAIL  drc          3 of 5 items passed, 4234 s
           fail rule/M6.W.2: 172 of 'Max. vertical width of M6 : 640nm' at (195.78, 111.83) ...
           fail rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (212.17, 177.41) ...
   ERROR power        0 of 1 items passed, 1228 s
           error run: the workload test=workload fails on the final netlist: ... more marks per cycle than MARK_LANES

Diagnosis
---------

Every DRC marker sits in the via stacks that drop the M8 mesh onto the M5
straps. The stack leaves an M6 landing 54 nm wide and 1.536 um tall under
each 1.6 um M8 strap, and M6, a horizontal layer, may be at most 0.64 um
across its direction. The V7 markers are the end cuts of the same stacks,
where the 21 cuts of the array leave 4 nm of M7 at each end.

The workload error is not a fault of the layout. The netlist applies 16 marks
per cycle (``FIGURE mark_rate 16.000``) while the testbench, built from the
current package, expects 12 lanes. The database is older than the RTL that
the bench checks, so power and drop have to be judged on a layout of the
committed RTL.

The separate timing run on the same database failed setup in ``func`` at SS
by 90 ps (bitmap banks from ``u_level.scan_lo``), which the RTL work has since
addressed, and failed ``port_buffers`` on two inputs. Repair had folded the
port buffers of ``reg_addr[10]`` and ``reg_addr[7]`` into AO32 gates.

Fixes
-----

* The M8 straps were narrowed from 1.6 um at a 27 um pitch to 0.64 um at a
  10.8 um pitch, which keeps the same metal per unit of height. The landing
  is then 0.576 um tall and the V7 array of eight cuts is centred with 31 nm
  at its ends. Each strap still sits in the middle of a gap between M6 pairs.
* After stitching, every port that switches gets a buffer of its own (the
  scan ports had none) and every port net is held against repair.
* The sign-off feed points are written from the M9 straps of the routed
  layout by ``make feed-points``, because the outline is derived again from
  the new synthesis and the old points would fall off the die.

Not checked here: setup, hold and the electrical rules of this database (in
the timing run), IR drop and power (no activity), and DRC outside the 112
windows drawn.
