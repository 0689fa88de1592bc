Huaraz-SCH
==========

Huaraz-SCH is the request scheduler of one instance of the pooled-memory controller in a CXL memory expander, built
in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   integration
   design_review
   models
