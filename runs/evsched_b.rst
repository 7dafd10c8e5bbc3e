B-stepping ECO and sign-off run
===============================

The B stepping raises the hold uncertainty of both clocks from 6 to 10 ps
and lowers the transition limit on data paths from 120 to 90 ps. It was made
by ``make eco`` on the routed A layout of commit 4d31d7b (RTL of c61ee15),
at commit 31c075c, and judged by::

   signoff run signoff/evsched_b.toml -j 4 --record --out build/signoff/evsched_b

Sizing and cause
----------------

Read under the B constraints with the flow's extraction, the A layout kept
its setup slack (+31.7 ps in ``func`` at SS) and met hold with +4.0 ps at FF
and +20.9 ps at SS, because A had been repaired with a hold margin of 5 ps.
26 data pins on 24 nets lay between 90 and 93.7 ps of transition. The four
clock buffers beside the bitmap register files (up to 109.6 ps) and the
fanout RAM clock pins (up to 104.0 ps) also exceed 90 ps, but the tree is
frozen and its nets are no data nets, so the B constraints set the 90 ps
limit on the data paths of both clocks and leave the clock nets at the
120 ps of A. A first ECO run with the limit on the whole design had listed
those clock pins as violations.

The A pass sized the ECO at one data net over 90 ps and no endpoint with
less than 4 ps of hold slack, on the sign-off extraction. The ECO's hold
repair started from a worst slack of +3.7 ps, above its margin of 3 ps, and
still padded 241 endpoints that the router's repair judges too narrow for
coupling and variation, which raised the worst slack to +5.2 ps.

ECO
---

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - repair
     - buffers added
     - cells resized
     - nets routed again
   * - transition toward 85.5 ps
     - 24
     - 2
     - 24
   * - hold, narrow endpoints
     - 129
     - 87
     - 128

The 242 touched cells are 0.25% of the 95,306 placed A cells, against 3%
(2,859). Every untouched cell stayed in place, since only new and resized
cells were legalized. The wires of 162 nets were removed and routed again
around the A wiring, which left no router violation. The ECO, the flow's
final report and the GDS took about a minute at eight threads. The routed B
netlist was proved equal to the RTL with ``make equiv`` in 36 seconds.

Figures from the flow's extraction, ``func`` mode (``make timing`` with the
B constraints):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - A layout, B constraints
     - B layout
   * - setup WNS at SS (ps)
     - +31.7
     - +31.7
   * - hold WNS at SS (ps)
     - +20.9
     - +23.6
   * - hold WNS at FF (ps)
     - +4.0
     - +5.5
   * - worst data-path transition at SS (ps)
     - 93.7
     - 86.0
   * - placed cells
     - 95,306
     - 95,459

Sign-off
--------

The whole sign-off run of B had not finished when this record was written.
