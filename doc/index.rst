Khunjerab-ROP
=============

Khunjerab-ROP is the blend unit of one GPU render backend, built in ASAP7 for
1.0 GHz. It blends a stream of fragment pairs into a write-back cache of
destination pixels in four hardened partitions and writes lines back to the L2
over AXI.

.. toctree::
   :maxdepth: 2

   spec
   interface
   blend
   models
   integration
   release
   design_review
