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

The script's list holds the nine runs of the sign-off bench and the
``lockstep`` run, which fails and is listed as a miss in section 6.3. The
sign-off bench runs the nine alone. ``make bench-cases`` builds the RTL
with each fault that ``tests/cases/rtl_case.py`` plants and checks that the
run meant to catch it fails with the expected line (section 6).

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
   * - First cycles after a core reset
     - backoff_level 0 in cycles B and B+1, then for each class the level
       of a zero average under the model's thresholds, in every cycle up to
       the 24th edge after rst_core_n rose. This holds after power-on too.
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
The last, ``test=lockstep``, is not among the sign-off bench's runs.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it does and checks
   * - ``test=workload``
     - Fills the pool with host_ready low, one VC after another, until
       every credit is spent, and checks the flits held and every class
       status. Then host_ready high in six phases, each of which must reach
       1,000 flits per kcycle in and out: 2,000 cycles of packets of 1 to 16
       flits on all VCs, 800 cycles of VC 0 alone with 16-flit packets in
       random buckets, 800 cycles of the same into one VOQ, so that joins
       meet a VOQ that still holds the last packet's final flits, and 800
       cycles of single-flit packets from 32 different VOQs in turn. Then
       two and then three VCs with 16-flit packets from an empty block, the
       router taking the next VC in turn that has a credit, 800 cycles
       counted from each side's first flit. Each phase prints per VC the
       fewest credits the router held after a send (the loop's slack), the
       longest wait for credit and the cycles in which nothing was sent
       for lack of it. Prints ``FIGURE in_flits_per_kcycle`` and
       ``FIGURE out_flits_per_kcycle`` over the six phases. Then weights
       1:2:4:8 with every class backlogged, shares within 5% over ten whole
       rounds.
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
       loss. Then a cfg reset alone with class 0 at 42 to 48 flits, held
       back and at level 1 under programmed thresholds (T1 32, T2 80, T3
       112, THOLD 24): backoff_level checked in every cycle, 1 up to cycle
       E+6 and 0 from E+7, with E the clk_cfg edge before rst_cfg_n falls,
       and the held credits pulsing from cycle E+8, as many as were held.
   * - ``test=router_late_reset``
     - The router leaves reset 10 cycles after the block. Every VC gets all
       23 credits, and 16-flit packets on every VC complete. Then core
       resets three edges wide in mid-traffic with the router 10 cycles
       late and on time (MC9), the router 17 cycles late (MC11), and a flit
       without credit in the cycle of the first pulse, as an orphan tail
       and as a single-flit packet (MC8).
   * - ``test=power_on``
     - Both resets from time zero, rst_cfg_n released 8 cycles after
       rst_core_n, backoff_level checked in every cycle from edge A+2 as
       section 3 gives, every output known once both resets are released,
       including data outputs. The sequence again in mid-traffic: settings
       and counters cleared. Then both resets with the cfg reset first and
       released 400 cycles after rst_core_n, class 0 filled to 80 flits
       meanwhile, whose level 1 must show while rst_cfg_n is still low.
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
   * - ``test=lockstep``
     - Two and then three VCs with 16-flit packets from an empty block, the
       router keeping each VC to its own cycles and leaving a cycle idle when
       its VC has no credit. 800 cycles counted from each side's first flit
       must reach 1,000 flits per kcycle in and out. Fails, see section 6.3.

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
   * - Reset levels
     - power_on, resets, every run
     - backoff_level after every core reset, a cfg reset with a held
       class, a long cfg reset with a full class
   * - Loop
     - workload
     - VC 0 alone into one VOQ, no spare credit after any send
   * - Bank run
     - every run
     - BANK_HOLDS 0 at the end. The bench does not reach a long run from
       one bank (section 6.1).
   * - Lock-step
     - workload, lockstep
     - Two and three VCs from an empty block, with a turn-taking and a
       strict router. The strict one fails (section 6.3).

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

Every run but ``test=lockstep`` passes on the RTL in both simulators, at a
clk_core period of 1.0 ns, with the same stimulus and the same counts in
both. The figures and run times below were measured on this machine with
``tb/run_bench.sh all``, at commit 6ed153b.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 14 32

   * - Run
     - Cycles
     - Verilator
     - Four-state
     - Figures
   * - ``test=workload``
     - 15,776
     - 0.75 s
     - 1.30 s
     - in_flits_per_kcycle 1000, out_flits_per_kcycle 1000
   * - ``test=latency``
     - 672
     - 0.02 s
     - 0.16 s
     - single_flit_latency_cycles 8
   * - ``test=reassembly,seed=1``
     - 11,778
     - 0.47 s
     - 1.07 s
     -
   * - ``test=backpressure,seed=2``
     - 5,820
     - 0.17 s
     - 0.57 s
     -
   * - ``test=errors``
     - 4,110
     - 0.11 s
     - 0.43 s
     -
   * - ``test=resets``
     - 6,152
     - 0.17 s
     - 0.71 s
     -
   * - ``test=router_late_reset``
     - 6,350
     - 0.18 s
     - 0.50 s
     -
   * - ``test=power_on``
     - 1,718
     - 0.07 s
     - 0.32 s
     -
   * - ``test=registers``
     - 9,476
     - 0.35 s
     - 0.67 s
     -
   * - ``test=lockstep``
     - 2,468
     - 0.09 s
     - 0.28 s
     - Fails, see section 6.3

The nine sign-off runs take about 2.3 s together in Verilator, after a
build of about three minutes, and all ten runs gave the same results with
seeds 1 to 30. The workload's shares at weights 1:2:4:8 were exact over ten
rounds (16, 32, 64 and 128 flits in every round). The fill held 742 flits,
so the egress FIFO holds 6 beyond the pool's 736.

After the power-on sequence host_data is unknown in the four-state run
while host_valid is low. The run reports it as a note and not as a
failure, since only control outputs and data under a valid must be known.

The RTL's own assertions (the pool's bank assertion among them) are not
held off by reset. Runs in Verilator with registers started at all ones or
at random values stop at the first clock edge on one of them, before the
reset has acted. From a start at zero, as the bench runs, and in the
four-state runs they hold throughout.

6.1 Workload Phases
-------------------

The phases of the workload run gave the figures below. Slack is the fewest
credits that the router held for the VC after a send, the wait is the
longest run of cycles in which the VC had a flit and no credit, and no
cycle was lost for lack of credit in any phase.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Phase
     - In
     - Out
     - Credit loop
   * - Many VCs, 2,000 cycles
     - 2,000
     - 2,000
     -
   * - VC 0 alone, 800 cycles
     - 800
     - 800
     - Slack 0
   * - VC 0 alone into one VOQ, 800 cycles
     - 800
     - 800
     - Slack 0
   * - Single flits from 32 VOQs, 800 cycles
     - 800
     - 800
     -
   * - Two VCs from an empty block, 800 cycles
     - 800
     - 800
     - VC 1 waits up to 7 cycles, slack 0
   * - Three VCs from an empty block, 800 cycles
     - 800
     - 800
     - VC 0 waits up to 15 cycles and VC 2 up to 7, slack 0

In both one-VC phases the router never held a spare credit after a send,
so the loop runs exactly at its limit (RXB Receive Buffer Specification,
section 5.2). A debug build of the workload run with a print at the join
(not kept) showed one join in three waiting for its old tail's link port in
the one-VOQ phase. The same build counted at most 14 reads in a row from
one bank over the whole run: the allocator spreads the fill over the banks,
so the 184-read run of section 5.1 of the specification is an argument,
not a case the bench reaches.

6.2 Reset Checks
----------------

In the resets run the cfg reset with class 0 held back gave level 0 from
cycle E+7, and its 17 held credits pulsed from cycle E+8. In every run the
levels after each core reset matched the model, and in the power_on run
class 0 showed level 1 at 80 flits while rst_cfg_n was still low.

The four-state runs and the four-state power-on simulation cannot show
thresholds left unset after power-on. In them the cfg registers take their
reset at time zero, at the unknown clk_cfg edges before the divider is
held, so the RTL without the guard passes there too
(``scripts/reset_xsim.sh --rtl`` on it printed ``RESET PASS``). The
Verilator runs, whose registers start at zero, show it.

Each new check was seen to fail on a bad input, as below. The first three
inputs are ``make bench-cases`` (``tests/cases/rtl_case.py``), which passed
at commit 6ed153b.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Check
     - Bad input
     - Failure
   * - backoff_level after each core reset
     - RTL without the guard
     - ``test=power_on``: backoff_level of class 0 is 11, 4 edges after
       rst_core_n rose, expected 0 (and at edge 5, in every class)
   * - cfg reset with a held class
     - Guard that follows the cfg reset
     - ``test=resets``: backoff_level changed in cycle E+6 of the cfg
       reset, expected E+7. Held credits released from cycle E+7,
       expected E+8
   * - Phase of VC 0 into one VOQ
     - One more cycle in the credit loop, on the freed slot's VC
     - ``test=workload``: 789 flits in and out of 800. The random-bucket
       phase and every other check of the run passed with it.
   * - Level during a long cfg reset
     - Flag set at a clk_cfg edge with the cfg reset released, sign-off
       mutant 8 of run fix1
     - ``test=power_on``: backoff_level 00000000 with class 0 at 80 flits
       during the cfg reset, expected level 1
   * - Four-state power-on simulation, edge 4 on
     - ``+no_cfg_reset``, the input of ``make reset-xsim-case``
     - RESET FAIL backoff_level xxxxxxxx at edge 14, 4 edges after
       rst_core_n rose

6.3 Listed Misses
-----------------

``test=lockstep`` fails, with every seed from 1 to 30. With the router
keeping each VC to its own cycles, two VCs took 797 flits in 800 cycles
and three VCs 795, while 800 left in both. VC 1 of two waited up to 7
cycles for credit and lost 3 of its cycles, and VC 2 of three waited up to
15 and lost 5, in the first rounds, before the packets closed apart. The
same phases with a router that gives those cycles to another VC reach
1,000 in the workload run. The miss stays listed in the design review
(row Lock-step) until the requirement or the router's arbitration is
settled.

7 Mutant Survivors
==================

With the runs above, the sign-off mutant check catches 28 of the 30 mutants
drawn over all modules and 16 of the 20 drawn in control logic, and the
runs cover 99.87% of the RTL's lines and 99.64% of its branches
(``signoff run signoff/rxb.toml --only lock,design,bench,coverage,mutants``
at commit 6ed153b). The orphan on every VC in the errors run catches a
stuck orphan compare in the credit count of one VC (mutant 26). Mutant 8
inverts the cfg reset where it sets the back-off guard, so the guard is set
only after the cfg reset ends. It survived a first run, since an empty
class shows level 0 either way, and the power_on run's long cfg reset with
class 0 at 80 flits now catches it. The registers run reads every address while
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
       slot and at most three free slots together (RXB Receive Buffer
       Specification, section 5.1). The credit count caps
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

8 ECO 1: Credit Loans
=====================

ECO 1 lends credits from a shared reserve of 28 to a VC that has spent its
own, so that VCs in strict turns from an empty block no longer wait for the
first reads. The released RTL, model and bench stay as they are. The bench
changes are a patch of the model and testbench (``eco/bench.patch``), which
``make eco-src`` applies with the RTL patch to the copy in
``build/eco/src``. The sign-off bench of the ECO (``eco/design.json``) adds
the ``lockstep`` and ``loans`` runs to the nine of release 1.0. In the
patched copy, the ``lockstep`` run also makes each of the 32 VCs borrow.

8.1 Bounds and the Credit Model
-------------------------------

Held flits and the credits issued for them never exceed 736 + 28 = 764, so
the workload's fill must end with 764 to 772 flits in the block, the egress
FIFO's flits included. A VC may receive 23 credits, 8 loans, its orphans and
its delivered flits, and the router still never holds more than 23.

The bench also runs a cycle model of the credit unit (``rxb_credit_model``
in the reference model), three cycles behind the ports, and compares its
pulses with in_credit in every cycle that it follows. It is fed from the
ports alone, as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input of the credit unit
     - Taken from
   * - Flit's credit event in I1
     - The flit on the west ports two cycles before the pulse, accepted,
       orphan or dropped as the reference model decides
   * - Slot freed in R1
     - A flit that shows on the host stream in cycle A was read in A - 4,
       and its credit pulses in A - 2
   * - Class hold-back
     - backoff_level of the cycle before, where THOLD equals one of the
       class's level thresholds. THOLD 0 holds, and a THOLD above 248 flits
       (8 x 31) never holds. Otherwise, and from a threshold write to 12
       cycles after it or through a cfg reset and 16 cycles after, both
       values are tried and the one that gives the pulses seen is kept.
   * - Core reset
     - rst_core_n sampled low three cycles before the pulse resets the unit

A pulse cannot be predicted from the ports after a read that is issued
while the host stream holds a flit with others queued behind it: that read
shows only when it leaves the egress FIFO, so its free cycle is not
visible. The same holds for reads cut by a core reset. The model then steps
aside, and takes the unit up again in a cycle with no pulse, with the
egress FIFO empty two cycles later, no read hidden since and no class held.
Nothing is owed then, each VC holds its accepted flits less its delivered
ones, and its loans follow from its pulses and its flits taken. The last
grant is unknown until the next grant shows it. Every run prints the share
it followed, for example ``credit model: 6106 of 6303 cycles predicted`` in
``loans``. Runs with host_ready high throughout are followed in every cycle.

A stalled host stream need not lose the unit. Once the egress FIFO is full
no slot is read until host_ready rises, so the ``loans`` run fills it with
16 single-flit packets on VC 31 with host_ready low, after a drain that left
no loan out. The model then takes the unit up in a cycle with no pulse and no
class held, with nothing owed, no loan out and each VC's count equal to 23
plus its flits taken less its pulses, and follows every cycle until
host_ready rises, when it steps aside as above.

8.2 Runs and Directed Cases
---------------------------

The ``loans`` run holds the directed cases below, each of which must occur
at least once while the model follows, with every pulse as the model gives
it. Strict turns over 32 and then 16 VCs load the block with host_ready
high.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - How it is reached
   * - A loan in the cycle after the reserve refills from empty
     - 32 VCs in strict turns drain the reserve, and a repayment refills it
   * - The reserve empty while several VCs ask
     - As above
   * - A grant that meets a free of the same VC, the credit kept owed one
       cycle
     - 16 VCs in strict turns
   * - A grant in the cycle of another VC's repayment
     - 32 VCs in strict turns, as for the refill
   * - Repayment under class hold-back
     - THOLD 0 for class 0 with at least 16 loans out, for 200 cycles
   * - Core reset alone with loans out
     - rst_core_n asserted with at least 4 loans out. Two flits without
       credit wait at the router: the one at edge B+1 is ignored, and the
       one at B+2 is dropped for lack of credit. FLITS_IN is read in the
       first cycles after the release, and the initial return is checked.
   * - Cfg reset alone with loans out
     - rst_cfg_n pulsed with at least 4 loans out. The model must follow
       the unit through it, and ID is read in the first cycle after it,
       while flits arrive in every cycle.

The run begins with directed phases for the loan cases MC12 to MC15 of the
RXB Directed Cases from the Murphi Models (section 4), which the bench
checks through the credit model and the ports alone. Each prints a line
that starts with the case's name when it is met, and fails the run with
such a line when it is not.

The phases and checks are given below, in the order of the run.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Case
     - Phase
     - Check
   * - MC13
     - Initial return after the core reset, no traffic
     - 23 pulses on every VC and none after them, no loan and a reserve of
       28 throughout
   * - MC13
     - host_ready low, egress FIFO filled by VC 31, then 22 single-flit
       packets on VC 0
     - The only pulse of VC 0 is a loan, after its 22nd flit, leaving loans
       1 and reserve 27
   * - MC14
     - VC 0 sends whenever the router holds a credit, until 20 cycles pass
       without a pulse
     - 7 more loan pulses, so VC 0 holds 31 flits on 8 loans with nothing
       owed, and ERR_NO_CREDIT reads 0
   * - MC15
     - VCs 1 to 4 send likewise, until 50 cycles pass without a pulse
     - Reserve 0, loans of VCs 0 to 4 add up to 28 with none above 8, held
       flits plus router credits exactly 764, BANK_HOLDS 0
   * - MC14
     - host_ready high until every packet is delivered
     - 23 pulses for VC 0's 31 frees, then no loan out and a reserve of 28
       once the model has taken the unit up
   * - MC12
     - Strict turns over 16 VCs (the phase below)
     - In the cycle after a grant that meets a free of the granted VC, its
       owed credit pulses
   * - MC15
     - Strict turns over 32 VCs (the phase below)
     - A grant in the cycle of another VC's repayment, at least once

In the ``loans`` run of the patched copy (``tb/run_bench.sh verilator
test=loans`` at -O0), VC 0's first loan pulse came in cycle 169, three cycles
after its 22nd flit, the loans of VCs 0 to 4 at the end of the fill were 8,
5, 5, 5 and 5, a grant met a free of its own VC 8 times and another VC's
repayment 74 times, and the run took 6,308 cycles (5,718 before the directed
phases).

A grant that meets an orphan of the same VC is counted but not required:
the VC must spend its last credit on the orphan while a grant is kept from
it, which strict turns with an orphan after every packet did not produce
(0 in the ``loans`` run). The model gives such a case the same rule as a
free.

The ``lockstep`` run of the patched copy follows its phases of two and
three VCs with strict turns over each pair of neighbouring VCs, (0, 1),
(1, 2) and so on to (31, 0), each from an empty block with 16-flit
packets, the two VCs in buckets of their own. Only the second VC of a pair
borrows, as a trial over the pairs (0, 1), (2, 3) and so on to (30, 31)
showed, so the pairs overlap by one VC and every VC is the second of one
pair. Each pair must take 800 flits in and 800 out in its window of 800
cycles, as the other phases must. Its second VC must also get at least one
loan in a cycle whose pulses match the credit model, else the run fails
with a line such as ``strict turns on VCs 16 and 17: VC 17 got no loan``.
The flits of the pairs count towards the run's figures.

The results of the pair turns in the ``lockstep`` run of ``make
eco-function`` are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Flits in and out, each pair
     - 800 and 800 in 800 cycles
   * - Loans to the second VC, each pair
     - 189
   * - Most loans on a VC, least reserve
     - 3 and 25
   * - Cycles followed by the credit model
     - 35,727 of 35,727
   * - Run length
     - 35,732 cycles, 1.6 s

The run's length is the sign-off command's Verilator time. The eleven runs
take 5.2 s together there, of the 40 s that the sign-off rules allow.

The ``strict_turns`` run measures strict turns over 2, 3, 4, 8, 16 and 32
VCs from an empty block, with 16-flit packets, each VC in a bucket of its
own. The window is 800 cycles, and 100 cycles per VC beyond 8 VCs, counted
on each side from its first flit. A cycle is lost when no flit goes in it.
The table gives both RTLs, with the released one run as
``tb/run_bench.sh verilator test=strict_turns,reserve=0`` with
``BENCH_RTL`` naming the released files (``+reserve=0`` makes the model
lend nothing), and the patched copy as ``make eco-bench-local``.

The table below gives the figures of the two runs.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 16 14 14 14

   * - VCs
     - Window (cycles)
     - Flits in, release 1.0
     - Flits in, ECO 1
     - Most loans on a VC
     - Least reserve
     - Cycles without a flit, ECO 1
   * - 2
     - 800
     - 797
     - 800
     - 3
     - 25
     - 0
   * - 3
     - 800
     - 795
     - 800
     - 5
     - 23
     - 0
   * - 4
     - 800
     - 793
     - 800
     - 6
     - 22
     - 0
   * - 8
     - 800
     - 785
     - 800
     - 8
     - 16
     - 0
   * - 16
     - 1,600
     - 1,569
     - 1,600
     - 8
     - 3
     - 0
   * - 32
     - 3,200
     - 3,138
     - 3,191
     - 8
     - 0
     - 9

Flits out fill every window on both RTLs. The credit model followed every
cycle of both runs, and on the released RTL with ``+reserve=0`` it gave
every pulse with no loan. The run also prints, per case, the VC-cycles in
which the router sent nothing while a VC waited for credit, counted once
for each waiting VC (release 1.0: 3, 5, 10, 40, 164 and 653; ECO 1: 0 up to
16 VCs and 64 with 32). The runs were made at -O0 (``BENCH_OPT=-O0``).

The 32-VC case is a listed miss of the patched copy: the reserve of 28
cannot lend each of 32 waiting VCs the 8 credits that its first packet's
wait needs, so the reserve runs empty and the VCs at the end of the read
order still wait. ``strict_turns`` stays in the script's list and out of
the sign-off bench, as ``lockstep`` did in release 1.0.

8.3 Planted Faults
------------------

``make eco-bench-cases`` builds the patched copy with each fault of
``tests/cases/eco_case.py`` in the credit unit and requires the run named
to fail with the line given.

The faults and the lines that catch them are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 28

   * - Fault
     - Change in the credit unit
     - Run
     - Line
   * - grant_from_zero
     - Round robin always from VC 0
     - loans
     - the credit model gives
   * - grant_under_hold
     - Loan requested while the class is held
     - loans
     - credit for VC 6 while class 0 is held back
   * - grant_while_owed
     - Loan requested with a credit owed
     - loans
     - router VC 1 holds 24 credits, above 23
   * - request_early
     - Loan requested at 21 + loans
     - lockstep
     - in_credit[1] 1 in cycle 140, the credit model gives 0
   * - grant_releases
     - Owed credit of a granted VC released at once
     - loans
     - credit model: VC 20 holds 14 flits with -1 loans
   * - repay_keeps_count
     - Repayment leaves the count
     - lockstep
     - in_credit[1] 1 in cycle 149, the credit model gives 0
   * - reserve_not_refilled
     - Repayment does not refill the reserve
     - loans
     - loan case not met: a loan in the cycle after the reserve refilled
       from empty
   * - reserve_short
     - Reserve of 27
     - workload
     - class 0 occupancy 180 outside 181..186
   * - no_loan_limit
     - No limit of 8 loans
     - loans
     - the credit model gives 0 (count 30, owed 0, loans 8
   * - full_without_loans
     - Full flag of release 1.0
     - registers
     - no progress for 2000 cycles
   * - loans_kept
     - Loans kept through a core reset
     - loans
     - the credit model gives
   * - no_request_vc17
     - VC 17 never requests a loan
     - lockstep
     - strict turns on VCs 16 and 17: VC 17 got no loan

The directed checks of the loan cases MC12 to MC15 (section 8.2) must each
fail once as well. Where a fault above already fails one, its entry is
repeated with the ``loans`` run and the check's line, and two faults are new
(no_grant_on_free and repay_owes). The entries for the directed checks are
given below.

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 28

   * - Fault
     - Change in the credit unit
     - Check
     - Line
   * - grant_releases
     - Owed credit of a granted VC released at once
     - MC12
     - MC12: in_credit[
   * - grant_while_owed
     - Loan requested with a credit owed
     - MC13, return
     - MC13: in_credit
   * - request_early
     - Loan requested at 21 + loans
     - MC13, first loan
     - pulses on VC 0 after 22 flits
   * - no_loan_limit
     - No limit of 8 loans
     - MC14, fill
     - MC14: VC 0 has
   * - full_without_loans
     - Full flag of release 1.0
     - MC14, fill
     - MC14: VC 0 has
   * - repay_owes
     - A free that repays a loan also owes its credit
     - MC14, frees
     - MC14: in_credit[0] gives pulse 24 after host_ready rose
   * - reserve_short
     - Reserve of 27
     - MC15, fill
     - MC15: reserve
   * - no_grant_on_free
     - No loan in a cycle that frees a slot
     - MC15, meeting
     - loan case not met: a grant in the cycle of another VC's repayment

The twelve are the hand-written mutants of the loan request, the
round robin, the repayment, the kept-owed credit, the full flag, the
reserve and the reset of the loans. full_without_loans is caught only by
the stall it causes, since the flits without credit of the registers run
come while the model has stepped aside. no_request_vc17 is also caught by
the credit model, which gives VC 17 a pulse that does not come, and by the
pair's window, which takes 797 flits in. A thirteenth fault, every VC not
full during a core reset, passed the ``loans`` run: the full flags are
written again at the first edge after the reset, before a flit is taken,
so it is not among the cases.

8.4 Sign-off Function Checks
----------------------------

``make eco-function`` runs ``signoff run signoff/rxb_eco1.toml --only
lock,design,bench,coverage,mutants`` on the patched copy. Its runs on the
patch as released in 1.1 (with the round robin from a mask of the VCs above
the last grant), with the bench before and after the pair turns of section
8.2, gave the same results, which are given below. The whole sign-off run
S7 repeats them on the sources before the pair turns.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - bench
     - 15 of 15 items, 11 runs, with the lock-step run's figures at 1,000
       and 1,000 flits per kcycle
   * - coverage
     - 99.88% of lines (822 of 823), 99.65% of branches (284 of 285)
   * - mutants
     - 28 of 30 (93.3%), and 16 of 20 in control logic (80%)

With the directed phases of MC12 to MC15 in the ``loans`` run (section
8.2), the same command's bench and coverage checks passed again, 15 of 15
and 3 of 3 items. The ``loans`` run took 0.34 s of Verilator time there,
and the eleven runs 5.7 s together. ``make eco-function`` on that bench
(commit e7aea24 and later) gave the same figures: coverage 99.88% and
99.65%, mutants 28 of 30 and 16 of 20, with the same survivors.

The survivors (19, 22, 90, 91, 99 and 103) lie in the register file and
the allocator, as release 1.0's do (section 7); none is in the credit unit.
An earlier draft of the patch, whose round robin counted 32 steps from the
last grant, left one survivor in the credit unit: bit 4 of VC 17's count
stuck at 0 in its loan request, so that VC 17 never borrows. The mutant
draw of the released patch does not reach that expression. The weakness
it showed, that no sign-off run made every VC need a loan, is closed by
the pair turns of the ``lockstep`` run (section 8.2), in which each of the
32 VCs got 189 loans. The planted fault no_request_vc17 stands for that
survivor, and the run fails on it (section 8.3).

9 Release 2.0
=============

Release 2.0 runs the bench of release 1.1, unchanged, on its copy of the
sources, which adds one patch to ECO 1's: host_valid and in_credit are also
held low by rst_core_n itself outside test mode (RXB Receive Buffer
Specification, section 11.5).

9.1 Reset Gate Bench
--------------------

The locked bench starts the RTL from zeros, where the synchronized reset
already holds both outputs low, so no run of it fails without the gate. In
the whole sign-off run S22 on release 2.0's RTL, the mutant that holds the
gate open (mutant 8, test_mode stuck at 1 in rst_core_n | test_mode)
survived. ``rxb2/rxb_reset_gate_tb.sv`` is release 2.0's own bench for it,
an extra bench of the sign-off configuration. It runs the power-on sequence
and then twice drops rst_core_n a quarter period after a clk_core edge, and
reads the outputs a tenth of a period later, before the next edge:

- during the initial return, with every in_credit bit high, in_credit must
  be 0;
- with a single-flit packet on VC 0 held at the host port (host_ready low),
  host_valid must be 0.

It passes on release 2.0's RTL, and on ECO 1's RTL, which lacks the gate,
both steps fail (``make rxb2-reset-gate-case``):

::

    BENCH FAIL phase credits: in_credit ffffffff with rst_core_n low, before the next edge
    BENCH FAIL phase host: host_valid 1 with rst_core_n low, before the next edge

9.2 Sign-off Function Checks
----------------------------

The table below gives release 2.0's function checks, from the whole
sign-off run S22 on run 22 (without the extra bench) and from ``make
rxb2-function`` (``signoff run signoff/rxb2.toml --only
lock,design,bench,coverage,mutants``) with it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - S22
     - make rxb2-function
   * - bench
     - 15 of 15 items, throughput 1,000 and 1,000, lock-step 1,000 and
       1,000, latency 8
     - The same
   * - coverage
     - 99.88% of lines, 99.65% of branches
     - The same
   * - mutants
     - 27 of 30 (90%), 16 of 20 in control logic (80%)
     - 28 of 30 (93.3%), 16 of 20 (80%)
   * - gatesim
     - 22 of 22 items, every run on the synthesized and the routed netlist
       from three random starts and from all ones
     - Not run

The six survivors of ``make rxb2-function`` (20, 23, 90, 91, 99 and 103)
are those of release 1.1 (section 8.4) under the numbers of release 2.0's
draw: the read select of a counter stuck at 1 in the register file's read
mux, and the allocator's free counts and free bitmap in reset, for the
reasons of section 7. An extra bench counts at a release neither for
coverage nor for mutants, so a release run judges 27 of 30 against the
bar of 26.

10 Release 3.0
==============

Release 3.0 runs the bench of release 2.0, unchanged, with release 2.0's
reset-gate bench, on its copy of the sources at 833 ps (RXB Receive Buffer
Specification, section 16).

10.1 Time Precision
-------------------

The bench makes its clock with a delay of half the period. At a time
precision of 1 ps, 0.4165 ns rounds to 0.417 ns, so the clock ran at 0.834
ns while the bench converts times to edge numbers with 0.833 ns. After a few
hundred cycles the two disagree by an edge, and on release 2.0's RTL the
runs backpressure (a counter read outside its window, 1393 against
1388..1368) and resets (a read taken 10 edges after the cfg reset's release,
against 6) failed. Release 3.0's design file therefore sets the bench's time
precision to 1 fs, at which every run passes on release 2.0's RTL and on
release 3.0's. The locked script ``tb/run_bench.sh`` builds at 1 ps, so
its runs at 833 ps show those two failures on either RTL; release 3.0's
bench runs are made by the sign-off command.

10.2 What the Bench Fixes
-------------------------

The bench's credit model takes a flit shown on the host stream in cycle A
as read in cycle A-4, with its slot freed in cycle A-2. A register after
the bank mux, which the plan allowed within the latency limit of 9, moves
every flit on the host stream one cycle later than its free, and every run
failed with "in_credit[v] 1 in cycle N, the credit model gives 0". Release
3.0 therefore keeps the latency of 8.

10.3 AXI4-Lite Reset Gate Bench
-------------------------------

``rxb3/rxb_axi_reset_gate_tb.sv`` is an extra bench of the sign-off
configuration for the gate of the AXI4-Lite ready and valid outputs. After
the power-on sequence it brings the outputs high in four phases and in each
drops rst_cfg_n three quarters of a clk_core period after a clk_cfg edge,
then reads all five outputs a tenth of a period later, before the next
clk_cfg edge:

- idle, with axi_arready high;
- a write offered, with axi_awready and axi_wready high;
- a write response held with axi_bready low, with axi_bvalid high;
- a read response held with axi_rready low, with axi_rvalid high (and the
  read data checked against the ID register).

Between phases it releases rst_cfg_n and waits for axi_arready. It passes
on release 3.0's RTL, and on release 2.0's RTL, which lacks the gate, every
phase fails (``make rxb3-axi-reset-gate-case``):

::

    BENCH FAIL phase idle: axi_arready 1 with rst_cfg_n low, before the next clk_cfg edge
    BENCH FAIL phase write: axi_awready 1 with rst_cfg_n low, before the next clk_cfg edge
    BENCH FAIL phase write: axi_wready 1 with rst_cfg_n low, before the next clk_cfg edge
    BENCH FAIL phase response: axi_bvalid 1 with rst_cfg_n low, before the next clk_cfg edge
    BENCH FAIL phase read: axi_rvalid 1 with rst_cfg_n low, before the next clk_cfg edge

Its first form waited for the outputs with fork and disable fork, which the
sign-off command's coverage build could not compile
(``__Vfork_2__sync`` undeclared); it now polls at clk_cfg edges.

10.4 Average and Counter Bench
------------------------------

The locked bench writes AVG_SHIFT only as 0, 4, 6 and 12, so the average's
arms for the shifts 1, 2, 3, 5 and 7 are never taken, and its counters stay
below a few thousand. In S33, three mutants of release 3.0's average (a bit
of the shifted occupancy or of the shifted average stuck at 1 in one arm,
and a carry-tree term stuck at 1) and one of the counters' increment (a
carry stuck at 0 in one 4-bit block) survived. ``rxb3/rxb_average_tb.sv``
is an extra bench for them. With host_ready low it fills each class to its
own target (23 to 184 flits) at every shift from 0 to 9, reads CLASS_STATUS
of all classes throughout the rise, the settled value and the decay, and
holds occupancy, average and level to the exact recursion run from the
earliest and the latest edge at which each read can be taken. It then sends
wrong-class heads, 16-flit packets without a tail, orphan flits and flits
without credit, predicts all nine counters from its own stimulus and checks
them exactly, with FLITS_IN and FLITS_OUT at 54,024 and PACKETS_OUT,
HEAD_ON_OPEN and CLASS_MISMATCH past 32,768. It takes about 3 s at 833 ps.

Each survivor was planted in every instance of its expression in copies of
the RTL, and the bench run on each (not kept in the project). The table
gives what it caught.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 44

   * - Planted fault
     - Variants
     - Caught
     - Not caught
   * - Shifted occupancy, bit 12 stuck at 1, per class and shift
     - 36
     - 36
     - None
   * - Shifted average, bit 12 stuck at 1, per class and shift
     - 36
     - 16
     - Shifts 6 to 8: that bit is always 1 there. Shifts 4 and 5: need an
       average of 256 or 512 flits, above the 212 that a class can hold.
   * - Carry-tree term stuck at 1, per bit and span
     - 59
     - 49
     - Bit 17 feeds only the unused top carry. Into bit 17 the carry is 1
       in every reachable state.
   * - Counter carry stuck at 0, per counter, block and bit
     - 288
     - 90
     - Bit 3 of each block: its carry is not used. Blocks 4 and up: need
       2\ :sup:`17` events or more. BANK_HOLDS never counts in a bench.


10.5 Sign-off Function Checks
-----------------------------

The table below gives release 3.0's function checks, from the whole sign-off
run S33 on run 33 (with the two reset-gate benches) and from ``make
rxb3-function`` at commit 3119f55 (F2, with the average bench as well).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - S33
     - F2, make rxb3-function
   * - bench
     - 15 of 15 items, throughput 1,000 and 1,000, lock-step 1,000 and
       1,000, latency 8
     - The same
   * - coverage
     - 99.91% of lines, 99.51% of branches
     - 100% of lines, 99.76% of branches with the extra benches; 99.9% and
       99.5% by the locked bench alone
   * - mutants
     - 26 of 30 (86.7%), 17 of 20 in control logic (85%); 25 of 30 by the
       locked bench alone
     - 29 of 30 (96.7%), 17 of 20 (85%); 25 of 30 by the locked bench
       alone
   * - gatesim
     - 22 of 22 items, every run on the synthesized and the routed netlist
       from three random starts and from all ones
     - Not run

The survivor that the average bench leaves (mutant 0) kills the carry into
bit 9 of the BANK_HOLDS counter. That counter never counts: a bank hold
needs three banks full, 768 slots, and the block holds at most 764 flits
(32 VCs of 23 credits and the reserve of 28). The control survivors are
release 2.0's allocator bitmap in reset (91 and 92) and bit 3 of a VC's
loan count stuck at 0 (102), which needs eight loans out on one VC.

An extra bench counts at a release neither for coverage nor for mutants.
The locked bench alone catches 25 of 30 against the bar of 26: besides
mutant 0, it misses the three average mutants, since it never sets
AVG_SHIFT to the shifts in which they sit, and release 2.0's reset-gate
mutant (9), which only the reset-gate bench sees. The release bar is
therefore not met by release 3.0 (README, open items).

11 Release 3.1
==============

Release 3.1 runs release 3.0's bench with one more run, its twelfth, added
by ``rxb3/bench.patch`` after ECO 1's bench patch. The patch only adds
lines: a section of tasks and one entry of the run list. The eleven earlier
runs, the model and release 3.0's three extra benches are unchanged.

11.1 Twelfth Run
----------------

``test=shifts_and_reset_edges`` has three parts, listed below. It takes
24,684 clk_core cycles, 0.7 s, and the twelve runs take 4.3 s together.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - What it does and checks
   * - Core reset edge
     - With every VC sending, rst_core_n falls 0.35 of a period after a
       clk_core edge in a cycle where host_valid is 1 and an in_credit bit
       pulses. Both must read 0 a tenth of a period later, before the next
       edge. After the release a flit without credit sampled in cycle B+1
       must be counted once in ERR_NO_CREDIT, and a flit waiting for credit
       must go in the cycle after the first pulse.
   * - Cfg reset edges
     - In traffic, rst_cfg_n falls 0.3 of a period after a clk_core edge
       three times: with a write offered (axi_awready, axi_wready and
       axi_arready high), with a write response held (axi_bvalid) and with
       read data held (axi_rvalid). All five outputs must read 0 a tenth of
       a period later. After each release, the first read must be taken at
       edge B+2 or the first write at B+3, and must return or set the
       expected value.
   * - Average at each shift
     - AVG_SHIFT 0, 1 to 8 and 11, which acts as 8. Each setting starts
       from an exact zero average (AVG_SHIFT 0 with the block empty), then
       sends two waves of packets, each class's sixteen packets into
       sixteen buckets with host_ready high, the second with its tails
       held back so that the packets join together. The bench rebuilds
       each class's occupancy at every edge from the ports (a join two
       edges after its tail is sampled, a read four edges before its flit
       shows on the host stream), runs the specification's recursion
       (``rxb_model::average_step``) on it, and holds every CLASS_STATUS
       read (occupancy, average, level and hold, 2,564 reads) and
       backoff_level at every edge (81,888 checks) to that recursion
       exactly. Occupancy reaches 112 to 128 flits a class.

The rebuild is exact only while every join finds its VOQ empty and
host_ready stays high, which the waves keep to. In a copy of the bench that
read the block's own registers (not kept), the rebuilt occupancy and
average matched at every edge over 18 traffic seeds. The run passes in the
four-state simulator too, and on the synthesized and routed netlists of run
34 from all ones and three random starts (the sign-off command's gatesim
check runs it there).

11.2 What the Run Catches
-------------------------

Release 3.0's five survivors of the thirty, drawn again on release 3.1's
sources by the mutants check with the main bench alone (F3), were each
repeated with the twelfth run: the check's mutated build with the patched
bench, run by the command of the mutant's ``.cmd`` file with the twelfth
run's plusarg. The table gives the first failing line.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Mutant
     - Change
     - First failing line of the twelfth run
   * - 3
     - Bit 12 of the shifted occupancy stuck at 1, in one shift's arm
     - ``AVG_SHIFT 7: backoff_level of class 1 is 11 after edge 18130,
       expected 0 for average 0 + 0/256``
   * - 9
     - test_mode stuck at 1 in ``rst_core_n | test_mode``, the gate of
       host_valid and in_credit
     - ``core reset: host_valid 1 with rst_core_n low, before the next
       clk_core edge``
   * - 21
     - Bit 12 of the inverted shifted average stuck at 1, in one shift's
       arm
     - ``AVG_SHIFT 0: class 3 status 202c001c after edge 3921, expected
       occupancy 28, average 28 + 0/256, level 2, hold 0``
   * - 23
     - A carry-tree term of the average's sum stuck at 1
     - ``AVG_SHIFT 1: backoff_level of class 3 is 01 after edge 5837,
       expected 0 for average 7 + 253/256``
   * - 0
     - The carry into bit 9 of the BANK_HOLDS counter stuck at 0
     - Not caught, see below

On release 2.0's sources, which lack the AXI4-Lite gate, the run's cfg
reset part fails (``make rxb3-bench-case``, which must see each line):

::

    ERROR: cycle 1822: cfg reset, write request: axi_awready 1 with rst_cfg_n low
    ERROR: cycle 1822: cfg reset, write request: axi_wready 1 with rst_cfg_n low
    ERROR: cycle 1822: cfg reset, write request: axi_arready 1 with rst_cfg_n low
    ERROR: cycle 1950: cfg reset, write response: axi_bvalid 1 with rst_cfg_n low
    ERROR: cycle 1950: cfg reset, write response: axi_arready 1 with rst_cfg_n low
    ERROR: cycle 2094: cfg reset, read data: axi_rvalid 1 with rst_cfg_n low
    BENCH FAIL

Its core reset part passes there, since release 2.0 has the core gate, and
its average part fails too, because release 2.0 returns CLASS_STATUS two
clk_core cycles earlier (RXB Receive Buffer Interface, section 9.1).

11.3 Sign-off Function Checks
-----------------------------

The table below gives the mutants by the main bench alone before and after
the twelfth run, each from the mutants check on release 3.1's sources with
release 3.0's extra benches left out of a copy of the configuration (F3 at
commit 0467af8, F4 at commit ababe07), and by the release run R11
(``signoff run signoff/rxb3.toml --release`` at commit 1aa9358), where only
the main bench counts. The command takes ``--release`` and ``--only``
only apart ("a release runs every check: drop --only"), so the release
figure comes from the whole release run.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - F3, eleven runs
     - F4, twelve runs
     - R11, release run
   * - Mutants, all modules (26 of 30)
     - 25 of 30 (83.3%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Mutants, control logic (14 of 20)
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - Coverage, lines and branches
     - 99.9% and 99.5%
     - 100% and 99.8%
     - 100% and 99.8%

The survivor that remains of the thirty (mutant 0) kills the carry into bit
9 of the BANK_HOLDS counter. That counter cannot count in any bench: a bank
hold needs three banks full, 768 slots, and the block holds at most 764
flits (32 VCs of 23 credits and the reserve of 28). The control survivors
are release 2.0's allocator bitmap in reset (91 and 92) and bit 3 of a VC's
loan count stuck at 0 (102), which needs eight loans out on one VC.

The twelfth run's averages reach 128 flits at shift 0 and at most 127 at
the other shifts (52 to 59 at shifts 8 and 11), so a fault that shows only
in the average's higher bits, or only for an average above 128 flits, is
not seen by it. This is a weakness of the run; the
average bench of section 10.4 reaches 184 flits, but it is an extra bench
and does not count at a release.

With every register started at random (Verilator's ``+verilator+rand+reset+1``),
the allocator's assertion ``freed_slot_was_used`` (``rxb_alloc.sv``, line
379) fails at time 0 in every run, before the reset has acted. It is held
off by the synchronized reset, which itself starts at a random value until
rst_core_n has passed the synchronizer. This was seen in a probe run of
``test=latency`` from three seeds. The sign-off command starts the RTL from
zeros and the netlists, which carry no assertion, from random states, so no
check sees it. The RTL is frozen, so it stays a listed weakness.
