=====================================================================
rel3: the balanced clock tree (candidate for release 1.2)
=====================================================================

rel3 is the whole run of the tree of release 1.2: ``make signoff SIGNOFF_ARGS=--record`` (12 threads, the
count that the Makefile now fixes) on a fresh clone, with its build folder empty at the start
(``/var/cache/mud-rel3``, linked as ``build``, not committed).

How it was run
==============

The clone began at 5820ff2 with an empty build folder, and synthesis, floorplan and placement were built there
(81,194 synthesized cells, as in rel2). The tree stage's inputs then changed four times. The first change came in
before the tree stage began; for each of the others the run was stopped and ``make signoff`` started again in the
same clone at the new commit. Synthesis, floorplan and placement do not read those files, so their stage keys held
and they were kept; the tree stage and everything after it were built at the last commit:

- cac0b8f, pulled before the tree stage began: the clones' shared enable nets are repaired for slew before the
  tree.
- d598efd: the delay buffers are legalized and balanced again before timing repair, and the clock cells are then
  held in place. cac0b8f's tree stage had ended with two gates of the ingest slots 16.2 and 18.5 ps after the
  free registers' mean at SS, from at most 8.7 ps when balanced (stopped in global routing).
- 9346be7: only the first balance delays the free tree's root. At d598efd one gate that legalization had left
  late put a buffer at the root and one ahead of 151 gates (stopped after the tree stage).
- 4e4483f: a late gate finds its own delay buffers by their full name, which insert_buffer extends with the
  module's, and the clock figures count the hold buffers that the repair puts inside modules. At 9346be7 the
  two ingest gates stayed 16 and 18 ps late for want of the first (stopped in global routing).

The tree stage onward is therefore 4e4483f's.

The tree
========

Against the tree stage of cfc7135 (release 1.1's flow), built on this machine from the same placement inputs
(12 threads, the clone ``base``, not committed), both from the tree stage's ``4_clock_figures.txt`` (placement
wires, rising edge; the gate figures of cfc7135's tree by the same script run on its database):

.. list-table::
   :header-rows: 1

   * - tree stage, SS
     - cfc7135
     - 4e4483f (rel3)
   * - clk registers, min to max (spread), mean
     - 332.8 to 459.4 ps (126.7), 379.7
     - 366.0 to 395.3 ps (29.3), 381.0
   * - free registers (3,648), min to max, mean
     - 376.1 to 414.7 ps, 391.8
     - 367.0 to 395.3 ps, 380.3
   * - gates' means against the free mean
     - -55.3 to +67.5 ps, 76 of 104 over 15 ps
     - -8.9 to +9.2 ps, 0 of 153 over 15 ps
   * - clock gates
     - 104 (98 ICGx1 RVT, 6 ICGx4 LVT)
     - 153 ICGx4 LVT (104 and 49 clones)
   * - clk registers at FF, spread
     - 74.5 ps
     - 26.7 ps
   * - hold buffers, tree stage (scan hop, functional, input port)
     - 1,932 (386, 725, 821)
     - 1,623 (137, 699, 787)
   * - hold buffers named at the top (the count of release 1.1's records)
     - 1,229
     - 930

At 4e4483f the tree stage reads: macro clock pins off the net, every gate sized and split by location, the
enable nets repaired, the builder, macro clock pins back on register leaves, the balance
(``flow/clock_balance.tcl``: 2 buffers at the free tree's root, 22.2 ps each; 150 gates delayed in the first
round by BUFx2 of 18.2 ps; 10 early leaves; legalization; 10 more changes), 1,974 clock cells held in place,
the scan chains in leaf order (1,122 of 10,769 hops across leaves), 13 buffers at the root of ``axil_clk``,
and timing repair (setup +0.046 ps, hold to its 10 ps margin).

Global route: no overflow (M2 62.8%, M3 40.3%, M4 53.2%, M5 17.6%, M6 38.4%, M7 1.8%). Repair: 634 nets for
slew, setup from -105.0 ps over 728 endpoints to +0.022 ps, 1,034 hold buffers to the 15 ps margin over 982
endpoints (run10: -37.2 ps and 384 buffers).

Routing, ECO and the final database
===================================

Detailed routing (12 threads, 65 min): 22,586, 2,859, 1,635, 43, 7 and 7 violations after the first passes,
then 0. The routed ECO with extracted parasitics took setup from -23.7 ps (21 endpoints) to +2.2 ps with 20 Vt
swaps, hold +5.2 ps, no slew or capacitance violation and no wire changed. The final database holds 87,349 cells
(fill, tap and decap aside; rel2 87,552), 12,691.4 um2, 60.46% of the core.

Clock figures of the final database (``6_clock_figures.txt``, extracted parasitics at each corner, rising edge),
against release 1.1's (run10's final database, runs/run10.rst):

.. list-table::
   :header-rows: 1

   * - final database, SS
     - release 1.1 (run10)
     - rel3
     - target of the tree's release
   * - clk register insertion, min to max (spread)
     - 323.4 to 448.0 ps (124.6)
     - 353.3 to 387.9 ps (34.6)
     - spread at most 50 ps: met
   * - gates' means against the free registers' mean
     - not measured (run8's tree: 337 to 459 ps against 376 to 415)
     - -7.9 to +17.5 ps; 1 of 153 over 15 ps (``u_seq/u_pivot/u_pivot_gate/u_icg_split1``)
     - every gate within 15 ps: missed by one gate, first attempt
   * - the same at FF
     - not measured
     - -11.4 to +7.9 ps, 0 over 15 ps
     -
   * - clock gates' clock pins
     - 126.8 to 371.9 ps
     - 231.4 to 314.9 ps
     -
   * - macro clock pins
     - 400.3 to 412.9 ps
     - 380.7 to 396.6 ps
     -
   * - axil_clk registers
     - 381.6 to 385.8 ps
     - 381.3 to 384.7 ps
     -
   * - hold buffers named at the top (the count of release 1.1's records: scan hop, functional, input port)
     - 1,912 (676, 51, 1,185)
     - 1,480
     - below 1,912: met by the same count
   * - hold buffers, all (scan hop, functional, input port)
     - not counted (the database is not on this machine)
     - 2,657 (326, 1,194, 1,137)
     -
   * - setup, hold with the flow's SDC after the routed ECO
     - +2.4 ps SS, +4.0 ps FF (run10)
     - +2.2 ps SS, +5.2 ps FF
     - met at both corners: sign-off not yet run

The one late gate is a clone of the pivot gate: balanced at the tree stage on placement wires, it came 17.5 ps
after the free registers' mean on the extracted database. The balance steps by 18.2 ps (a BUFx2) and leaves up
to half of that, and the extraction moved this gate by the rest.

The leakage ECO on the final database (``eco_leakage.txt``, 3 threads, 200 s): 9,294 cells swapped, standard-cell
leakage at TT from 118.73 to 84.15 uW (rel2: 119.37 to 85.35), SLVT 2.1%, LVT 12.9%, RVT 85.0% by the ECO's
count, setup +2.23 ps at SS and hold +5.15 ps at FF with the flow's SDC.

The picture ``runs/mud_rel3.png`` is rel3's ``6_final.png``, reduced by
``convert 6_final.png -resize 640x -colors 256 PNG8:runs/mud_rel3.png``.

Not yet done
============

``make signoff`` then ran both sign-offs (the own checks had not finished when the run was stopped)::

    SIGNOFF FAIL mud (not signed off): 27 passed; failed: clocks
    SIGNOFF FAIL mud_eco (not signed off): 28 passed; failed: clocks
    fail slew/func/TT: 64.254 ps (at most 60), u_ingest/g_slot[4].slot_tag[5]$_DFF_P_/CLK; 10 of 10789 pins over
    fail slew/shift/TT: the same

14 of the 16 items of ``clocks`` passed, port skew among them (sign-off figure ``port_skew_ns`` 17.6 ps;
43.1 ps in rel2); power for the workload at TT 88.87 mW (``mud``, figure ``power_mw``; 88.33 in rel2); only the clock-pin slew at TT failed, on one
leaf of an ingest slot. That is the failure that the leaf-buffer moves removed in 5820ff2 had mended (run4),
so the step, or a tree that does not need it, is the next fix. Clock power, the own checks, ``--record``
and ``make views`` are not yet recorded. Its build folder is kept outside the repository; a ``make signoff`` on a later commit that changes
no stage's inputs reuses every stage by key and runs the sign-off.
