First routed layout
===================

The placed design was taken through the clock trunk, the local trees, post-tree repair, routing, the final
report and the GDS merge (``make final gds``), on commit ``e188acd`` with the layout flow of this run in the
working tree. Both corners are loaded from placement on, with a hold margin of 15 ps. The whole flow from
the floorplan to the GDS took 3 minutes 57 seconds on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
   * - Floorplan, macros, taps, grid
     - 11
     - 911
   * - Placement
     - 40
     - 1,192
   * - Trunk, trees and post-tree repair
     - 53
     - 2,036
   * - Global route and repair
     - 28
     - 2,265
   * - Detailed route and fill cells
     - 24
     - 1,827
   * - Final report and GDS merge
     - 31
     - 1,870

Register file pins
------------------

The first global route stopped with DRT-0073, because 1,925 pins of the register files lay between M4
tracks. A register file has its pins on M4 at the track pitch from its origin, and the macro rows stood
flush with the core edges, which are no whole number of pitches from the first track. The hook
``flow/macro_tracks.tcl`` now moves each macro onto the track grid, 0.020 or 0.036 um down in the north row
and 0.024 um up in the south row. Since the 64x64 and 128x64 macros differ in height by 5.6 um, which is no
whole number of 0.048 um pitches, no outline keeps every macro both flush and on the grid.

The next detailed route left 547 violations after four rounds, 59 of them shorts, all at two macros
(``u_rx_path.u_payload_queue.g_ram[2]`` and ``u_tx_path.u_payload_queue.g_ram[2]``). The router had run
the pin wires on one face into the macro's own M4 supply stripes::

   [WARNING DRT-9910] 547 violations are left after 4 rounds; this layout does not close.
   violation type: Short   srcs: net:_017312_ net:VSS   bbox = (74.3140, 1.1520) - (74.3290, 1.1760) on Layer M4
   [ERROR RCX-0577] 60 faults of the layout; no parasitics are kept.

Extraction refuses a layout with shorts, so the final report stopped. The two back-to-back pairs that hold
these macros were moved by 0.016 um in x, and the same flow then routed with no violation. Why those two
places failed is not known.

Clocks
------

The ``tl_clk`` mux is moved to the middle of the east edge, and three BUFx12f stages carry the trunk
west along the gap between the fences to the five taps at its end. The tree tool builds below each tap
alone, and the first trees ended 60 to 80 ps apart (engine and free trees near 255 ps, receive and
transmit trees near 325 ps). The post-tree hook now adds BUFx4 stages after the faster taps. Register file
clock pins first hung on the nearest leaf came out up to 134 ps late, because a receive header macro lies
47 um from the nearest leaf of its tree, so each now has a buffer of its own fed one level above a leaf.

Figures below are from the final DEF and SPEF at SS (``make check-targets``). Arrivals are midpoints of
early and late, and insertion is the late arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - First trees
     - Final layout
     - Target
   * - Trunk arrival at each tap
     - 133 ps
     - 107 to 108 ps
     - 120 ps, within 20 ps
   * - ``tl_clk`` insertion, latest
     - 458 ps
     - 319 ps
     - at most 350 ps
   * - ``tl_clk`` skew
     - 207 ps
     - 34 ps
     - at most 80 ps
   * - ``fab_clk`` insertion, latest
     - 268 ps
     - 224 ps
     - at most 350 ps
   * - ``fab_clk`` skew
     - 46 ps
     - 36 ps
     - at most 80 ps
   * - ``dl_*`` interface registers
     - not measured
     - within 20 ps
     - within 30 ps
   * - ``tl_clk`` flops behind a gate
     - 95.1%
     - 95.1%
     - at least 90%

The first-trees column gives late arrivals from the flow's estimate after the first tree, which had four
trunk stages and no balancing.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS, all paths
     - -176.2 ps
     - -3.0 ps
   * - Setup TNS
     - -340.1 ps
     - -3.0 ps
   * - Setup WNS, ``tl_clk`` and ``fab_clk``
     - +104.4 ps, +109.1 ps
     - +216.6 ps, +336.1 ps
   * - Hold WNS
     - +15.2 ps
     - +9.9 ps

The only setup misses are ``dl_rx_ready`` and ``dl_tx_valid`` on the path from ``tl_rst_n``. That path is
bounded by the reset's ``set_max_delay 1000 -ignore_clock_latency``, but once the tree is built its input
delay takes the reference pin's latency (about 326 ps) while the output delay of 765 ps stays, which leaves
235 ps. Layout repair cannot close this, and the constraint needs a decision.

Global route ended with an overflow of 7 tracks on 7 edges (24.8% of the resources used). Detailed routing
left no violation. Repair after the tree and at global route added about 8,300 hold buffers, and the worst
endpoints it listed were scan inputs of flops. The design area went from 15,073 um2 after placement to 15,867 um2 (65% of the core).

Failed or not checked
---------------------

* ``make check-floorplan`` fails ``u_rx_path_flush`` and ``u_tx_path_flush``, since the macros now stand
  up to 0.036 um off their core edges.
* ``make signoff`` was not run as a whole. Its parts were run one by one: the flow, the target checks, and
  the sign-off run recorded in ``runs/first_signoff.rst``.
* ``make views`` wrote the views, but they were not read back into another design.
