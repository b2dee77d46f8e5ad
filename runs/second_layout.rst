Second routed layout
====================

The first sign-off (``runs/first_signoff.rst``) failed hold and removal in scan shift and the port buffer
item, which belong to the layout. This layout starts from the same netlist and placement and changes the
post-tree step only. It took 92 seconds for the tree and its repair, 36 for global route, 46 for detailed
route on 6 threads and 42 for the final report and GDS.

Changes
-------

* The fabric tree is delayed to the link trees' target (four BUFx4 after the ``fab_clk`` mux). In shift
  both domains run on ``scan_clk``, and the fabric leaves had ended about 80 ps before the link leaves.
* Hold is repaired in shift after the functional repair, at both corners, in a session where shift is the
  only mode loaded. With both modes loaded the repair chased misses that single-mode timing does not show
  (-506 ps in the repair's own table, -45 ps in a session of shift alone) and added 5,982 buffers without
  closing them, so that version was dropped.
* ``scan_clk``, ``scan_in[7:0]`` and ``scan_out[7:0]`` get a BUFx4 at the port in the trunk hook. Hold
  repair pads a scan input only behind its buffer.

Results
-------

Timing is from the final DEF and SPEF, one mode and one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - Setup WNS, ``func`` SS
     - -176.2 ps
     - -177.2 ps
   * - Setup TNS, ``func`` SS
     - -340.1 ps
     - -340.9 ps
   * - Hold WNS, ``func`` SS and FF
     - +15.2 ps, +9.9 ps
     - +21.3 ps, +7.4 ps
   * - Hold WNS, ``shift`` SS and FF
     - -118.4 ps, -70.3 ps (sign-off)
     - -29.8 ps, -19.7 ps
   * - Hold TNS, ``shift`` SS
     - not measured
     - -110.2 ps
   * - ``fab_clk`` insertion, latest
     - 224 ps
     - 319 ps
   * - ``tl_clk`` insertion, latest
     - 319 ps
     - 321 ps
   * - Global route overflow
     - 7
     - 16
   * - Detailed route violations
     - 0
     - 0
   * - Design area
     - 15,867 um2
     - 15,983 um2
   * - Hold buffers
     - 8,291
     - 10,329

The shift misses left are removal checks from ``fab_rst_n`` into ``u_fab_rst_sync`` and
``u_fab_rst_tl_sync`` (-29.8 ps at SS). Repair at global route times the functional mode only, where the
reset inputs carry ``set_false_path -hold``, and it took delay out of these paths again. All 18 items of
``make check-targets`` pass on this layout, and ``runs/second_layout.png`` shows it routed, without the
supply grid.

Sign-off of slack and electrical
--------------------------------

``signoff run signoff/natron_tl.toml --only slack,electrical --out build/signoff/second_slack`` took
10 minutes on this layout and failed both checks, with far smaller misses than the first sign-off::

   fail output_setup/func/SS: -0.17582 ns (at least 0), tl_rst_n to dl_rx_ready; 2 of 621 endpoints miss
   fail removal/shift/SS: -0.028454 ns (at least 0), fab_rst_n to u_fab_rst_tl_sync.stage1$_DFF_PN0_/RESETN
   fail hold/shift/SS: -0.001873 ns (at least 0), dl_fc_hdr[1] to u_engine.u_fc_sampler.limit_hdr[1]$_DFFE_PP_/D
   fail port_buffers: 1 ports meet logic with no buffer or pad between: dl_fc_hdr[1]

.. list-table::
   :header-rows: 1

   * - Item
     - First sign-off
     - Second layout
   * - Setup, ``func`` SS
     - -172.2 ps, 2 endpoints
     - -175.8 ps, 2 endpoints
   * - Hold, ``shift`` SS
     - -97.4 ps, 901 endpoints
     - -1.9 ps, 2 endpoints
   * - Removal, ``shift`` SS
     - -118.4 ps, 6 endpoints
     - -28.5 ps, 4 endpoints
   * - Ports without a buffer
     - 9
     - 1 (``dl_fc_hdr[1]``)

The buffer of ``dl_fc_hdr[1]`` was taken out by a repair step after the trunk hook, and its hold miss in
shift is the same path. The other checks of the full run were not repeated on this layout.
