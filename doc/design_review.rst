Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding below came with a concrete failing case. The fix is now part of the specification, and the last column names the test or run that covers it. Runs are those of the top-level testbench (``+test=NAME``) and of the protocol models (``make model``).

First review
------------

====  ========  ===========================================================  ===========================================================  ==============================
id    severity  failing case                                                 fix                                                          covered by
====  ========  ===========================================================  ===========================================================  ==============================
D1    high      With one inbound FIFO read in phase order, a -x neighbour    Credits are numbered over all phases. The k-th flit of a     fold protocol model; bench
                400 cycles late and a -y neighbour on time put a phase y     phase goes to the slot that its credit reserved (number mod  run ``skew``
                flit ahead of the last phase x flits. It blocks the head     64), and slots are read in credit order. In-order delivery
                and the barrier never passes.                                from each neighbour is an integration requirement.
D2    high      A four-point request can touch three words with two in       Walkers cut runs at word boundaries, so a request covers     walker unit test; every bench
                one bank, e.g. phase z receive flit 0: indices 0, 1, 2, 19,  at most two consecutive words in two banks. The packer and   run (bit-exact sums)
                words 0, 1, 9, banks 0, 1, 1.                                unpacker re-chunk between flits and requests.
D3    high      Per-flit requests from the odd start index 3579 cost three   Word-aligned requests bring the busiest bank to about 793    ``FIGURE fold_cycles`` in run
                operations a flit, and a cycle model gives 1,184 to 1,197    operations and the fold to about 1,000 cycles.               ``workload``, held to 1,200
                cycles with the start.
D4    high      The last 40 spread points hit bank 1 and the fold starts     The start waits until every spread register, queue, link     bench run ``workload`` (tail
                at once. A send read-clear of word 1789 overtakes a queued   and bank pipeline is quiet, and ``spread_ready`` stays low   into one bank, immediate start,
                point for (16, 0, 0), which then leaks into the next         from start to done.                                          shell zero afterwards)
                timestep.
D5    high      Root clock gates woken only by requests never let the        Wake includes reset, the bank clear, busy, pending requests  bench runs ``core_reset`` and
                partitions see reset, and credits that reach a gated fold    and APB commands. Network inputs and credit counts live on   ``skew``; four-state reset
                partition are lost.                                          the free-running clock in the top.                           simulation
D6    high      A core reset alone clears the core's copy of the start       Both ends of each handshake are cleared by a reset of        bench runs ``core_reset`` and
                toggle while the APB side holds 1, and the core later sees   either domain and ignore edges until the other end is seen   ``apb_reset``
                an unrequested start.                                        cleared and out of reset. A start while busy gets PSLVERR.
D7    high      A short core reset in mid phase x leaves flits and credits   A core reset aborts the fold. Flits of another epoch or      bench run ``core_reset``
                in flight, which after release give the sender more credits  while idle are dropped and counted. Credits are kept per     followed by a clean fold
                than slots or add stale flits into the next fold.            epoch, and the other epoch's count is cleared at a start.
D8    medium    Five SRAMs with their 33.6 um pin edges along the outer      The five SRAMs stand upright side by side along the outer    floorplan check of hfu_bank
                edge need 168 um, which a bank of about 110 x 60 um lacks.   edge with pin-access gaps (about 72 x 34 um).
D9    medium    A final accumulate clears its word before ``drain_ready``    A final accumulate is issued only with a reserved place in   bench run ``drain_stall``
                is known. With ``drain_ready`` low for 100 cycles the sums   the drain buffer.
                are lost.
D10   medium    Eight chains balanced within 10% cannot include a chain of   The ``pclk`` flip-flops go at the end of one chain behind    chain check in CI; scan shift
                only the APB flip-flops, and the reset synchronisers have    a lockup latch. Synchroniser flip-flops stay out of the      simulation
                no scan twin.                                                chains.
D11   low       A registered ``spread_ready`` still completes a handshake    Valid and ready outputs are forced low by the synchroniser   bench run ``core_reset``
                at the first edge after ``rst_n`` falls.                     output itself.
D12   low       Saturating adds make a sum depend on the order of its adds   The specification states the order rules. The saturation     bench run ``saturation``
                once a partial sum clips.                                    test uses contributions of one sign.
D13   low       At 1.6 to 2.3 W/mm2 a 2.0% top IR share holds only with      The share is 2.2% for the top and 0.8% for each partition,   IR drop at each level
                pad-width feeds at 50 um or closer.                          with the feeds stated.
====  ========  ===========================================================  ===========================================================  ==============================

Second review
-------------

====  ========  ===========================================================  ===========================================================  ==============================
id    severity  failing case                                                 fix                                                          covered by
====  ========  ===========================================================  ===========================================================  ==============================
R1    high      Node A starts 100 cycles before node B and grants its 64     Credits are counted by epoch and phase in the top on the     fold protocol model; bench
                phase x credits while B is idle. Dropping them leaves B      free-running clock, idle or busy, and handed to the fold     runs ``skew`` and
                with no credits at its start, and both nodes hang. The same  with the matching epoch. Only credits that arrive in reset   ``two_folds``
                happens when A starts the next fold while B finishes.        are dropped.
R2    high      Toggles that load from each other at reset can differ after  A reset of either domain clears both ends to zero through    bench run ``apb_reset``
                power-up (APB 0, core 1), which the core reads as a start.   synchronisers, and each end ignores edges until it has       (power-up, each reset alone,
                A constant reset value only moves the fault to an odd        seen the other end cleared and out of reset.                 both together)
                number of commands followed by one reset.
R3    high      With the -y neighbour 60 cycles ahead, phase y accumulates   Phase p+1 accumulates wait in the inbound slots until the    fold protocol model; bench
                follow the last phase x accumulate without a gap, the        phase p barrier has passed.                                  run ``skew``
                accumulate source never looks quiet, and this node's phase
                y sends start about 240 cycles late.
R4    medium    The asynchronous assertion of the reset synchroniser drops   Reset assertion is synchronised too, and the ports are       bench run ``core_reset``
                ``drain_valid`` inside the setup window of the running       forced from the synchroniser flip-flop, with the logic
                grid memory, so a beat can be half accepted.                 entering reset one cycle later.
====  ========  ===========================================================  ===========================================================  ==============================

Third review
------------

The change of the top's floorplan (an 8.64 um north margin for the network registers, noc pins over the fold strip's flit pins, 12.96 um west and east margins and an inbound flit register without enable) was reviewed in the same way.

====  ========  ===========================================================  ===========================================================  ==============================
id    severity  failing case                                                 fix                                                          covered by
====  ========  ===========================================================  ===========================================================  ==============================
T1    high      The die of 290.304 x 207.360 um is 60,197 um2 against        None yet. The departure stands in signoff/pending. A fold    signoff/pending
                56,581 um2 at 52% starting utilisation (48.9%). The 3,617    strip 6.48 um lower, or flit pins spread along the strip's
                um2 added hold about 336 registers, about 7% of it.          edge with a 2.16 um margin, would restore the sizing.
T2    high      The strip's 82 flit pins between x = 100 and 110 um map to   Each noc pin takes the free track nearest its strip pin,     the top's floorplan log
                156 M7 tracks, at most 78 pins two tracks apart, so not      two tracks from the next; the plan says so.                  (277 pins placed)
                every noc pin can take its nearest track.
T3    medium    The plan gave 11.664 um for every channel and no core        The plan now gives the 10.8 um horizontal channels and the   scripts/check_floorplan.tcl
                margin, so the die did not add up from its parts.            1.08 um core margin.
T4    low       The plan put the top's rails and straps in the channels      The plan now says the top grid covers the margins too.       signoff grid on the top
                only, not in the margins that hold the network registers.
T5    low       The inbound flit register keeps idle power within target     The integration notes ask the router to hold                 scripts/idle_power.sh
                only while ``noc_in_flit`` is still when ``noc_in_valid``    ``noc_in_flit`` while ``noc_in_valid`` is low.
                is low, about 0.2 mW at TT with the clock running.
====  ========  ===========================================================  ===========================================================  ==============================


Fourth review
-------------

The change that restored the outline (fold strip flit pins in bit order along its north edge, a 2.16 um north margin, 8.64 um west and east margins) and the reset register of each partition were reviewed in the same way. The reviewer assumed the stock ASAP7 track pitches (M5 0.048 um, M7 0.064 um). The review saw the flit pins in one run of 161 um over the SRAMs. That run overflowed the fold's global route, and the pins were then split into two runs of 80 um on either side of the SRAMs. The split was not reviewed again.

====  ========  ===========================================================  ===========================================================  ==============================
id    severity  failing case                                                 fix                                                          covered by
====  ========  ===========================================================  ===========================================================  ==============================
U1    medium    At 52% of the 56,581 um2 die the unit would hold 29,422      The plan now says that each partition is sized at 52% and    the floorplan logs of each
                um2 of cells and SRAMs, but the partitions at 52% and the    the die adds channels and margins. From the synthesised      level
                estimated cell counts leave the top needing 9,018 um2, so    areas the unit starts at 42%. The fold strip itself stands
                the die is not at 52% as the plan said.                      at 52.4%, so it is not padded.
U2    medium    The top's own registered core reset still drives top flops   None. Those paths lie inside the top and are timed by its    top sign-off; flat timing
                in every margin and channel, up to about 230 um from any     own sign-off and by flat timing.
                one place.
U3    medium    A 2.16 um band may hold no M6 strap of one supply net at     None needed. The top's floorplan holds M6 strap segments of  top sign-off grid and IR
                the 5.4 um pitch, leaving the margin's rails fed only from   both VDD and VSS inside the north band.                      drop
                the side margins.
U4    low       At a 0.576 um pin pitch some fold pins would fall on the     None needed. The fold's M5 straps stop 1 um short of its     fold sign-off DRC; pin check on
                fold's 2.7 um M5 straps if the straps reached the edge.      north edge, and no pin stands within 24 nm of one.           the floorplan database
U5    low       Partition origins are odd multiples of 0.024 um, so most     None. The partitions have kept these origins through every   top sign-off DRC and routing
                partition pins sit half an M4 or M5 track off the top's      earlier routed top, which routed clean.
                grid.
====  ========  ===========================================================  ===========================================================  ==============================


Sign-off findings
-----------------

Writing the top's crossing entries for sign-off meant reading every crossing between clk and pclk against the RTL. One finding is a design issue that no entry can settle, because the crossing check does not judge reconvergence.

====  ========  ===========================================================  ===========================================================  ==============================
id    severity  failing case                                                 fix                                                          covered by
====  ========  ===========================================================  ===========================================================  ==============================
S1    high      An APB reset clears ``command_toggle`` on the pclk edge      Each toggle passes three stages at the receiving side, one   link_race
                that raises its reset-link request. The two cross in         more than the request, so the request is seen no later than  (tests/link_race/run.sh)
                separate synchronisers, so the core can see the toggle       the toggle that the same reset cleared, and it holds the
                fall one clk cycle before the request and replay the held    receiving end clear. The command costs one clk cycle more
                command: a start with the old epoch, or a clear. A core      and the status snapshot one pclk cycle more.
                reset can pass one stale status snapshot the same way.
====  ========  ===========================================================  ===========================================================  ==============================
