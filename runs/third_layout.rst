Third routed layout
===================

The first sign-off (``runs/first_signoff.rst``) failed static IR drop on both rails, at 9.13% on VDD and
6.02% on VSS against 2.5%, with the worst point at ``u_tx_path.u_hdr_queue.u_ram_hi``. This layout changes
the power grid only. It is rebuilt from synthesis of the RTL and constraints at ``cb780be``, which are newer
than those of the earlier layouts, so its timing figures are not a measure of the grid. The transmit edits
of ``af8ee45`` and ``3cb4abc`` came later and are not in it. Synthesis took about a minute, and layout to
GDS nine.

Cause
-----

The drop map of the first sign-off (``ir/VDD.voltage.csv``) shows the loss spread over the whole south band
of the block, not only at the macros. In 15 um bins, VDD fell by 10 to 15 mV in the middle of the block,
by 38 to 48 mV along the transmit macro row and by 24 to 38 mV along the receive row. The register files
drew 55.0 of the 82.6 mW of the workload, so each row pulls about 40 mA into a band 35 um deep. The
nearest VDD bumps are centered at y = 39.9 um, above the transmit row, which spans y = 1.1 to 34.7 um.

That current had to cross the M8 and M9 mesh, whose 1.6 um straps on a 21.6 um pitch cover 7% of the area
for each rail. Each bump fed one M9 strap only, since no second strap of its rail lay under the 16 um pad.
Below the mesh, a macro 8.36 um wide often had no M7 strap of a rail above it, so its current ran
sideways along M6, and only one or two M5 straps joined its 44 M4 pins of each rail.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Layer
     - First sign-off
     - Third layout
   * - M8, M9 mesh
     - 1.6 um straps, 21.6 um pitch
     - 2.0 um straps, 7.2 um pitch
   * - M5 over a macro
     - core straps, 5.4 um pitch
     - macro grid, 1.08 um pitch, 6 to 8 of each rail over a macro
   * - M7 over a macro
     - core straps, 10.8 um pitch
     - macro grid, 2.7 um pitch, 2 or 3 of each rail over a macro, joined to M8
   * - Macro grid halo
     - 2 um
     - 2 um at the sides, 1 um at the ends
   * - Bump feed points
     - 27 on VDD, 24 on VSS
     - 54 on VDD, 48 on VSS

The core's M5, M6 and M7 straps are unchanged, so the signal-track budget outside the macros stays as
``doc/floorplan.rst`` gives it. The macro grid takes the place of the core's M5 and M7 straps over each
register file. With a 2 um halo at the macro's ends, the rail row next to each payload macro lost its via
up (PDN-0257), so the halo there is 1 um. Every pad now covers two M9 straps of its rail, and the
``[power]`` sources feed each of them at the same three points along the pad as before.

Results
-------

The power and IR checks of sign-off ran on this layout, through a copy of the configuration whose
``[files]`` name this build. Together they took 20 minutes, 15 of them for the workload and power. Both
passed::

   PASS  power        4 of 4 items passed, 910 s
   PASS  ir           2 of 2 items passed, 1197 s
   drop/VDD pass 2.2733 % (at most 2.5), 15.9 mV at clk_macro_buf_8 (67.068, 176.85)
   drop/VSS pass 1.2464 % (at most 2.5), 8.72 mV at u_rx_path.u_hdr_queue.g_ram[1].u_ram.u_macro (25.726, 164.64)

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Third layout
   * - Worst drop, VDD
     - 9.13% (63.9 mV)
     - 2.27% (15.9 mV)
   * - Worst drop, VSS
     - 6.02% (42.2 mV)
     - 1.25% (8.7 mV)
   * - Average drop, VDD
     - 20.8 mV
     - 2.8 mV
   * - Average drop, VSS
     - 18.4 mV
     - 3.0 mV
   * - Drop at ``u_tx_path.u_hdr_queue.u_ram_hi``, VDD and VSS
     - 63.9 mV, 42.2 mV
     - 8.5 mV, 3.9 mV
   * - Workload power (register files)
     - 82.6 mW (55.0 mW)
     - 82.8 mW (54.9 mW)

Drops are at the typical corner's 0.7 V. VDD passes with 0.23 points to spare. Its worst point is no longer
a macro but the west end of the top row in the channel east of ``u_rx_path.u_payload_queue.g_ram[2]``,
where the macros' clock buffers sit about 5 um along the rails from the nearest M5 strap. The worst
register file on VDD is ``u_rx_path.u_hdr_queue.g_ram[0]`` at 11.6 mV.

The feed points changed together with the mesh, since the old points no longer lie on a strap of their
rail. The old feed of one strap for each pad was not run on the new grid, so this record does not split the
gain between the mesh and the feed points.

Routing
-------

Global route ended with the same overflow as the second layout, 16 tracks on 16 edges of M6 before repair
and 1 after it. The macro grid takes 3.2% of the M5 resources and 2.7% of M7, and the share used rose from
16.9% to 17.8% on M5 and from 16.2% to 17.0% on M7. Detailed routing took 63 seconds and ended with 0
violations (6,516 after the first pass, then 1,424, 740, 664, 427, 14, 2, 2 and 0). The routing check of
sign-off, run on its own, passed all five items (rules, shorts, opens, inside and top layer).

The DRC check of the same run passed with 0 violations, and the run took 31 minutes. Its deck ran on 51 of the die's 252
windows, and the register files are black boxes to it, so the vias onto their M4 pins are judged against
the LEF pins only. Markers in the rules that stock blocks also break rose from 35,325 to 56,606, and most
of the rise is in V7.M8.AUX.2, at the many more M7 to M8 vias::

   PASS  drc          3 of 3 items passed, 1848 s
   note: 56606 markers lie in 15 rules that stock blocks break too, and are not judged

Timing
------

The flow's final report gives a setup WNS of +54.3 ps and TNS of 0 in ``func`` at SS, against -177.2 ps
and -340.9 ps on the second layout, and hold in ``func`` of +12.7 ps at the fast corner. The second
layout's misses were the reset paths from ``tl_rst_n``, whose constraint and RTL changed between the two
runs, so the gain belongs to those edits and not to the grid. The design area is 16,006 um2 (15,983 on the
second layout). Timing with the drop applied was not run.
