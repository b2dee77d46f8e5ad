First full sign-off
===================

The layout of ``runs/first_layout.rst`` was given to ``signoff run signoff/natron_tl.toml --out
build/signoff/full`` once, with the supply bumps of ``[power]`` in place (16 um pads on a 50 um pitch for
each rail, fed at points along the M9 straps under each pad). The netlist and layout were made from the RTL
of commit ``e188acd``. While the run was going, RTL edits of five modules (``fc_sampler``, ``oce``,
``axi_slave``, ``tx_framer``, ``tx_header_gen``) landed in the working tree, uncommitted, so the checks that
read the RTL may have seen either version.

Verdict
-------

The run ended ``SIGNOFF FAIL`` after 67 minutes (364 CPU minutes): 18 checks passed, 11 failed, and 5 did
not apply. Every layout check passed but ``ir``, ``slack`` and ``electrical``::

   SIGNOFF FAIL natron_tl (not signed off): 18 passed; failed: bench, coverage, mutants, rtl, structure,
   crossings, ir, slack, electrical, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Failing items and figures
   * - placement, size, grid, macros, design, equiv, lvs, parasitics, corners, gatesim, power, routing, drc, clocks, sdc, constrained, exceptions, lock
     - pass
     - utilization 65.3%, 0 router violations, 0 deck violations on 51 of 252 windows, 82.6 mW (55.0 in the register files), clock latency 331 ps, clock skew 130 ps, port skew 62 ps, clock slew 42 ps
   * - slack
     - fail
     - setup in ``func`` -172.2 ps at SS, -63.8 ps at TT, -2.4 ps at FF, all from ``tl_rst_n`` to ``dl_rx_ready`` and ``dl_tx_valid``; hold in ``shift`` -97.4 ps at SS over 901 endpoints, worst ``rd_gray_fab_out[1]`` to ``u_rd_sync.stage1[1]``; removal in ``shift`` -118.4 ps into ``u_tl_rst_sync``; hold in ``func`` +12.2 ps at SS and +9.0 ps at FF
   * - electrical
     - fail
     - ``port_buffers``: ``scan_clk`` and ``scan_out[7:0]`` have no buffer
   * - ir
     - fail
     - 9.13% (63.9 mV) on VDD and 6.02% (42.2 mV) on VSS, at most 2.5%, both at ``u_tx_path.u_hdr_queue.u_ram_hi``
   * - structure
     - fail
     - 34 constant outputs and 27 unread inputs with no ``[[allow]]`` entry
   * - bench
     - fail
     - ``scan_clk`` is toggled by no run
   * - crossings
     - fail
     - 5,576 crossings with no ``[[crossing]]`` entry
   * - coverage
     - fail
     - lines 75.7% and branches 69.1%, at least 90%
   * - mutants
     - fail
     - 17 of 30 caught (56.7%, at least 85%), control 7 of 20 (35%, at least 70%)
   * - rtl
     - fail
     - 17 registers of ``u_tx_path.u_header_gen.cpl_len`` differ from the RTL, 18 register file inputs undecided
   * - goals
     - fail
     - ``bench_dma_read_cycles`` 17.02 (at most 17), ``bench_tx_latency_cycles`` not measured
   * - record
     - error
     - ``runs/signoff.csv`` has no row, since the run was made without ``--record``

Cause and next step
-------------------

Scan shift hold is the layout's own miss. In shift both domains run on ``scan_clk``, and the ``fab_clk``
tree ends about 80 ps before the ``tl_clk`` trees, so a Gray pointer launched on the fabric side reaches the
link-side synchronizer before the link-side clock edge (901 endpoints, worst -97 ps at SS). The flow
repaired hold in the functional mode only, where these crossings carry ``set_false_path -hold``. The same
mode gap leaves the removal misses into ``u_tl_rst_sync``. The next layout delays the fabric tree to the
link trees' target and repairs hold in shift as well (``runs/second_layout.rst``).

The ``port_buffers`` item names ``scan_clk`` and the eight ``scan_out`` ports, which port buffering skips.
The next layout buffers them, with the scan inputs, in the trunk hook.

The two ``output_setup`` misses are the reset path of ``runs/first_layout.rst``, from ``tl_rst_n`` to
``dl_rx_ready`` and ``dl_tx_valid``, and need a decision on the constraint.

The drop of 9.1% on VDD and 6.0% on VSS peaks at ``u_tx_path.u_hdr_queue.u_ram_hi``, and the average drop
on VDD is already 20.8 mV (3.0%) at the typical corner's 0.7 V. The grid takes its current into the
register files only through the M5 straps over their M4 supply pins.

The ``structure``, ``bench``, ``crossings``, ``coverage``, ``mutants`` and ``rtl`` items concern the RTL,
the testbench or entries of the configuration, not the layout. The ``rtl`` miss on
``u_tx_path.u_header_gen.cpl_len`` matches the ``tx_header_gen`` edit made after synthesis.
