====
Runs
====

Every run that reached synthesis or later. WNS and TNS are setup at SS (0.63 V, 100 C) with 5% OCV and 30 ps
uncertainty, ideal clocks before the tree. Hold is at the same corner with ideal clocks. Area is standard-cell
area without macros.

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
