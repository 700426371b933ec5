Puducherry-LDPC
===============

.. toctree::
   :maxdepth: 2

   specification
   interface
   model
   verification
   design_review
   handoff
   rebank
