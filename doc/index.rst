Tavua-HHD
=========

Tavua-HHD is the two-dimensional hierarchical heavy-hitter detector of a
DDoS-scrubbing ASIC, built in ASAP7 as ``hhd_top`` with six copies of the
hardened partition ``hhd_slice``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
