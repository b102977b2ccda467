================================================
place-1: first placement of the full netlist
================================================

The first synthesis of the complete RTL at LANES = 2 was taken through the floorplan, the power grid, scan
stitching and placement. Timing-driven global placement did not finish: design repair inside it ran for over
an hour per pass at this size, so the run was stopped and the CI variant (global placement without timing,
then design repair and detailed placement) gave the figures below.

Synthesis
=========

The netlist has 159,221 cells against the planned 50,000 and the ceiling of 100,000. The count by unit
(``synth_units.txt``) shows where it went::

    mud_pivot          79138
    mud_lane (2)       26149
    mud_packer         18264
    mud_seq            13947
    mud_pstore          7498
    mud_recip           6818
    mud_antenna_pipe    2116
    mud_ingest          1688

The pivot holds per-task copies of wide operand arrays indexed at run time and parallel shifters, and the packer
double-buffers all sixteen 40-bit weight accumulators and rounds all of them in parallel. Both are being
rewritten for area. The lanes (24 x 24 complex multiply after the change from 16-bit to 24-bit u) are about
13,000 cells each, against 8,000 planned.

Floorplan and placement
=======================

The outline follows from the synthesized area: a 273.0 x 170.6 um core at 53.08% starting utilization and
1.6:1, with 48.98% in the free area. Placement ended at 57.75% (54.56% of the free area).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS
     - -807.7 ps
   * - setup TNS
     - -1,228 ns
   * - hold WNS (ideal clocks)
     - +10.4 ps
   * - Vt share R / L / SL
     - 78.8% / 4.8% / 16.4%
   * - scan chains
     - 15 x 1,068 or 1,069 (clk), 1 x 168 (axil_clk)

The worst path starts at a pivot control flop with a large fanout (a chain of load buffers) and ends at
``u_seq/u_pivot/subtract_acc[2][39]`` after about 45 logic levels: the diagonal subtract takes a multiplier
product, its shift and the 40-bit subtract in one cycle. It is an RTL depth fault, not a placement one.

Fixes that followed
===================

- Detailed placement first failed on 1,393 cells, because it treats the corridor's partial blockage as hard.
  The blockage is now removed before detailed placement, and the check judges the corridor by its density
  (29%).
- Port and repair buffers were left without supply connections; ``global_connect`` now runs after global and
  detailed placement.
- The 15,148 scan enable pins stalled timing-driven placement; a two-level scan enable tree is built by
  location after stitching.
- The pivot, packer, sequencer and P store are being cut for area, and the pivot's subtract path is to be
  split, before the next placement.

Not run: global route, the congestion map, and timing-driven placement to completion.
