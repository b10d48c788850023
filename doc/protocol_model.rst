.. ============================================================================
.. protocol_model.rst: model check of ordering and credit protocol
.. ============================================================================

Protocol model check
====================

The ordering and credit protocol is checked with Rumur in two Murphi models
in ``model/``: a message model of the whole protocol and a cycle model of the
pipelines that read and write the splitter's, the scoreboard's and the
credit pool's state.
Both follow the architecture of sections 4 and 5: the head and next-request
registers of each stream with their handover, the two combiner queues of six
lines with run records counted apart, the stepped reservation change with its
owed raises and the staging queue's two write ports. ``make model`` builds both
(``rumur --threads 2``, then ``cc -O2 -mcx16``) and fails on any error,
deadlock included. ``make model-faults`` seeds a known fault into a copy of a
model and fails unless the copy stops with the error that the fault should
cause. Both run outside CI.

Message model
-------------

``model/rsc_messages.m`` models every message between the root port, the
splitter, the request table, the credit pool, the scoreboard, the slices, the
mesh stop and the combiner as an atomic step, in any order and with any
delay. A message that its receiver does not expect in its state is an error.
The steps are listed below.

* a request on ``rp_req``, accepted against the table and the entry limit,
  and either cut at once or parked as the head, as the next request, as the
  request behind the next, or in the table only, with an address entry only
  when it parks behind another request of its stream
* a cut of a head, which checks the credit and slot of every line again, and
  the handover to a ready next request at the head's last cut
* the read of a next request's address entry and link, granted with the
  link and with whether a request stood behind the next at the grant, and
  returned later
* a next request that becomes ready after its head has finished, moving into
  the head registers
* fetch and release commands on the command bus, in order per slice
* ``fab_req`` with request credits, ``fab_req_credit`` and ``fab_active``
* the response of a line, its ready event and stale responses after a reset
* the run decision, which takes a run record and all of the run's ready
  lines, and the release of its lines, two in the first release of a run of
  two or more lines and each on its own bus with a place in that bus's queue
* the combiner taking the oldest run's next line from the head of its bus's
  queue, which returns the line's place, and the run record with its last line
* buffer credit returns, each a step of its own after its release
* a reservation write, which holds the stream, waits for its run and its
  credit returns, moves R one line per step while each raise step has a spare
  line behind it, and then ends with the rest of a raise owed
* a fill of an owed raise, which does the same once its next step has a spare
  line behind it
* one core reset at any point of the traffic

The sizes are the smallest at which requests meet in every resource and one
stream fills every parking position. They are given in the table below.

========================= ===== ================================================
Item                      Value Note
========================= ===== ================================================
Streams                   2
Slices                    2     line n in slice n mod 2, as the even and odd buses
Buffer lines per slice    1
Requests                  5     stream 0: requests 0, 2, 3 and 4 of one line in
                                slices 0, 1, 0 and 1; stream 1: request 1 of two
                                lines from slice 1
Max Payload Size          2     lines
Fabric request queue      1     slot per slice
Mesh stop credits         1     credit per slice
Table entries             10    entry limit 7 per stream
Reservation               0     lines per slice for each stream after reset,
                                two writes to stream 0, of 1 and then of 0
Combiner queues           1     line for each bus
Run records               2
Core resets               1     at any point of the traffic
========================= ===== ================================================

The message model was cut down as follows to finish in under five minutes.
With two buffer lines per slice it had passed 3.6 million states after ten
minutes on 2 threads, without an error, when it was stopped. With one line
per slice a stream with reservation 0 waits for ever while the other
stream's reservation is unused (decision 9), so both streams start at 0,
stream 0 is raised to 1 and then lowered to 0 again, and a write that a core
reset has left with nothing to change is not made. The request lengths and start slices are fixed. The table and
the entry limit are sized so that stream 0 can park four requests, so they
never hold back a request here. Their admission rule is unchanged since run
R01, whose model had them refuse requests. A line's two response halves
arrive as one message, and its ready event is sent in the same step in list
order, because the half order is a matter of the slice's write ports, which
the cycle model covers. One read of a next request's address entry and link
makes it ready, and the reads ahead of the next are left to the cycle model.
The link from a request to the one behind it is
written in the step that accepts the later request, which the cycle model
shows to be safe (decision 11). Write pressure is left to the cycle model, and poisoned
lines to the testbench's errors run. The scoreboard may choose any run length
from one line to the lines it sees as ready, a superset of the completion
split rule. When every request has completed or been dropped, the model
starts over from reset. No other sequence returns to an earlier state, so
every state that cannot finish the workload reaches a state with no enabled
rule, which Rumur reports as a deadlock. The deadlock check therefore also
shows that every request completes.

The message model checks the properties listed below.

================ ==============================================================
Property         Check
================ ==============================================================
Ownership        a buffer line is in exactly one stream list while owned and in
                 none while free, no allocation from an empty free list, no
                 line granted with no free line, ``free + held`` equals the
                 slice's lines, held lines match owned lines, commands and
                 credit returns in flight
Credits          spare lines equal free lines less every stream's unused
                 reservation after every step of a reservation change and are
                 never fewer than 0, an owed raise lies above the reservation
                 in effect, request
                 slots, mesh stop credits, queue places and run records are
                 conserved, no credit is returned that was not taken, no return
                 reaches a stream whose reservation is stepping
Parking          requests of a stream are cut in acceptance order, the head,
                 the next and the request behind it are the stream's oldest
                 parked requests in order, a located next knows the request
                 behind it, no link is read before it is written, no table read
                 returns for a next that is not being located
Data             the line that the combiner takes is the run's next line
Order            completions of a stream leave in request order, those of a
                 request in address order, none longer than Max Payload Size
Responses        no response for a free line, an unsent line or a line already
                 arrived, no stale response after ``fab_active`` rises
Table            entries used within the table, a stream within its limit
                 plus one
Deadlock         Rumur's default (stuttering) detection
================ ==============================================================

Cycle model
-----------

``model/rsc_pipeline.m`` models the splitter's parking registers and table
reads, the top's scoreboard, credit pool and combiner and the slices'
fetch, read and write paths clock cycle by clock cycle, with the stages of
the pipeline tables of sections 4.2, 5.5, 7.3 and 8.
One rule is one clock edge, and its parameters are the inputs of that cycle.
It contains only the stalls and bypasses that the specification states and
that decisions 3, 4 and 13 give: a run pauses for a queue place on its bus or
for write pressure, a decision waits for a free run record, the decision of
an idle scoreboard issues its first lines in the same cycle, the decision
counts the ready event captured in its cycle, and a grant counts the cut
registered in the cycle before.

The model starts in one of three modes, and each mode has a rule of its own.

* The tracked mode follows stream 0 line by line: cut, grant, allocation,
  arrival, ready event, decision, release, bank read, line output register,
  landing in its bus's queue and the beats of the combiner. Each line carries
  its run record and position, and each run record its first bus, lines,
  beats and whether its beats take the tail of one line and the head of the
  next. The stream's requests are in turn one line long and three lines
  long starting inside a line. Stream 1 takes lines of slice 0 from the
  credit pool and releases them at any time on the even bus when the
  scoreboard leaves it free. Stream 0's reservation is written to any value from 0 to 2
  whenever no other write is under way, a fill included, and the write runs
  through the hold, the drain of three counted cycles, the steps that have a
  spare line behind them and the acknowledge. An owed raise then runs
  through fills, and a write made during a fill waits for it. Write pressure of slice 0 is an input
  of every cycle.
* The staging mode checks slice 0's staging queue. A foreign read of slice 0
  is released in any cycle in which the top sees no write pressure, which is
  the most reads that any traffic can make, and reaches the bank two cycles
  later. A response half-line of either half, or none, enters the queue in
  every cycle. Every staged half-line is taken to lie in the bank being read,
  so a read holds back both write ports, and a cycle without a read writes
  the oldest waiting half-line of each half.
* The splitter mode follows five requests of one stream through the cut
  stage, the pick, the head, next and request-behind registers, the table's
  read request and return registers and the handover. A request enters in
  any cycle, or a request of another stream does, and each line's credit,
  the cut of the picked head, another stream's pick and the table's read
  grant are inputs of every cycle. The primary and address entries and the
  link from the stream's newest request are written in the cycle after a
  request enters, and a read returns the entry and the link as they stood
  before that cycle's writes.

The modes share no state that matters. The staging queue reacts only to the
reads, of which the staging mode makes a superset, the tracked mode reacts
only to the pressure, which it takes in any pattern, and the splitter's
parking reacts to the credit pool only through the grants, which the
splitter mode takes in any pattern.

The sizes are given in the table below.

========================= ===== ================================================
Item                      Value Note
========================= ===== ================================================
Streams                   2     stream 0 tracked, stream 1 in the credit pool
Slices                    2     slice 0 on the even bus, slice 1 on the odd bus
Buffer lines per slice    2
Max Payload Size          3     lines
Combiner queues           2     lines for each bus
Run records               2
Staging queue             6     entries, write pressure from 2
Credit return             2     stages after the release command
Reservation               1     line per slice for each stream after reset
Parked requests           5     splitter mode, one stream
========================= ===== ================================================

The queues and records are cut from 6 and 8 to 2 and 2, because their
depths come from the credit loop of section 5.5 and set the throughput, while
the checks rest on the counts alone. At these sizes either count can hold a
decision that the other allows. The staging queue keeps its full depth,
because its bound rests on the pressure loop's timing. The cycle model
leaves out the table's entry allocation, fabric credits, SEC-DED, poisoned lines (covered by ``+test=errors``),
write pressure of slice 1 (its rule is slice 0's), slices 2 and 3 (their bus
stages add no cycle), the data of the beats and any check of progress.

The cycle model checks the properties listed below.

================ ==============================================================
Property         Check
================ ==============================================================
Staging queue    no half-line arrives at a full queue that writes none in the
                 same cycle
Combiner         no line lands in a full queue, the line at the head of its
                 bus's queue is the run's current line, and the head of the
                 other queue its next line when the beat needs it, no run record
                 is overwritten, no line is released without a place in its
                 bus's queue
Slices           no allocation from an empty free list, no bank read of a line
                 whose ready event has not gone out
Credits          every grant meets the credit rule of section 4.3 with the cut
                 registered in the cycle before counted, spare lines equal free
                 lines less unused reservations in every cycle and are never
                 fewer than 0, an owed raise lies above the reservation in
                 effect, ``free + held``
                 equals the slice's lines, no cut or credit return of a stream
                 whose reservation is stepping, no return that was not held
Scoreboard       no ready count overflows, no run takes a line that is not
                 counted
Splitter         the head, the next and the request behind it are the stream's
                 oldest parked requests in order, a next is known whenever a
                 request is parked behind the head, a picked head is ready, no
                 address entry is read before it is written, no link is taken
                 before it is written
================ ==============================================================

Results
-------

The runs below were made with ``make model MODEL_THREADS=6`` on the models
of review rows L40 and L9, beside a layout run on the same machine.

============== ========== ============ ========== ==========
Model          States     Rules fired  Run time   Result
============== ========== ============ ========== ==========
rsc_messages   5,112,645  25,327,024   223 s      no error
rsc_pipeline   670,203    5,112,862    36 s       no error
============== ========== ============ ========== ==========

Each check of the new architecture was seen to fail on a changed copy of a
model (``make model-faults MODEL_THREADS=4``, 89 s in all). The changes and
the errors that Rumur reported are listed in the next table. With several
threads the number of states before the error changes from run to run.

================================================ ============= ======================================== =======
Change                                           Model         Error                                    States
================================================ ============= ======================================== =======
a request that parks behind the next is not      rsc_messages  invariant "parked requests known in          146
recorded at its handshake                                      order"
first release of a run of two lines checks the   rsc_messages  line released with no place in its        77,303
queue place on its first bus only                              bus's queue
a next whose link is missing hands over to the   rsc_pipeline  invariant "every parked request is          3,201
head                                                           reachable from the registers"
a read counts the request behind its own in the  rsc_pipeline  link read before it is written               842
cycle after that request parked
reservation steps without the three drain cycles rsc_pipeline  cut or return of a stream whose            4,190
                                                               reservation is stepping
a run is decided without a free run record       rsc_pipeline  run record overwritten                    42,677
staging queue depth 5                            rsc_pipeline  staging queue overflow                       909
a raise step taken without a spare line behind   rsc_messages  invariant "free lines cover every            169
it                                                             unused reservation"
the same, cycle by cycle                         rsc_pipeline  invariant "free lines cover every            455
                                                               unused reservation"
shared lines granted in the cycles in which a    rsc_pipeline  invariant "free lines cover every         14,189
raise steps                                                    unused reservation"
================================================ ============= ======================================== =======

Decisions
---------

The following rules were settled while the models were written.

1. The credit rule uses the held count of each stream and slice only. A line
   does not record whether it came from the reservation or the shared pool,
   and the models show that the rule keeps every invariant without it.
2. The top returns a buffer credit two cycles after the release command,
   and the slice frees the line in the cycle after its bank read, the same
   cycle. Fetch and release commands share the command bus in order, so the
   slice frees the line of a release before it allocates for any later
   command, and the message model lets a return come at any time after its
   release. The top's free count can exceed the slice's free lines by the
   release commands still on the bus.
3. The ready counts lose every line of a run at its decision, not at each
   release. The decision for the next run is then taken in the last cycle of
   the current run from the counts without a bypass of the run's own lines.
   The ready event that the top captures in a cycle is counted by that
   cycle's decision and added to the count at its end.
4. The first cycle of every run of two or more lines releases two lines, one
   on each bus. It waits until each bus has a place in its combiner queue and
   neither slice raises write pressure.
5. Lines are counted against the six places of their bus's queue, and runs
   apart against the eight run records. A record is taken at the decision
   and returned when the run's last beat is loaded. A line's place is
   returned when the beat that it starts is loaded, and the last beat of a
   run whose beats take two lines also returns the next line's place. A run's
   fields reach the combiner one cycle before its first line, so a run never
   waits for its record.
6. Write pressure is taken from the waiting count after the cycle's writes,
   registered into the event field and registered again in the top. The last
   release that can reach the bank is decided in the cycle that the top
   captures the pressure, so 4 more reads follow the cycle in which the count
   reaches the threshold, and the queue needs threshold + 4 = 6 entries. Depth
   5 overflows.
7. Each half has a write port, and each writes its oldest waiting half-line
   whenever its bank is not read. An arriving half-line is written in the
   cycle after it enters at the earliest. The depth bound rests only on the
   cycles with a read, and the worst case puts every staged half-line in the
   bank being read, which holds back both ports.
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
11. A request that parks as the next request, or as the request behind the
    next, is recorded from the port at its handshake, and only a request
    parked deeper is found through the table's links. A read takes the link
    only when a request stood behind the one it reads at its grant, not
    counting a request that parked in the cycle before, and it keeps a
    request behind the next that the port recorded meanwhile. A next whose
    link was read too early holds its handover until the link is read
    again. The
    scoreboard writes the link in the cycle after the request enters. A
    request parked deeper than the request behind the next entered while no
    handover took place, so the next handover, and the read of the link, come
    at least one cycle after that write. The cycle model checks this, and the
    message model therefore writes the link in the step that accepts the
    request. Without the record at the handshake, a next request loaded from
    the port never learns of the request behind it in the message model,
    and the stream hangs at the next handover. In the cycle model the
    next's link is then read again, and its handover waits for that read.
    A next that hands over without it leaves a parked request out of the
    registers. A read that counts a request that parked in the cycle before
    takes a link not yet written.
12. A reservation write holds the stream (no grant, no new run), waits until
    its run has left the run register, counts out three cycles for its credit
    returns, and then moves R by one line per cycle. Each step changes spare
    by one where the stream's held count leaves an unused share, as a return
    or an allocation of one line would. A raise step therefore uses up a
    spare line in each such slice, and it is taken only while each of them
    has one, so spare never falls below zero and every other stream keeps a
    free line for its unused share. The rest of the raise is owed, and a fill
    takes the stream through the same hold whenever its next step has a spare
    line behind it. No shared line is granted while a raise is owed, so the
    owed raise takes returned lines first, nor from the second drain cycle to
    the end of a change, because a grant counts on a spare line of the cycle
    before, which a step may take in the same cycle. The last return of the
    stream's last release is counted two cycles after the hold ends. Without
    the three cycles the return reaches the pool during the steps.
13. A grant counts the cut registered in the cycle before, which is not yet in
    the counts: one free line less, one held line more for its stream, and
    one spare line less if that cut came from the shared pool. Returns not
    yet counted only make a grant stricter.

Counterexamples
---------------

Every counterexample below has a directed test, described in
``tests/cases/model_counterexamples.txt``. The first five were found by the
models of run R01, the two of decision 12's spare lines by the seeded faults
listed above, and the others by the seeded faults of run R49. The two of
decision 11 are replayed by the collide run's handover sweep, the two of
decision 12's spare lines by the reserve run, and the others by the model run
(run R51).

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
* Without the record at the handshake (decision 11), stream 0's request 0
  parks as the head, request 2 as the next from the port, and request 3
  parks behind it in the table only. The next is ready and knows of no
  request behind it, so the handover at request 0's last cut leaves request 3
  parked with no head and no next, and stream 0 hangs.
* A read that counts the request behind its own in the cycle after it
  parked (decision 11) reads a link that was never written. Three requests of
  a stream park as the head, the next and the request behind it, all from
  the port, and the head's last cut hands over. The new next is read with
  nothing behind it, and its link is taken as the request behind.
* Without the three drain cycles (decision 12), a reservation write taken in
  the cycle in which stream 0's one-line run is decided, and released at
  once, finds the run register empty. Its steps then begin while the line's
  credit return is still in its two stages, and the return moves the held
  count that the steps take as fixed.
* A raise step taken without a spare line behind it (decision 12) leaves
  fewer free lines than unused reservations. Stream 1, with reservation 0,
  holds the only line of each slice, and stream 0's reservation is raised to
  1. Spare falls to -1 in both slices, so a stream below its share could
  find no free line. The reserve run replays this at full size.
* Shared lines granted in the cycles of a raise (decision 12) count on the
  spare line that a step takes. With one spare line in slice 0, stream 1's
  grant of a shared line there and stream 0's raise step meet in one cycle,
  and spare falls to -1. The reserve run replays this with a raise under a
  stream that takes shared lines.
* A first release of two lines that checks only its first bus (decision 4)
  releases a line onto a bus whose queue is full. Stream 0's one-line
  request in slice 0 waits in the even queue for ``rp_cpl_ready``, and
  stream 1's two-line request from slice 1 is decided as one run.
* A decision that does not wait for a free run record (decision 5) writes a
  third run into a combiner with two records before the first has finished.
