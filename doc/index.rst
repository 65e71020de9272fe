==========
Aucuba-KPC
==========

Aucuba-KPC is the kernel-point convolution engine of the lidar NPU, hardened on
ASAP7 at a 937.5 ps clock.

.. toctree::
   :maxdepth: 1

   plan
   interface
   integration
   leakage
   design_review
