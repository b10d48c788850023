==============================================
R54 Slice in the frozen outline
==============================================

The slice was laid out again from its synthesized netlist in the outline of
the RTL freeze, 86.454 x 204.12 um (754 rows), on 8 threads. Each change of
the flow answers a miss of runs R37 to R39. Four attempts were made: R54a
and R54b stopped early, R54 was routed and signed off, and R54c carries the
fixes of R54's sign-off (``build/logs/r54*_slice*.sh`` and ``.log``).

1. Flow changes
===============

.. list-table:: Changes and the miss that each answers
   :header-rows: 1

   * - change
     - miss
   * - side and edge pins on tracks whose wires clear the supply straps on
       their layer by 72 nm, the spacing that the technology asks of a
       shape wider than a wire (``flow/common/edge_tracks.tcl``); the new
       ``pin_clearance`` check of ``check_floorplan`` fails on R37's placed
       slice (48 pins at 49 to 71 nm) and passes here
     - 132 M6 spacing markers of the top's router at the slices' side pins,
       48 nm from a 288 nm strap (run R38)
   * - the line bus crossing cells placed together at the channel's east
       end, on the bit's row
     - output setup -19.3 ps on 505 crossings: the wire across the channel
       between the input buffer and the OR gate (run R39)
   * - the clock port's driver in the flow's constraints, as in sign-off's
     - hold read up to 18 ps better in the flow than at sign-off (run R39)
   * - hold delay cells behind input ports (``port_hold.tcl``), after the
       tree and on the global routes (R54b, R54c)
     - hold -17.2 ps at FF on the fabric response inputs (R54)
   * - line and event bus crossing allowance 180 ps, ``port_enable`` input
       budget 600 ps (R54c)
     - output setup -2.5 ps (event bus) and setup -11.6 ps from
       ``port_enable`` to the response port (R54)

2. Attempts
===========

R54a ran the tree stage with a setup margin of 10 ps. Hold repair then
inserted almost nothing: it puts no buffer on a driver whose setup slack is
under the margin, and the command bus inputs also feed the crossing to
``cmd_out``. The worst hold after the tree read -30.2 ps against the 10 ps
margin. The global route stage then stopped in ``line_guides.tcl`` on a
variable that its procedure could not see (``can't read "tech"``). Both were
fixed and the tree stage run again without the setup margin.

R54 took the OR gate straight from the input pin, with no input buffer.

.. code-block:: text

   placed: WNS -5.92 ps, TNS -75.8 ps, utilisation 48.7% (window 46 to 49%)
   after the tree: setup -4.7 ps (icg enable), hold -23.7 ps against the 10 ps margin, 29 hold buffers
   global route: 524,763 um; setup -50.8 ps at line_odd_out[169], hold -26.7 ps against the margin
   detailed route: 0 violations, 440,743 um, 1 h 05 min, peak 16.6 GB
   threshold ECO: setup -44.2 to -9.1 ps, hold -26.1 to -17.3 ps, select copies 65.2 to 34.2 ps after the mean
   final: 40,778 instances, 5,965 um2 of standard cells, 53.8% of the core less its macros

Its full sign-off (``build/logs/r54_slice_signoff.log``) passed routing,
DRC in its windows, LVS, equivalence, IR drop, power, the benches and the
gate-level simulation. It failed three ways.

.. code-block:: text

   fail port_buffers: 1028 ports meet logic with no buffer or pad between: line_even_in[0], ...
   fail setup/func/SS: -0.011627 ns, port_enable to u_response_port.lookup_enable$_SDFF_PN0_/D; 1 of 13445 endpoints
   fail output_setup/func/SS: -0.002504 ns, event_in[13] to event_out[13]; 4 of 1220 endpoints
   fail hold/func/FF: -0.017171 ns, fab_rsp_data[166] to u_response_port.response_data[166]$_DFF_P_/D; 232 of 13445 endpoints
   fail slew/func/FF: 35 pins over; worst _38608_/A 0.3362 ns (at most 0.32)

The line bus crossings themselves met the 120 ps allowance, but sign-off
wants a buffer at every port, so the input buffer came back, now beside the
gate. The hold misses lie on the fabric response inputs: their registers hang
on a leaf 40 ps after the register nearest the mean at FF, from which the port
budgets count, and the stock hold repair placed one delay cell on such a
path and went no further.

R54b added the delay cells behind input ports and was stopped in its tree
stage once R54's sign-off showed the unbuffered ports. R54c carries every
change from the floorplan on.

R54c (``build/logs/r54c_slice.sh``, commit 23ff637) put the input buffer
back beside the gate, moved the west outputs' budget to 620 ps and
``port_enable``'s to 600 ps, and added the port hold delays.

.. code-block:: text

   placed: WNS -6.46 ps, TNS -32.0 ps
   after the tree: setup +0.03 ps, hold -24.2 ps against the 10 ps margin, 23 hold buffers, 65 port hold delay cells
   global route: 517,447 um; setup -39.5 ps at line_even_out[143], 26 more port hold delay cells
   detailed route: 0 violations, 441,372 um, 1 h 07 min, peak 19.2 GB
   threshold ECO: setup -90.7 to -11.1 ps after its setup round, hold -15.4 to -5.1 ps
   final: 43,432 instances, 6,224 um2 of standard cells, 56.1% of the core less its macros

The ECO's last line read setup -1,261.5 ps after its hold round. A timer
session of its own on the same database and parasitics
(``build/scratch/r54cq/q.tcl``) reads setup -12.6 ps at
``port_enable`` to ``u_response_port.lookup_enable``, -4.0 ps at
``cmd_out[49]``, and hold -5.5 ps at ``fab_rsp_data[6]`` and -5.1 ps at a
buffer macro's address input, so the ECO's figure is a fault of its own
session that is not yet found. Before the ECO, setup read -90.7 ps: the
line select copies hang on leaves up to 72.5 ps after the mean, and the
620 ps output budget takes 30 ps more from their paths to the line bus
outputs than 650 did. The tighter output budget therefore trades the
crossings against the select paths, and the 56.1% utilisation is over the
54% that the outline was sized for, by the input buffers and the port hold
cells.

Its full sign-off with ``--record`` (``build/logs/r54c_slice_signoff.log``,
23 min on 6 jobs) ended SIGNOFF FAIL with 24 checks passed, among them
routing, DRC in its windows, LVS, equivalence, the comparison with the RTL,
IR drop, power, crossings, the benches, coverage, mutants and the gate-level
simulation. The port buffer rule now passes.

.. code-block:: text

   fail setup/func/SS: -0.013471 ns, port_enable to u_response_port.lookup_enable$_SDFF_PN0_/D; 1 of 13445 endpoints
   fail output_setup/func/SS: -0.004037 ns, cmd_in[49] to cmd_out[49]; 3 of 1220 endpoints
   fail hold/func/FF: -0.005304 ns, fab_rsp_data[6] to u_response_port.response_data[6]$_DFF_P_/D; 15 of 13445 endpoints
   fail slew/func/SS: 1 pins over; worst input563/A 0.3238 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.054577 ns (at most 0.05), line_select[10]$_DFF_P_/CLK at 0.5122, mean 0.4577; 6 of 988 port registers over

.. list-table:: Slice sign-off, R37 against R54c
   :header-rows: 1

   * - item
     - R37 (R39's configuration)
     - R54c
   * - setup
     - -8.0 ps, 7 endpoints
     - -13.5 ps, 1 endpoint
   * - output setup
     - -19.3 ps, 505 endpoints
     - -4.0 ps, 3 endpoints
   * - hold at FF
     - -7.1 ps
     - -5.3 ps, 15 endpoints
   * - port skew
     - 37.2 ps
     - 54.6 ps on 6 line select copies
   * - utilisation
     - 54.8%
     - 56.1%

3. Open
=======

- The select copies' clock arrival, up to 72.5 ps after the mean, binds the
  line bus outputs and fails port skew by 4.6 ps; the threshold ECO brings it
  to about 55 ps only.
- ``port_enable`` to the response port still misses by 12.6 ps at 600 ps.
- Hold on the fabric response inputs and the buffer macros' address inputs
  is within 6 ps after the port hold delays.
- Utilisation 56.1% against 54%.
