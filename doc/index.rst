Baeza-BPA
=========

.. toctree::
   :maxdepth: 2

   specification
   interface
   implementation
   integration
   design_review
