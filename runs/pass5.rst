Designed clock tree on the edge-row floorplan
=============================================

Run pass5 was ``make cts check-floorplan`` and then ``make grt`` on a clean clone of
commit cef74f8 (build folder ``/var/cache/devonport/pass5``): the edge-row floorplan with
the packet buffer's wider pin zone (DR-17), the registered macro reads and configuration
copies, and the clock tree of trial t14 (``clock_tree.rst``). Its detailed route started
later, beside run pass4's sign-off, with the kernel's out-of-memory killer told to take
it first, and was taken at 80% of the first round (30.6 GB), with 24,760 violations
counted then against pass4's 24,311 at the same point. No finished detailed route,
sign-off or power figure comes from it.

.. list-table:: Run pass4 (old tree) against run pass5 (designed tree), same floorplan
   :header-rows: 1

   * - Figure
     - pass4
     - pass5
   * - floorplan check
     - 147 checks, 0 failed
     - 147 checks, 0 failed (with the read-wire zone)
   * - placed setup, hold (ps)
     - +8.6, +12.1
     - +10.2, +12.2
   * - tree, before repair: setup, hold (ps)
     - -273.9, -98.8
     - -146.1, -50.7
   * - tree, after repair: setup, TNS, hold (ps)
     - -35.3, -174.1, -44.3
     - +4.5, 0, -19.9
   * - endpoints left on hold after repair
     - 4 (``u_sched4``, ``u_sched5``, ``u_sched1``, ``u_sched6`` ``tx_last``)
     - 1 (``u_sched5.tx_last``)
   * - engine gate insertion at SS, source registers (ps)
     - 356.6 (``u_regs.u_sync_req.sync_q[1]``), 51.1 at the gate
     - 538.2, 86.3 at the gate
   * - macro clock pins at SS
     - 460 to 707 ps (third pass's tree)
     - 478 to 504 ps against a mean of 519
   * - global-route overflow (ten rounds)
     - 29
     - 17
   * - global-route setup, hold (placement parasitics)
     - -35.3, -51.5
     - -5.6, -16.4
   * - wirelength after global route (um)
     - 1,370,831
     - 1,390,035
   * - cell area after global route (um2)
     - 20,064
     - 20,040

The tree stage's own lines::

    cts: video group +23.4 ps from the mean
    cts: island group +22.6 ps from the mean
    cts: u_cg_input.u_icg group +10.0 ps from the mean
    cts: u_cg_engine.u_icg group +9.9 ps from the mean
    cts: 49 repeaters on long clock nets
    cts: 55 delay buffers removed
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4 hold buffers.

The one hold miss left is the path from ``tx5_ready`` to the sink's ``tx_last`` flop,
whose clock arrives later than the mean that the port budget counts from; repair stops
there (RSZ-0064) and leaves the rest of the design within its 12 ps margin. The 17
overflowed global-route edges, one track each and all but two vertical, lie in the
band's east half (x 130 to 210 um, y 80 to 90 um), and two at the packet buffer's read
pins, where run pass4, with the narrower zone, had none. Pass4's 29 lay in the same
band. The band's vertical overflow is not explained yet.
