==================================
R47 Coverage and mutants in CI
==================================

Once all twelve bench runs passed, coverage and mutants were run at both levels
with ``make mutants-top mutants-slice`` (``signoff run --only coverage,mutants``,
8 jobs), and the two targets were added to CI.

The first slice run caught 12 of 20 control mutants against the bar of 14. Most
survivors sat in the tracker's and fetch port's logic for stream fields 17, 22,
23 and 30, which a top at 8 streams never drives. The slice's configuration
therefore gained a second bench, the same testbench with the top at 32 streams
(``tb/bench_streams_32.sv``), running the collide, limits, errors and random
runs. The reserve, pressure and model runs are left out: their scenarios are
sized for 8 streams, and at 32 the model run leaves stream 1 with seven
requests that never complete, which review row L20 keeps open.

.. list-table:: Results
   :header-rows: 1

   * - level
     - coverage
     - mutants, all modules
     - mutants, control
     - time
   * - rsc_top
     - pass (3 of 3 items)
     - pass
     - pass
     - 13 min 18 s with 4 jobs, first run
   * - rsc_slice, first run
     - pass
     - pass
     - 12 of 20, fail
     - 3 min 34 s
   * - rsc_slice, with the 32-stream bench
     - pass
     - pass
     - pass
     - 4 min 52 s

Survivors left within the bars (each needs a better test):

.. code-block:: text

   rsc_top   rtl/slice/response_port.sv:251  g_half[0].stream[3] stuck at 0
   rsc_top   rtl/slice/response_port.sv:250  bit 5 of selected[half] stuck at 0
   rsc_top   rtl/slice/response_port.sv:259  reset of selected[half] inverted
   rsc_top   rtl/top/credit_pool.sv:153      returned_stream comparison inverted
   rsc_top   rtl/top/request_splitter.sv:356 resume_count == 4 stuck at 1
   rsc_slice rtl/slice/line_tracker.sv:332   !successor_valid stuck at 1
   rsc_slice rtl/slice/fetch_port.sv:383     queue_push stuck at 1 in entry 2's gate enable

The top was run twice, before and after the next-request registers of run
R46, and passed both times (the second run took 12 min 53 s with 8 jobs beside
other work). The survivors above are the second run's and the slice's run on
the current RTL.
