Roslyn-HFU interface
====================

This document gives what the rest of the chip sees of Roslyn-HFU: its ports, their protocols and timing, the APB registers, and the outcome wherever two requests can meet on one address or resource. Geometry, the fold protocol and the formats of flits, credits and beats are defined in the Roslyn-HFU specification.

Ports
-----

================================  ===  =====  ======  ================================================
port                              dir  width  edge    function
================================  ===  =====  ======  ================================================
spread_valid                      in   4      west    one point offered on each stream
spread_ready                      out  4      west    point accepted when valid and ready
spread_coord                      in   60     west    stream s in bits 15s+14:15s, ``{x, y, z}``
spread_value                      in   128    west    stream s in bits 32s+31:32s
noc_in_valid                      in   1      north   inbound flit
noc_in_flit                       in   136    north
noc_in_credit_valid               out  1      north   credit granted to the upstream node
noc_in_credit_tag                 out  3      north   ``{epoch, phase[1:0]}``
noc_out_valid                     out  1      north   outbound flit
noc_out_flit                      out  136    north
noc_out_credit_valid              in   1      north   credit from the downstream node
noc_out_credit_tag                in   3      north   ``{epoch, phase[1:0]}``
drain_valid                       out  1      east    drain beat
drain_ready                       in   1      east
drain_data                        out  256    east    point k (z = z0 + k) in bits 32k+31:32k
drain_addr                        out  12     east    ``{x[3:0], y[3:0], z0[3:0]}``
paddr                             in   12     south   APB3
psel, penable, pwrite             in   1      south
pwdata                            in   32     south
prdata                            out  32     south
pready                            out  1      south
pslverr                           out  1      south
clk                               in   1      south   core clock
rst_n                             in   1      south   core reset, active low
pclk                              in   1      south   APB clock
presetn                           in   1      south   APB reset, active low
scan_en                           in   1      south   scan shift enable
test_mode                         in   1      south   test mode
scan_in                           in   8      south   scan chain inputs
scan_out                          out  8      south   scan chain outputs
================================  ===  =====  ======  ================================================

Every output is driven from a flip-flop. ``spread_ready`` and ``drain_valid`` can be high without a partner, and a transfer happens in each cycle in which valid and ready are both high. Spread valid and value may change in any cycle, and an offered point may be withdrawn. Once ``drain_valid`` is high, it, ``drain_addr`` and ``drain_data`` hold until the beat is accepted or the core enters reset.

Network flits and credits have no ready. A flit is sent only with a credit, so the receiver always has a slot. ``noc_in_valid`` and ``noc_out_credit_valid`` carry at most one flit and one credit a cycle.

Port timing
~~~~~~~~~~~

============  ===========  ==========================
interface     clock        input and output delay
============  ===========  ==========================
spread        clk          410 ps
network       clk          480 ps
drain         clk          430 ps
APB           pclk         4 ns
scan          clk (shift)  4 ns
============  ===========  ==========================

Ports are driven by ``BUFx2_ASAP7_75t_R`` and load 5 fF.

Reset and idle behaviour
~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ===========================================================================
condition                      ports
=============================  ===========================================================================
core in reset                  ``spread_ready``, ``noc_out_valid``, ``noc_in_credit_valid`` and
                               ``drain_valid`` low. Inbound flits and credits are dropped.
banks clearing after reset     as in reset, until the 138th rising ``clk`` edge after ``rst_n`` rises
fold busy                      ``spread_ready`` low from the start until done
APB in reset                   ``pready``, ``pslverr`` and ``prdata`` low
=============================  ===========================================================================

``rst_n`` and ``presetn`` may be asserted at any time, independently. Each reset must stay low for at least two cycles of its own clock. A shorter pulse may be ignored. Both are synchronised before use, so the ports follow two or three clock edges later and change only on their clock. After ``rst_n`` is released, ``spread_ready`` rises once the banks are clear, and the first point offered in that cycle is accepted. The 138 cycles are the two-stage synchroniser, the four-cycle reset hold, the 128-cycle bank clear and the ready registers.

Registers
---------

The APB slave has no wait states (``pready`` is high in the access phase). A transfer is decided in its first selected cycle, normally the setup phase. An access whose setup phase fell while the APB side was in reset is decided in its access phase and completes one cycle later. Addresses are byte addresses of 32-bit registers, and an unaligned address is unmapped. These accesses complete with PSLVERR and change nothing:

- an access to an unmapped address
- a write to a read-only register
- a write of a descriptor while busy, or after either reset until the first status snapshot (writes while the core is in reset are taken)
- a start while busy
- an access to core state while the core is in reset or clearing its banks, or before the first status snapshot after either reset

Reads of write-only bits return zero. Bits outside the fields read as zero and are ignored on write.

Core state is ``CONTROL``, ``STATUS`` and the counters. The descriptors belong to the APB clock domain and can be read at any time.

==========  ===============  ====  ===============================================================
address     name             type  fields
==========  ===============  ====  ===============================================================
0x000       CONTROL          RW    [0] START (write 1), [1] EPOCH, [2] CLEAR (write 1)
0x004       STATUS           RO    [0] BUSY, [1] DONE, [3:2] PHASE, [11:8] SATURATED (bank b in bit 8+b)
0x008       COORD_ERRORS     RO    [15:0] spread points outside the shell
0x00C       FLIT_DROPS       RO    [15:0] inbound flits dropped while idle or of another epoch
0x010       PARITY_ERRORS    RO    [15:0] inbound flits with a parity error
0x014       READ_LATENCY     RO    [4b+3:4b] latency of the first read of bank b in the last fold, 0 if none
0x020+4b    STALLS_b         RO    [15:0] cycles in which a request waited in a queue of bank b
0x100+16n   DESCn_BASE       RW    [4:0] z, [9:5] y, [14:10] x
0x104+16n   DESCn_LOOP_Z     RW    [4:0] count minus one, [12:8] step, [21:16] skip
0x108+16n   DESCn_LOOP_Y     RW    as LOOP_Z
0x10C+16n   DESCn_LOOP_X     RW    as LOOP_Z
==========  ===============  ====  ===============================================================

Descriptors n = 0 to 5 are send x, receive x, send y, receive y, send z and receive z. Their reset values are in the specification. Counters saturate at their top value and are cleared by ``CONTROL.CLEAR`` and by a core reset. ``READ_LATENCY`` is cleared at each start and by a core reset, not by ``CONTROL.CLEAR``. ``CONTROL.CLEAR`` also clears ``STATUS.SATURATED``. ``CONTROL.EPOCH`` reads back the last epoch written. ``STATUS.DONE`` rises when a fold ends and falls at the next start. ``STATUS.BUSY`` is high from a start write until the fold ends, as seen from the APB side.

``CONTROL`` writes cross to the core through one handshake. After a command (START or CLEAR), a further ``CONTROL`` write completes with PSLVERR until a status snapshot taken after the core received the command has arrived. With ``clk`` at 1.1 GHz and ``pclk`` at 100 MHz this refuses a write decided up to 8 ``pclk`` cycles after the cycle in which the command was decided, and takes every write decided 9 or more cycles after it. A write with both START and CLEAR set does both.

Status reads return a snapshot, so a change in the core reaches ``STATUS`` and the counters within 12 ``pclk`` cycles.

Where requests meet
-------------------

======================================================  ====================================================================
case                                                    outcome
======================================================  ====================================================================
two spread points to one word in one cycle              both added, in an order that is not fixed
two points of one stream to one word                    added in stream order
spread point and fold on one word                       cannot meet: spread is stopped and drained before the fold starts
word whose halves belong to different walks             each request adds to and clears only its own half
accumulate and send read of a later phase on one word   the accumulate is written first (barrier)
accumulates of two phases on one word                   added in phase order
back-to-back operations on one word                     each sees the previous result (forwarding), one a cycle
START while busy                                        PSLVERR, no effect
descriptor write while busy                             PSLVERR, no effect
CONTROL write in the previous command's round trip      PSLVERR, no effect
APB read of STATUS or a counter during a fold           allowed, snapshot up to 12 ``pclk`` cycles old
APB access to core state while core in reset            PSLVERR
inbound flit while idle or of another epoch             dropped, counted in FLIT_DROPS
inbound flit or credit while core in reset              dropped, not counted
credit while idle or of the other epoch                 counted and kept for the fold with that epoch
spread point outside the shell                          accepted, dropped, counted in COORD_ERRORS
core reset during a fold                                fold aborted, core ports idle, APB registers kept
APB reset during a fold                                 fold completes with its captured descriptors
======================================================  ====================================================================
