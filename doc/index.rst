Evaluation scheduler
====================

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   models
   integration
   design_review
   release
