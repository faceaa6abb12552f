Damodar-ACR
===========

Damodar-ACR is the adaptive clock recovery block of the packet-optical
aggregation chip. It buffers 48 E1 pseudowire flows (the RTL accepts 48 to 64), plays their payload
to the SONET mapper and recovers each flow's clock from its packet arrivals.
It is one flat level, ``damodar_acr``, on IHP SG13G2 with 15 SRAM macros, built
at 111 MHz for the first stepping and brought to 115 MHz by timing ECO for the
second.

.. toctree::
   :maxdepth: 2

   spec
   floorplan
   interface
   integration
   eco
   design_review
   models
