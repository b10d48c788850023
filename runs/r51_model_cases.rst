=================================================
R51 Model counterexamples in the bench, mutant 22
=================================================

Run R49 left three counterexamples of the protocol models without a directed
case in the testbench: the drain of a stream's credit returns before its
reservation steps, the first release of a run of two or more lines while one
bus's queue is full, and a decision that needs a free run record. All three
are now directed cases of the model run, written from sections 4.3 and 5.5 of
the specification, and each fails on a copy of the RTL that carries the fault
of its model. The slice's surviving mutant 22 was traced again. It changes a
register only in cycles whose value the next cycle overwrites, for every input
that the interface allows, and a shadow of the mutated register in every bench
run confirms that it is never read. No RTL was changed.

Counterexamples and the runs that replay them
=============================================

The table gives each scenario of ``tests/cases/model_counterexamples.txt``,
the run and scenario that replays it, and what checks the outcome. Scenario
names are the task names of the model run (``model_*`` in the testbench).

.. list-table:: Replay of the directed scenarios
   :header-rows: 1
   :widths: 20 20 60

   * - scenario
     - run, scenario
     - outcome checked
   * - free line for every grant
     - ``model``, free line
     - all 128 lines of slices 0 and 1 held, no fetch in slice 1 for 150
       cycles while they are, the credit pool's assertion against an
       allocation from an empty free list and the fetch port's free-list
       assertion, completions by the reference model
   * - zero reservation
     - ``model``, zero reservation
     - no fetch while the others' unused reservations reach the free lines,
       the fetch between the start of the lowering write and 20 cycles after
       its acknowledge, the read's data
   * - staging queue at depth
     - ``model``, staging (also ``pressure``)
     - the response port's assertion that no half-line meets a full queue that
       writes none, every completion's data. The 16 held lines are returned
       together, not chosen in the bank last read
   * - poisoned line in a run
     - ``model``, poisoned run
     - two completions, one with EP, and UNCORRECTED reads 1
   * - early credit return
     - ``model``, early credit
     - a line of slice 1 fetched again within 60 cycles of one beat leaving,
       both completions' data. The 7-cycle fetch bound of the scenario is not
       measured
   * - two requests meeting in both slices
     - ``model``, two requests
     - request order per stream, data and the payload bound by the reference
       model, with the responses in the scenario's order
   * - reservation change mid-traffic
     - ``model``, two requests
     - the credit pool's assertions on the spare lines and the held counts.
       The write lands while the lines are held in the fabric, not in a chosen
       cycle after the first cut
   * - core reset mid-traffic
     - ``model``, two requests
     - no completion for the dropped requests, the stale half-line ignored,
       one credit per slice, a request waiting at the release taken and
       completed
   * - table-entry limit plus one
     - ``model``, limit plus one
     - two requests of stream 0 in flight and one waiting after 200 cycles
   * - request behind a next taken from the port, and the link of a next
       with nothing behind it
     - ``collide``, handover sweep
     - 44 cases, every request of the stream completed within 600 cycles, the
       splitter's assertions on the parking registers and table reads
   * - reservation write at a stream's last release
     - ``model``, drain (new)
     - the credit pool's assertions, the acknowledge time, the stream's exact
       share of slice 0 afterwards, every completion
   * - first release of two lines with one queue full
     - ``model``, first release (new)
     - the scoreboard's and the combiner's queue assertions, the 256-byte read
       in one completion, order and data
   * - run records before queue places
     - ``model``, run records (new)
     - the scoreboard's and the combiner's record assertions, twelve
       completions of one line each, order and data

New cases
=========

The drain case sends 64-byte reads of stream 0 into slice 0, one at a time
with ``rp_cpl_ready`` high, and holds each line in the fabric model. A write of
STREAM_CFG 0 then moves R[0] from 2 to 3, or back, with ``csr_req`` raised at
a fixed ``reg_clk`` phase, while the line is returned 0 to 11 cycles after a
fixed ``reg_clk`` edge. The bench does not look inside the design, so the
cycles that the sweep covers were read from a scratch copy of the RTL that
prints the credit pool's states and the scoreboard's decisions (not
committed). Measured from the release decision of the read's line, the hold
begins 8, 7 and so on down to 1 cycle after it, and from the tenth delay on
before it, when it holds the decision back until the steps are done. The
line's credit return is counted 3 cycles after the decision in every case, so
the hold begins before, with and after that return. A hold in the decision's
own cycle cannot occur, because the decision then sees the hold and waits.
Every write must be acknowledged at least one ``reg_clk`` cycle later than a
CONTROL write, because the stream stays quiet for ``|3 - 2| + 7`` cycles, and the
run printed:

.. code-block:: text

   INFO model drain: 24 reservation writes acknowledged 27.5 to 27.5 ns after csr_req, a CONTROL write 17.5 ns

After the sweep stream 0 asks for two lines more than its share of slice 0
with the others' reservations raised to 14 (3 at 32 streams), and its fetches
must stop at exactly 128 less their sum. A line counted twice or lost by a
return during the steps would move that point.

The first-release case holds ``rp_cpl_ready`` low while seven one-line reads of
stream 0 in slices 1 and 3 are released. The description of run R49 asked for
six, but the output register takes the first beat although ``rp_cpl_ready`` is
low and returns that line's place (section 5.5), so six leave one place free
and the first release of two lines goes at once. With seven the scratch copy
showed the run decided with the odd bus at 0 places and two records free,
waiting 54 cycles until ``rp_cpl_ready`` rose:

.. code-block:: text

   TRACE 8339000 decide stream 0 lines 4 slice 0 issue 0 even 6 odd 0 records 2
   TRACE 8502000 decide stream 0 lines 4 slice 1 issue 0 even 0 odd 6 records 2

The run's first line is returned last, after its other three, because a run
takes only the lines already ready at its decision (section 5.1). The second
pass puts the single reads on the even bus and starts the run on the odd bus.

The run-records case holds ``rp_cpl_ready`` low while twelve one-line reads of
stream 0 on a 64-byte stride become ready. For the same reason as above, the
description's nine reads never wait: the first run returns its record when its
beat is loaded, and eight more take the eight records. With twelve the scratch
copy showed decisions held for a record in 90 cycles, with two places free on
each bus.

Seen to fail
============

The scratch copy of the RTL also carries each model fault, switched on by a
plus argument, and the bench was built from it by Verilator with the sign-off
command's options (``build/scratch/build.sh``, not committed). Each line below
is ``build/scratch/faults/obj/bench +verilator+seed+1 +test=model +seed=11
+period_ns=1`` with the switch given:

.. list-table:: Faults against the committed bench
   :header-rows: 1
   :widths: 32 22 46

   * - fault
     - switch
     - first failure
   * - reservation steps after one drain cycle in place of three
     - ``+fault_drain``
     - ``[6201000] credit_pool.sv:478: Assertion failed`` (a quiet stream's
       return while its reservation steps), in the drain case with the hold 2
       cycles after the decision
   * - first release of two lines checks its first bus only, from the first
       pass of the case on
     - ``+fault_first_bus +fault_from=8000``
     - ``[8339000] order_scoreboard.sv:723: Assertion failed`` (a line
       released onto a bus without a place)
   * - the same from the second pass on
     - ``+fault_first_bus +fault_from=8400``
     - ``[8502000] order_scoreboard.sv:723: Assertion failed``
   * - decision without a free run record
     - ``+fault_records``
     - ``[8627000] order_scoreboard.sv:720: Assertion failed`` (a decision
       with no record), in the run-records case
   * - none
     -
     - ``BENCH PASS``, 9,177 cycles

The same faults were run against the bench before this change. Its model run
also failed on the first-bus fault (cycle 4887, in the unaligned runs) and on
the record fault (cycle 5300), but passed with the drain fault, and of its
twelve runs only the reserve run failed on it, at cycle 5591 of its random
reservation changes. The earlier bench therefore reached all three faults by
chance of its traffic, and the new cases reach each one in its own scenario.

Slice mutant 22
===============

The mutant sets ``!successor_valid`` to 1 in the condition of
``walk_next_valid`` (``rtl/slice/line_tracker.sv:332``), so that a stream's
``walk_next_valid`` is cleared in every cycle in which its walk advances. The
original clears it only when the walk has no successor, and otherwise keeps it
or, with a line appended in the same cycle, sets it from ``walk_valid``. The
two differ only after an advance with a successor. In that case
``check_select`` of the stream is set in the next cycle, since it is
registered from ``advance_select & successor_valid``, and the check branch,
which comes first in both always blocks, writes ``walk_next_valid`` and
``walk_next`` of the stream afresh. In that check cycle the old value has three
readers: its own hold, which the check overrides, the append branch of
``walk_next``, which the check also overrides, and ``successor_valid``, which
reads it only with ``advance_select`` of the stream. Were the cleared flag
read there, the walk would end at its current line with later lines of the
stream still allocated in the slice. Their ready events would never be sent
(interface, section 3.3: one event per ready line, in allocation order), and
the stream's later reads would never complete, which every run's final drain
would report.

So the mutant shows only if a stream advances in the cycle of its own check,
which needs ready events of the stream in two consecutive cycles. After an
event the stream's ``walk_arrived`` is cleared, the walk advances in the next
cycle and is checked in the one after, so a stream's events in one slice are
at least three cycles apart. Only a completion of the walk line in its event
or advance cycle could set ``walk_arrived`` again, and that line has both
halves written already. It would take a second write of one of its halves,
which needs a second response beat for the same half (interface, section 1.4:
each request gets exactly two response beats, half 0 and half 1), or a new
allocation of the line, which needs a release of the line, which the top
decides only after the event has reached it (specification, section 8: ready
event register, top count, decision, command). The tracker's own assertion
against a second write of one half fires on the first cause.

The sign-off command's proof tries the mutant against any inputs from a start
of zeros, and any inputs include a repeated response beat and a release
command in any cycle, so it cannot succeed. In this run its bounded check
found no difference in 8 frames and its ``pdr`` stopped at the 16 s CPU limit
(``mutants/proofs/proof22.log`` and ``spread22.log`` under
``build/signoff-mutants/rsc_slice``).

The scratch copy adds a shadow register that follows the mutated
``walk_next_valid`` in every slice, counts the cycles in which it differs from
the real one, and reports any cycle in which one of the three readers above
uses it while it differs. The table gives the counts of the twelve runs of the
committed bench at 8 streams (each run as the sign-off starts it, with
``+verilator+seed+1``).

.. list-table:: Mutated ``walk_next_valid`` against the real one, four slices summed
   :header-rows: 1

   * - run
     - cycles differing
     - read while differing
   * - ``workload +seed=1``
     - 6,813
     - 0
   * - ``latency +seed=2``
     - 108
     - 0
   * - ``collide +seed=3``
     - 2,976
     - 0
   * - ``stall +seed=4``
     - 1,605
     - 0
   * - ``reserve +seed=5``
     - 2,513
     - 0
   * - ``reset +seed=6``
     - 3,032
     - 24, all in the first two cycles
   * - ``errors +seed=7``
     - 1,204
     - 0
   * - ``pressure +seed=8``
     - 2,589
     - 0
   * - ``backpressure +seed=9``
     - 4,938
     - 0
   * - ``limits +seed=10``
     - 1,458
     - 0
   * - ``model +seed=11``
     - 887
     - 0
   * - ``random +seed=12``
     - 1,605
     - 24, all in the first two cycles

The 48 reads fall at 1 and 2 ns of the two runs that start from a random state
(``+verilator+rand+reset+2``), before the slices' reset has acted, when no
output is judged. In all, the mutated value differed in 29,728 slice-cycles
and was read in none after the reset.

The slice's second bench, with the top at 32 streams, reaches the upper
stream numbers. Its five runs showed the mutated value differing in 2,847,
910, 846, 1,308 and 620 slice-cycles (collide, limits, errors, random and
model), read only in the first two cycles of the random run, before the
reset. With ``+fault_m22`` the same copy applies the mutation by hand, and
every run of both benches passes, as the sign-off command's mutant did.

Results
=======

``make bench SIGNOFF_CORES=2`` passed at both levels on the first commit of
the cases (log ``build/logs/bench.log``, 2 min 24 s), and ``make bench
SIGNOFF_CORES=1`` again on the final one, which only adds the drain case's
printed line (log ``build/logs/bench_final.log``, 3 min 42 s). The model run
takes 9,177 cycles (5,502 before), 1.09 s, and the twelve runs 14.2 s
together:

.. code-block:: text

   rsc_top    PASS  bench  16 of 16 items passed, 109 s
              figures: bench_throughput_pct=99.37 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11
   rsc_slice  PASS  bench  15 of 15 items passed, 111 s

The slice's second bench at 32 streams is run only by the mutant check. Built
by hand with the sign-off command's options, its five runs passed, the model
run (``+test=model +seed=17``) at 11,826 cycles in 2.2 s.

``make mutants-slice MUTANT_CORES=2`` (8 min 44 s, log
``build/logs/mutants-slice.log``) and then ``make mutants-top MUTANT_CORES=2``
(19 min 53 s, log ``build/logs/mutants-top.log``) passed:

.. code-block:: text

   rsc_slice  PASS  coverage  lines 100 % (463 of 463), branches 99.383 % (161 of 162)
              PASS  mutants   all 29 of 30 caught, control 20 of 20 caught
                    survivor 22 (all): rtl/slice/line_tracker.sv:332: '!successor_valid' stuck at 1
   rsc_top    PASS  coverage  lines 99.764 % (1688 of 1692), branches 99.321 % (585 of 589)
              PASS  mutants   all 28 of 30 caught (2 proved equivalent, 1 set aside), control 20 of 20 caught
                    survivor 7 (all): rtl/slice/rsc_slice.sv:288: u_slice2.line_even_in[296] stuck at 0
                    survivor 25 (all): rtl/slice/response_port.sv:251: u_slice0.u_response_port.g_half[0].stream[3] stuck at 0

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - before (R48)
     - after
   * - counterexamples with a directed case in the bench
     - 10 of 13
     - 13 of 13
   * - model run, 8 streams
     - 5,502 cycles, 0.63 s
     - 9,177 cycles, 1.09 s
   * - twelve runs of the top's bench
     - 11.3 s
     - 14.2 s, on a machine with other runs
   * - ``rsc_slice`` mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ``rsc_top`` mutants, all and control
     - 29 of 30, 20 of 20 (draw of R47)
     - 28 of 30, 20 of 20 (current draw)

Top survivor 7 is new to the record but not to this change: the top's latest
mutant run in the main build, on the RTL before this change, left it too. It
clears bit 296 of slice 2's ``line_even_in``, which is slice 3's
``line_even_out``. Slice 3 drives only the odd bus: its ``line_select``
copies are registered from ``slice_id[0]``, which the top ties to 1, so its
own term of the even bus is 0 from the first clock edge on, and its
``line_even_in`` is tied to 0. The bit is therefore 0 in every cycle after
the first edge, and clearing it changes nothing. The sign-off command's
proof cuts the slice instances apart and takes slice 3's outputs as free
inputs, which is why it could not show this. Top survivor 25 is the one that
run R48 showed unreachable at 8 streams.

Not done
========

Mutant 22's equivalence rests on the reasoning and the shadow counts above,
not on a proof. A scratch proof of the invariant (no stream advances in the
cycle of its own check) was tried on the tracker alone, with the interface's
rules as assumptions (one write of each half, allocation of free lines only,
release at least two cycles after the line's event, a successor that is a
later line of the stream) and fifteen helper invariants, at 4 streams.
Neither one-step induction with ``yices`` nor ``abc pdr`` finished within 40
minutes, and nothing of it is committed. Top
survivor 7 rests on the reasoning above alone. The two cases whose
outcome the scenario descriptions state more tightly than the bench checks
are listed in the first table (the 7-cycle fetch after an early credit
return, and the cycle of the reservation change mid-traffic). Gate-level
simulation was not run.
