Roslyn-HFU integration notes
============================

These notes list what the chip around Roslyn-HFU must provide and what it can rely on. Port and register details are in the Roslyn-HFU interface document, and the protocol is in the Roslyn-HFU specification.

Network
-------

- The router delivers flits and credits by their phase field: phase x flits go to the +x neighbour and their credits come back from it, and likewise for y and z.
- Delivery from each neighbour must be in order, for flits and for credits. The inbound slot of a flit follows from its position in its phase, so a reordered flit lands in another flit's slot.
- The protocol tolerates any delay and any skew between nodes. The fold budget of 1,200 cycles assumes 24 cycles each way and nodes started within a few cycles of each other.
- All nodes must use the same descriptors and the same epoch in a fold.
- The router should hold ``noc_in_flit`` still while ``noc_in_valid`` is low. The inbound flit register loads every cycle, and the idle power target assumes that its data does not toggle.

Software sequence
-----------------

- After reset, wait until APB reads of ``STATUS`` stop returning PSLVERR. The banks are then clear.
- Spread the timestep's charges. ``spread_ready`` stays high except for bank conflicts.
- Write ``CONTROL`` with START set and EPOCH the opposite of the previous fold's. Every node must do the same.
- Poll ``STATUS.DONE``. The drain has then written every inside point of the node, and the shell is zero again.
- Descriptors can be rewritten only while the unit is idle. The receive walks together must visit every inside point.

Flush after an aborted fold
---------------------------

A core reset aborts the fold on that node only. Its neighbours keep sending and granting with the old epoch. Before the next fold every node must be flushed:

- every node's core is held in reset (``rst_n`` low) for longer than the worst-case network delivery time after the last node entered reset
- no node is started until every node has left reset and cleared its banks

Because the epoch is one bit, a shorter flush can leave a stale credit that is spent two folds later.

Clocks and resets
-----------------

- ``clk`` and ``pclk`` are asynchronous. ``rst_n`` and ``presetn`` can be asserted and released independently at any time. Outputs change only on their clock edges, also when a reset is asserted.
- In scan shift, ``scan_en`` and ``test_mode`` are high, ``clk`` and ``pclk`` run at 100 MHz, and ``rst_n`` and ``presetn`` must be held high.
