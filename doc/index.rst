=========================
ICU Column Documentation
=========================

The instruction control unit column of the inference accelerator, in ASAP7 at
1.0 GHz with staggered-clock full scan. The documents are listed below in
reading order.

* `Specification <specification.rst>`_
* `Interface Specification <interface.rst>`_
* `Budgets and Sizes <budgets.rst>`_
* `Floorplan and Grid <floorplan_column.rst>`_
* `Project Checks <checks.rst>`_
* `Integration Notes <integration.rst>`_
* `Design Review <design_review.rst>`_
