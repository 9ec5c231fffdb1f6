Rila-PLI
========

Rila-PLI is a posting-list intersection engine in ASAP7 at 1.125 GHz, built
from eight copies of the lane partition ``pli_lane`` under the top
``rila_pli``. Start with the interface if you connect to the engine, and
with the plan if you work on it.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   test
   design_review
