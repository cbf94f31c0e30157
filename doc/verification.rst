Roslyn-HFU verification
=======================

The top-level testbench ``roslyn_hfu_tb`` checks ``roslyn_hfu`` at its ports against a reference written from the Roslyn-HFU specification and the Roslyn-HFU interface. It does not look inside the design. Every run builds the same bench and picks its content with ``+test=NAME``. The seed is ``+seed=N`` (1 when absent) and the core clock period is ``+period_ns`` (0.909 ns when absent). ``pclk`` always runs at 10 ns, offset from ``clk`` so that the two rarely share an edge.

Testbench
---------

The bench is two files, compiled in this order:

- ``tb/hfu_tb_pkg.sv`` holds the reference functions and the neighbour models.
- ``tb/roslyn_hfu_tb.sv`` holds the top module, the port drivers and the runs.

Reference
~~~~~~~~~

The reference keeps the node's shell as 4,662 signed 32-bit values with saturating adds and one saturation flag per bank. It uses the shell index and final-point rules, the six reset descriptors and the walk order of the specification. Every accepted spread point is added when its handshake completes. At each start the reference runs the three phases in order (send read and clear, then receive and final clear), which gives the exact outbound flits of each phase, the drain beats in walk order and the final grid. Because the phase y and z send slabs are read after the earlier receives, the expected flits include what earlier phases added into them.

A clipped sum depends on the order of its adds. The saturation run therefore clips only words that receive contributions of one sign, or of one stream, whose order the interface fixes.

Network
~~~~~~~

The router is modelled as a merge that keeps each neighbour's order and delivers at most one flit and one credit a cycle on each port. Flits and credits take 24 cycles each way.

- Three upstream models (``-x``, ``-y`` and ``-z``) each send one phase with their own start skew and random slab values. A model sends a flit only with a credit of its phase and epoch from this node, one a cycle at most, and not before its own data is ready (12, 340 and 633 cycles after its start for phases x, y and z).
- Three downstream models (``+x``, ``+y`` and ``+z``) grant credits for this node's sends, one a cycle, following the 64-slot rule for their own phase. Their earlier phases, which share the slots, are represented by grant and consume offsets (1 and 2 cycles for x, 260 and 330 for y, 550 and 625 for z). Each checks every received flit bit for bit, header included.

The bench also keeps the node's own view of the credit protocol. Every outbound flit must have a credit of its epoch and phase, counted whenever the core was out of reset. Every credit that the node grants must belong to a started fold of that epoch, follow the phase order, stay within the phase's flit count and find its slot free, meaning that the flit of credit n - 64 has already reached the node. A credit granted with no fold started is reported as an unrequested start.

Drain and APB
~~~~~~~~~~~~~

The grid-memory model accepts beats with ``drain_ready`` stalls where a run asks for them, checks each beat against the expected sequence and adds it into a 4,096-word grid. The grid is compared with the reference after every fold. The APB driver runs in its own process on ``pclk`` and changes its outputs 1 ns after the edge.

Monitors
~~~~~~~~

These checks run in every test:

- From the third ``clk`` edge after ``rst_n`` falls until it rises, ``spread_ready``, ``noc_out_valid``, ``noc_in_credit_valid`` and ``drain_valid`` must be low. ``spread_ready`` must stay low for 128 cycles after the release.
- From the third ``pclk`` edge after ``presetn`` falls, ``pready``, ``pslverr`` and ``prdata`` must be low.
- Those valid and ready outputs may change only at a ``clk`` edge, and the APB outputs only at a ``pclk`` edge.
- ``spread_ready`` must be low from 16 cycles after the start write until the node has sent its last flit and taken its last beat, and ``drain_valid`` must be low with no fold running.
- A watchdog ends the run after 30,000 cycles or 200 us.

Runs
----

==============  ================================================================  ==========================  =============
run             what it checks                                                    rules                       findings
==============  ================================================================  ==========================  =============
workload        Charges near the faces with their 4 x 4 x 4 stencils on four       fold protocol, fused        D2, D3
                streams at full rate (shell points in every bank, six points       drain, READ_LATENCY
                outside the shell), an immediate start, a fold with small skews,
                and 460 idle cycles. Prints the fold cycles, the busy and idle
                windows and the read latency of each bank.
stream          One bank per stream, four points a cycle over a 300-cycle          spreading, start and done   D4
                window. Then 40 points into bank 1 around word 1789 and an
                immediate start, with exact sums.
same_address    300 points on stream 0 to one word (one half, then both), then     order rules, forwarding
                four streams on that word in the same cycles. Sums checked
                through the fold.
core_reset      Core reset in mid spread, with APB checks during the reset and     resets, reset and idle      D6, D7, D11
                the bank clear. Core reset in mid drain with ``drain_ready``       behaviour
                stalls. A point offered when ``spread_ready`` rises and a
                STATUS read in the next ``pclk`` cycle, after each reset. Then
                a clean fold with exact sums and counters.
apb_reset       Power-up, both resets together and each reset alone while idle     resets, APB and core        D6
                (no fold may start). An APB reset in mid fold with rewritten
                phase x walks: the fold completes with its captured walks, an
                access in the first ``pclk`` cycle after the release reads the
                reset descriptor, and a following fold uses the reset walks.
saturation      Spread adds that clip both ways, a mixed-sign word on one          words and banks, STATUS,    D12
                stream, fold adds that clip, ``STATUS.SATURATED`` against the      CONTROL.CLEAR
                reference flags, and ``CONTROL.CLEAR``.
errors          Six points outside the shell, three flits while idle, two flits    registers, where requests
                of the wrong epoch in mid phase x, one phase y flit with bad       meet
                parity (used as received), START and a descriptor write while
                busy, unmapped addresses and read-only writes.
drain_stall     ``drain_ready`` low for 150 and 120 cycles in mid fold, and 20%    fused drain                 D9
                random stalls. Sums exact.
skew            An early ``-y`` neighbour (60 cycles) and an early ``+x``          credits, barrier            D1, D5
                neighbour whose credits arrive while idle (300 cycles): at most
                1,200 cycles and phase y sends within 40 cycles of the last
                phase x flit. Then a ``-x`` neighbour 400 cycles late.
two_folds       Epochs 0, 1 and 0. The second fold's ``+x`` and ``+y``             credits, start and done
                neighbours start during the first fold. The third fold has no
                spread and zero inbound values, so every flit and beat must be
                zero.
descriptors     Reset value of every register, then phase x walks with y           walks and descriptors
                descending and phase y walks with x descending, a fold, the
                reset walks written back, and a second fold.
==============  ================================================================  ==========================  =============

Four further cases come from the reviews of the plan. Credits granted by a neighbour that starts first are covered by skew and two_folds. Handshake toggles at power-up and after either reset are covered by apb_reset and core_reset, where any credit granted without a start write fails the run. The early ``-y`` neighbour is the first fold of skew. A core reset in mid drain is in core_reset, under the edge and reset monitors.

Figures
~~~~~~~

=======================================  ============  ==============================================================
figure                                   run           definition
=======================================  ============  ==============================================================
``fold_cycles``                          workload      cycles from the last accepted spread point to the last drain beat
``spread_rate_x100``                     stream        accepted points per cycle times 100 over 300 cycles
``same_address_rate_x100``               same_address  accepted points per cycle times 100, one word on one stream
``read_latency_min``, ``_max``           workload      smallest and largest ``READ_LATENCY`` field after the fold
``busy_start_ns``, ``busy_end_ns``       workload      first accepted spread point to last drain beat
``idle_start_ns``, ``idle_end_ns``       workload      400 cycles that start 60 cycles after the fold
=======================================  ============  ==============================================================

Results
-------

All eleven runs pass on the current RTL with seeds 1, 2, 3, 11 and 12. Together they take about 1.2 s of simulation on one core. The Verilator build takes about 45 s with eight jobs.

==========================  ========
figure                      seed 1
==========================  ========
fold_cycles                 942
spread_rate_x100            400
same_address_rate_x100      100
read_latency_min            7
read_latency_max            7
==========================  ========

The skew run reports 933 cycles from the start write to the last beat with the early neighbours, phase y sends 35 cycles after the last phase x flit, and 1,271 cycles with the late ``-x`` neighbour.

Two behaviours are tolerated and noted here:

- A read of core state in the first ``pclk`` cycle after ``spread_ready`` rises returns PSLVERR. The bench retries up to five reads, and the second or third is accepted.
- A counter increment reaches an APB read only after some 80 to 110 core cycles, so the bench reads counters ten ``pclk`` cycles after the last event.

Not covered
-----------

- The downstream models stand for their neighbours' earlier phases with fixed offsets instead of sharing a real 64-slot pool with other senders.
- A second ``CONTROL`` write before the first has reached the core is not tested, because two APB writes are 22 core cycles apart and the crossing is faster.
- Credits of the other epoch arriving during a fold are only exercised through the next fold's early neighbours, not as stray credits.
- Walk points outside the shell and walks of other shapes are not tested. Both rewritten walks keep the shape of the reset walks.
- ``STATUS.PHASE``, the ``STALLS`` counters (printed only) and counter saturation at 65,535 are not checked.
- Only a few reset instants are tried in each run, at random points within a cycle.
- Scan, clock gating and the four-state reset behaviour belong to other checks.
