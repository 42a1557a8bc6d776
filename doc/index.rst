Cordelia-RMC
============

.. toctree::
   :maxdepth: 2

   plan
   interface
   budgets
   integration
   design_review
   protocol_model
