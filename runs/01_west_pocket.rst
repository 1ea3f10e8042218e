Global route and the register file's pocket
===========================================

Global route of the clock-tree database (``make cts``, then the global route
of ``flow/route.tcl`` alone), four engines, at the slow corner with 5% OCV.
The run before the change is at commit d179676, the run after at commit
177b69c, both from the same RTL (84,520 synthesized cells).

Cause
-----

The register file's flops were held in a region at the south end of the
12 um west strip. That pocket is closed by the die's west and south edges
and by engine 1's west stack, which blocks M2 to M4, so wires leave it only
through its north end or over the stack on M6. A region keeps out every cell
that is not its own, and synthesis leaves the register file's logic without
names, so its read multiplexer and update logic could not join the flops.
The placer put that logic in engine 1's channel and above the stack, and
nearly every register-file flop then had a net across the pocket's edge::

  [WARNING GRT-1285] 2909 nets must cross the edge of the area from (0.0, 0.0) to (14.2, 85.5) um,
    but at these settings the router counts 1388 tracks across it, so the route can't finish.
  [INFO GRT-9011] Tightest area (14.8, 28.5) (17.1, 30.8) um: 284% of what detailed routing can fill;
    5.1% of the die is above 100%.

Of the 2,909 nets, 2,479 ran from a register-file flop to a cell outside the
pocket. The register file's wires also ran the width of the die, since it
talks to the eight lanes on the east edge (536 nets) and to the distributor
in the spine (320 nets). The distributor's region held its flops alone in the
same way.

Fix
---

The west strip is gone. The first column's west stacks stand on the core's
west edge, the ingress sits in the spine's west end beside its pins, and the
12 um went to the east column (``FP_LANE_WIDTH`` 14 to 26 um), so the tiles
keep their 76.2 um. The register file's region stands at the spine's east
end (x 135.2 to 154.6 um), between the distributor and the lanes, and holds
its flops together with the logic found backwards from them: a cell whose
loads are all the unit's own is the unit's too (4,450 cells). The
distributor's region holds its logic the same way (5,778 cells). Both are
sized at ``REGION_DENSITY`` 0.6. The register port, ``mgmt_clk``,
``mgmt_rst_n`` and ``fch_rst_n`` moved along the south edge to east of the
tiles, nearest the register file, and ``core_rst_n`` and ``pwr_fail_n`` went
to the test ports in the second column's channel. The clock-tree stage gives
the west port flops (``u_ingress``, ``u_port_rst``) the west tap by name,
because the west region is now only the spine's west end.

The method was first tried on the six-engine RTL before the sizing change.
With only the register file's flops fenced, the overflow moved to the fence's
edge (1,377 tracks over the derated capacity). With its logic in the region
502 were left, and 71 with the distributor's logic too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (d179676)
     - After (177b69c)
   * - Global route
     - stopped (GRT-0116)
     - finished
   * - Tracks over the derated capacity
     - 46,386
     - 45
   * - Gcell edges short of tracks
     - 11,663
     - 0
   * - Nets across the west pocket's edge
     - 2,909, against 1,388 tracks
     - no pocket
   * - Placed core_clk WNS, worst slack (ps)
     - 0.0, +6.9
     - 0.0, +11.2
   * - Placed fch_clk worst slack (ps)
     - +46.6
     - +46.5
   * - Setup and hold WNS at global route (ps)
     - none, the route stopped
     - -1.1 and -1.7
   * - Placed cells, cell area (um²)
     - 93,659, 13,959.5
     - 92,109, 13,862.8
   * - SLVT share at placement
     - 6.2%
     - 5.4%

After the change the router reports::

  [INFO GRT-9010] 45 gcell edges exceed the adjusted capacity by 45 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (159.6, 130.0) (161.9, 132.2) um: 97% of what detailed routing can fill;
    0.0% of the die is above 100%.

The 45 tracks lie in the staging column's gap between lanes 3 and 4, through
which the register file's and the crossbar's wires reach the lane side. With
``PLACE_SEED`` 2 the placed core_clk WNS was -6.8 ps and global route left 60
tracks over the derated capacity, none short.

Not checked: detailed routing was not run, so the route is judged at global
route alone, and the slacks at global route are from its estimated
parasitics. The plan's floorplan section still describes the west strip and
the register file at its south end.
