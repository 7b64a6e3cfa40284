Reassembly cache slice
======================

``rac_slice`` is the TCP reassembly cache of one port of a four-port
200 GbE offload NIC, in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
