Fifth sign-off
==============

This record covers the timing abstract check, which failed 2 of 110 items on the layout of ``bfed410``, the
change that closed it, and the full sign-off and release run of the result from clean clones. The RTL,
constraints and layout are those of ``bfed410``. Only the hand-off timing models and the check changed.

The miss at m_axi_arready
-------------------------

``make check-abstract`` on the layout of ``bfed410`` passed 108 of 110 items. Both misses were the hold
constraint of ``m_axi_arready`` in the ``func`` model::

   FAIL func SS m_axi/hold: rise 168.23 ps at m_axi_arready (flat 155.03), 1 more like it
   FAIL func FF m_axi/hold: rise 102.26 ps at m_axi_arready (flat 94.83), 1 more like it

The model's hold table was the flat figure plus 13.2 ps at every input slew (SS, rise), so no slew or table
effect was behind it. Every other input agreed within 0.01 ps. The flat block's shortest paths from
``m_axi_arready`` end at the AR skid (``u_fab_bridge.u_axi_master.u_ar_skid``). The signal passes four
hold buffers and its port buffer, and then reaches one AO32 gate on two inputs, directly and through an OR2
and a buffer, and the AO21 behind it on two inputs, through the AO32 and through the OR2 and an inverter.
The arrivals at each gate lie 30 to 90 ps apart.

The layout tool times the inputs of a gate that carry one signal as switching together unless it is told to
time them one by one. Each setting was tried in the model writer and in the flat timing of the check, on the
same layout and SPEF (func, SS):

.. list-table::
   :header-rows: 1

   * - Timing of gate inputs
     - Model, ``m_axi_arready`` hold rise / fall
     - Flat block
     - Items that differ by more than 0.01 ps
   * - together (the tool's default)
     - 168.23 / 171.12 ps
     - 155.03 / 163.76 ps
     - ``m_axi_arready`` only
   * - one by one
     - 154.88 / 163.76 ps
     - 154.88 / 163.76 ps
     - none

With the default, the flat figure of ``m_axi_arready`` moved by 0.15 ps, but the model writer added 13.2 ps.
Models written one by one and checked against the flat block timed together missed 7 items in each mode
and corner, with setup and hold constraints 2.5 to 11.6 ps below the flat figures at ``dl_tx_ready``,
``dl_fc_type[0]`` and AXI handshake inputs, where the flat timing does count inputs that switch together.
Both sides must therefore use the same setting.

The sign-off timer (OpenROAD's) times gate inputs one by one. Nine inputs were timed in it on the same
layout and SPEF, func at SS, and compared with the new model:

.. list-table::
   :header-rows: 1

   * - Input
     - Model hold rise / fall
     - Sign-off timer
     - Model setup rise / fall
     - Sign-off timer
   * - ``m_axi_arready``
     - 154.88 / 163.76
     - 156.86 / 165.73
     - 81.64 / 82.17
     - 81.74 / 82.35
   * - ``m_axi_awready``
     - 173.20 / 142.67
     - 175.18 / 144.67
     - 15.16 / 39.59
     - 15.37 / 39.81
   * - ``m_axi_wready``
     - 179.78 / 171.06
     - 181.75 / 173.02
     - 41.03 / 57.54
     - 41.20 / 57.70
   * - ``s_axi_rready``
     - 147.47 / 148.91
     - 149.47 / 150.91
     - 66.15 / 64.04
     - 66.34 / 64.19
   * - ``s_axi_awaddr[28]``
     - 166.83 / 174.64
     - 168.86 / 176.67
     - -84.20 / -68.00
     - -84.05 / -67.85
   * - ``s_axi_wdata[60]``
     - 168.94 / 172.36
     - 170.97 / 174.40
     - -84.71 / -68.42
     - -84.57 / -68.28
   * - ``m_axi_rdata[14]``
     - 202.49 / 211.80
     - 204.50 / 213.81
     - -111.31 / -102.26
     - -111.15 / -102.10
   * - ``dl_tx_ready``
     - 185.34 / 188.45
     - 186.31 / 189.41
     - 15.32 / 15.45
     - 15.40 / 15.51
   * - ``dl_fc_type[0]``
     - 222.36 / 202.49
     - 223.39 / 203.52
     - -9.83 / -29.86
     - -10.11 / -30.00

All figures are in ps. The sign-off timer reads hold 1.0 ps (``tl_clk``) to 2.0 ps (``fab_clk``) above the
model and setup within 0.3 ps of it, at every one of the nine inputs. The default setting would have put
``m_axi_arready`` 11.4 ps above the sign-off timer. The other inputs were not timed in the sign-off timer.

The fix
-------

``tools/view_timing.tcl`` sets one-by-one timing, and ``flow/views.tcl`` and ``scripts/check_abstract.tcl``
source it after reading the layout. The four models were written again from the final layout of
``bfed410`` and committed. On that layout ``make check-abstract`` passed 110 of 110 items, and
``make check-abstract-bad`` still failed on the FF model checked at SS (2 of 28 items passed) and on every
fault that ``tests/cases/abstract_bad.sed`` plants (22 of 28 passed). The insertion arcs did not change.

Sign-off of 838dcd6
-------------------

``make signoff LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of ``838dcd6``. The rebuilt
views equalled the committed ones, and the sign-off command ended::

   PASS  rebuilt      5 of 5 items passed, 10 s
   PASS  slack        39 of 39 items passed, 829 s
   PASS  gatesim      24 of 24 items passed, 1823 s
   PASS  routing      5 of 5 items passed, 1942 s
   PASS  sdc          24 of 24 items passed, 5859 s
   SIGNOFF PASS natron_tl: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 16 recorded figures equalled those of ``bfed410`` (setup +44.7 ps, hold +9.8 ps, 80,280 cells, 84.5 mW),
because the layout was rebuilt byte for byte. The gate enable, latency and abstract checks passed (abstract
110 of 110), but ``make`` ended in error, because the target check failed every trunk arrival::

   FAIL trunk_rg_rx: 105.9 ps, planned 683.5 ps, within 20 ps required
   FAIL trunk_rb_free: 105.9 ps, planned 226.0 ps, within 20 ps required

The check reads the planned arrivals from the latency plan in the clocking document. The tables of
``scan_clk`` arrivals and gate enable slacks, added to that document after ``bfed410``, list the same taps,
and the check kept the last figure of each. It now reads only the table whose column is the planned trunk
arrival, and stops if a tap appears twice (``9adf241``). On the same layout all 18 targets passed, with
trunk arrivals of 105.9 to 106.1 ps against the plan of 120 ps, and the bad case still failed on every fault.
CI does not run the target check, so the fault was not seen before.

Sign-off of 9adf241
-------------------

``make signoff LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record`` ran again on a clean clone of ``9adf241`` and ended
without error in 109 minutes, 97 of them in the sign-off command::

   PASS  rebuilt      5 of 5 items passed, 13 s
   PASS  slack        39 of 39 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 1586 s
   PASS  sdc          24 of 24 items passed, 5792 s
   SIGNOFF PASS natron_tl: 29 passed; not applicable: frozen, antenna, levels, faults, record
   Clock and layout targets: 18 passed, 0 failed
   gate enables func SS: 8 passed, 0 failed
   gate enables shift FF: 8 passed, 0 failed
   clock latency shift: 0 failed
   abstract check: 110 passed, 0 failed

The final DEF had the same checksum as that of ``bfed410``, and the recorded figures, the mutant and coverage
figures and the IR drop were the same as in the fourth sign-off. Every bad case failed as it must.

Release runs
------------

Two release runs of the sign-off command (``signoff run signoff/natron_tl.toml --release``) were made, each on
a clean clone of its own that built the layout and views with ``make final gds views LAYOUT_THREADS=8``:

.. list-table::
   :header-rows: 1

   * - Commit
     - Verdict
     - Duration of the run
   * - ``838dcd6``
     - ``SIGNOFF PASS natron_tl: 30 passed; not applicable: frozen, antenna, levels, faults``
     - 82 minutes
   * - ``9adf241``
     - ``SIGNOFF PASS natron_tl: 30 passed; not applicable: frozen, antenna, levels, faults``
     - 92 minutes

Both compared the rebuilt views with the committed ones (``rebuilt``, 5 of 5) and the recorded figures with
the run (``record``, 18 of 18). An earlier release run of ``838dcd6``, started beside its full sign-off, lost
a routing check to the memory limit of the machine (``openroad exited with -9``) and was stopped. It was
started again once the full sign-off had passed its own routing check. Release 1.0 is ``9adf241``.
