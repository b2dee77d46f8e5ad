Integration guide
=================

``natron_tl`` is delivered as one hard block, and the domain controller places four instances of it. Each
instance faces its data link layer on the east edge and the SoC fabric on the west edge, carries its scan
ports on the south edge and takes its supplies on M9 straps from the bumps above it. The four instances are
identical and independent of each other. Coordinates are in um from the lower-left corner of the die in the R0
orientation. Figures come from the full sign-off of ``ba22447``, the layout of release 1.4
(``runs/release_1_4_layout.rst``), unless a row or sentence names another source.


Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Value
   * - Die
     - 145.368 x 188.460 um (27,396 um2)
   * - Core
     - the whole die, 698 rows of 0.27 um
   * - Register files
     - Five along the north core edge and five along the south core edge, each with a 2 um halo
   * - Layers used
     - M1 to M7 for signals and the power grid, M8 and M9 for the power grid only, over the whole outline
   * - Outer margin
     - Shapes reach up to 23 nm beyond the north and south edges (see below)

The outline is derived in Floorplan and power grid, Outline. The core fills the die, so the cell rows run to
every edge. The threshold-voltage implant of the north and south edge rows reaches 23 nm beyond those edges,
and the half rails on them and the ends of the M9 straps 9 nm. The M1, M2, M6 and M8 rails and straps end on
the east and west edges, and the M5 and M7 straps on the north and south edges, and the LEF abstract carries
those ends as shapes of the ``VDD`` and ``VSS`` pins. Keep at least 0.1 um between an instance and any other
instance or cell, so that none of these shapes meets another. It uses every layer up to M9 over its whole area, so no
chip wire may cross an instance, and its pins are reached only from beside the edges. Leave routing room on
M4 east and west of each instance for the 339 and 955 pins of those edges, and on M5 below it for the scan
pins. The north edge carries no pins.


Pins
----

Spans run from the south end of the east and west edges and from the west end of the south edge. Within each
span the pins stand 0.096 um apart in bus order. Each signal pin is a 0.024 um wide shape that reaches
0.084 um into the die (0.096 um for the clock pins).

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 10 36

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``dl_tx_*``
     - east
     - M4
     - 136
     - 61.932 to 74.892
   * - ``tl_rst_n``
     - east
     - M4
     - 1
     - 84.780
   * - ``scan_clk``
     - east
     - M4
     - 1
     - 93.036
   * - ``tl_clk``
     - east
     - M4
     - 1
     - 94.236
   * - ``dl_fc_*``, ``dl_link_up``
     - east
     - M4
     - 24
     - 95.916 to 98.124
   * - ``dl_rxfc_*``
     - east
     - M4
     - 40
     - 98.220 to 101.964
   * - ``dl_rx_*``
     - east
     - M4
     - 136
     - 169.740 to 182.700
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``
     - west
     - M4
     - 337
     - 31.788 to 64.044
   * - ``m_axi_r*``
     - west
     - M4
     - 137
     - 69.804 to 82.860
   * - ``fab_clk``
     - west
     - M4
     - 1
     - 94.236
   * - ``fab_rst_n``, ``irq_*``
     - west
     - M4
     - 6
     - 97.452 to 97.932
   * - ``s_axi_r*``
     - west
     - M4
     - 137
     - 105.612 to 118.668
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``, ``m_axi_ar*``
     - west
     - M4
     - 337
     - 145.644 to 177.900
   * - ``scan_in[7:5]``, ``scan_out[7:5]``
     - south
     - M5
     - 6
     - 8.172 to 8.652
   * - ``scan_en``, ``scan_mode``
     - south
     - M5
     - 2
     - 11.532 to 11.628
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - south
     - M5
     - 10
     - 133.740 to 134.604
   * - ``VDD``, ``VSS``
     - top
     - M9
     - 20 straps each
     - see Supplies and bumps

``scan_clk`` sits 25 tracks (1.2 um) south of ``tl_clk``, where both clock muxes reach it along the link
trunk and the fence gap. The two functional clock pins are fixed at the middle of their edges and
``scan_clk`` beside ``tl_clk``, but the pin placer sets every other pin inside the span that the floorplan allows
(Floorplan and power grid, Pins), so the positions can move from one build to the next. Take them from the
LEF abstract of the build that you integrate.


Orientation
-----------

You can place an instance in R0 (DEF ``N``) or mirrored about the x axis in MX (DEF ``FS``). No other
orientation is allowed.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Orientation
     - What moves
     - Allowed
   * - R0
     - Nothing
     - yes
   * - MX
     - The north and south edges swap, so the scan pins and the transmit register files go north and the
       receive register files south. East and west pins stay on their edges with y replaced by
       188.460 - y, so ``dl_rx_*`` comes near the south end. The M9 straps keep their x positions.
     - yes
   * - MY, R180
     - East and west swap, so the link pins face the fabric and the AXI pins face the data link layer,
       which breaks the east-west data flow. The straps move to 145.368 - x, which puts each VDD strap
       within 8 nm of where a VSS strap was.
     - no
   * - R90, R270 and their mirrors
     - The rows would run north to south, and the edge pins would lie on a layer of the wrong direction.
     - no

Because the north edge carries no pins, an R0 instance and an MX instance can be stacked with their north
edges facing each other. Under MX the bump plan below mirrors with the block, so its feed rows lie at
188.460 - y.


Supplies and bumps
------------------

``VDD`` and ``VSS`` are the only supply pins. Each is a set of 20 vertical M9 straps, 2.0 um wide, running
from y = -0.009 to 188.469. The VDD straps are centered at x = 6.08 + 7.2k and the VSS straps at
x = 2.48 + 7.2k, for k = 0 to 19, so the rails alternate every 3.6 um. The chip connects to these straps
directly, and the block has no ring. Place each instance at an x where its VDD straps land on the VDD
pattern of your grid or bumps.

The IR figures below assume the bump plan of the sign-off configuration. Each pad is a 16 um bump that covers
two straps of its rail and feeds each of them at three points 6 um apart. Only pads that lie wholly over the
die are counted.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Rail
     - Pads
     - Straps fed (x)
     - Feed rows (y)
   * - VDD
     - 9
     - 27.68 and 34.88, 70.88 and 78.08, 114.08 and 121.28
     - 33.9 to 45.9, 83.9 to 95.9, 133.9 to 145.9
   * - VSS
     - 12
     - 45.68 and 52.88, 88.88 and 96.08, 132.08 and 139.28
     - 8.9 to 20.9, 58.9 to 70.9, 108.9 to 120.9, 158.9 to 170.9

If your bump map puts fewer pads over an instance, or farther from these straps, the drop inside the block
rises and the IR check must be run again with your pad positions. The grid itself is described in Floorplan
and power grid, Power grid.


Power
-----

Power is taken at TT over the testbench's workload run, which streams 256-byte DMA writes and reads for
4,249 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power of one instance
   * - Register files
     - 54.9 mW
   * - Sequential cells
     - 20.5 mW
   * - Clock network
     - 7.6 mW
   * - Combinational cells
     - 2.3 mW
   * - Total
     - 85.4 mW
   * - Leakage, within the total
     - 1.4 mW

Four busy instances draw about 341 mW. The register files' power comes from their Liberty views, and the
switching activity from a simulation without cell delays, so the register file share is an estimate and
glitch power is left out.


IR drop
-------

The sign-off IR check solves the block's own grid from ideal sources at the pad points of the bump plan,
with the workload power and a 0.7 V supply. Its limit of 2.5% per rail covers only the drop inside the block,
from the M9 straps to the cell rails. The drop in the bumps, the package and your grid comes on top of it, so
the share of your budget left for them is the total less the block's drop below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - Worst drop
     - Share of 0.7 V
     - Average drop
     - Worst point
   * - VDD
     - 15.5 mV
     - 2.21%
     - 3.57 mV
     - (35.7, 186.6)
   * - VSS
     - 10.3 mV
     - 1.47%
     - 2.33 mV
     - (35.7, 186.3)

Both worst points lie in the north-west, beside the receive register files and away from the nearest pads of
their rail. Both are clock buffers of the receive register files.


Clocks
------

``tl_clk`` and ``fab_clk`` enter at the middle of the east and west edges and each passes through a clock mux
that selects ``scan_clk`` in shift. ``tl_clk`` then runs along the planned trunk to its regional gates, and
``fab_clk`` feeds one tree (Clocks, resets and scan). The two clocks are asynchronous to each other.

The insertion below runs from the clock pin to the register clock pins, midway between early and late
arrival unless the row says otherwise. The means come from the sign-off clocks check, the latest register
and the skew from the clock target check, all on the layout of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - ``tl_clk``
     - ``fab_clk``
   * - Mean insertion at the registers, SS
     - 241.4 ps
     - 230.0 ps
   * - Mean insertion at the registers, TT
     - 182.0 ps
     - 175.2 ps
   * - Mean insertion at the registers, FF
     - 149.7 ps
     - 145.6 ps
   * - Latest register, SS with late derate
     - 283.6 ps
     - 258.8 ps
   * - Skew, SS
     - 53.0 ps
     - 17.7 ps

The ``dl_*`` and AXI budgets count from the mean insertion at the block's registers (Clocks, resets and
scan, Timing budgets), and the outside share of each budget assumes that its own registers see the same edge.
Build your ``tl_clk`` tree so that the data link layer's registers are clocked at the arrival at the
instance's ``tl_clk`` pin plus the mean insertion above, and your ``fab_clk`` tree so that the AXI
interconnect's registers are clocked at the ``fab_clk`` pin arrival plus its mean insertion, at each corner.
Any difference between the two comes out of one side's budget. The block has little to lend, because its
worst setup path starts at ``dl_fc_data[3]`` with 44.6 ps of slack.

Every input was timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output with a 4 fF load. A weaker driver
or a larger load uses up the same budgets. In shift, ``scan_clk`` reaches the registers 254.0 ps after its
pin at SS on average, and 304.2 ps at the latest.


Resets
------

``tl_rst_n`` resets the link side and ``fab_rst_n`` the fabric side. Both are active low and assert
asynchronously. Their release is synchronized inside the block, so you can release them at any time and in
either order (Clocks, resets and scan, Resets).

Each reset is handed to the other domain and acknowledged back before its domain opens again, so both clocks
must run while either domain leaves reset. While one domain is in reset, the partners of the other must
finish what they started. The data link layer keeps taking the beats of a TLP already on ``dl_tx``, and the
AXI interconnect keeps taking the W beats of every write burst already addressed on ``m_axi``. Otherwise the
reset handshake does not end. What each reset alone does at the ports is given in the Natron-TL interface
specification, Reset of one domain.

At power-on, bring up an instance as follows:

1. Tie ``scan_mode`` and ``scan_en`` to 0.
2. Start ``tl_clk`` and ``fab_clk`` with both resets low.
3. Hold each reset low for at least 4 cycles of its own clock, then release both.
4. Wait until ``PCR_STATUS[1]`` reads 0 before you count on the link side. CPU requests that need the link
   get SLVERR until ``PCR_STATUS[3]`` reads 1.


Scan
----

Scan uses eight chains from ``scan_in[n]`` to ``scan_out[n]``. You shift them on ``scan_clk`` at up to 100 MHz
with ``scan_mode`` and ``scan_en`` at 1. The port budgets in shift and the inversion at every stage are given
in Clocks, resets and scan (Timing budgets and Scan). The chains are stitched by location after placement, so
their lengths change with each build. The lengths below are those of the stitch of release 1.4, as the scan flush check
of CI traced them at global placement.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Chain
     - Clock
     - Flops
     - Pattern at ``scan_out``
   * - 0
     - ``tl_clk``
     - 2,147
     - inverted
   * - 1
     - ``tl_clk``
     - 2,148
     - as shifted in
   * - 2
     - ``tl_clk``
     - 2,147
     - inverted
   * - 3
     - ``tl_clk``
     - 2,148
     - as shifted in
   * - 4
     - ``tl_clk``
     - 2,148
     - as shifted in
   * - 5
     - ``fab_clk``
     - 3,214
     - as shifted in
   * - 6
     - ``fab_clk``
     - 3,214
     - as shifted in
   * - 7
     - ``fab_clk``
     - 3,215
     - inverted

The chains hold all 20,381 scan flops. The four reset synchronizer flops stay outside them. A full load takes
3,215 shifts, 32.2 us at 100 MHz.


Views
-----

``make views`` writes the hand-off views of the final layout into ``build/natron_tl/views``:

* the GDS and the routed netlist,
* the SPEF at SS and at FF, extracted by the layout tool with the platform's rules (ASAP7 has one set of
  extraction rules, so the two differ only in rounding),
* the SDC of ``func`` and of ``shift``,
* a LEF abstract,
* a Liberty timing model of ``func`` and of ``shift``, each at SS and at FF.

The LEF abstract and the four timing models are also committed in ``views/``, and the sign-off run compares
them with the ones that it rebuilds. Use the LEF abstract for placement and routing, the Liberty models with
the SDC for timing at chip level, and the netlist with the SPEF when you time through the block flat. The GDS
is merged into the chip at stream-out.

The timing models assume the following:

* Every arc counts from the edge at the instance's own clock pin. Each instance has its own ``tl_clk``,
  ``tl_rst_n`` and link, so make the four ``tl_clk`` clocks separate at chip level, asynchronous to each
  other and to ``fab_clk``, and time each instance's ``dl_*`` ports and ``tl_rst_n`` only against its own
  ``tl_clk``. All four instances share ``fab_clk``.
* The clock insertion is carried by ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock
  pins, which the timer reports as the instance's clock latency. They equal the flat block's figures
  without derate (below). Balance your registers to them as described in Clocks.
* The setup and hold constraints carry the block's 5% derate (10% on the register files). The
  clock-to-output and insertion arcs carry none, so your own derate applies to them. The models hold no
  clock uncertainty and no input driver, and an output's tables are indexed by the total load on the pin.
* ``scan_mode`` and ``scan_en`` are 0 in the ``func`` models and 1 in the ``shift`` models.
* Where one signal reaches several inputs of a gate, the inputs are timed one by one, as the sign-off timer
  times them. The layout tool's default, which times them as switching together, gave a model whose hold
  constraint at ``m_axi_arready`` was 13.2 ps above its own flat timing.

``shift`` needs models of its own. With ``scan_mode`` and ``scan_en`` at 0, ``scan_clk`` reaches no register
and the scan outputs are held low, so the ``func`` models have no arc for the scan ports. In the ``shift``
models every port is timed against ``scan_clk``, which lets you time the chains between instances.

.. list-table:: Insertion in the timing models (equal to the flat block on the same parasitics)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock and corner
     - Earliest, rise
     - Latest, rise
     - Earliest, fall
     - Latest, fall
   * - ``tl_clk``, SS
     - 219.9 ps
     - 265.7 ps
     - 219.4 ps
     - 284.6 ps
   * - ``fab_clk``, SS
     - 207.6 ps
     - 234.8 ps
     - 210.4 ps
     - 242.5 ps
   * - ``scan_clk`` in ``shift``, SS
     - 223.6 ps
     - 277.4 ps
     - 227.5 ps
     - 299.4 ps
   * - ``tl_clk``, FF
     - 137.4 ps
     - 162.2 ps
     - 138.7 ps
     - 167.7 ps
   * - ``fab_clk``, FF
     - 130.9 ps
     - 150.7 ps
     - 132.1 ps
     - 156.5 ps
   * - ``scan_clk`` in ``shift``, FF
     - 141.5 ps
     - 170.0 ps
     - 143.0 ps
     - 177.1 ps

``make check-abstract`` compares each model with the flat block, timed on the same parasitics, for each
interface group: the worst setup and hold constraint at the inputs, the clock-to-output at the outputs and
the insertion at the clock pins, which must agree within 1% or 2 ps. On the layout of release 1.4 all 110
items agree in both modes at SS and FF (Runs, Release 1.4 layout). On the layout of release 1.0 nine inputs
were also timed in the sign-off timer on the same parasitics (``func`` at SS). It read setup within 0.3 ps of the model and hold 1.0 ps (``tl_clk`` inputs) to 2.0 ps (``fab_clk``
inputs) above it, so leave 2 ps of hold margin at the ports when you time the instances from the models.


What the views leave out
------------------------

* Crosstalk. The sign-off timing has no crosstalk delay or noise analysis, and the views carry none.
* The register files at SS and FF. Their Liberty view is typical only and is derated by 10% instead, so every
  figure that rests on it is an estimate.
* The drop inside the block. Timing was signed off at the library voltages with no IR drop.
* Power. The Liberty model carries timing only, so take power from Power above.
