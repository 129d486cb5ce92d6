Lawton-FRS flow replication slice
=================================

``frs`` is the flow replication slice of a network visibility ASIC. It decides
one packet descriptor per cycle at 1.0 GHz from a banked flow table, a dedup
filter and a copy-map table, and carries the packet buffer's 577-bit
pass-through bus across the block in two cycles.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
