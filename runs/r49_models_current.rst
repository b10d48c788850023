================================================
R49 Protocol models on the current architecture
================================================

The two Murphi models of run R01 predated the per-stream head and next-request
registers and their handover, the two combiner queues with run records counted
apart, the stepped reservation change and the staging queue's second write port
(design review row L19). Both were rewritten to the architecture of sections 4
and 5 of the specification and run with ``make model`` (Rumur 2025.02.02, 2
threads, C compiled with ``-O2 -mcx16``). Neither finds an error. What each
model contains and leaves out, and the decisions taken while writing them, are
in the protocol model section of the specification.

The message model now parks a request as the head, the next, the request behind
the next or in the table only, reads the next request's primary entry with the
link, hands over at the head's last cut, returns buffer credits as messages of
their own and steps a reservation change. Its first version, with two buffer
lines per slice and both response halves, had explored 3.6 million states after
ten minutes without error when it was stopped. Merging the halves and the ready
event into one step and leaving out the reset and the mesh stop credits still
left it above 2.4 million states and growing at five minutes. With one buffer
line per slice it took 171,566 states, and with the core reset, the stale
responses and the mesh stop credits put back, 1,493,406.

The cycle model runs in three modes, one rule each. The tracked mode follows
stream 0 through the scoreboard, the credit pool with its return stages and
reservation steps, the slices and the combiner, with write pressure as an input.
The staging mode drives slice 0's staging queue with a read in every cycle that
pressure allows. The splitter mode follows five requests of one stream through
the parking registers, the table's read registers and the handover, with the
entries and links written in the cycle after entry as the RTL writes them.

The cycle model was first written as one rule of 3,240 input combinations, with
the staging queue in the same state space. It explored about 3,000 states per
second, and 300,000 states were still unexplored when it had reached 450,000.
Split into a tracked and a staging mode with a rule each, with stream 1 in slice
0 only and two kinds of request, it finished at 1,400,823 states with queues of
one line and two records. A probe then showed that the records never held a
decision on their own at that size. With two lines per queue they do after
27,169 states, so the committed model uses two and two. The splitter mode, added
last, takes 1,190 states of the total, because it has one stream.

.. code-block:: text

   make model                                       6 min 53 s with the compiles
   rsc_messages   1493406 states, 7653955 rules fired in 178s.   No error found.
   rsc_pipeline   1705363 states, 14942867 rules fired in 219s.  No error found.

The machine's load average stood at 17 on its 15 cores during that run. Before
the splitter mode was added, the same models took 170 s and 154 s, and 191 s
and 147 s, at a lower load.

Every new check was seen to fail on a seeded fault (``make model-faults``,
58 s). With 2 threads the number of states before the error changes from run to
run.

.. list-table:: Seeded faults
   :header-rows: 1

   * - fault
     - model
     - error reported
     - states
   * - request behind the next not recorded at its handshake
     - messages
     - invariant "parked requests known in order" failed
     - 192
   * - first release of two lines checks its first bus only
     - messages
     - line released with no place in its bus's queue
     - 49,858
   * - request behind the next not recorded, cycle by cycle
     - pipeline
     - invariant "every parked request is reachable from the registers" failed
     - 208
   * - primary read takes the link whatever stood behind the next
     - pipeline
     - link read before it is written
     - 3,496
   * - reservation steps without the three drain cycles
     - pipeline
     - cut or return of a stream whose reservation is stepping
     - 2,299
   * - decision without a free run record
     - pipeline
     - run record overwritten
     - 4,386
   * - staging queue of 5 entries
     - pipeline
     - staging queue overflow
     - 377

The cases that the models must reach were confirmed by copies that stop with an
error when a case is reached, built by hand on a single thread and not
committed.

.. list-table:: Cases reached
   :header-rows: 1

   * - case
     - model
     - states to reach it
   * - a located next takes the request behind it from the table's link
     - messages
     - 1,745
   * - a next request moves into an empty head with a request behind it
     - messages
     - 4,172
   * - a reservation step while the other stream holds lines
     - messages
     - 239
   * - last beat of a three-line run frees two lines
     - pipeline
     - 148,014
   * - a reservation step in a cycle with a cut and a credit return
     - pipeline
     - 36,779
   * - run records alone hold a decision that the queues allow
     - pipeline
     - 27,169
   * - both write ports write while three or more half-lines still wait
     - pipeline
     - 2,149
   * - a primary read takes the request behind the next from its link
     - pipeline, splitter mode only
     - 468
   * - a second request in the table only is found through a link
     - pipeline, splitter mode only
     - 742
   * - a head's last cut starts the read of the request behind the next
     - pipeline, splitter mode only
     - 66
   * - a next request moves into an empty head
     - pipeline, splitter mode only
     - 956
   * - a picked head loses the cut stage to a new request
     - pipeline, splitter mode only
     - 27
   * - a new request takes over as the only parked request finishes
     - pipeline, splitter mode only
     - 25

The table compares the two runs.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R01
     - R49
   * - message model states
     - 1,684,284
     - 1,493,406
   * - cycle model states
     - 1,862,184
     - 1,705,363
   * - threads, run time
     - 4, 88 s and 105 s
     - 2, 178 s and 219 s at a load of 17
   * - head and next registers, links, handover
     - none
     - message model, and cycle by cycle
   * - combiner queues and run records
     - one queue of 8 lines
     - 2 queues with records apart, both models
   * - staging queue write ports
     - one
     - two
   * - reservation change
     - one atomic write
     - hold, drain and steps, both models

No RTL fault was found, and no RTL was changed. The following stay unchecked.
Lowering a reservation is checked in the cycle model only, because with one line
per slice the message model would wait for ever after it. Poisoned lines are in
neither model. The message model takes a line's two halves as one response and
lets any parked head be cut at any step in place of the pick's round robin. The
splitter mode takes one stream, with the other streams' requests, picks and
table reads as inputs. The counterexamples of the drain, the first release of
two lines and the run records need directed cases that the testbench does not
have yet, and they are described in ``tests/cases/model_counterexamples.txt``.
