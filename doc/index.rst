Felting-RAST
============

The analytic trapezoid coverage rasterizer of the instrument-cluster display
controller, one flat sky130hd block (``rast_top``).

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
