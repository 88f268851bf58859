..
   ===========================================================================
   01_sizing.rst : choice of the bucket count
   ===========================================================================

####################
Run 01: Bucket Count
####################

The bucket count sets the size of the queue manager and the scheduler, and
the specification plans 16 with 8 to 24 accepted after trial synthesis. The
RTL was synthesized at SS with the project's constraints at each end of the
range and at the plan's value, before scan insertion. The table below gives
the counts.

=========  =======  =========  ================
Buckets    Cells    Registers  Estimated slack
=========  =======  =========  ================
8          42,942   9,389      +1 ps
16         50,790   10,575     +2 ps
24         58,105   11,761     +2 ps
=========  =======  =========  ================

Sixteen buckets come nearest to the planned 50,000 cells, so the parameter
stays at 16. The synthesis estimate trades spare time for area, so a slack
near zero means the paths were met, not that they are marginal. The queue
manager holds about 19,300 cells at 16 buckets, the allocator 7,700, the
egress 6,700 and the ingress 5,500.

At 24 buckets the first version of the scheduler's candidate search ran to
30 gate levels and the join decision into the precompute missed by 207 ps.
Both loops were reworked before this run, and the figures above are after
that change. The trial synthesis ran in a scratch folder with the default
effort, not through the flow's ``synth`` stage, which keeps registers and
gives 41,656 cells at 16 buckets (run 02).
