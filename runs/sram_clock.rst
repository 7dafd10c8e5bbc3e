SRAM clock branches
===================

The B sign-off of the layout of commit 4d31d7b failed on 16 fanout RAM clock
pins at up to 114 ps at SS against B's 90 ps, because B freezes the tree and
the timer holds every pin of it to that limit. Each pin lies at the south
end of its 85 um pin channel and was driven by one BUFx8 at the mouth. A
BUFx24 there still gave 75 to 87 ps, limited by the wire, and the router
narrows a wide rule back to the least width in this kit.

The fix is a clock pocket of seven short rows at the south end of each pin
channel. It is blocked through placement and the tree, then opened with a
tap at each end of every row. Each fanout RAM is clocked by a BUFx8 at the
mouth that drives the channel wire into a BUFx12f in the pocket, beside the
pin. Each bitmap register file gets a BUFx24. Clock-tree buffers whose
loads see more than 65 ps with estimated wires are then sized up, and the
timing repair after global routing is followed by one more design repair.

Every layout below was built with ``make finish`` at 8 threads on the RTL
of c61ee15 and read with the flow's extraction (``make check-skew``, ``make
timing``), unless a sign-off run is named.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - layout
     - SRAM branch taps
     - worst clock pin at SS (ps)
     - skew SS / TT / FF (ps)
     - SRAM pins against registers at SS
     - setup / hold FF (ps)
   * - commit 4d31d7b (before)
     - leaf input, one BUFx8
     - 114 (sign-off)
     - 63.8 / 51.3 / 47.4 (sign-off)
     - 30 ps ahead as planned
     - +48.8 / +7.8 (sign-off)
   * - pockets, leaf taps
     - leaf input, two stages
     - 44.7
     - 76.8 / 60.3 / 52.6
     - fanout RAMs 411 to 425 ps, registers 348 to 373
     - not read
   * - pockets, taps moved up
     - toward 30 ps ahead, the walker branches on the gate's top net
     - 44.5 at sinks, 121.1 at the branch inputs (sign-off)
     - 69.0 / 50.1 / 41.0
     - 321 to 361 ps, registers 354 to 390
     - +42.9 / +8.2
   * - pockets, taps within 40 um
     - nearest lead among nets with a driver within 40 um
     - 71.5
     - 105.2 / 77.2 / 62.3
     - seven fanout RAMs 416 to 427 ps
     - not read
   * - pockets and repeaters (commit 2cea644)
     - moved up, never on a gate's net, repeaters beyond 60 um
     - 63.7
     - 64.0 / 42.6 / 32.5
     - 322 to 375 ps, registers 355 to 386
     - +28.9 / +7.2

Leaf taps put the two-stage branches 50 ps behind the registers. Moving
them up the tree met the planned lead, but the walker's tree descends from
the north-west of the logic, so all eight walker branches were tapped on the
gate's top net, which then spanned the belt. The skew check looked only at
sinks and passed it. The whole A and B sign-off runs of that layout (started
on the working tree of a4d32dd) failed ``electrical``::

   fail slew/func/SS: 2 pins over; worst sram_clock_u_walker_g_bank_7_u_bank_u_ram_u_ram/A 0.121 ns (at most 0.12)
   fail slew/func/SS: 8 pins over; worst sram_clock_u_walker_g_bank_7_u_bank_u_ram_u_ram/A 0.121 ns (at most 0.09)

The B run was stopped after that result. The A run went on and passed every
other group it reached. The skew check now also holds the inputs of the
tree's own buffers to 85 ps, and fails that layout at 121.1 ps.

Keeping the taps near their branches (40 um) left seven fanout RAMs at the
leaf level and the skew at 105 ps, so that layout was not used. The final
layout taps each branch as high as the lead asks, never on a net that a
clock gate drives, and feeds the branches beyond 60 um of the tap's driver
through a BUFx24 repeater on each side. The repeater costs a stage, so the
six far fanout RAMs are clocked at about the mean register arrival instead
of 30 ps ahead of it, while the bitmap register files (322 to 334 ps) and
the fanout RAMs of walker banks 2 and 3 (328 ps) keep the lead. Hold was
met without trouble (2,340 hold buffers, 1.52% of the cell area, against
2,627 on the layout with taps moved up).

The repair after global routing had left one data net of the layout with
taps moved up at 122.8 ps against 120 (``scripts/data_transition``), an
AO221x1 that the timing repair had sized down in front of a CKINVDCx20. The
extra design repair resized 16 cells and added 3 buffers, and no data net
of A is now over 120 ps.
