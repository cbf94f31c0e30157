Runs
====

Every run of the flow that decided something, newest last. Timing is setup at the SS corner in mode func, 5% OCV, ideal clocks and placement parasitics unless the stage says otherwise. Hold is at FF after the clock tree, and global-route overflow and DRC are measured from routing on. Before the tree, hold, overflow and DRC are not measured. Area is the standard-cell area as placed, SRAMs and partitions left out.

=====================  ==========  =========  ========  =========  ========  ========  =====  ==========
run                    level       stage      WNS (ps)  TNS (ps)   hold      overflow  DRC    area (um2)
=====================  ==========  =========  ========  =========  ========  ========  =====  ==========
first-synthesis        all         synthesis  not run   not run    not run   not run   --     see record
first-placement        hfu_bank    placement  -113      not kept   not run   not run   --     not kept
first-placement        hfu_bank    placement  0.0       0.0        not run   not run   --     1,585
first-placement        hfu_fold    placement  -57.5     -394.5     not run   not run   --     not kept
depth-14-placement     hfu_bank    placement  0.0       0.0        not run   not run   --     2,492
depth-14-placement     hfu_fold    placement  -55.3     -669.6     not run   not run   --     5,325
fold-budget            hfu_fold    placement  -4.4      -16.8      not run   not run   --     5,325
fold-budget            roslyn_hfu  placement  0.0       0.0        not run   not run   --     2,528
first-route            hfu_bank    global     +5.1      0.0        +10.0     0         --     3,079
first-route            hfu_fold    global     -157.5    -3,294     -64.3     0         --     6,244
=====================  ==========  =========  ========  =========  ========  ========  =====  ==========

Records: first-placement.rst (first synthesis, the first placement of every level and the queue depth), fold-budget.rst (the fold's output budget), first-route.rst (the first clock trees and global routes). From first-route on, timing has propagated clocks.
