.. ============================================================================
.. protocol_model.rst: model check of ordering and credit protocol
.. ============================================================================

Protocol model check
====================

The ordering and credit protocol was model-checked with Rumur before the
scoreboard and credit pool RTL were written. Two Murphi models in
``model/`` cover it: a message model of the whole protocol and a cycle model
of the release pipeline. ``make model`` builds both (``rumur --threads 4``,
then ``cc -O2 -mcx16``) and fails on any error, deadlock included. It runs
outside CI.

Message model
-------------

``model/rsc_messages.m`` models every message between the root port, the
splitter, the credit pool, the scoreboard, the slices, the mesh stop and the
combiner as an atomic step in any order and with any delay. A message that
its receiver does not expect in its state is an error. The messages are:

* requests on ``rp_req``, accepted against the table and the entry limit
* fetch and release commands on the command bus, in order per slice
* ``fab_req`` with request credits, ``fab_req_credit`` and ``fab_active``
* response half-lines, both halves in either order and at any delay
* ready events (one field per slice) and slot freed events
* lines on the line buses and completions on ``rp_cpl``
* buffer credit returns in the top
* reservation writes and one core reset

The sizes are the smallest at which requests meet in every resource. They
are given in the table below.

========================= ===== =============================================
Item                      Value Note
========================= ===== =============================================
Streams                   2
Slices                    2     line n in slice n mod 2, as the even and odd buses
Buffer lines per slice    2
Requests                  3     stream 0: 2 lines from slice 0, then 1 line in
                                slice 1; stream 1: 2 lines from slice 1
Max Payload Size          2 lines
Fabric request queue      1 slot per slice
Mesh stop credits         1 per slice
Table entries             4     entry limit 3 per stream
Reservation               1     line per slice after reset, one write of 0 to 2
Core resets               1     at any point of the traffic
Combiner queue            2 lines
========================= ===== =============================================

The message model was cut down as follows to finish in under five minutes.
The request lengths and start slices are fixed. With both chosen by the
model at each request it ran past 85 million states in 15 minutes. The top
returns a buffer credit in the same step as the release command, which is the
earliest return and so the hardest case for the free list. Ready events and
slot freed events take effect in the top in the step that sends them.
Write pressure and poisoned lines are left to the cycle model. The scoreboard
takes one run at a time and may choose any run length from one line to the
lines it sees as ready, a superset of the completion split rule. When every request has completed or been dropped,
the model starts over from reset. No transition sequence other than that
restart returns to an earlier state, so every state that cannot finish the
workload reaches a state with no enabled rule, which Rumur reports as a
deadlock. The deadlock check therefore also shows that every request
completes.

The message model checks the properties listed below.

================ ==============================================================
Property         Check
================ ==============================================================
Ownership        a buffer line is in exactly one stream list while owned and in
                 none while free, no allocation from an empty free list, no
                 line granted with no free line, ``free + held = 128`` per
                 slice (2 in the model), held lines match owned lines and
                 commands in flight
Credits          request slots, mesh stop credits and combiner credits are
                 conserved, no credit is returned that was not taken
Data             the line delivered for a release has the stream, request
                 and line index that the scoreboard released
Order            completions of a stream leave in request order, those of a
                 request in address order, none longer than Max Payload Size
Responses        no response for a free line, an unsent line or a half already
                 written, no stale response after ``fab_active`` rises
Table            entries used within the table, a stream within its limit
                 plus one
Deadlock         Rumur's default (stuttering) detection
================ ==============================================================

Cycle model
-----------

``model/rsc_pipeline.m`` models the top's scoreboard and credit pipeline and
the slice's read and write paths clock cycle by clock cycle, with the stages
of the pipeline table of the specification. One rule is one clock edge, and
its parameters are the inputs of that cycle. It contains only the stalls and
bypasses that the specification states: the run pauses for no combiner credit
or for write pressure of the next line's slice, and the decision of an idle
scoreboard issues its first lines in the same cycle.

Stream 0 is tracked line by line through its credits, fetch, arrival, ready
count, release, bank read, line output register and combiner input register,
with one buffer line per slice and requests of one or two lines. Stream 1
stands for one-line requests that all fall in slice 0 and are always ready,
the traffic that loads one slice hardest. Slice 0 receives a response
half-line in any cycle. The staging queue is modelled as a count, with every
half-line and every read of slice 0 taken to fall in one bank, because a read
of the other bank never blocks a write. The model writes one staged half-line
in each cycle without a read. The RTL has since been given a write port for
each half, which writes up to two, and the depth bound rests only on the
cycles with a read, in which the model writes none. The model was not run
again for that change. One poisoned line at a time may arrive
in slice 0. The combiner takes one line in each cycle in which ``rp_cpl_ready``
is high. The buffer credit returns 2 cycles after the release command.

The cycle model checks that the staging queue never overflows at a depth of
6 with threshold 2, that the combiner queue of 8 lines never overflows, that
the slice never allocates from an empty free list or reads a line that is not
ready, that no ready count overflows, and that a poisoned line always leaves
in a completion of one line. It leaves out reservations, the table, fabric
credits, SEC-DED, slices 2 and 3 (their bus stages add no cycle), the
realignment of beats, and any check of progress, which the message model
covers.

Results
-------

The runs below were made with ``make model`` on 4 threads.

============== ========== ============ ========== ==========
Model          States     Rules fired  Run time   Result
============== ========== ============ ========== ==========
rsc_messages   1,684,284  10,816,158   88 s       no error
rsc_pipeline   1,862,184  52,302,400   105 s      no error
============== ========== ============ ========== ==========

Each check was seen to fail on a changed copy of a model. The changes and the
errors that Rumur reported are listed in the next table.

============================================ ================================== ========
Change                                       Error                              States
============================================ ================================== ========
credit rule without ``free[k] > 0``          line granted with no free line     12,443
reservations 0 after reset, one write of 2   deadlock                           3,846
staging queue depth 5                        staging queue overflow             126,699
runs of two lines with a poisoned line ready poisoned line in a completion of   410,616
                                             more than one line
============================================ ================================== ========

Decisions
---------

The following rules were settled while the models were written.

1. The credit rule uses the held count of each stream and slice only. A line
   does not record whether it came from the reservation or the shared pool,
   and the models show that the rule keeps every invariant without it.
2. The top may return a buffer credit in any cycle after the release command
   is registered. Fetch and release commands share the command bus in order,
   and the slice frees a line at the bank read, one cycle after capture, which
   is the same depth as the allocation of a fetch. The slice must therefore
   free the line of a release before it allocates for any later command. The
   top's free count can exceed the slice's free lines by the release commands
   still on the bus.
3. The ready counts lose every line of a run at its decision, not at each
   release. The decision for the next run is then taken in the last cycle of
   the current run from the registered counts without a bypass.
4. The first cycle of every run of two or more lines releases two lines, one
   on each bus. It waits until the combiner has two credits and neither slice
   raises write pressure.
5. Each stream counts its poisoned ready lines. The count rises with the
   ready event and falls when the poisoned line reaches the combiner input
   register. While it is not zero, the stream's runs have one line.
6. Write pressure is taken from the registered staging count, registered
   into the event field and registered again in the top. The last release
   that can reach the bank is decided in the cycle that the top captures the
   pressure, so 4 more reads follow the cycle in which the count reaches the
   threshold, and the queue needs threshold + 4 = 6 entries. Depth 5
   overflows.
7. The oldest staged half-line writes whenever its bank is not read, and a
   new half-line writes at once only when the queue is empty and its bank is
   not read. The RTL now writes the oldest staged half-line of each half
   in the same cycle, through a write port of its own, and the model keeps
   the single write as the slower case.
8. The entry limit is compared before a request takes its two entries, so a
   stream can hold its limit plus one entry.
9. A stream with reservation 0 takes only shared lines. It waits as long as
   the free lines do not exceed the unused reservations of the other streams,
   so it never progresses while the other streams reserve 128 or more lines
   of a slice and leave them unused. Software keeps the reservations of a
   slice below 128 in total, or gives every stream at least one line.
10. Response beats while ``fab_active`` is low are dropped, and a slice
    counts request credits from zero when ``fab_active`` rises. The model
    accepts no request before ``fab_active`` is high in both slices, so
    acceptance before that point is not checked.

Counterexamples
---------------

Every counterexample below is replayed by a directed test, described in
``tests/cases/model_counterexamples.txt``.

* A credit rule that grants a reserved line without a free line allocates
  from an empty free list. Stream 0's reservation is raised to 2 after it has
  taken one line in each slice, stream 1 takes the last free line of each
  slice, and stream 0's next request is granted a line in a full slice. The
  rule of the specification requires a free line for every grant.
* With reservations of 0 and 2 in a slice of 2 lines, a stream 0 request
  waits for ever while stream 1 is idle. The specification states this
  outcome and the rule for software of decision 9.
* A staging queue of 5 entries overflows when the scoreboard releases a line
  from slice 0 in six consecutive cycles and a half-line for the bank being
  read arrives in each of the six cycles of those reads. Six entries are
  enough.
* Without the poisoned-line rule, a run of two lines carries a poisoned line
  and the completion's EP bit covers a good line too.
* A first statement of the free-line invariant, that the top never counts
  more free lines than the slice holds, failed when a credit was returned
  before the slice took the release command. The invariant now counts the
  release commands on the bus, and decision 2 states the order the slice must
  keep.
