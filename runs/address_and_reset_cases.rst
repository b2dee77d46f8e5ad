Address bit and register reset cases
====================================

Two one-line faults passed every run of the testbench at ``6b4e5d1``, each seen at the ports of
``natron_tl``:

* In ``rx_checker``, the fourth header DW taken from bits 126:96 of the beat instead of 127:96. Bit 31 of
  that DW is address bit 31 of a request with a 4DW header, so a DMA write or read above 4 GB with that bit
  set reaches ``m_axi`` at the wrong address.
* In ``cfg_space``, the synchronous reset of the Prefetchable Memory Limit field (offset 0x24, bits 31:20)
  removed, so the field keeps its value across ``fab_rst_n``.

Both are kept as patches in ``tests/cases/faults``, and the sign-off configuration names each in a
``[[fault]]`` entry with the bench run that must fail with it. The RTL is unchanged.

Cause and fix
-------------

Every DMA case takes its host addresses from ``host_alloc``, which counts up from 0x4000_0000 for 3DW
headers and from 0x2_0000_0000 for 4DW headers. No request therefore set bit 31 of either address DW or any
bit of the high DW besides bit 33. The new case ``dma_address_bits``, at the end of the ``dma`` run, writes
4 bytes at each of 92 addresses that set one address bit alone (bits 2 to 31 in 3DW headers, the same with
bit 32 in 4DW headers, and each of bits 32 to 63), under the back-pressure that the run leaves, and reads
each back.

Every run programs the port's registers in its bring-up before it reads them, and after each ``fab_rst_n``
the ``resets`` run programs them again before any read, so no reset value was read after a write. The new
case ``cfg_reset_values``, at the end of the ``resets`` run, writes the 16 RW registers of the Type 1
header, the PCI Express and AER capabilities and the two RW port control registers with the complement of
their reset values (the arm bit of ``PCR_ECC_INJECT`` left at 0), reads each back, resets the fabric side,
and reads every register at its reset value before any write. RW1C status bits are not set by this case.

The reference model held three errors that the new case reached: Link Control 2 reset to 0 instead of 4,
the Correctable Error Mask was not checked until written, and Device Control bits 3:0 and 8 and Root
Control bit 3 were not expected to read back. They now follow the block, and the interface specification
now states that a field without a stated reset value resets to 0 and that Device Control bit 8 is stored
without effect.

Results
-------

``signoff run signoff/natron_tl.toml --only faults`` with the two ``[[fault]]`` entries, on the testbench
before and after the new cases:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Testbench
     - ``rx_dw3_bit31``
     - ``cfg_pf_limit_reset``
   * - ``6b4e5d1``
     - not caught: no item of the ``dma`` run went from pass to fail
     - not caught: no item of the ``resets`` run went from pass to fail
   * - ``5d4a2ef``
     - caught by the ``dma`` run: ``m_axi: write to 0000000100000000 of 9c, expected 66``
     - caught by the ``resets`` run: the read of offset 0x24 returns ``fff10001``, expected ``00010001``

The second fault is caught by the reference model's check of the first read after ``fab_rst_n``, ahead of
the case's own comparison.

``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean clone of ``5d4a2ef`` with 8 layout threads in
35 minutes. It rebuilt the layout of release 1.4 (final DEF MD5 ``038d7ce153e44542e95ce8c03c3dcb39``, as
before), and the sign-off command ended::

   PASS  bench        17 of 17 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  gatesim      24 of 24 items passed, 649 s
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  faults       2 of 2 items passed, 125 s
   SIGNOFF PASS natron_tl: 29 passed; not applicable: lock, frozen, antenna, levels, record

The project's checks that follow it passed: clock and layout targets 18, 9, 10 and 10, gate enables 8 in
each mode and corner, latency report, abstract 28, 27, 28 and 27, and each bad case failed. The recorded
figures equal those of ``runs/signoff.csv``, which did not change.

``signoff run signoff/natron_tl.toml --release`` on the same build then ended in 29 minutes with::

   PASS  faults       2 of 2 items passed, 146 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS natron_tl: 30 passed; not applicable: lock, frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ba22447``
     - ``5d4a2ef``
   * - Line and branch coverage
     - 97.1% and 94.5%
     - 97.5% and 94.9%
   * - Mutants caught, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20, the same survivors
   * - Faults caught
     - none listed (N/A)
     - 2 of 2
   * - Setup, hold, IR drop
     - +44.6 ps, +10.4 ps, 2.21% and 1.47%
     - the same

Not checked: the address case moves 4 bytes at each address, so the address bits are not combined with
long bursts or odd offsets there. The reset case reads the RW1C status bits only at their reset value of
0, not after an error set them before a reset.
