Washita-DBF
===========

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
   verification
   production_test
   release_notes
