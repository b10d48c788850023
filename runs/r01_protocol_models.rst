==========================
R01 Protocol model check
==========================

Both Murphi models were run by ``make model`` (Rumur, four threads, C compiled
with ``-O2 -mcx16``) before the scoreboard and credit pool RTL was written.

.. list-table:: State space and time
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 1,684,284
     - 10,816,158
     - 88 s
     - no error, no deadlock
   * - pipeline model
     - 1,862,184
     - 52,302,400
     - 105 s
     - no error, no deadlock

Each check was seen to fail on a broken copy of a model: the credit rule without
``free[k] > 0`` gave "line granted with no free line" after 12,443 states, a
staging queue of depth 5 gave "staging queue overflow" after 126,699 states, and
removing the one-line rule for poisoned lines gave a poisoned line in a
multi-line completion after 410,616 states. Reservations of 0 for every stream
deadlocked after 3,846 states, which the specification now states as an outcome
(review row L1).

The findings that shaped the RTL: held counts alone keep the credit invariants,
ready counts are decremented by a whole run at its decision, the first cycle of
every run of two or more lines releases two lines and needs two combiner credits,
and the per-stream count of poisoned ready lines falls when the poisoned line
reaches the combiner. What each model leaves out is listed in the specification's
protocol model section.
