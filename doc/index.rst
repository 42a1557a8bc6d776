Cordelia-RMC
============

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   protocol_model
