==========================================
R53 Sign-off rtl on the widened arrays
==========================================

The sign-off comparison of the final netlists with the RTL was open at both
levels (runs R36 and R37), while equivalence with the synthesised netlists and
gate-level simulation passed. Both layouts come from the current RTL, and no
functional difference was found. Synthesis widens some register arrays, so
their flip-flops carry indices that no longer give the RTL's word and bit, and
the comparison paired registers of equal name but different meaning. With
those arrays listed under ``[[retimed]]`` and the slices' chain inputs held as
inserted scan, the comparison passes at both levels on the same databases. No
RTL, limit or database was changed.

Source of the layouts
=====================

The slice RTL has not changed since commit 1d1d121, and the top RTL since the
merge dbcdf92. The slice stamp of synthesis (the checksum of the sorted RTL
files, ``config.mk`` and the SDC) equals that of commit 95e0145 and of today's
checkout. The slice's routed database was placed at 06:20 on the RTL of
1d1d121, from a synthesis on commits ba11ac9 to 23b4613 (run R17). Its netlist
of 10:47 was synthesised again at 95e0145, whose settings changed only later
stages, and equiv proves the final netlist equal to it. The top was synthesised at 20:08, after
dbcdf92 (18:34). A fresh read of today's ``rtl/`` through the flow's own
canonical step gives an RTLIL file identical to each run's
``1_1_yosys_canonicalize.rtlil`` once source paths are made alike (238,345
lines for the slice). The top's differs only in one capacitance of the slice's
Liberty view (1.2594 against 1.1778), which is no RTL.

Cause
=====

Yosys's ``memory_share`` merges the constant-address ports of an array that
the RTL writes and reads one word per index, and ``opt_mem_widen`` then widens
the array (the synthesis log of the fetch port alone reads "Widening base
width of memory next_line in module fetch_port by factor 64"). The flip-flop
``next_line[w][b]`` of the netlist holds word ``64w + b/7``, bit ``b mod 7`` of
the RTL. The read select of the synthesised fetch port shows it directly:
``list_tail[1][3] & alloc_select[16]``, ``list_tail[1][80] & alloc_select[27]``.
The comparison's RTL read maps the arrays word by word and names them
``next_line[word][bit]``. Names ``[0][0..6]`` then meet the right partner,
names ``[1][0..6]`` meet the wrong one, and the rest have none. The arrays and
their factors are given in the following table.

.. list-table:: Arrays that synthesis widens
   :header-rows: 1
   :widths: 16 44 40

   * - level
     - arrays (words x bits in the RTL)
     - in the netlist
   * - slice
     - ``next_line`` (128 x 7)
     - 2 x 448
   * - slice
     - ``list_head``, ``list_second``, ``list_tail``, ``walk_pointer``,
       ``walk_next`` (32 x 7)
     - 2 x 112
   * - slice
     - ``half_written`` (2 x 128), ``record_line`` (2 x 7), ``entry_elder``
       (6 x 6)
     - 1 x 256, 1 x 14, 3 x 12
   * - top
     - ``headroom``, ``ready_count`` (8 x 32)
     - 2 x 128
   * - top
     - ``used``, ``poison_count`` (8 x 9), ``head_left`` (8 x 7),
       ``count_one``, ``count_two`` (8 x 4), ``head_slice`` (8 x 2)
     - 2 x 36, 2 x 28, 2 x 16, 2 x 8
   * - top
     - ``ready_hit`` (4 x 8), ``queue_lines`` (8 x 21, 14 bits kept),
       ``return_line`` (2 x 4), ``return_stream_of`` (2 x 12),
       ``schedule_bus`` (3 x 2)
     - 2 x 16, 4 x 28, 1 x 8, 1 x 12, 1 x 6

The points that the comparison listed fall into these kinds:

- Wrong pairs: the 41 slice registers ``list_head[1][*]``, ``next_line[1][*]``
  and the like were "differs" (stream 16's bit against stream 1's). Every
  register whose next state reads them was then "differs" too: at the top
  763, among them the completion data (512) and header (80) registers behind
  the scoreboard's and credit pool's arrays. All were proved once the arrays
  were listed.
- No partner: the other bits of the same arrays, and all that reads them
  ("unmatched"), such as the slice's 44 ``event_out`` bits and 1,061 macro
  inputs.
- Merged registers: ``opt_merge`` joins registers of equal input. At the top,
  the reset pipeline's ``slice_stage[3:0]`` and ``core_stage`` became one
  flip-flop, and ``pipeline_stage`` joined ``settled[0]``, so the slices'
  ``rst_n`` pins had no partner. The scoreboard's ``release_even_stream`` and
  ``release_odd_stream`` became one (``cmd_in[69..71]`` and ``[76..78]`` of
  slice 0). In the slice, ``slice_index[0]`` joined a select copy. The
  comparison pairs all of these by behaviour once the arrays no longer
  mislead it.
- Scan: slice 0's 16 ``scan_in`` pins are driven through the top's lockup
  latches in the final netlist and by the ``scan_in`` ports in the RTL. The
  slice reads them only in shift: its own comparison proves all outputs for
  any ``scan_in`` with ``scan_en`` low, and its RTL never reads them.
- Undecided: the slice's response data and syndromes (1,558 points), behind
  SEC-DED logic, rest on the random runs.

Settings and results
====================

Both configurations list the widened arrays under ``[[retimed]]``, and the
top holds the slices' ``scan_in`` pins low as inserted scan. The comparison
then pairs those registers by behaviour and proves them. The runs below were
made with ``signoff run CONFIG --only rtl -j 2`` (the top's last with
``--only rtl,equiv``) on the databases of runs R36 and R37. The following
table compares them with those runs.

.. list-table:: rtl before and after
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - slice R37
     - slice R53
     - top R36, R53
   * - outputs
     - 44 of 1,220 unmatched
     - 1,220 proved
     - 945 proved in both
   * - registers
     - 2,960 of 4,132 fail
     - 4,582 of 6,140 proved, 1,558 undecided
     - 7,877 of 13,383 fail; 14,046 of 14,046 proved
   * - macro inputs
     - 1,061 of 1,206 unmatched
     - 1,206 proved
     - 186 of 6,196 fail; 6,196 proved
   * - random runs
     - not run
     - 0 differences in 64 runs of 20,000 cycles
     - not needed
   * - time
     - 1,714 s
     - 310 s
     - 2,373 s; 192 s

With the arrays alone the top still failed on slice 0's 16 ``scan_in`` pins,
and 8 registers were undecided "with differences elsewhere". The hold of those
pins also clears the top's equiv, which had failed on the same pins: 945
outputs, 13,932 registers and 6,196 macro inputs proved equal to the
synthesised netlist in 84 s.

To show that ``[[retimed]]`` hides no difference, the slice was compared with
a copy of its RTL in which the append write of ``next_line`` takes
``alloc_line ^ 1``. The comparison, with the same settings, failed on 44
outputs, 2,735 registers and 1,061 macro inputs.

Synthesis that keeps the names
==============================

The arrays keep the RTL's word and bit if synthesis maps them word by word
before Yosys's memory passes run. As a trial, the flow's canonical step was
given a hook (``SYNTH_CANONICALIZE_TCL``) of four commands, ``yosys proc``,
``memory_collect``, ``memory_map`` and ``opt_clean``, and the slice was
synthesised again in a build folder of its own. It gave 32,457 cells and
10,882.9 um2 against 32,476 and 10,890.8 um2, and every array kept its shape
(``next_line`` 128 words of 7 bits). The comparison of that synthesised
netlist with the RTL, without ``[[retimed]]``, passed: 1,220 outputs and
1,206 macro inputs proved, 4,699 of 6,140 registers proved, and no difference
in the random runs. This was not carried into the flow, since it needs both
levels synthesised and laid out again, and its timing is not known.

Open
====

The slice's full sign-off run was not repeated, so its report still reads
open on rtl until it is. The slice's 1,558 undecided points rest on random
runs. The merged reset registers at the top mean that one flip-flop, not one
for each slice, drives every partition's reset, which the reset pipeline's
comment in the RTL does not intend; no check fails on it.
