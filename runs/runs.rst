====
Runs
====

Every run that reached synthesis or later. WNS and TNS are setup at SS (0.63 V, 100 C) with 5% OCV and 30 ps
uncertainty, with ideal clocks before the tree and propagated clocks after it. Hold is at the same corner with
ideal clocks before the tree, and at FF after it. Figures up to global route are the flow's own estimates at
the end of the stage named; routed figures are sign-off's. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, flow
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - working tree at 18:42 on 7c80ca2, flow at 62d832c
     - detailed placement (CI variant)
     - 156,058
     - -807.7
     - -1,228
     - +10.4
     - not routed
     - not routed
     - 21,756
     - place-1.rst
   * - place-2
     - 7f4c2aa, CI variant
     - detailed placement
     - 93,414
     - -1,109.0
     - -1,137
     - +15.7
     - not routed
     - not routed
     - 13,284
     - place-2.rst
   * - full-1
     - 324655c
     - clock tree (machine stopped)
     - 79,259
     - -6.8 (placed)
     - -0.095
     - +10.9
     - not routed
     - not routed
     - 11,705.9
     - full-1.rst
   * - full-2
     - a79f516
     - detailed routing, third pass (stopped)
     - 90,874
     - -50.2 (global route)
     - -0.092
     - +10.0 (repair margin)
     - 0
     - 3,181 after the second pass
     - 18,094 with macros
     - full-2.rst
   * - cts2
     - 046e789 on full-2's placement
     - global route
     - 89,146
     - -12.2
     - -0.018
     - +10.0 (repair margin)
     - 0
     - not routed
     - 17,965 with macros
     - full-2.rst
   * - cts3
     - 046e789 on full-2's placement
     - clock tree
     - 
     - -5.5
     - -0.006
     - -21 against the 10 ps repair margin
     - not routed
     - not routed
     - 
     - full-2.rst
   * - run3
     - 84bb56d to placement, 11d212c from the tree on (clean checkout)
     - whole sign-off run (SIGNOFF FAIL, 21 checks pass)
     - 89,263
     - -8.2 (sign-off, SS)
     - -0.021
     - +0.5 (sign-off, FF)
     - 0
     - 0 (router and sign-off drc)
     - 12,706.6
     - run3.rst
   * - run4
     - run3's placement; 4119ab7 from the tree on, ec137a1 from the ECO on (run3's build folder copied), with
       the ECO of 0a56567 (Vt swaps alone)
     - whole sign-off run (SIGNOFF FAIL, 24 checks pass)
     - 89,802
     - +2.3 (sign-off, SS)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     - 0 (router and sign-off drc)
     - 12,810.6
     - run4.rst
   * - run5
     - inputs of 0a5e22e up to the tree, empty build folder; global route at d6e6ef1
     - global route
     - 95,795 (global route)
     - -3.63 (global route)
     - -0.006 (global route)
     - +10.0 (repair margin; 7,942 hold buffers in the tree)
     - 0
     - not routed
     - 12,986.7 (global route)
     - run4.rst (last section)
   * - run6
     - run5's placement (inputs of 0a5e22e), 2a87964 from the tree on, 225c553 with the ECO of c2ba4d7
     - whole sign-off run (SIGNOFF FAIL, 24 checks pass)
     - 91,229
     - +3.5 (sign-off, SS)
     - 0
     - -0.285 (sign-off, FF, 1 endpoint)
     - 0
     - 0 (router and sign-off drc)
     - 12,827.8
     - run6.rst
   * - run7
     - inputs of f2e55ce, frozen outline, 0a5e22e's synthesis
     - detailed routing, second pass (stopped)
     - 80,475 (placed)
     - -3.29 (global route)
     - -0.003 (global route)
     - +10.0 (repair margin; 6,247 hold buffers in the tree)
     - 0
     - not routed
     - 11,779.7 (placed)
     - run7.rst
   * - run8
     - 1.6:1 die (ad4b254), tree and scan fixes of 0894847, whole run at a36ece4
     - final stage (cut off, no sign-off)
     - 80,452 (placed)
     - +0.014 (tree)
     - 0 (tree)
     - +10.0 (repair margin; 1,196 hold buffers in the tree)
     - 0
     - 0 (router)
     - 11,777.8 (placed)
     - run8.rst
   * - run9
     - run8's inputs, whole run at 5e2910b
     - sign-off (SIGNOFF FAIL: port skew, rtl error)
     - 87,630 (final)
     - +2.0
     - 0
     - +7.6
     - 0
     - 0
     - 12,703
     - run9.rst
   * - run10
     - chain ends near the mean arrival, whole run at 5584016
     - sign-off (SIGNOFF FAIL only on the two stale pending rows)
     - 87,552 (final)
     - +2.4
     - 0
     - +4.7
     - 0
     - 0
     - 12,698
     - run10.rst
   * - rel1
     - release 1.0, whole run at 8057245, every stage reused from run10 and its leakage ECO
     - sign-off (SIGNOFF PASS on ``mud`` and ``mud_eco``)
     - 87,552 (final)
     - +2.4 (``mud_eco`` +2.5)
     - 0
     - +4.7
     - 0
     - 0
     - 12,698
     - rel1.rst
   * - rel2
     - release 1.1, whole run at fd6e81d, run10's stages reused, leakage ECO rebuilt
     - sign-off (SIGNOFF PASS on ``mud`` and ``mud_eco``)
     - 87,552 (final)
     - +2.4 (``mud_eco`` +2.5)
     - 0
     - +4.7
     - 0
     - 0
     - 12,698
     - rel2.rst
   * - rel3
     - the balanced clock tree, whole run from an empty build folder, tree stage onward at 4e4483f
     - sign-off (SIGNOFF FAIL on clock-pin slew at TT only, both databases)
     - 87,349 (final)
     - +2.2 (flow SDC, after the routed ECO)
     - 0
     - +5.2
     - 0
     - 0
     - 12,691
     - rel3.rst
   * - rel4
     - 475acca, whole run from an empty build folder (leaf-buffer move back, gate flavour trim at the tree stage)
     - sign-off (SIGNOFF PASS on ``mud`` and ``mud_eco``; one gate at +15.1 ps against the free mean)
     - 87,884 (final)
     - +2.1 (sign-off, ``mud``)
     - 0
     - +1.6 (sign-off, ``mud``)
     - 0
     - 0
     - 12,731
     - rel5.rst
   * - rel5
     - da90bc6 (release 1.2), rel4's stages to routing kept by key, routed ECO onward rebuilt
     - sign-off (SIGNOFF PASS on ``mud`` and ``mud_eco``), own checks 8 of 8, views
     - 87,884 (final)
     - +2.1 (sign-off, ``mud``)
     - 0
     - +2.6 (sign-off, ``mud``)
     - 0
     - 0
     - 12,731
     - rel5.rst
   * - base11
     - cfc7135 (release 1.1's tree), NUM_CORES=12, from an empty build folder, not committed
     - tree stage, for the clock-power comparison (rel5.rst, Sign-off)
     - 84,982 (tree stage)
     - +0.014
     - not recorded
     - +10.0
     - not routed
     - not routed
     - not recorded
     - rel5.rst
   * - trial-hb4
     - da90bc6 with HB4xp67 RVT as the gate delay cell, rel5's placement
     - tree stage, stopped in the balance (85 ps a cell; the rounds oscillated)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - rel5.rst
   * - trial-tapreg
     - 99acb80 with gate clock pins moved to nets of the registers' tree (not committed), rel5's placement
     - tree stage, balance only, on the builder's saved output; clock power estimated
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - rel6.rst
   * - trial-tapgates
     - 99acb80 with gate clock pins moved across the gates' tree (not committed), rel5's placement
     - tree stage, balance only, on the builder's saved output; clock power estimated
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - rel6.rst
   * - trial-hop
     - 99acb80 with late gates moved up the gates' tree (not committed), rel5's placement
     - tree stage, balance only, on the builder's saved output; clock power estimated
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - rel6.rst
   * - trial-hopflavour
     - 58e1b6e's balance, rel5's placement
     - tree stage, balance only, on the builder's saved output; clock power estimated
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - rel6.rst
   * - trial-hopfloor
     - trial-hopflavour letting late gates move up to 40 ps early (not committed)
     - tree stage, stopped in the balance (the moves did not settle; gates to +68.6 ps)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - rel6.rst
   * - rel6
     - 9575117 (release 1.3); 58e1b6e up to routing (its routed ECO stopped), rel5's stages to placement kept by key
     - sign-off (SIGNOFF PASS on ``mud`` and ``mud_eco``), own checks 8 of 8, views
     - 86,847 (final)
     - +2.0 (sign-off, ``mud``)
     - 0
     - +1.7 (sign-off, ``mud``)
     - 0
     - 0
     - 12,653
     - rel6.rst
   * - rel7
     - c332b5a (``cfg_enable`` in the bank swap) from an empty build folder; 4fd1854 (M4 and M6 layer adjustment) from global routing on
     - sign-off (SIGNOFF FAIL on ``mud``: equiv, gatesim, rtl, power, ir); the first global route at c332b5a stopped with 16 gcells over
     - 88,235 (final)
     - +2.2 (sign-off, ``mud``)
     - 0
     - +7.6 (sign-off, ``mud``)
     - 0
     - 0
     - 12,801
     - rel7.rst
   * - rel8
     - c61af10 (scan re-cut mended), rel7's stages to placement kept by key
     - tree stage (its ``make`` stopped by mistake, the stage unkeyed); started again and stopped in global routing when its session ended
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - rel7.rst
   * - rel9
     - 84f949c (scan re-cut mended at 0b59d8f) from an empty build folder
     - detailed routing, stopped by the out-of-memory killer beside rel10's
     - 80,873 (placed)
     - -11.7 (global route)
     - -0.123
     - not recorded
     - 0
     - not routed
     - not recorded
     - rel10.rst
   * - rel10
     - e844710 (clock buffers with far loads split in the tree stage), rel9's stages to placement kept by key
     - sign-off (SIGNOFF PASS on ``mud`` and ``mud_eco``); leakage ECO, own checks and views
     - 87,901 (final)
     - +2.0 (sign-off, ``mud``)
     - 0
     - +7.8 (sign-off, ``mud``)
     - 0
     - 0
     - 12,780
     - rel10.rst
