==============================================
place-2: placement after the area rework
==============================================

The RTL at commit 7f4c2aa (pivot rebuilt around two shared multipliers, packer with weight chains and one
rounder) was synthesized and placed in a clean checkout by ``make ci`` and then ``make place VARIANT=ci``:
global placement without timing, then design repair and detailed placement. No timing repair ran.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1 (RTL 7c80ca2)
     - place-2 (RTL 7f4c2aa)
   * - synthesized cells
     - 159,221
     - 94,489
   * - placed cells
     - 156,058
     - 93,414
   * - core
     - 273.0 x 170.6 um
     - 227.2 x 142.0 um
   * - utilization (free area)
     - 57.75% (54.56%)
     - 57.12% (51.97%)
   * - setup WNS at SS
     - -807.7 ps
     - -1,109.0 ps
   * - setup TNS
     - -1,228 ns
     - -1,137 ns
   * - hold WNS (ideal clocks)
     - +10.4 ps
     - +15.7 ps
   * - flops (scan)
     - 16,201
     - 10,917 (10,913)
   * - Vt share R / L / SL
     - 78.8% / 4.8% / 16.4%
     - 82.1% / 17.8% / 0.1%

The area fell by 41%, but the worst path grew. It now starts at ``u_seq/u_pivot/ctx_detect[0]``, which selects
the operands of the two shared pivot multipliers, fans out through a chain of load buffers, and passes about
35 more levels of select and alignment logic before ``u_seq/u_pivot/operand_b[0][45]``::

    191.21  191.21 ^ u_seq/u_pivot/ctx_detect[0]$_DFFE_PP_/QN
    ...
     94.04 2030.29 v u_seq/u_pivot/_45983_/Y
           2030.29   data arrival time
           -1109.02   slack (VIOLATED)

Sharing two multipliers over every product put a wide operand multiplexer, decoded from the task context and
the task's age, in front of the multiplier's operand register. The fix is in the RTL: decode the operand
select one cycle ahead into one-hot registers (duplicated for fanout), and keep the alignment shift in its own
stage. The update loop has two cycles of margin (58 of 60), so one added stage fits. Timing repair was not
run, so the figure shows the RTL's depth.

Not run: timing repair at placement, global route, the congestion map.
