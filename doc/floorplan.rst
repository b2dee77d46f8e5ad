Floorplan and power grid
========================

The block is a rectangle whose east and west sides are 1.3 times its north and south sides. Receive traffic
crosses the north half from east to west and transmit traffic crosses the south half from west to east, so
the receive register files stand in a row along the north core edge and the transmit register files along the
south edge. Fabric logic fills the west 40% of the band between the rows, link logic the east 40%, and the two
engine fences sit in the middle fifth on the horizontal center line. The sizes below are derived from the
planned 50,000 cells. The outline script recomputes them from the first full synthesis, and those figures
then replace the planned ones.


Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Derivation
     - Value
   * - Standard cells
     - 50,000 cells at about 0.14 um2
     - 7,000 um2
   * - ``fakeregfile_128x64``
     - 6 x 8.36 x 33.60 um
     - 1,685.4 um2
   * - ``fakeregfile_64x64``
     - 4 x 8.36 x 28.00 um
     - 936.3 um2
   * - Core area
     - (7,000 + 2,621.7) / 0.54
     - 17,818 um2
   * - Core width (north and south sides)
     - sqrt(17,818 / 1.3), rounded to whole 0.054 um sites
     - 117.072 um (2,168 sites)
   * - Core height (east and west sides)
     - 1.3 x width, rounded to whole pairs of 0.27 um rows
     - 152.28 um (564 rows)
   * - Utilization at the start
     - 9,621.7 / (117.072 x 152.28)
     - 54.0%
   * - Die
     - core plus 1.08 um (4 rows) on every side
     - 119.232 x 154.44 um

Utilization counts standard cells and macros over the whole core. Once the halos are taken out, the cells
fill about 51% of the area left to them.

The outline in use comes from the synthesis of the current RTL, whose completion staging buffer and reset
bridges (Design review, R1 and R3) raised the count from 72,202 to 79,648 cells. ``make outline`` gives
11,773.5 um2 of cells and 2,621.7 um2 of macros, so the core is 143.208 x 186.300 um at 54.0% and the die
145.368 x 188.460 um. The core keeps its lower-left corner, so the power grid's straps and the supply bumps
keep their places.


Macro rows
----------

Every pin of a register file lies on one long edge, on M4. The macros therefore stand back to back in pairs,
so that two pin edges face each other across a shared channel. Each row holds its three payload banks and its
two header banks, and is laid from its writing end, which is east for the receive row (the link side writes
it) and west for the transmit row (the fabric side writes it).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Derivation
     - Value
   * - Channel width
     - 14 um of tapped rows (rows narrower than 14 um beside a macro get no tap) plus a 2 um halo on each side
     - 18 um
   * - Row length
     - 5 x 8.36 um of macros plus 3 channels of 18 um
     - 95.8 um
   * - Margin at each end of a row
     - (117.07 - 95.8) / 2
     - 10.6 um
   * - Row band height
     - 33.6 um macro plus 2 um halo
     - 35.6 um
   * - Middle band
     - 152.28 - 2 x 35.6
     - 81.1 um

The first macro from the writing end faces a channel of its own at that end, and the other four share two
channels. The macros sit flush with their core edge, on the manufacturing grid, with 2 um halos.

A channel holds the interface registers of the macros that face it. At about 144 registered signals a macro
these come to about 85 um2 of flops for two macros, with about 60 um2 of hold buffers at roughly five per
input pin. That is a quarter of the 470 um2 of tapped rows in a channel, and the rest takes the ECC stages and the buffers of the
macro clock pins. The pins of the east and west edges that lie beside a macro row leave through the 10.6 um
end margin.


Regions and fences
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Place
   * - Receive macros
     - Row along the north edge, written from the east end, read from the west end
   * - Transmit macros
     - Row along the south edge, written from the west end, read from the east end
   * - Fabric logic
     - West 40% of the middle band (x below 46.8 um): ``axi_master`` and the ``s_axi_r*`` return in the north,
       ``axi_slave``, ``cfg_space``, ``tx_header_gen`` and the MMIO write queue in the south
   * - Link logic
     - East 40% of the middle band (x above 70.2 um): ``rx_checker`` north-east, ``tx_framer`` south-east
   * - Engine fences
     - Between the two, on the horizontal center line, ``u_engine/u_oce_primary`` north and
       ``u_engine/u_oce_shadow`` south, with the compare and commit logic and the ``tl_clk`` trunk in the gap

The fences are exclusive regions, so only their own engine is placed in them, and their clock and repair
buffers go in the 1.08 um channels left at each side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Derivation
     - Value
   * - Fence width
     - 20% of 117.07 um less two 1.08 um side channels
     - 21.25 um
   * - Gap between the fences
     - 6 um each side of the center line, rounded up to whole rows
     - 12.42 um
   * - Fence height
     - 2,500 cells (350 um2) at 55% density, over 21.25 um, rounded up to whole rows
     - 29.97 um (111 rows)
   * - Room beside the center line
     - 76.14 - 35.6 - 6.21
     - 34.33 um
   * - Largest engine that fits
     - 34.33 x 21.25 x 0.55 / 0.14 um2
     - about 2,870 cells

The gap of 12.42 um meets the rule of at least 10 um between the fences. The fence height is the tightest
margin of the floorplan. An engine above about 2,870 cells no longer fits at 55% density, and the floorplan
script then stops with the figures.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Interface
     - Edge
     - Span (share of the edge)
     - Pins
   * - ``dl_rx_*``
     - east
     - 0.56 to 0.97
     - 136
   * - ``dl_fc_*``, ``dl_link_up``, ``dl_rxfc_*``
     - east
     - 0.45 to 0.55
     - 64
   * - ``tl_clk``, ``tl_rst_n``
     - east
     - middle
     - 2
   * - ``dl_tx_*``
     - east
     - 0.03 to 0.44
     - 136
   * - ``m_axi`` AW, W, B, AR
     - west
     - 0.63 to 0.97
     - 341
   * - ``s_axi_r*``
     - west
     - 0.52 to 0.63
     - 137
   * - ``irq_*``, ``fab_clk``, ``fab_rst_n``
     - west
     - middle
     - 7
   * - ``m_axi_r*``
     - west
     - 0.37 to 0.48
     - 137
   * - ``s_axi`` AW, W, B, AR
     - west
     - 0.03 to 0.37
     - 341
   * - Scan
     - south
     - both ends
     - 19

Spans are counted from the south end of the east and west edges. Pins are on M4 at least two tracks
(0.096 um) apart. The densest span holds 341 pins in 52.5 um, one pin every 0.154 um, which is 62% of what
the spacing allows. The east edge has 338 pins and the west edge 963.


Power grid
----------

The grid has rails on M1 and M2 along every row, straps on M5, M6 and M7, and a mesh on M8 and M9 that
carries the block's supply pins on M9. M6 and M8 both run horizontal, so the M7 straps carry the current from
the mesh down to M6.

The register files take two thirds of the block's power through their M4 supply pins, so each macro has a
grid of its own that replaces the core's M5 and M7 straps over it. Its M5 straps join every M4 pin of each
rail six to eight times, and its M7 straps put two or three of each rail over every macro, each joined to
the mesh. Where two macros stand back to back, their grids share the strip between them and drop a few
straps there. The core's M6 straps run on across the macros.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 12 14 36

   * - Layer
     - Direction
     - Use
     - Width
     - Pitch of a pair
     - Signal tracks taken
   * - M1, M2
     - along rows
     - rails
     - 0.018 um
     - 0.54 um
     - cell rails only
   * - M5
     - vertical
     - straps
     - 0.12 um
     - 5.4 um
     - 8 of 112 tracks, 7%
   * - M6
     - horizontal
     - straps
     - 0.288 um
     - 5.4 um
     - 12 of 84 tracks, 14%
   * - M7
     - vertical
     - straps
     - 0.544 um
     - 10.8 um
     - 20 of 169 tracks, 12%
   * - M8
     - horizontal
     - mesh
     - 2.0 um
     - 7.2 um
     - no signal routing
   * - M9
     - vertical
     - mesh and supply pins
     - 2.0 um
     - 7.2 um
     - no signal routing
   * - M5, macro grid
     - vertical
     - straps over a macro
     - 0.12 um
     - 1.08 um
     - 8 of 22 tracks over the macro
   * - M7, macro grid
     - vertical
     - straps over a macro
     - 0.544 um
     - 2.7 um
     - 20 of 42 tracks over the macro

A strap takes its width plus one spacing, rounded up to whole tracks. Signals route on M1 to M7, and the
straps' share of each of M5, M6 and M7 must stay at or below 15%. M6 is the only horizontal signal layer over
a macro, so its 14% is the share that binds. The macro grid's M5 and M7 straps cover only the macros, which
stand against the north and south edges with no pins beyond them, so no signal has to cross a macro row
vertically. The via arrays between M6 and M7 and between M8 and M9 are given an explicit cut pitch, because
the default arrays break the deck's V6 and V8 spacing rules. M8 and M9 straps are 2.0 um wide, the widest
that the technology LEF allows on M8, and 1.6 um apart.

Static IR drop must stay at or below 2.5% per rail (15.75 mV at 0.63 V), with 1.5 mW for each
``fakeregfile_128x64`` and 0.8 mW for each ``fakeregfile_64x64`` (12.2 mW for the ten macros). The sign-off
workload takes the macros' power from their Liberty views instead, 54.9 of the block's 82.8 mW, and the grid
is sized to that heavier load. The sign-off check feeds each supply at bump points on M9, 16 um pads on a 50
um pitch, so about six bump sites of each rail fall on the block. With the mesh on a 7.2 um pitch, every pad
covers two M9 straps of its own rail, and the sign-off configuration feeds each of them at three points along
the pad.


Threshold voltages
------------------

LVT is the base threshold, and flops and clock buffers are LVT. SLVT cells are used only by timing repair,
and at most 35% of the cells may be SLVT. The flow loads no other threshold.
