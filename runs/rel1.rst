=====================================================================
rel1: release 1.0, SIGNOFF PASS on mud and mud_eco
=====================================================================

rel1 is the release run of release 1.0: a whole ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh
clone of commit 8057245, with its build folder linked to run10's kept one. Every stage's key matched its
stamp, so every stage was reused and none was rebuilt (log lines ``stage NAME: inputs unchanged``):

.. list-table::
   :header-rows: 1

   * - stage
     - built by
   * - synth, floorplan, place, cts, route, eco, final (variant ``base``)
     - run10, whole run at 5584016 from an empty build folder (runs/run10.rst)
   * - leakage (variant ``leakage``, the leakage-recovery ECO)
     - ``make eco-leakage`` at c4da3fe on run10's kept stages (runs/run10.rst, Leakage ECO)

The keys hash the content of each stage's inputs and command line, not their dates, so this reuse means that
the committed files at 8057245 give the same stage inputs as at 5584016 and c4da3fe. The run then signed off
both databases and ran the own checks on both: 1 h 25 min from start to end, of which ``signoff run`` took
33 min for ``mud`` and 32 min for ``mud_eco``.

Sign-off
========

::

    SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mud_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

signoff/pending is empty. ``mud_eco``'s ``frozen`` check passed 25 of 25 items against ``mud``'s final
database: no change to ports, logic, clock tree, placement, pins, pin order, outline or any of M1 to M9 and
V1 to V9. ``goals`` passed on both (cycles per PRB 1,154, at most 1,280; 2,308 lane cycles, at most 2,560; die
31,056 um2, at most 31,200). ``rtl`` matched every point on both, 63 of 34,309 compare points resting on the
20,000 random cycles (``u_seq.u_pivot.d_acc[10]`` and up; design review S9).

The own checks (``scripts/own_checks.sh`` on both final databases) passed 8 of 8: Vt mix and floorplan on each,
known control outputs (Icarus, 291 s), the update-loop bound (111 s), and the scan shift through all 16 chains
of each final netlist (832 s each).

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud``
     - ``mud_eco``
   * - setup, worst (SS, func)
     - +2.4 ps
     - +2.5 ps
   * - setup, worst (SS, shift)
     - +952.6 ps
     - +942.7 ps
   * - hold, worst (FF, func and shift)
     - +4.7 ps
     - +4.7 ps
   * - port skew at SS (clk, func, at most 50 ps)
     - 43.1 ps, 0 of 1,735
     - 43.1 ps, 0 of 1,735
   * - static IR at the bump landings, VSS and VDD
     - 1.10% (7.73 mV), 1.07% (7.51 mV)
     - 1.10% (7.72 mV), 1.07% (7.51 mV)
   * - power, workload at TT
     - 88.33 mW
     - 88.17 mW
   * - of which leakage, at TT
     - 1.116 mW
     - 1.107 mW
   * - of which clock
     - 7.22 mW
     - 7.22 mW
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - cells, final (fill, tap and decap aside)
     - 87,552
     - 87,552
   * - Vt mix (own check)
     - SLVT 3.1%, LVT 21.5%, RVT 75.4%
     - SLVT 3.1%, LVT 10.8%, RVT 86.1%

The worst hold at FF in both modes is ``u_seq/chan_rd_addr[6]`` into the address pin of ``u_ingest``'s
first SRAM, whose view is typical only, so that figure is an estimate. The worst setup at SS in ``func`` moved
from a lane's ``partial_sum_im`` (``mud``) to a lane's ``operand_two_im`` (``mud_eco``).

Leakage-recovery ECO
====================

Leakage at TT and the share of each Vt in the standard cells (fill, tap and decap aside), before the ECO
(``mud``'s final database) and after it (``mud_eco``):

.. list-table::
   :header-rows: 1

   * - figure, corner TT
     - before
     - after
   * - leakage of the block, workload run (sign-off ``power``, macros included)
     - 1.116 mW
     - 1.107 mW
   * - leakage of the standard cells (the ECO's report, ``eco_leakage.txt``)
     - 119.37 uW
     - 103.35 uW
   * - SLVT (own check, of 87,552 cells)
     - 2,716 (3.1%)
     - 2,716 (3.1%)
   * - LVT
     - 18,806 (21.5%)
     - 9,439 (10.8%)
   * - RVT
     - 66,030 (75.4%)
     - 75,397 (86.1%)

The ECO moved 9,367 cells from LVT to RVT and none from SLVT. Its log (``7_eco_leakage.log``) shows the SLVT
step swap 1,959 cells and bring setup back to +2.48 ps in its rounds; then one path end stayed under its floor
with no swapped cell on its path to blame, and the step, by its rule, gave back every swap that was left (868).
A diagnostic run of the same script on a scratch variant then printed that path end:
``u_seq/u_pivot/u_recip/input_x[21]`` from ``u_seq/u_pivot/d_acc[3]``, 0.032 ps under its floor (its start slack
of 4.219 ps, below the 5 ps margin), with no swapped cell on the path, beside it or on its clock nets. fd6e81d
then blames the swapped cells two nets from such a path; that cleared it with 35 cells back, and the step kept
838 of its swaps (runs/rel2.rst).
The Vt mix is met without the step.

The two leakage figures fall by different amounts (9.6 uW in sign-off's figure, 16.0 uW in the ECO's);
they come from different tools and conditions, and the difference was not traced. By the ECO's figure the
standard cells leak about 0.12 mW of the block's 1.12 mW; the rest is the eight macros' typical figure, which
no Vt swap reaches.

Picture
=======

``runs/mud_release.png`` is ``6_final.png`` of the final database (run10's, the one signed off here), scaled to
640 pixels wide with ``convert runs/mud_routed.png -resize 640x -colors 256 PNG8:runs/mud_release.png``. The
ECO changes no shape, so it is the picture of ``mud_eco`` as well.

``runs/signoff.csv`` holds this run's figures for both configurations (``--record``).
