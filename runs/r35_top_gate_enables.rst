=============================================
R35 Top clock gate enables from registers
=============================================

After the balanced tree of run R34, setup at SS missed on 102 clock gate
enables. The head, cut state and next request gates of each splitter stream
(24 gates, worst -196.5 ps) took their enables through the credit check and
the cut decision, about 30 cells and 940 ps, while a gate is clocked about
200 ps ahead of its registers and needs 73 ps of setup. The 78 request table
link gates (worst -45.2 ps) decoded the stream's tail entry after a 16-way
lookup. Of the 1,737 register to register misses, 1,413 started at the credit
pool's headroom counters (858) or at the splitter's ``fetch_stream`` register
(555), the two inputs of the line grant that the cut decision waits for.

The RTL was changed in three steps, each laid out in a build of its own:

- R35a: each head, cut and next gate opens on registered state (port
  register, pick, next ready, parked count, table return) in every cycle in
  which its registers may load, and the cut decision selects load or hold at
  the data inputs. A head taken from the port never has a ready next, so the
  page source is chosen by a register. The request table writes each link
  one cycle late from a write register, whose decode opens the link gate,
  and a read in that cycle takes the link from that register.
- R35b: R35a, and the credit pool's headroom, free and spare tests are flags
  registered from the next counts. The command register holds the cut's
  stream one-hot for the pool's grant and allocation.
- R35c: R35b, and the completion output gates' enable reads the current run
  record through a one-hot copy of the run pointer, and whether a beat needs
  the run's next line is registered (when the record is written, and when
  the beat before it loads). These two gates had missed in R35a and R35b.

Assertions check that each gate's enable covers every load, that each flag
follows its count, and that the one-hot pointer and the registered line test
follow what they replace. Each was seen to fail: with the page gate's enable
narrowed to its port term and the ``spare_two`` flag registered against 2 in
place of 1, in one build, 7 runs stopped on the enable assertion and 4 on the
flag assertion. With the link read taken from the link registers alone, 6 of
the 12 runs failed, on the table's double-free assertions and a splitter
check of its table reads, so the bench reaches the read in the cycle of a
delayed link write. With the next-line test registered from the beat's own
length in place of the length after it, 11 of the 12 runs stopped on its
assertion.

Each build ran ``make top-place TOP_THREADS=3`` with ``SLICE_RESULTS`` set to
a copy of the routed slice's LEF and Liberty (run R17), then ``do-cts`` at 3
threads (``build/logs/r35_top.sh``, ``r35b_top.sh`` and ``r35c_top.sh``, the
last two with ``TOP_WORK=build/rsc_top_b`` and ``build/rsc_top_c``). Each was
stopped in hold repair after ``4_1_balanced.odb`` was written, and that
database was timed as in run R34 (``build/logs/r35_setup.tcl``, M5 clock wire
model, placement parasitics, no setup repair).

.. code-block:: text

   R35a  [INFO CTS-0011]  Clock net "clk_regs" for registers has 3108 sinks.
         [INFO FLW-0988] 16 delay buffers ahead of the top, slice offsets -11.4 ps at SS and -3.5 at FF
         tns max -68482.34   worst slack max -113.54
   R35b  [INFO CTS-0011]  Clock net "clk_regs" for registers has 3220 sinks.
         [INFO FLW-0988] 16 delay buffers ahead of the top, slice offsets -5.7 ps at SS and +2.0 at FF
         tns max -76701.18   worst slack max -140.97
   R35c  [INFO CTS-0011]  Clock net "clk_regs" for registers has 3229 sinks.
         [INFO FLW-0988] 16 delay buffers ahead of the top, slice offsets -3.0 ps at SS and +1.5 at FF
         tns max -75505.30   worst slack max -110.81

Results
=======

The table gives the failing endpoints at SS by kind, with the worst slack
and the total. A register endpoint is counted once, at its worst path.

.. list-table:: Setup at SS after the tree, before repair
   :header-rows: 1

   * - endpoints
     - R34
     - R35a
     - R35b
     - R35c
   * - all
     - 2,068, -196.5 ps, -63.9 ns
     - 1,871, -113.5 ps, -68.5 ns
     - 1,692, -141.0 ps, -76.7 ns
     - 2,620, -110.8 ps, -75.5 ns
   * - clock gate enables
     - 102, -196.5 ps, -5.3 ns
     - 2, -100.7 ps, -0.2 ns
     - 2, -123.2 ps, -0.1 ns
     - none
   * - worst of the 102 gates above
     - -196.5 ps
     - +176.4 ps
     - +210.1 ps
     - +155.9 ps
   * - register to register
     - 1,737, -88.3 ps, -52.2 ns
     - 1,553, -92.8 ps, -62.3 ns
     - 1,061, -66.4 ps, -32.7 ns
     - 2,135, -100.2 ps, -59.7 ns
   * - port to register
     - 196, -100.2 ps, -5.7 ns
     - 292, -113.5 ps, -5.4 ns
     - 604, -141.0 ps, -43.3 ns
     - 443, -76.2 ps, -14.5 ns
   * - slice to register
     - 18, -31.9 ps
     - 18, -31.9 ps
     - 19, -31.9 ps
     - 26, -42.9 ps
   * - ``scan_out`` ports
     - 15, -95.2 ps
     - 6, -79.3 ps
     - 6, -71.5 ps
     - 16, -110.8 ps

The table below gives the sizes and the tree.

.. list-table:: Cells and clock arrival at SS
   :header-rows: 1

   * - figure
     - R34
     - R35a
     - R35b
     - R35c
   * - cells after synthesis
     - 58,407
     - 61,387
     - 60,480
     - 62,142
   * - placed cells, SLVT share
     - 63,017, 18.1%
     - 65,712, 20.6%
     - 64,833, 20.2%
     - 66,356, 19.9%
   * - free-running registers (min, median, max)
     - 812, 838, 879 ps
     - 781, 839, 880 ps
     - 817, 845, 876 ps
     - 820, 840, 886 ps
   * - clock gates (min, median, max)
     - 632, 748, 766 ps
     - 631, 772, 786 ps
     - 619, 748, 782 ps
     - 635, 736, 770 ps

The 102 gates have 156 ps or more of slack in every step. R35a and R35b
left two gate misses, the completion combiner's data and header gates, which
had passed in R34. Their enable (``beat_ready``) ran from ``run_pointer``
through the run record multiplexers and the next-line compare, 11 cells of
which 4 were buffers (706 and 813 ps in R35b). In R35c they have +138.3 and
+124.8 ps, and no clock gate enable of the top misses: the least slack is the
port gate's, +58.2 ps, then the command gate's, +91.1 ps.

R35a's changes cost 2,980 cells after synthesis, most of them the hold
multiplexers (130 bits in each of 8 streams). The credit pool's flags and the
one-hot stream then saved 907 cells and added 112 free-running registers.
R35c has 1,662 cells more than R35b after synthesis, of which 779 are in the
combiner. The splitter and the scoreboard, whose RTL did not change between
the two, came out 632 and 291 cells larger, so about half of that is the
spread of synthesis itself.

The register misses that start at the line grant numbered 1,413 in R34 and
1,282 in R35a (``fetch_stream`` 1,276, ``headroom`` 6), and 781 in R35b
(``below`` flags 531, ``fetch_stream_hot`` 176, ``fetch_valid`` 74). In R35c
they are 1,098 (``below`` 650, ``fetch_stream_hot`` 448). The worst path in
R35b runs from a ``below`` flag through 8 cells of the pool and 18 of the
splitter's cut and park decision into ``next_line_q`` (-62.6 ps), and in R35c
through 8 and 16 (-47.1 ps). The rest of that depth is the cut decision
itself, which the specification keeps to one cycle.

The port misses grew in R35b to 604, all but 9 of them from ``rp_cpl_ready``
to the completion output registers (446 data, 80 header), whose select it is
through a 38-load buffer tree. Neither the combiner nor its constraints
changed between R35a and R35b, so this is placement. The worst such path
enters at 1,269.7 ps (400 ps after the mean register arrival) and meets
``header_q`` 524 ps later. In R35c there are 443 (439 from ``rp_cpl_ready``,
worst -76.2 ps).

In R35c 905 register misses start at ``core_rst_n`` (worst -100.2 ps, 226 of
them the credit pool's headroom counters, 193 the table's free maps). The
reset leaves its register at 884 ps, 44 ps after the median, and reaches the
credit pool through an inverter, two wire buffers and six placement buffers,
690 ps. The reset control is placed beside the clock port by the flow (run
R34), and this is its distance to the units east of it, not a change of the
RTL. R35b had 177 such misses and R34 none.

Register misses left
====================

Other structures remain, unchanged here:

- ``run_pointer`` of the completion combiner through the run record
  multiplexers into the 512 output data bits (R34 264, R35a 238, R35b 66,
  R35c 15 endpoints, worst -66.4 ps in R35b).
- ``chain_count`` of the order scoreboard through the fetch pick and the
  table's link read into ``read_link`` and ``fetch_entry`` (R34 48 at
  -88.3 ps, R35a 8 at -92.8 ps, R35b none, R35c 8 at -50.8 ps). The link
  read now has the write register's bypass in front of its register.
- ``core_rst_n`` into 177 registers in R35b (-51.6 ps) and 905 in R35c
  (-100.2 ps), none in R34 or R35a, described above.

Checks
======

``make bench SIGNOFF_CORES=2`` passed at both levels on R35b's RTL and again
on R35c's (top 16 of 16 items, slice 15 of 15, throughput 99.37%, fetch
latency 4 cycles, head to beat 11 cycles). ``make mutants-top MUTANT_CORES=2``
passed on both (21 min 27 s and 20 min 18 s). On R35c's RTL coverage was
99.77% of lines and 99.34% of branches, mutants 28 of 30 caught (2 proved
equivalent, 1 set aside) and control 20 of 20, with the same two survivors as
on R35b. Both are in the slice. Survivor 25 is the one of run R48, which no
legal input can show. Survivor 8 holds ``u_slice2.line_even_in[296]`` at 0, a
bit of the even line bus where it enters slice 2 from slice 3. Slice 3 drives
only the odd bus, and its own east input is tied to zero, so the bit is 0 in
every cycle after reset and the mutant changes nothing. The command's proof
did not finish on the whole top.

Not done
========

No run went on to hold repair, setup repair or routing, and the figures rest
on the slice's abstract (an estimate). The total of the misses did not fall:
the register misses moved between 1,061 and 2,135 from one placement to the
next, mostly in the grant and cut paths and the reset net, and the
``rp_cpl_ready`` fan-out is left as it was. Each step was laid out once, so
the spread between placements of one RTL is not known.
