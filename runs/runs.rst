Runs
====

Runs of the partition (``bzf_sw``) and the top (``bzf``). Up to run 17, slack
is at the slow corner with both corners loaded, 5% derates and ideal clocks;
hold before the clock tree is not judged and is shown as measured, and
overflow is the global placer's estimate of overflowed routing tiles
(``GPL-0042``). From run 18, slack is the flow's after the stage named, on
its own extraction where routed (hold at the fast corner), and sign-off's
where it ran; overflow is global route's, and DRC is the detailed router's
count and sign-off's. From run 42, "ECO" marks the ECO's own extraction,
scaled for the corners as sign-off scales it. Area is OpenROAD's
design area (cells and macros; at the top the partition counts whole).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - bzf_sw
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`01_first_synthesis`
   * - 02
     - bzf_sw
     - placement
     - -6.321
     - -5377.4
     - -0.694
     - 0.7%
     - 
     - 2,263,271
     - :doc:`02_partition_trees`
   * - 03
     - bzf_sw
     - placement
     - -1.238
     - -226.3
     - -0.694
     - 
     - 
     - 2,295,008
     - :doc:`03_ripple_carry`
   * - 04
     - bzf_sw
     - placement
     - -0.624
     - -47.3
     - -0.696
     - 38.4%
     - 
     - 2,243,704
     - :doc:`04_fanout_buffers`
   * - 05
     - bzf_sw
     - placement
     - -1.072
     - -197.5
     - -0.700
     - 
     - 
     - 
     - :doc:`05_rebuffer_strings`
   * - 06
     - bzf_sw
     - placement
     - -0.679
     - -9.4
     - -0.700
     - 38.4%
     - 
     - 2,317,284
     - :doc:`05_rebuffer_strings`
   * - 07
     - bzf_sw
     - placement
     - +0.107
     - 0
     - -0.696
     - 25.7%
     - 
     - 2,316,026
     - :doc:`06_timing_driven_placement`
   * - 08
     - bzf_sw
     - global placement (CI), failed
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`07_unconnected_buffers`
   * - 09
     - bzf
     - grid, failed
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`08_top_grid`
   * - 10
     - bzf
     - placement
     - -1.663 (flow), +0.463 (func_on)
     - -12.1 (flow), 0 (func_on)
     - +0.198
     - 
     - 
     - 3,718,446
     - :doc:`09_top_placement`
   * - 11
     - bzf_sw
     - placement
     - +0.126
     - 0
     - -0.683
     - 
     - 
     - 2,299,807
     - :doc:`10_partition_grid`
   * - 12
     - bzf_sw
     - placement
     - +0.220
     - 0
     - -0.689
     - 24.4%
     - 
     - 2,296,801
     - :doc:`10_partition_grid`
   * - 13
     - bzf
     - placement
     - -1.652 (flow), +0.483 (func_on)
     - -11.4 (flow), 0 (func_on)
     - +0.198
     - 
     - 
     - 3,718,636
     - :doc:`11_top_grid_drop`
   * - 14
     - bzf_sw
     - placement
     - +0.005 (flow), +0.368 (func)
     - 0
     - -0.531
     - 23.3%
     - 
     - 2,298,617
     - :doc:`13_global_route_estimate`
   * - 15
     - bzf
     - placement
     - -1.643 (flow), +0.465 (func_on)
     - -12.6 (flow), 0 (func_on)
     - +0.199
     - 
     - 
     - 3,718,622
     - :doc:`11_top_grid_drop`
   * - 16
     - bzf_sw
     - placement, global route
     - +0.393
     - 0
     - -0.525
     - 0 (global route)
     - 
     - 2,303,222
     - :doc:`13_global_route_estimate`
   * - 17
     - bzf
     - placement
     - -1.643 (flow), +0.508 (func_on)
     - -11.9 (flow), 0 (func_on)
     - +0.199
     - 
     - 
     - 3,718,553
     - :doc:`11_top_grid_drop`
   * - 18
     - bzf_sw
     - global route, stopped
     - +0.116 (tree)
     - 0
     - +0.041
     - 87,312 (scratch, 3 iterations)
     - 
     - 2,315,522
     - :doc:`14_scan_stitch`
   * - 19
     - bzf_sw
     - global route, failed
     - +0.071 (tree)
     - 0
     - +0.041
     - 2 edges
     - 
     - 2,313,602
     - :doc:`15_partition_clock_tree`
   * - 20
     - bzf_sw
     - detailed route, sign-off
     - +0.001 (flow)
     - 0
     - -0.075 (flow); -0.027 (sign-off)
     - 0
     - 0 (router); 25 shorts (sign-off)
     - 2,317,641
     - :doc:`16_partition_routing`
   * - 21
     - bzf_sw
     - ECO, GDS, sign-off
     - +0.001 (flow)
     - 0
     - -0.049 (flow)
     - 0
     - 0 (router)
     - 2,317,641
     - :doc:`16_partition_routing`
   * - 22
     - bzf
     - detailed route, stopped
     - +0.174 (global route)
     - 0
     - +0.057
     - 0
     - 
     - 
     - :doc:`17_top_routing`
   * - 23
     - bzf
     - ECO, GDS, sign-off
     - +0.388 (flow)
     - 0
     - +0.032 (flow)
     - 0
     - 0 (router)
     - 3,723,541
     - :doc:`17_top_routing`
   * - 24
     - bzf_sw
     - ECO, GDS, sign-off
     - +0.144 (flow); +0.319 (sign-off)
     - 0
     - +0.015 (flow); +0.032 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 2,315,660
     - :doc:`19_second_pass`
   * - 25
     - bzf
     - ECO, GDS, sign-off without DRC
     - +0.249 (flow); +0.246 (sign-off)
     - 0
     - +0.045 (flow); +0.063 (sign-off)
     - 0
     - 0 (router); DRC not run
     - 3,725,038
     - :doc:`19_second_pass`
   * - 26
     - bzf_sw, bzf
     - ECO with split nets; top ECO stopped (DRT-0073)
     - +0.135 (flow, partition)
     - 0
     - +0.016 (flow, partition)
     - 0
     - 0 (router, partition)
     -
     - :doc:`19_second_pass`
   * - 27
     - bzf_sw
     - GDS, sign-off (pins off the strap columns, fitted wire estimate)
     - +0.111 (flow); +0.379 (sign-off)
     - 0
     - +0.049 (flow); +0.031 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 688,470 (cells only, sign-off)
     - :doc:`21_closure`
   * - 28
     - bzf
     - GDS, sign-off without DRC
     - +0.182 (flow); +0.236 (sign-off)
     - 0
     - +0.069 (flow); +0.078 (sign-off)
     - 0
     - 0 (router); DRC not run
     - 66,806 (cells only, sign-off)
     - :doc:`21_closure`
   * - 29
     - bzf_sw
     - ECO buffers at pins over a limit, GDS, sign-off
     - +0.179 (flow); +0.471 (sign-off)
     - 0
     - +0.020 (flow); +0.028 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 688,660 (cells only, sign-off)
     - :doc:`21_closure`
   * - 30
     - bzf
     - GDS on run 29's views, not signed off (superseded)
     -
     -
     -
     - 0
     -
     -
     - :doc:`21_closure`
   * - 31
     - bzf_sw
     - ECO margin of 5%, GDS, sign-off
     - +0.182 (flow); see signoff.csv
     - 0
     - +0.014 (flow); see signoff.csv
     - 0
     - 0 (router); 0 (sign-off)
     - 2,316,959
     - :doc:`21_closure`
   * - 32
     - bzf
     - GDS on run 31's views, sign-off without DRC
     - +0.165 (flow); see signoff.csv
     - 0
     - +0.069 (flow); see signoff.csv
     - 0
     - 0 (router); stand-in only
     - 3,726,994
     - :doc:`21_closure`
   * - 33
     - bzf_sw
     - release run: pins in bus order, second ECO round, GDS, sign-off PASS
     - +0.087 (flow); +0.315 (sign-off)
     - 0
     - +0.033 (flow); +0.045 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 2,316,061
     - :doc:`22_release_run`
   * - 34
     - bzf
     - release run: GDS on run 33's views, sign-off of every check but DRC passes
     - +0.344 (flow); +0.328 (sign-off)
     - 0
     - +0.071 (flow); +0.081 (sign-off)
     - 0
     - 0 (router); sign-off's DRC not ended
     - 3,725,869
     - :doc:`22_release_run`
   * - 35
     - bzf
     - sign-off on run 34's layout, DRC with the partition as a black box; SIGNOFF PASS
     - +0.328 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,725,869
     - :doc:`23_top_drc`
   * - 36
     - both
     - sign-off timing, power and IR on run 34's layout with the kit's cell library, revision 0.1.4
     - +0.052 (partition), +0.270 (top)
     - 0
     - +0.021 (partition), +0.073 (top)
     - 0
     - not run
     - 3,725,869
     - :doc:`24_cell_library`
   * - 37
     - bzf_sw
     - ``make signoff`` from commit bbcff6b: GDS, SIGNOFF PASS
     - +0.087 (flow); +0.052 (sign-off)
     - 0
     - +0.033 (flow); +0.021 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 2,316,061
     - :doc:`25_release_1_0`
   * - 38
     - bzf
     - same run: GDS on run 37's views, SIGNOFF PASS
     - +0.344 (flow); +0.270 (sign-off)
     - 0
     - +0.071 (flow); +0.073 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 3,725,869
     - :doc:`25_release_1_0`
   * - 39
     - bzf_sw
     - release 1.0, ``make signoff`` from commit ca01183: GDS, SIGNOFF PASS
     - +0.087 (flow); +0.052 (sign-off)
     - 0
     - +0.033 (flow); +0.021 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 2,316,061
     - :doc:`25_release_1_0`
   * - 40
     - bzf
     - release 1.0, same run: GDS on run 39's views, SIGNOFF PASS
     - +0.344 (flow); +0.270 (sign-off)
     - 0
     - +0.071 (flow); +0.073 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 3,725,869
     - :doc:`25_release_1_0`
   * - 41
     - bzf_sw
     - release 1.0 rebuilt by ``make layout``; sign-off timing only
     - +0.087 (flow); +0.052 (sign-off)
     - 0
     - +0.033 (flow); +0.021 (sign-off)
     - 0
     - 0 (router)
     - 2,316,061
     - :doc:`26_release_1_1_eco`
   * - 42
     - bzf_sw
     - ECO, first version: clock buffers moved, setup and hold repair; GDS,
       SIGNOFF FAIL (no record row)
     - +0.293 (ECO); +0.293 (sign-off)
     - 0
     - +0.091 (ECO); +0.091 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 2,317,788
     - :doc:`26_release_1_1_eco`
   * - 43
     - bzf_sw
     - run 42 signed off again with ``--record``: SIGNOFF PASS
     - +0.293 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,317,788
     - :doc:`26_release_1_1_eco`
   * - 44
     - bzf
     - top on run 43's views, with ``--record``: SIGNOFF FAIL (frozen start
       is the final layout itself); flat +0.210, +0.073
     - +0.270 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,725,869
     - :doc:`26_release_1_1_eco`
   * - 45
     - bzf_sw
     - ECO with the weak-driver step, to the final database; [frozen]
       trial FAIL on three moved cells, listed
     - +0.353 (ECO)
     - 0
     - +0.091 (ECO)
     - 0
     - 0 (router)
     - 2,317,833
     - :doc:`26_release_1_1_eco`
   * - 46
     - bzf_sw
     - release 1.1, ``make signoff`` in a clean clone (commits f1302ee and
       ca6cacd): release 1.0 rebuilt, ECO, GDS, SIGNOFF PASS
     - +0.353 (ECO); +0.353 (sign-off)
     - 0
     - +0.091 (ECO); +0.091 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 2,317,833
     - :doc:`26_release_1_1_eco`
   * - 47
     - bzf
     - release 1.1, same run: release 1.0's layout, GDS with run 46's
       partition, run 46's views, SIGNOFF PASS, 32 checks
     - +0.270 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,725,869
     - :doc:`26_release_1_1_eco`
   * - 48
     - bzf_sw
     - release 1.1, ``make signoff`` uninterrupted in a clean clone of
       commit eae7906 with build/ empty: release 1.0 rebuilt, ECO, GDS,
       SIGNOFF PASS, 31 checks
     - +0.353 (ECO); +0.353 (sign-off)
     - 0
     - +0.091 (ECO); +0.091 (sign-off)
     - 0
     - 0 (router); 0 (sign-off)
     - 2,317,833
     - :doc:`26_release_1_1_eco`
   * - 49
     - bzf
     - release 1.1, same run: SIGNOFF PASS, 32 checks; strict antenna
       probe on its GDS: 2 memory input pins over 200
     - +0.270 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,725,869
     - :doc:`26_release_1_1_eco`, :doc:`27_antenna_probe`
   * - 50
     - bzf_sw
     - release 1.2 antenna ECO on release 1.1's partition in the working
       build: two Metal5 jumpers, final database, GDS, views; sign-off
       SIGNOFF FAIL on ``record`` alone (no recorded figures yet), then
       SIGNOFF PASS with ``--record``, [frozen] 0 cells changed, 2 nets
       rerouted
     - +0.353 (ECO); +0.353 (sign-off)
     - 0
     - +0.091 (ECO); +0.091 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,317,833
     - :doc:`28_release_1_2_antenna`
   * - 51
     - bzf
     - release 1.1's top with run 50's partition merged, run 50's views,
       with ``--record``; strict antenna probe on its GDS
     - +0.270 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,725,869
     - :doc:`28_release_1_2_antenna`
   * - 52
     - bzf_sw
     - release 1.2, ``make signoff`` uninterrupted in a clean clone of
       commit 7b666b3 with build/ empty: release 1.0 rebuilt, release 1.1's
       ECO, antenna ECO, GDS, SIGNOFF PASS, 30 checks
     - +0.353 (ECO); +0.353 (sign-off)
     - 0
     - +0.091 (ECO); +0.091 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,317,833
     - :doc:`28_release_1_2_antenna`
   * - 53
     - bzf
     - release 1.2, same run: SIGNOFF PASS, 31 checks; strict antenna
       probe on its GDS: no marker; flat +0.212, +0.073
     - +0.270 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,725,869
     - :doc:`28_release_1_2_antenna`
   * - 54
     - bzf_sw
     - release 1.3's build: ``make antenna-layout`` in a fresh clone of
       commit d35d035 with build/ empty (release 1.0's partition, release
       1.1's ECO, antenna ECO, GDS); sign-off on bzf_sw_antenna.toml:
       SIGNOFF PASS, 30 checks, every recorded figure held
     - +0.353 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,317,833
     - :doc:`29_release_1_3_arming`
   * - 55
     - bzf
     - release 1.3's top, same build: the mended RTL laid out by ``make
       layout``'s flow, its GDS with run 54's partition; sign-off with
       ``--only`` and ``--record`` for the new configuration's figures
     - +0.226 (flow); +0.224 (sign-off)
     - 0
     - +0.071 (flow); +0.070 (sign-off)
     - 0
     - 0
     - 3,726,203
     - :doc:`29_release_1_3_arming`
   * - 56
     - bzf_sw
     - release 1.3, ``make signoff`` in run 54's clone at commit d790b15,
       not resumed: SIGNOFF PASS on bzf_sw_antenna.toml, 30 checks,
       [frozen] 0 cells and 2 nets
     - +0.353 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,317,833
     - :doc:`29_release_1_3_arming`
   * - 57
     - bzf
     - release 1.3, same run: SIGNOFF OPEN on bzf_arming.toml, 29 checks
       pass, open only design (13 bench runs against 12); strict antenna
       probe: no marker; flat +0.167, +0.070
     - +0.224 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,726,203
     - :doc:`29_release_1_3_arming`
   * - 58
     - bzf
     - release 1.4 trial on run 54's build: the ECO on release 1.3's top
       (two delay cells moved behind their input buffers, 0 cells added,
       resized or moved, 6 nets rerouted), SIGNOFF PASS on bzf_pri.toml,
       30 checks, figures recorded; flat +0.353, +0.070
     - +0.420 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,726,203
     - :doc:`30_release_1_4_pri`
   * - 59
     - bzf_sw, bzf
     - release 1.4's layout: ``make antenna-layout`` in a fresh clone of
       commit 8dfdcc9 with build/ empty, 159 min at eight threads; release
       1.3's final DEFs of both levels identical to run 54's
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`30_release_1_4_pri`
   * - 60
     - bzf_sw
     - release 1.4, ``make signoff`` in run 59's clone at commit 28502c5,
       not resumed: SIGNOFF PASS on bzf_sw_antenna.toml, 30 checks
     - +0.353 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,317,833
     - :doc:`30_release_1_4_pri`
   * - 61
     - bzf
     - release 1.4, same run: the ECO on the PRI inputs (the same
       database as run 58), SIGNOFF PASS on bzf_pri.toml, 31 checks,
       [frozen] 0 cells and 6 nets; strict antenna probe: no marker; flat
       +0.353, +0.070
     - +0.420 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,726,203
     - :doc:`30_release_1_4_pri`

The floorplan's sizes are derived in :doc:`00_floorplan`, and the flow's
checks are shown failing on bad inputs in :doc:`12_checks_on_bad_inputs`.
