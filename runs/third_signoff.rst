Third sign-off
==============

Two full sign-off runs were made from clean clones with ``make signoff SIGNOFF_FLAGS=--record``, one after
the other, so that no two sign-off runs shared the machine.

.. image:: third_signoff.png
   :alt: Routed layout of natron_tl at commit 126f5c9

Flow of 5587c31 (commit 4ad280d)
--------------------------------

Commit ``4ad280d`` carries the flow of ``5587c31``, which balances ``scan_clk`` at the two clock muxes, on
the RTL of ``8ba6139``. The layout came out as on the earlier slack check of ``5587c31``, to the picosecond,
and the run ended ``SIGNOFF OPEN`` with 27 checks passed and only the listed mutant samples open::

   SIGNOFF OPEN natron_tl (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +58.5 ps (``func``, SS), hold +3.5 ps (``shift``, FF), +15.7 ps in ``func``
   * - bench, coverage
     - 12 of 12 runs; 96.0% of lines and 93.1% of branches
   * - gatesim, equiv, rtl, crossings, lvs
     - pass (gate-level bench 24 of 24)
   * - drc, routing
     - pass, 0 router violations
   * - ir
     - 2.26% on VDD and 1.37% on VSS
   * - project targets
     - insertion 327.3 and 329.4 ps, skew 31.3 and 39.1 ps, trunk 105.4 to 105.7 ps against 120 ps, 95.8%
       of ``tl_clk`` flops gated, ``dl_rx`` registers within 5.4 ps, 65.4% utilization, 1.6% SLVT

The run took 101 minutes, because a CI run and two mutant runs shared the machine with it.

RTL of 126f5c9
--------------

Two design faults were found, one by a probe of CPU reads behind spent credit and one by a case written for
a surviving mutant, and both were fixed. The CI equivalence job was changed as well.

* A timeout or link loss failed a CPU read through a one-cycle pulse that only the read at the head of the R
  queue saw. A second read queued behind it never got its response, and every later read waited behind
  that one. The failure is now held per tag until the tag is granted again, and a tag is not granted while
  an older read holding it still has R beats to send.
* While a link-side reset waited for a held DMA write burst, ``PCR_STATUS`` read the link as usable and an
  MMIO write got OKAY, which the reset then discarded. The link side now counts as in reset from the cycle
  in which its reset is seen in the fabric domain.
* The equivalence checker of CI gave no answer for the staged-completion RTL. The reference reads rows 18
  to 31 of the 18-row staging buffer as unknown, and the netlist's values there differ from an unknown. The
  job now takes the reference's unknowns as don't-care, and an assertion shows in every simulation that the
  staging indices stay below 18. The placed netlist of ``8ba6139`` was then proved equal in about two
  minutes, and the same job on a netlist with the ``irq_err`` output buffer inverted ended in a difference.

The errors, resets and linkdown runs fail on the RTL before these fixes (the second CPU read gets no
response, ``PCR_STATUS`` reads 0x9 while the link side is still closed, and an acknowledged MMIO write never
reaches ``dl_tx``) and pass after them.

On the layout of this RTL, built in the working copy before the release run, ``signoff run --only
slack,electrical`` passed::

   figures: period_ns=1.1764 setup_slack_ns=0.023316 hold_slack_ns=0.001186

Full sign-off of 126f5c9
------------------------

``make signoff`` on a clean clone of ``126f5c9`` built the layout, and ``signoff run --record`` ended
``SIGNOFF OPEN`` with 27 checks passed in 101 minutes, the clean-clone CI run of the same commit sharing the
machine for its first 27 minutes::

   SIGNOFF OPEN natron_tl (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +23.3 ps (``func``, SS, ``dl_rx_valid`` to the receive skid), hold +1.2 ps
       (``shift``, FF), +24.3 ps in ``func``
   * - bench, coverage
     - 12 of 12 runs; 96.0% of lines and 93.2% of branches
   * - mutants
     - all 25 of 30 (listed), control 14 of 20
   * - gatesim, equiv, rtl, crossings, lvs
     - pass (gate-level bench 24 of 24)
   * - drc, routing
     - pass, 0 router violations
   * - ir
     - 2.31% on VDD and 1.39% on VSS
   * - project targets
     - insertion 333.7 and 332.9 ps, skew 43.5 and 45.8 ps, trunk 106.4 to
       106.8 ps against 120 ps, 95.8% of ``tl_clk`` flops gated, ``dl_rx`` registers within
       27.3 ps, 65.1% utilization, 0.8% SLVT (18 of 18 targets, and the bad case failed on
       every fault)

Against the run of ``4ad280d``, setup fell from +58.5 to +23.3 ps and the ``dl_rx`` registers spread from
5.4 to 27.3 ps of their 30 ps limit. Both come from the new layout of the changed RTL, whose placement
differs, and neither was investigated further in this record.

The control sample passes at exactly its bar. A mutant run on the RTL before the link-side reset fix caught
the survivor in the flow-control sampler's link state through ``PCR_STATUS`` while ``tl_rst_n`` was held
low, but since the link side counts as in reset
from the moment its reset is seen, the register no longer shows that state during a link-side reset. The
five survivors of the all sample are those of the pending list: the DMA master's W skid flag, an ECC
decoder column that no injection reaches, two clock gate wake terms and the scan output gate of one chain.
