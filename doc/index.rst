============
Opotiki-XBAR
============

Opotiki-XBAR is the output-queued L2 request crossbar of the accelerator, with eight cluster ports and four L2 slice
ports at 1.1 GHz in ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
