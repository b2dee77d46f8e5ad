Floorplan and power grid
========================

The block is a rectangle whose east and west sides are 1.3 times its north and south sides. Receive traffic
crosses the north half from east to west and transmit traffic crosses the south half from west to east, so
the receive register files stand in a row along the north core edge and the transmit register files along the
south edge. Fabric logic fills the west 40% of the band between the rows, link logic the east 40%, and the two
engine fences sit in the middle fifth on the horizontal center line. The sizes below are derived from the
synthesized netlist (Natron-TL specification, Units), and coordinates are given in um from the lower-left
corner of the die.


Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Derivation
     - Value
   * - Standard cells
     - 79,648 cells of the synthesis that fixed the outline, by their LEF areas
     - 11,773.5 um2
   * - ``fakeregfile_128x64``
     - 6 x 8.36 x 33.60 um
     - 1,685.4 um2
   * - ``fakeregfile_64x64``
     - 4 x 8.36 x 28.00 um
     - 936.3 um2
   * - Core area
     - (11,773.5 + 2,621.7) / 0.54
     - 26,658 um2
   * - Core width (north and south sides)
     - sqrt(26,658 / 1.3), rounded to whole 0.054 um sites
     - 143.208 um (2,652 sites)
   * - Core height (east and west sides)
     - 1.3 x width, rounded to whole pairs of 0.27 um rows
     - 186.300 um (690 rows)
   * - Die
     - core plus 1.08 um (4 rows) on every side
     - 145.368 x 188.460 um (27,396 um2)
   * - Utilization at the start, ``126f5c9``
     - (11,788.4 + 2,621.7) / (143.208 x 186.300)
     - 54.0%
   * - Utilization at the start, ``bfed410``
     - 80,290 cells, from the floorplan check of CI
     - 54.4%
   * - Utilization at the start, release 1.1
     - 80,591 cells, from the floorplan check
     - 55.0%
   * - Core in release 1.3
     - die less 0.27 um (1 row) on every side
     - 144.828 x 187.920 um (27,216 um2)
   * - Utilization at the start, release 1.3
     - 81,558 cells, (12,307.0 + 2,621.7) / (144.828 x 187.920)
     - 54.85%
   * - Core since release 1.4
     - the whole die
     - 145.368 x 188.460 um (27,396 um2)
   * - Utilization at the start, release 1.4
     - 82,729 cells, (12,422.8 + 2,621.7) / (145.368 x 188.460)
     - 54.92%

Utilization counts standard cells and macros over the whole core. Once the halos are taken out, the cells
fill about 51% of the area left to them.

The outline was fixed at the synthesis that first held the completion staging buffer and the reset bridges
(Design review, R1 and R3). The later fixes of ``126f5c9`` added 264 cells and 14.9 um2, for which
``make outline`` would widen the core by one site (143.262 um), and the outline was kept. The floorplan stage
reports 54.2%, because it adds 858 tie cells and sizes up a few gates first.

The closure fixes of ``bfed410`` (Design review, Closure review) raised the synthesis to 80,290 cells. The
outline stays as it was fixed, so the starting utilization rose to 54.4% (54.6% as the floorplan stage
reports it), within the 1% that the floorplan check allows around the 54% target.

The ECC injection columns of release 1.1 added 1,240 cells and 256 um2 at the default synthesis effort, which
put the starting utilization at 55.40%, outside that 1%. Synthesis now runs at its highest effort, which
builds the same RTL in 80,591 cells and 14,666.9 um2, 54.97% of the core. The outline stays as it was fixed,
because the die-area goal leaves no room to widen it, so 0.03% of the allowance is left.

The RTL of release 1.2 alone would start at 55.27% of that core, and release 1.3 adds cells to it. The die
stays as it was fixed, so release 1.3 narrows the margin between core and die from 1.08 um (four rows) to
0.27 um (one row) on every side, which gives the core 2.0% more area. The fixes of release 1.4 would start at
55.28% of that core, so the core now fills the die. The power grid's strap offsets count from the core edge and
grew by the same 1.08 um in all, so every strap stays where it was on the die, under the bump points of the
sign-off configuration. With no margin, the implant of the north and south edge rows reaches 23 nm beyond the
die, and the half rails on those edges and the ends of the M9 straps 9 nm (Integration guide, Outline and
keep-outs). A trial with a 27 nm margin, on a die one site narrower and 54 nm taller within the die-area
goal, left the detailed router between 2 and 11 violations from its sixth iteration on, and was stopped.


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
     - (144.83 - 95.8) / 2
     - 24.5 um
   * - Row band height
     - 33.6 um macro plus 2 um halo
     - 35.6 um
   * - Middle band
     - 187.92 - 2 x 35.6
     - 116.7 um

The first macro from the writing end faces a channel of its own at that end, and the other four share two
channels. The macros sit flush with their core edge, on the manufacturing grid, with 2 um halos.

A channel holds the interface registers of the macros that face it. At about 144 registered signals a macro
these come to about 85 um2 of flops for two macros, with about 60 um2 of hold buffers at roughly five per
input pin. That is a quarter of the 470 um2 of tapped rows in a channel, and the rest takes the ECC stages and the buffers of the
macro clock pins. The pins of the east and west edges that lie beside a macro row leave through the 24.5 um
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
     - West 40% of the middle band (x below 58.2 um): ``axi_master`` and the ``s_axi_r*`` return in the north,
       ``axi_slave``, ``cfg_space``, ``tx_header_gen`` and the MMIO write queue in the south
   * - Link logic
     - East 40% of the middle band (x above 87.2 um): ``rx_checker`` north-east, ``tx_framer`` south-east
   * - Engine fences
     - Between the two, on the horizontal center line, ``u_engine/u_oce_primary`` north and
       ``u_engine/u_oce_shadow`` south, with the compare and commit logic, the ``tl_clk`` taps and the
       fabric clock mux in the gap

The fences are exclusive regions, so only their own engine is placed in them, and their clock and repair
buffers go in the 1.08 um channels left at each side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Derivation
     - Value
   * - Fence width
     - 20% of 144.83 um less two 1.08 um side channels
     - 26.81 um
   * - Gap between the fences
     - 6 um each side of the center line, rounded up to whole rows
     - 12.42 um
   * - Fence height, ``u_oce_primary``
     - 2,483 cells at 55% density over 26.81 um, rounded up to whole rows (release 1.3)
     - 23.76 um (88 rows)
   * - Fence height, ``u_oce_shadow``
     - 2,558 cells at 55% density over 26.81 um, rounded up to whole rows (release 1.3)
     - 24.57 um (91 rows)
   * - Room beside the center line
     - 93.96 - 35.6 - 6.21
     - 52.15 um
   * - Largest engine that fits
     - 52.15 x 26.81 x 0.55 / 0.14 um2
     - about 5,500 cells

The gap of 12.42 um meets the rule of at least 10 um between the fences. An engine above about 5,500 cells
no longer fits at 55% density, and the floorplan script then stops with the figures.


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
   * - ``scan_clk``
     - east
     - 1.2 um below ``tl_clk``
     - 1
   * - ``dl_tx_*``
     - east
     - 0.03 to 0.44
     - 136
   * - ``m_axi`` AW, W, B, AR
     - west
     - 0.63 to 0.97
     - 337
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
     - 337
   * - Scan, other than ``scan_clk``
     - south
     - both ends
     - 18

Spans are counted from the south end of the east and west edges. Pins of the east and west edges are on M4
and those of the south edge on M5, at least two tracks (0.096 um) apart. The densest spans hold 337 pins in
64.1 um, one pin every 0.190 um, which is half of what the spacing allows. The east edge has 339 pins and the
west edge 955. The pin placer packs each interface at the minimum spacing somewhere inside its span, and the
positions in the built layout are given in the Integration guide, Pins.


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

Static IR drop must stay at or below 2.5% per rail of the 0.7 V supply at which the sign-off check solves
the grid (17.5 mV), with 1.5 mW for each ``fakeregfile_128x64`` and 0.8 mW for each ``fakeregfile_64x64``
(12.2 mW for the ten macros). The sign-off workload takes the macros' power from their Liberty views instead,
about two thirds of the block's power (Integration guide, Power), and the grid is sized to that heavier load.
The sign-off check feeds each supply at bump points on M9, 16 um pads in rows 50 um apart, with nine pads of
VDD and twelve of VSS over the block (Integration guide, Supplies and bumps). With the mesh on a 7.2 um pitch,
every pad covers two M9 straps of its own rail, and the sign-off configuration feeds each of them at three
points along the pad.


Threshold voltages
------------------

LVT is the base threshold, and flops are LVT. Every cell on a clock path is SLVT (the clock muxes, the
trunk, port and tree buffers, the gates, ``rb_free`` and the register-file clock buffers), while the delay
buffers that balance the trees stay LVT. Timing repair also uses SLVT, and at most 35% of the cells may be
SLVT. The flow loads no other threshold.
