Jadeite-TC
==========

Jadeite-TC is the out-of-order-return texel cache of a GPU texture processor, built in ASAP7 at
1.1 GHz as four hardened slices and a top level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   scan_bist_map
