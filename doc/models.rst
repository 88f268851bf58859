.. ===========================================================================
.. models.rst : protocol models of the credit loop and queues
.. ===========================================================================

##########################
RXB Protocol Model Results
##########################

1 Results
=========

Both Murphi models ran to completion with rumur (8 threads) and found no
error in their checked configuration. The table below gives the runs.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Seconds
     - Result
   * - Messages between router, buffer and host
     - 13,697,525
     - 56,226,446
     - 79
     - No error
   * - Queue manager pipeline, cycle by cycle
     - 5,287,154
     - 33,197,229
     - 147
     - No error

2 Findings for the Queue Manager
================================

The pipeline model was also run with two readings of the plan that it
rejects, and the queue manager must avoid both:

1. The scheduler's precomputed head of a VOQ that was read in the previous
   cycle must come from the link read data (the bypass), not from the head
   register alone, which trails the read by one cycle.
2. A VOQ whose tail was read in the precompute cycle is not eligible in the
   next cycle, even when a join refilled it in that cycle, because its
   precomputed head is stale.
