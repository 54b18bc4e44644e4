============================================
rcu_tile placement: repair buffers off supply
============================================

The floorplan check gained three items for continuous integration: every supply pin on a net,
``check_power_grid`` on VDD and VSS, and ``check_placement``. On the placed tile of
runs/tile-placement.rst it failed at once:

.. code-block:: text

   FAIL supply:pins            2206 supply pins on no net place1055/VDD place1055/VSS ...
   PASS supply:VDD             check_power_grid -net VDD
   PASS supply:VSS             check_power_grid -net VSS
   PASS placement:legal        check_placement

The 1,103 buffers that placement repair inserted had no supply connection, because the global
connection ran only in the power grid and scan stages. Placement, the clock tree and both routing
stages now run ``global_connect`` before they save their database. The same database with
``global_connect`` applied passed every item of the check.
