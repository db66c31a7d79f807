Redondo-BurstAcq
================

Redondo-BurstAcq is the burst-mode acquisition front end of a coherent 100G PON OLT
receiver on ASAP7. The specification and the interface define the design, and the
other documents plan its clocks, floorplan, store protocol, integration and
verification.

.. toctree::
   :maxdepth: 1

   specification
   interface
   clocking
   floorplan
   store_protocol
   integration
   verification_plan
   design_review
