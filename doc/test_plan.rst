..
   ===========================================================================
   test_plan.rst : testbench runs and what they cover
   ===========================================================================

################################
RXB Receive Buffer Test Plan
################################

1 Testbench
===========

The top-level testbench ``rxb_tb`` stands the block once as ``dut`` and
drives every port from models of its neighbours. It checks what it sees at
the ports against a transaction-level reference model written from the RXB
Receive Buffer Specification and Interface. Nothing inside the block is
observed. The parts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Function
   * - Reference model (``model/rxb_model.sv``)
     - Reassembly contexts, error rules, VOQs keyed by {class, bucket} in
       join order, packet contents, per-VC credit accounting, counters,
       register map and the occupancy average
   * - Router model
     - Its own 23-credit counter per VC, flits sent only on a sampled
       credit except where a run sends without one on purpose, any
       interleaving of VCs, resets with rst_core_n or a set number of
       cycles later
   * - Host sink
     - host_ready high in a set share of cycles, resets with rst_core_n
   * - AXI4-Lite master
     - On cfg_clk, resets with rst_cfg_n, one write and one read at a time,
       random response delays
   * - Scoreboard
     - Compares every host transfer with the model and runs the checks of
       section 3 in every cycle

The stimulus comes from the bench's own random generators, seeded by
``+seed``, one for each process that draws. Inputs change at the falling
clock edge, or a quarter period after it, and outputs are sampled at the
rising edge. A run therefore repeats exactly, and both simulators see the
same stimulus and give the same counts. BUCKETS is read from the CONFIG
register at the start of each run, so the bench follows the parameter
without overriding it.

2 Running
=========

Every run is built and run in Verilator and in the four-state simulator by
``tb/run_bench.sh``, from the project's root, into ``build/bench``. A run is
named by its plusargs, and ``+period_ns`` is appended last. It passes when
the simulator exits with 0, the bench's last line is ``BENCH PASS``, and no
``BENCH FAIL``, ``ERROR`` or failed assertion was printed. A watchdog ends a run that passes 200,000 cycles, and every
wait inside a run has its own limit.

::

   tb/run_bench.sh                 # every run, both simulators
   tb/run_bench.sh verilator       # every run, Verilator only
   tb/run_bench.sh all test=errors # one run

The four-state simulator is called through ``tools/fourstate_sim.sh``. Its
runs are the short four-state simulation in which no control output may be
unknown after reset.

3 Checks in Every Run
=====================

The scoreboard applies the checks below in every cycle of every run.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - Rule
   * - Host stream against the model
     - Each packet starts at the head of its VOQ in the model, with the
       same host_class, host_bucket, flits, flit order and host_last. Order
       across VOQs is not checked.
   * - Bucket round robin
     - Within a class, no bucket is skipped that held a packet long before
       the pick
   * - Host stream rules
     - host_valid holds with stable data until host_ready, packets are
       contiguous, host_data is known when host_valid is high
   * - Credits
     - The router's count per VC stays between 0 and 23. A VC never gets
       back more credits than its initial 23, its orphans and its
       delivered flits allow, with 8 flits of egress slack.
   * - Credit decision
     - A flit is dropped for lack of credit exactly when the flits taken
       on its VC equal the pulses up to the next cycle (Interface,
       section 2.2)
   * - Initial return
     - No pulse before the 19th edge after rst_core_n rises, then in_credit
       all ones for 23 cycles
   * - Core reset
     - in_credit and host_valid low after edge A+1, backoff_level 0 after
       A+2, no pulse taken by a router still in reset
   * - cfg_clk
     - Half the clk_core rate whenever either reset is released, stopped
       while both are asserted
   * - AXI4-Lite rules
     - awready equal to wready, responses only for requests, responses
       held until taken, ready and valid low during cfg reset
   * - Unknown outputs
     - No control output unknown once the reset has acted
   * - End of run
     - Every packet delivered, every credit back less those of open
       packets, every counter equal to the model, BANK_HOLDS 0, every class
       status and backoff_level back to 0

No pool bank may see a read and a write at one edge. That assertion is in
the RTL's pool unit and the macro models, on the macro pins, and every run
builds with them. At the ports a conflict would show as wrong or unknown
host data, which the host check catches, or as a held read, which
BANK_HOLDS at 0 rules out.

4 Runs
======

The runs below are the whole bench, twelve at most by the sign-off rules.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it does and checks
   * - ``test=workload``
     - Fills the pool with host_ready low, one VC after another, until
       every credit is spent, and checks the flits held and every class
       status. Then host_ready high for 2,000 cycles of packets of 1 to 16
       flits on all VCs, 800 cycles of VC 0 alone with 16-flit packets, and
       800 cycles of single-flit packets from 32 different VOQs in turn.
       Prints ``FIGURE in_flits_per_kcycle`` and
       ``FIGURE out_flits_per_kcycle`` over these three windows, which must
       be 1,000. Then weights 1:2:4:8 with every class backlogged, shares
       within 5% over ten whole rounds.
   * - ``test=latency``
     - One single-flit packet per class into an idle block. Prints
       ``FIGURE single_flit_latency_cycles``, the largest, which must be at
       most 9.
   * - ``test=reassembly,seed=1``
     - The queue manager's directed cases MC1 to MC3. Then 600 packets of 1
       to 16 flits on random VCs with random gaps and random values on idle
       ports, some on one VC and VOQ back to back. Then two VCs feed one VOQ
       with packets of 1 to 3 flits at full rate, so that joins meet the
       read of the VOQ's last flit, and 5,000 cycles of 2- and 3-flit
       packets on every VC into two buckets per class (MC5).
   * - ``test=backpressure,seed=2``
     - Random traffic with host_ready high in 0 to 100% of cycles in eight
       steps, stalls of several hundred cycles among them. Counters read
       while they count, within the window the Interface allows.
   * - ``test=errors``
     - An orphan body or tail on every VC, one VC a cycle, each credit
       pulsing two cycles after its flit and every VC back at 23 credits.
       Head on an open packet, head-and-tail on an open packet, a 21-flit
       packet closed at 16 with five orphans after it, class field
       mismatches on accepted and dropped flits, a head and a tail without
       credit at a full count (MC7), then 16-flit packets on every VC that
       saw an error. Counters exact. Then the completion FIFO at its bound
       (MC4), and 2,000 cycles of every error kind at random on four VCs
       with the host and the hold-back of class 1 toggling (MC10).
   * - ``test=resets``
     - Core reset alone in mid-traffic, with the router and host sink,
       flits driven during the reset, counters and status read as 0. A
       packet waits for the first credit and goes at the first legal
       cycle, the host is ready and an AXI4-Lite read starts in the first
       cycle after the reset. Configuration kept. Then cfg reset alone in
       mid-traffic, cutting a write, a read in the first cycle after it
       taken at edge B+2, registers at their defaults, traffic on without
       loss.
   * - ``test=router_late_reset``
     - The router leaves reset 10 cycles after the block. Every VC gets all
       23 credits, and 16-flit packets on every VC complete. Then core
       resets three edges wide in mid-traffic with the router 10 cycles
       late and on time (MC9), the router 17 cycles late (MC11), and a flit
       without credit in the cycle of the first pulse, as an orphan tail
       and as a single-flit packet (MC8).
   * - ``test=power_on``
     - Both resets from time zero, rst_cfg_n released 8 cycles after
       rst_core_n, every output known from then on, including data
       outputs. The sequence again in mid-traffic: settings and counters
       cleared.
   * - ``test=registers``
     - First brings every counter that can count to a value whose three
       low bits are set (each error counter to 7), so that all later reads
       would show a counter bit leaking into them. Reset values, all ones,
       all zeros, patterns and all fifteen strobe patterns, writes to
       read-only registers, SLVERR on unlisted and unaligned addresses
       with nothing changed, a write and a read of one register at one
       edge. Back-off levels and status at known
       occupancies, AVG_SHIFT 0 and 12, THOLD 0 holding class 1 and its
       release, mismatched class fields counted by their VC's group,
       weight 0 acting as 1.

5 Review Coverage
=================

The design review's findings are covered as below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Finding
     - Run
     - How
   * - R1
     - workload
     - Fill until every credit is spent, then both figures at 1,000
   * - R2
     - every run
     - Bank assertion in the RTL and macro models, host data and
       BANK_HOLDS at the ports
   * - R3
     - workload
     - One-VC phase inside the figure window
   * - R4
     - errors
     - Every error kind, credits back, 16-flit packets after, two
       completions in one cycle
   * - R5
     - resets
     - Each reset alone in mid-traffic, an access in the first cycle after
   * - R6
     - router_late_reset
     - Router 10 cycles late, all 23 credits per VC, full-size packets
   * - R7
     - power_on
     - 8-cycle sequence, outputs known in the four-state run
   * - R8
     - errors, registers
     - Mismatched class queued and held by its VC's group
   * - R9
     - none
     - Clock tree check, outside the bench
   * - R10
     - workload
     - Single-flit phase from 32 VOQs inside the figure window
   * - R11
     - latency
     - Latency figure at most 9
   * - Case 1
     - workload
     - Fill by VC with VCs 0, 8, 16, 24, 4, 12, 20 and 28 in the first
       buckets, drain at full rate, BANK_HOLDS 0
   * - Case 2
     - workload, registers
     - Class 0 alone at weight 1, weights 1:2:4:8, weight 0
   * - Case 3
     - reassembly, workload
     - Link model's read-of-written-entry assertion, joins meeting reads
   * - Case 4
     - none
     - Clock check of cfg_clk's arrival, outside the bench
   * - Credits
     - workload, router_late_reset, power_on
     - One-VC phase, fill and drain, initial return

The directed cases from the Murphi models are covered as below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Case
     - Run
     - How
   * - MC1
     - reassembly
     - Single-flit packets A and B on one VOQ, B one to four cycles after
       A, and once both on VC 0
   * - MC2
     - reassembly
     - Four single-flit packets in buckets X, Y, X, Y with the host
       stalled, read order checked to alternate
   * - MC3
     - reassembly
     - Eight single-flit packets right after the initial return
   * - MC4
     - errors
     - 32 open heads, then 32 head-and-tail flits, ERR_HEAD_ON_OPEN 32
   * - MC5
     - reassembly
     - 5,000 cycles of 2- and 3-flit packets into two buckets per class,
       link model assertions
   * - MC6
     - every run
     - BANK_HOLDS 0 at the end of every run
   * - MC7
     - errors
     - Flits without credit at a full count on VC 2
   * - MC8
     - router_late_reset
     - Flit without credit in the first pulse's cycle, counts brought back
       in line by exactly one drop
   * - MC9
     - router_late_reset
     - Resets three edges wide in mid-traffic, router late and on time
   * - MC10
     - errors
     - Random error traffic, host and hold-back toggling, every credit back
   * - MC11
     - router_late_reset
     - Router leaving reset 17 cycles after rst_core_n rises

6 Results
=========

Every run passes on the RTL in both simulators, at a clk_core period of
1.0 ns, with the same stimulus and the same counts in both. The figures and
run times below were measured on this machine.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 14 32

   * - Run
     - Cycles
     - Verilator
     - Four-state
     - Figures
   * - ``test=workload``
     - 12,814
     - 0.56 s
     - 1.34 s
     - in_flits_per_kcycle 1000, out_flits_per_kcycle 1000
   * - ``test=latency``
     - 672
     - 0.02 s
     - 0.32 s
     - single_flit_latency_cycles 8
   * - ``test=reassembly,seed=1``
     - 11,778
     - 0.52 s
     - 1.13 s
     -
   * - ``test=backpressure,seed=2``
     - 5,820
     - 0.22 s
     - 0.62 s
     -
   * - ``test=errors``
     - 4,110
     - 0.17 s
     - 0.39 s
     -
   * - ``test=resets``
     - 5,650
     - 0.33 s
     - 0.63 s
     -
   * - ``test=router_late_reset``
     - 6,350
     - 0.26 s
     - 0.63 s
     -
   * - ``test=power_on``
     - 1,201
     - 0.08 s
     - 0.28 s
     -
   * - ``test=registers``
     - 9,476
     - 0.40 s
     - 0.71 s
     -

The runs take about 2.6 s together in Verilator, after a build of about two
minutes, and every run also passed with seeds 1 to 30. The workload's
shares at weights 1:2:4:8 were exact over ten rounds (16, 32, 64 and 128
flits in every round). The fill held 742 flits, so the egress FIFO holds 6
beyond the pool's 736.

After the power-on sequence host_data is unknown in the four-state run
while host_valid is low. The run reports it as a note and not as a
failure, since only control outputs and data under a valid must be known.
In Verilator, whose registers start at zero, backoff_level is all ones for
two cycles after rst_core_n rises at power-on, before the cfg reset has set
the thresholds. It is 0 again before rst_cfg_n rises.

The RTL's own assertions (the pool's bank assertion among them) are not
held off by reset. Runs in Verilator with registers started at all ones or
at random values stop at the first clock edge on one of them, before the
reset has acted. From a start at zero, as the bench runs, and in the
four-state runs they hold throughout.

7 Mutant Survivors
==================

With the runs above, the sign-off mutant check catches 28 of the 30 mutants
drawn over all modules and 16 of the 20 drawn in control logic. The orphan
on every VC in the errors run catches a stuck orphan compare in the credit
count of one VC (mutant 26). The registers run reads every address while
each counter that can count has its three low bits set, and a bit of any of
these counters leaking into another register's read fails the run.

The six survivors are listed below with the reason no port-level test
reaches them.

.. list-table::
   :header-rows: 1
   :widths: 12 32 56

   * - Mutant
     - Change
     - Reason
   * - 18
     - The read select of BANK_HOLDS stuck at 1 in bit 2 of the read mux
     - Bit 2 of BANK_HOLDS would show in every read, but BANK_HOLDS never
       counts. A read is held only when a single bank has a listed free
       slot at the write's I1. The other three banks then have no listed
       slot and at most three free slots together (the slot freed in the
       cycle before and the two candidates in I2). The credit count caps
       the pool at 736 flits whatever the router sends, so at least 288
       slots are free, and 285 of them would have to lie in one bank of
       256.
   * - 21
     - Reset value of bank 3's free count 257 instead of 256
     - The free counts only rank the banks for candidates A and B (RXB
       Receive Buffer Specification, section 4.3), so a wrong count changes
       the bank that a flit is written to and nothing else. Host data is
       the same in any slot, and no read is held whatever the ranking (see
       mutant 18). The bank also selects the link macro of the slot's
       entry, so it decides when a join waits for a link write port. The
       Interface keeps join order in that case (section 8) but does not
       give the slot, so only the cycle of a join and the order across
       VOQs that follows from it can change, and neither is checked.
   * - 99
     - Bank 3's free count never decremented by a write, because the reset
       synchronizer's output is stuck in the decrement's enable
     - As for mutant 21. The count only grows, so bank 3 ranks first
       whenever it has a listed slot.
   * - 90, 91
     - One bit of the free bitmap (bank 0 slot 45, bank 2 slot 202)
       cleared in every cycle
     - The slot is lost to the pool from reset on. With at most 736 flits
       held, at least 287 slots stay free, more than one bank can hold, so
       no read is held, and the placement of the other flits is not seen
       (as for mutant 21).
   * - 103
     - One bit of the free bitmap (bank 2 slot 46) set only in core reset,
       so its slot never returns once freed
     - The slot is lost after its first use, with the same outcome as
       mutants 90 and 91.

Every run ends by reading BANK_HOLDS as 0, so a held read would fail any of
them.
