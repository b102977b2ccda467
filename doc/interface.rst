========================
Balclutha-MUD interface
========================

The block ``mud`` takes PRB packets on a 128-bit AXI4-Stream from the west, sends nine-word records for each
detected layer on a 64-bit AXI4-Stream to the east, passes the 512-bit antenna bus from west to east, and is
controlled through an AXI4-Lite slave. This note gives what is seen at every port and register. The numbers
in the records are defined in *Balclutha-MUD specification and plan*, section Number formats and arithmetic.


Ports
=====

Budgets are the external delays that the SDC applies, against the port's clock, with a minimum of 0. Every
input is driven by BUFx4_ASAP7_75t_R and every output loaded by 10 fF. In ``func``, ``scan_en`` and
``test_mode`` are 0.

==================  ===  =====  ============================  =======================================
port                dir  width  clock                         budget
==================  ===  =====  ============================  =======================================
``clk``             in   1                                    1.0 GHz
``axil_clk``        in   1                                    500 MHz, edges aligned with ``clk``
``rst_n``           in   1      ``clk``, synchronized         asynchronous
``axil_rst_n``      in   1      ``axil_clk``, synchronized    asynchronous
``ant_in_data``     in   512    ``clk``                       450 ps
``ant_in_valid``    in   1      ``clk``                       450 ps
``ant_in_tag``      in   16     ``clk``                       450 ps
``ant_out_data``    out  512    ``clk``                       450 ps
``ant_out_valid``   out  1      ``clk``                       450 ps
``ant_out_tag``     out  16     ``clk``                       450 ps
``ch_tdata``        in   128    ``clk``                       400 ps
``ch_tvalid``       in   1      ``clk``                       400 ps
``ch_tready``       out  1      ``clk``                       400 ps
``ch_tlast``        in   1      ``clk``                       400 ps
``flt_tdata``       out  64     ``clk``                       350 ps
``flt_tvalid``      out  1      ``clk``                       350 ps
``flt_tready``      in   1      ``clk``                       350 ps
``flt_tlast``       out  1      ``clk``                       350 ps
``flt_tuser``       out  1      ``clk``                       350 ps
``axil_awaddr``     in   12     ``axil_clk``                  900 ps
``axil_awvalid``    in   1      ``axil_clk``                  900 ps
``axil_awready``    out  1      ``axil_clk``                  900 ps
``axil_wdata``      in   32     ``axil_clk``                  900 ps
``axil_wstrb``      in   4      ``axil_clk``                  900 ps
``axil_wvalid``     in   1      ``axil_clk``                  900 ps
``axil_wready``     out  1      ``axil_clk``                  900 ps
``axil_bresp``      out  2      ``axil_clk``                  900 ps
``axil_bvalid``     out  1      ``axil_clk``                  900 ps
``axil_bready``     in   1      ``axil_clk``                  900 ps
``axil_araddr``     in   12     ``axil_clk``                  900 ps
``axil_arvalid``    in   1      ``axil_clk``                  900 ps
``axil_arready``    out  1      ``axil_clk``                  900 ps
``axil_rdata``      out  32     ``axil_clk``                  900 ps
``axil_rresp``      out  2      ``axil_clk``                  900 ps
``axil_rvalid``     out  1      ``axil_clk``                  900 ps
``axil_rready``     in   1      ``axil_clk``                  900 ps
``irq``             out  1      ``axil_clk``                  900 ps
``scan_en``         in   1      both, ``shift`` only          2.0 ns in ``shift``
``test_mode``       in   1                                    static, 1 in ``shift``
``scan_in``         in   16     [14:0] ``clk``, [15] axil     2.0 ns in ``shift``
``scan_out``        out  16     [14:0] ``clk``, [15] axil     2.0 ns in ``shift``
==================  ===  =====  ============================  =======================================

In ``shift`` both clock ports run at 200 MHz. The RTL ties ``scan_out`` low until scan insertion.


Antenna bus
===========

The bus passes through two register stages and is otherwise untouched:

- ``ant_out_valid`` at cycle t equals ``ant_in_valid`` at cycle t − 2, on every cycle.
- Whenever ``ant_out_valid`` is 1, ``ant_out_data`` and ``ant_out_tag`` equal ``ant_in_data`` and
  ``ant_in_tag`` of cycle t − 2.
- While ``ant_out_valid`` is 0, ``ant_out_data`` and ``ant_out_tag`` hold the last beat that was valid.

The pipeline has no reset and ignores both resets. ``ant_out_valid`` is known two ``clk`` edges after
``ant_in_valid`` is known.


Channel stream
==============

A PRB packet is 33 beats, a header and then 32 beats of H, with ``ch_tlast`` on the 33rd beat only.

Header beat:

=========  ==============================================================
bits       field
=========  ==============================================================
15:0       sm, noise mantissa, signed, σ² = sm · 2^(−15 − se)
21:16      se, noise exponent, unsigned
47:32      tag, returned in every record of the PRB
48         end of slot
others     ignored
=========  ==============================================================

H beat b (0 to 31) carries antenna a = b >> 1 and the four layers j = 4 (b & 1) + q for q = 0 to 3. The I
component of H[a][j] is in bits 32q + 15 : 32q and the Q component in bits 32q + 31 : 32q + 16, both Q1.15.

Packets are taken from the header to the next beat with ``ch_tlast``. The first beat accepted after a core
reset, and the first after every ``ch_tlast`` beat, is a header. A packet is dropped, and produces no output,
when:

- its length is not 33 beats (STATUS.BAD_LENGTH), which includes a missing ``ch_tlast`` that joins two
  packets into one,
- its sm is negative (STATUS.BAD_NOISE).

One packet can set both flags. PRB_DROPPED counts every dropped packet once, and PRB_IN counts every packet
that is stored. The end-of-slot flag of a dropped packet still takes effect.

``ch_tready`` follows these rules:

- It is 1 on every cycle after a header is accepted until the ``ch_tlast`` beat is accepted, so a packet in
  progress is never stalled.
- It is 0 in the three cycles after every beat accepted with ``ch_tlast``.
- At a packet boundary it is 0 while CTRL.ENABLE is 0 and while STATUS.INGEST_FULL is 1.
- It is 0 while the core domain is in reset (section Resets).
- Otherwise it is 1. It rises at the first ``clk`` edge after the write that sets ENABLE takes effect and
  after INGEST_FULL falls, and it is 0 for one cycle after a FLUSH closes the batch between packets.


Filter stream
=============

Each PRB gives eight records, one for each detection stage, of nine 64-bit words: 72 words. The order on the
stream is the arrival order of the stored packets, then the stage. ``flt_tuser`` is 1 on word 0 of a PRB's
first record and ``flt_tlast`` is 1 on its word 71, and both are 0 on every other word.

Record word 0:

=========  ==============================================================================
bits       field
=========  ==============================================================================
15:0       tag of the PRB
18:16      layer index k
19         0
22:20      stage s
23         zero divisor seen in this PRB, up to this stage's pivot reciprocal
39:24      SINR mantissa, signed
47:40      SINR exponent, signed, SINR = mantissa · 2^(exponent − 15)
55:48      weight exponent we, signed
56         saturation seen in this PRB's write-backs before this stage
63:57      0
=========  ==============================================================================

Record word 1 + q (q = 0 to 7) carries the weights of antennas 2q and 2q + 1, each component signed 16-bit
with the value wm · 2^(we − 15):

=========  =========================
bits       field
=========  =========================
15:0       I of antenna 2q
31:16      Q of antenna 2q
47:32      I of antenna 2q + 1
63:48      Q of antenna 2q + 1
=========  =========================

``flt_tvalid`` can fall within a PRB, for example for one cycle when the packer writes the bank being read.
The sink must accept such gaps. Its rules are:

- drop a packet (``flt_tuser`` to ``flt_tlast``) that is not 72 words long,
- discard an open packet when a word with ``flt_tuser`` = 1 arrives, and start a new one with that word.


Registers
=========

The AXI4-Lite slave has a 12-bit byte address and 32-bit data on ``axil_clk``. Address bits 1:0 are ignored.
Every response is OKAY. Reads of unmapped addresses return 0, and writes to read-only bits or unmapped
addresses are ignored. ``axil_wstrb`` selects the bytes that a write changes, for RW and RW1C bits alike.

=======  ===========  ======  ============  =============================================================
offset   name         access  reset         fields
=======  ===========  ======  ============  =============================================================
0x000    CTRL         RW      0x0000_0000   [0] ENABLE. [1] FLUSH, write 1 to request, reads 1 while the
                                            request is pending, ignored while one is pending.
0x004    STATUS       RW1C    0x0000_0000   Sticky, write 1 to clear: [0] ZERO_DIVISOR, [1] BAD_LENGTH,
                                            [2] BAD_NOISE, [3] SATURATION. Read-only levels: [8] BUSY
                                            (the engine holds a batch), [9] INGEST_FULL (the filling bank
                                            holds a closed batch).
0x008    IRQ_ENABLE   RW      0x0000_0000   [3:0] mask for STATUS[3:0]
0x00C    PRB_IN       RO      0x0000_0000   stored packets, 32-bit, wraps
0x010    PRB_OUT      RO      0x0000_0000   PRBs whose word 71 has left on ``flt_``, 32-bit, wraps
0x014    PRB_DROPPED  RO      0x0000_0000   dropped packets, 32-bit, wraps
0x018    CAPS         RO      0x0000_0102   [3:0] LANES (value shown for LANES = 2), [15:8] version 1
=======  ===========  ======  ============  =============================================================

Unlisted bits read 0. The counters and sticky flags keep their values over a core reset and return to 0 on
an AXI4-Lite reset.

STATUS and the counters change no later than four ``axil_clk`` edges after their cause:

- PRB_IN, the ``ch_tlast`` beat of a stored packet,
- PRB_DROPPED, BAD_LENGTH and BAD_NOISE, the ``ch_tlast`` beat of the dropped packet,
- PRB_OUT, the handshake of word 71,
- ZERO_DIVISOR and SATURATION, the handshake of word 71 of a PRB whose last record carries the flag (they
  may rise earlier, when the record is written),
- BUSY and INGEST_FULL follow the core's state.

``irq`` is a registered level, ``|(STATUS[3:0] & IRQ_ENABLE[3:0])``, and changes at the ``axil_clk`` edge
after the edge at which STATUS or IRQ_ENABLE changes.

AXI4-Lite transfers
-------------------

- AW and W are accepted independently, in either order or at one edge. The write takes effect at the edge at
  which ``axil_bvalid`` rises, once both are held.
- One write is outstanding at a time. ``axil_awready`` and ``axil_wready`` are 0 from their channel's
  handshake until the B handshake of that write, that edge included.
- One read is outstanding at a time. ``axil_arready`` is 0 from the AR handshake until the R handshake, that
  edge included. A read returns the register as it was just before the edge of its AR handshake.
- Reads and writes proceed independently of each other. Their latencies are not fixed.

ENABLE and FLUSH in the core
----------------------------

ENABLE gates new work only. Ingest accepts a header only while it sees ENABLE = 1, and the engine takes a
closed batch only while it sees ENABLE = 1. With ENABLE = 0 a closed batch waits in the filling bank
(STATUS.INGEST_FULL = 1, BUSY = 0). A packet in progress, or a batch that the engine has taken, completes
whatever ENABLE does later.

A FLUSH closes the open batch at the next packet boundary, after the packet in progress, or at once between
packets. It is discarded when the open batch is empty. CTRL.FLUSH reads 1 from the write until the request
has been applied or discarded, and 0 at every AR handshake after the ``clk`` edge at which it is applied or
discarded.


Resets
======

Each reset port is sampled by two flops on its own domain's clock. Below, e1, e2 and e3 are the first, second
and third rising edges of that clock after the port changes.

- Assertion. The domain's ready and valid outputs are 0 from e2 until release, so no handshake completes at
  e3 or later. A transfer that completes at e1 or e2 may be discarded. The domain's registers take their
  reset values at e3.
- Release. The registers hold their reset values through e2 and run from e3. The first handshake can complete
  at e3, so an access that waits at the port on release completes normally.
- Each reset must stay asserted for at least four rising edges of its own clock, and both clocks must run
  throughout.
- ``test_mode`` = 1 holds both domains out of reset.

The ready and valid outputs of the core domain are ``ch_tready`` and ``flt_tvalid``, and those of the
AXI4-Lite domain are ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and ``axil_rvalid``.

Core reset alone:

- The engine's batch is aborted, both channel banks and the output ring are emptied, and a packet in progress
  on ``ch_`` is discarded without a drop count.
- An open packet on ``flt_`` is cut off. The next PRB after release starts with ``flt_tuser`` = 1.
- A pending FLUSH is discarded. The registers, counters and sticky flags keep their values, so PRB_IN and
  PRB_OUT differ afterwards by the PRBs that were lost.
- The reset raises no STATUS event and no counter step. An event whose cause falls within two ``clk`` cycles
  before e3 may be lost.

AXI4-Lite reset alone:

- The registers, counters and sticky flags return to their reset values, and ``irq`` is 0 from e2.
- The core finishes the packet and the batch in progress and records leave on ``flt_`` as usual. Because
  ENABLE is 0, no new packet or batch starts until software sets it again.
- ENABLE is cleared at e3. A header offered or a batch closed then is treated as one offered or closed while
  a write clears CTRL.ENABLE, with e3 as the edge at which the write takes effect (section Where requests
  meet).
- Events that occur while the domain is in reset are not counted, and the reset raises no FLUSH.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - AXI4-Lite read and write of one register, the AR handshake at the edge at which the write takes
       effect
     - the read returns the value before the write
   * - AW before W, W before AW, or both at one edge
     - the same write, taking effect when both are held
   * - a second write or read while one is outstanding
     - held off by its ready until the response handshake of the first
   * - write 1 to a STATUS bit at the edge at which its event sets it
     - the bit stays 1
   * - read of a counter at the edge at which it steps
     - the old value
   * - CTRL.ENABLE cleared during a packet or a batch
     - both complete, and nothing new starts
   * - CTRL.ENABLE cleared while a header is offered
     - the order is free up to the third ``clk`` edge after the write takes effect, so a header may still be
       accepted there, and none is accepted from the fourth
   * - CTRL.ENABLE cleared as a batch closes, or while a closed batch waits for the engine
     - the order is free up to the third ``clk`` edge after the write takes effect, so the engine may still
       take the batch there, and takes none from the fourth. A taken batch runs and completes, and one not
       taken waits in the filling bank until ENABLE is set again
   * - FLUSH written during a packet
     - applied at the boundary after that packet
   * - FLUSH written between packets while a header is offered
     - a header accepted up to the third ``clk`` edge after the write takes effect may fall in the flushed
       batch or in the next one (the order is free), and a later one falls in the next
   * - FLUSH written while a FLUSH is pending
     - ignored
   * - FLUSH or end-of-slot at the boundary at which the sixth PRB closes the batch
     - one closing, and both requests are cleared
   * - FLUSH or end-of-slot with an empty open batch
     - cleared, and no batch closes
   * - end-of-slot in a packet that is dropped (bad length or bad noise)
     - the batch closes at the boundary after the drop, if it holds a PRB
   * - ingest write and engine read of the channel banks
     - cannot meet, because each uses its own bank and the banks swap only at a packet boundary after the
       engine has released its bank
   * - packer write and stream read in one output bank in one cycle
     - the write goes first and the read waits one cycle, so ``flt_tvalid`` may fall for that cycle
   * - P store read and write of one address in one cycle
     - cannot occur, by the schedule. The sequencer's read-after-write assertion checks the order, and the
       register-file model returns X on such a collision
   * - core reset during a ``flt_`` packet
     - the packet is cut off, and the sink discards it at the next ``flt_tuser``
   * - core reset during a ``ch_`` packet
     - the packet is discarded, and the first beat accepted after release is a header
