Displaced-jet trigger card
==========================

.. toctree::
   :maxdepth: 1

   specification
   interface
   pin_plan
   io_budgets
   clocks
   floorplan
   design
   lane_side
   event_builder
   engine
   ethernet
   spy
   capture
   memories
   flash
   device_models
   top
   models
   model
   verification
   testbench
   coverage
   design_review
   handoff
