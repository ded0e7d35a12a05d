Flow checks seen to fail
========================

The flow stops on four conditions through global placement, and the floorplan check
holds the placed design to the floorplan and scan targets. Each was run once on a bad
input to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Bad input
     - Seen
   * - constraint that matches nothing
     - ``read_constraints`` in ``flow/common.tcl``
     - an SDC object pattern with no match
     - the STA warning is raised as an error and the stage stops
   * - unconstrained endpoint
     - ``check_constraints`` (``check_setup -verbose``)
     - output delays removed from the SDC
     - 528 outputs without a delay, the stage stops
   * - illegal or overlapping macro
     - floorplan stage
     - two macros placed on one spot
     - MPL-0041 and the flow's own macro check stop the stage
   * - unconnected supply
     - power grid stage (``check_power_grid``)
     - macros left out of the grid
     - PSM-0069, the stage stops
   * - floorplan and scan targets
     - ``flow/check_floorplan.tcl``
     - ``tests/cases/pin_order_wrong_edge.cfg`` (``tx0_valid`` on the west edge)
     - ``make check-floorplan-selftest``, which CI runs, expects the FAIL line
   * - scan shift through every chain
     - ``checks/scan_shift.sh``
     - ``tests/cases/scan_tied_si.sed`` (one SI tied low), ``scan_enable_low.sed`` (one
       SE tied low)
     - chain 1 reaches no scan input after 142 flops and 777 flops are on no chain; with
       SE low, 468 of 985 bits of chain 1 mismatch
   * - four-state simulation
     - ``checks/four_state.sh``
     - ``tests/cases/four_state_unreset_tx_valid.sed`` (``tx_valid`` without reset)
     - 512 unknown ``txN_valid`` samples, the first at the third edge in reset
   * - power ratios
     - ``power/power_ratios.sh``
     - ``tests/cases/power_idle_over_limit``
     - ``--summary-only`` on those reports ends with status 1
   * - routing layers within M1 to M7
     - ``flow/check_floorplan.tcl``
     - ``signal_layers`` set to M2-M8 in ``flow/settings.tcl`` of commit 296a1ed, in a throwaway copy
     - ``FAIL signal routing layers M2-M8 within M1-M7, up to M7``

The first four were run by hand on a throwaway copy, not in CI. The self-test of the
floorplan check runs in every CI run. The scan and four-state checks were run on their
bad inputs against the clock-tree database and the RTL of commit e3fab63, outside CI.
