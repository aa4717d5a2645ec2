=========================
ICU Column Documentation
=========================

The instruction control unit column of the inference accelerator, in ASAP7 at
1.0 GHz with staggered-clock full scan.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
