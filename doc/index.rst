Natron-TL
=========

Natron-TL is the transaction layer of one PCI Express Gen4 x4 root port. It bridges the AXI4 CPU slave and
DMA master of the SoC fabric on its west edge to the data link layer on its east edge, checks its own ordering
and credit decisions in lockstep, and is built as one flat ASAP7 block (``natron_tl``) closed at 850 MHz at the
SS corner. The domain controller carries four instances.

.. toctree::
   :maxdepth: 2

   natron_tl
   interface
   clocking
   floorplan
   integration
   design_review
