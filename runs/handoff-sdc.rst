Self-contained constraints for the hand-off
===========================================

The project's constraints source the sign-off command's SDC procedures by their install path,
and their port delays take a ``-reference_pin`` on a register clock pin
inside the block, which those procedures pick after the clock tree. The 880 MHz
functional file reads ``func.sdc`` again through a global variable. None of
this loads on another machine, and a block used as a macro has no inner pin
to refer to. ``make handoff-sdc`` therefore writes one plain SDC for every
level, revision, mode and corner, 24 files in all, into
``build/handoff_sdc/<revision>/<level>/<mode>_<corner>.sdc``.

How the files are made
----------------------

``scripts/handoff_sdc.tcl`` runs in OpenSTA on the final database of the
revision (the routed netlist and the flow's extracted SPEF, with the
partitions' Liberty views for the top). Both corners are loaded in one
session, and the project's SDC is read after the tree and before the wires,
in the same order as the layout flow's final report, so that the procedures
choose the same reference register as the flow did. The procedures find the
macros that they leave out of the mean through the layout database, which
OpenSTA alone does not have. The script therefore names them from their
Liberty views (``is_macro``), as the router's procedures do, and the
partitions' clock pins at the top are not counted as registers. The SDC runs in a Tcl
interpreter of its own. Queries go to the timer, and each constraint is
recorded with the line of its statement before the timer applies it. A
command that is neither a query nor a known constraint stops the run.

Every figure is written as a number, and object lists are written by name
(a whole bus as ``name[*]``). Each comment of the project's file is kept
above the first constraint that follows it. Two changes are made to the
port delays:

- For each clock that a port delay refers to, a virtual clock
  ``<clock>_registers`` with the same period and waveform is created. Its
  source latencies are the early and late arrival of the rising edge at the
  reference register at that corner, and it takes the same uncertainties
  as its clock.
- ``-clock <clock> -reference_pin <pin>`` becomes
  ``-clock <clock>_registers``.

The block's own clocks are set propagated, as those procedures do after the
tree. Source latency is used because the timer drops a virtual clock's
network latency once clocks are propagated. The file is split by corner
because ``set_clock_latency`` takes no corner, while the arrival at the
registers differs between SS and FF by about 90 ps at the partitions and
150 ps at the top. The first lines of each file name the script, the
source SDC, the database, the corner, the reference register and the mean
arrival over the block's registers.

The timer's own ``write_sdc`` of the same session is kept beside the files
as ``<mode>.timer.sdc``. The generator stops if that file holds a kind of
constraint that the generated file lacks. It was not used as the output,
because it loses the comments, writes every port on its own line and keeps
the reference pins.

How they are checked
--------------------

``make check-handoff-sdc`` runs ``scripts/check_handoff_sdc.tcl`` once for
each file, in a fresh OpenSTA session with one corner, after ``make
handoff``. The session reads the kit's cell and SRAM Liberty from
``$FLOW_HOME`` and, from the package folder ``build/handoff/<revision>/``
alone, the level's netlist, SPEF and hand-off SDC and, at the top, the
partitions' Liberty views. The LEF
views are not read, since the timer needs none. The check fails when the
file sources anything, uses a variable, names a global or a reference pin,
or lacks the generated line, when it loads with any error or warning, when
an input or a report line is missing, and on any mismatch.

The worst setup and hold path at the file's corner must match the flow's
final report within 0.5 ps, at the same endpoint or at an endpoint that the
report lists within that margin. The tolerance covers the report's single
decimal and the last digits of delay calculation between the two timers.
The flow reads the functional SDC without its case analysis on ``scan_en``,
so that it times the shift paths, and the check removes it in the same way
before comparing. The revision's ECO round reports setup at SS and hold at
FF only, and the flow reports no shift timing. For those figures the check
compares against the project's own SDC read by the generator's session on
the same files (``<mode>.reference.tsv``).

Results
-------

Of the 48 comparisons, 37 passed and 11 failed. Every file loaded without
error or warning, and every shift comparison passed. In shift mode the hand-off
slack equals the project's to 0.01 ps at every level and corner (channel
setup 4,370.29 ps at SS, top setup 459.52 ps at SS, for example). The
functional comparisons:

.. list-table:: Functional mode, worst slack (ps)
   :header-rows: 1

   * - Level, revision
     - Corner, check
     - Hand-off file
     - Compared with
     - Result
   * - channel 850
     - SS setup
     - 19.78 at ``done_source[3]``
     - 25.40 at ``rrds_hold[1]`` (flow)
     - fails
   * - channel 850
     - SS hold
     - 22.97
     - 22.90 (flow)
     - passes
   * - channel 850
     - FF setup
     - 139.28 at ``dfi_col_bank[2]``
     - 143.00 (flow)
     - fails
   * - channel 850
     - FF hold
     - 8.49
     - 8.50 (flow)
     - passes
   * - ingress 850
     - SS setup
     - 17.12 at ``wba_tag[1]``
     - 28.90 (flow)
     - fails
   * - ingress 850
     - SS hold
     - 34.68
     - 34.70 (flow)
     - passes
   * - ingress 850
     - FF setup
     - 141.48 at ``perf_latency[11]``
     - 148.50 at ``cpl_valid`` (flow)
     - fails
   * - ingress 850
     - FF hold
     - 12.68
     - 12.70 (flow)
     - passes
   * - top 850
     - SS setup
     - 89.45 at ``scan_out[17]``
     - 98.60 at ``u_perf`` counter (flow)
     - fails
   * - top 850
     - SS hold
     - 40.57
     - 40.60 (flow)
     - passes
   * - top 850
     - FF setup
     - 295.26 at ``scan_out[17]``
     - 300.00 (flow)
     - fails
   * - top 850
     - FF hold
     - 10.40
     - 10.40 (flow)
     - passes
   * - channel 880
     - SS setup
     - 9.67 at ``done_source[3]``
     - 11.30 at ``rrds_hold[1]`` (flow)
     - fails
   * - channel 880
     - SS hold
     - 40.69
     - 40.69 (project)
     - passes
   * - channel 880
     - FF setup
     - 129.49
     - 148.36 (project)
     - fails
   * - channel 880
     - FF hold
     - 16.56
     - 16.60 (flow)
     - passes
   * - ingress 880
     - SS setup
     - 6.97 at ``wba_tag[1]``
     - 18.70 (flow)
     - fails
   * - ingress 880
     - SS hold
     - 43.57
     - 43.57 (project)
     - passes
   * - ingress 880
     - FF setup
     - 131.37
     - 149.31 (project)
     - fails
   * - ingress 880
     - FF hold
     - 15.45
     - 15.50 (flow)
     - passes
   * - top 880
     - SS setup
     - 58.53
     - 58.40 (flow)
     - passes
   * - top 880
     - SS hold
     - 53.58
     - 53.58 (project)
     - passes
   * - top 880
     - FF setup
     - 275.20 at ``scan_out[17]``
     - 305.10 (project)
     - fails
   * - top 880
     - FF hold
     - 20.05
     - 20.10 (flow)
     - passes

Every path inside the block agrees, and every input path as well. The eleven
misses are output paths, and the hand-off file is the more pessimistic in
each. The flow's timer counts an output's required time from the reference
register's early arrival and then gives back the reconvergence credit of the
clock tree that the launching register shares with that register. A virtual
clock shares no tree with the block, so that credit is lost. It does not
exist at the chip either, where the capturing register sits in another
block. Each miss is that credit to within 0.1 ps:

.. list-table:: Output misses against the router's timer on the same database (ps)
   :header-rows: 1

   * - Level, revision, corner
     - Port
     - Router
     - Its reconvergence credit
     - Hand-off file
   * - channel 850 SS
     - ``done_source[3]``
     - 27.02
     - 7.17
     - 19.78
   * - channel 850 FF
     - ``dfi_col_bank[2]``
     - 142.96
     - 3.67
     - 139.28
   * - ingress 850 SS
     - ``wba_tag[1]``
     - 28.87
     - 11.76
     - 17.12
   * - ingress 850 FF
     - ``perf_latency[11]``
     - 154.25
     - 12.76
     - 141.48
   * - top 850 SS
     - ``scan_out[17]``
     - 98.64
     - 9.16
     - 89.45
   * - top 850 FF
     - ``scan_out[17]``
     - 299.98
     - 4.72
     - 295.26
   * - channel 880 SS
     - ``done_source[3]``
     - 16.91
     - 7.17
     - 9.67
   * - channel 880 FF
     - ``done_source[3]``
     - 133.14
     - 3.67
     - 129.49
   * - ingress 880 SS
     - ``wba_tag[1]``
     - 18.72
     - 11.76
     - 6.97
   * - ingress 880 FF
     - ``perf_latency[11]``
     - 144.15
     - 12.76
     - 131.37
   * - top 880 FF
     - ``scan_out[17]``
     - 279.92
     - 4.73
     - 275.20

The router's figures come from one session of the router on each final
database and its SPEF, run apart from ``make``, with the flow's SDC read in
the order of the final report. At 850 MHz they agree with the flow's reports.
The revision's round reports no setup at FF, so there the check compares
against the project's constraints in OpenSTA, which counts an output's setup
from the reference register's late arrival. That is why those three
comparisons differ by 17.9 to 29.9 ps, the spread between the early and late
arrival at the reference register.

The check now states the direction of every miss. Where the flow's report
lists the same port, it also fails a hand-off slack above the flow's slack
less the reconvergence credit shown in that report, which is optimistic even
when the total stays below the flow's.

Reference register at the top
-----------------------------

A first run failed 13 comparisons. Besides the eleven above, it failed both
hold comparisons of the 850 MHz top. Four figures of that top and one of the
880 MHz top were optimistic, three of them hidden inside a miss that was
pessimistic in total. OpenSTA took ``u_perf.g_channel[0].g_kind[4].count[0]`` as the
reference register of ``clk`` at the top, and the router takes
``u_perf.g_channel[1].g_kind[3].count[0]``, at both revisions. The flow's
procedures for OpenSTA leave out the macros that the layout database names,
so without a database they counted the five partition clock pins as
registers, and the mean moved by about 1 ps. The first lines of the top's
``func_ff.sdc`` and the new check on the old files:

.. code-block:: text

   # Its latencies are the early and late arrival at u_perf.g_channel[0].g_kind[4].count[0]$_SDFFE_PP0P_/CLK, the register nearest that mean,
   FAIL sch_top rev850 func SS setup: slack 93.72 ps at scan_out[17], optimistic by 4.32 ps against the flow's 98.60 ps less its reconvergence credit of 9.20 ps
   FAIL sch_top rev850 func FF setup: slack 297.86 ps at scan_out[17], optimistic by 2.56 ps against the flow's 300.00 ps less its reconvergence credit of 4.70 ps

With the macros named from their Liberty views, the mean over 790 registers
before the wires is 270.88 ps at SS and 158.59 ps at FF, as in the router,
and the same register is taken. Its early arrival is 347.64 ps at SS and
206.41 ps at FF, against 351.91 and 209.02 ps at the register taken before.
The later virtual clock moved every input hold and output setup check of the
top's ``clk`` ports by 4.3 ps at SS and 2.6 ps at FF in the optimistic
direction. The late arrival moved by 4.9 ps at SS and 3.0 ps at FF, which
made every input setup and output hold check of those ports pessimistic by
as much. Only the top's files changed. The channel, the ingress and
``cfg_clk`` kept their reference registers.

.. list-table:: Top, before and after the fix (ps)
   :header-rows: 1

   * - Revision, corner, check
     - Path
     - Flow
     - Before
     - After
   * - 850 SS hold
     - ``scan_in[20]`` to ``u_perf.accepted[6]``
     - 40.60
     - 44.84
     - 40.57
   * - 850 FF hold
     - ``scan_in[20]`` to ``u_perf.accepted[6]``
     - 10.40
     - 13.00
     - 10.40
   * - 850 SS setup
     - ``scan_out[17]``, flow less its credit
     - 89.48
     - 93.72
     - 89.45
   * - 850 FF setup
     - ``scan_out[17]``, flow less its credit
     - 295.25
     - 297.86
     - 295.26
   * - 880 FF setup
     - ``scan_out[17]``, router less its credit
     - 275.19
     - 277.80
     - 275.20

Before the fix the worst hold paths of the hand-off files lay elsewhere
(41.36 and 12.26 ps), which hid the two input paths. At 880 MHz the same
register was wrong, but no compared figure showed it.

Failing cases
-------------

``make check-cases-handoff-sdc`` edits a copy of the channel's rev850
``func_ff.sdc`` with the scripts kept in ``tests/cases/handoff_sdc/`` and
passes only when the check fails with the named message:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Message
   * - ``hold_uncertainty``
     - hold uncertainty 4 ps instead of 8 ps
     - ``FAIL sch_channel rev850 func FF hold: slack 12.49 ps at ...``
   * - ``unmatched_port``
     - ``rst_n`` named ``reset_n``
     - ``loads with: Warning 366: ... port 'reset_n' not found.``
   * - ``reference_pin``
     - one input delay with a reference pin added
     - ``refers to an internal pin``
   * - ``truncated_report``
     - a hold report that names a path but has no slack line
     - ``no hold path in tests/cases/handoff_sdc/truncated_hold.rpt``
   * - ``late_register_clock``
     - early latency of ``clk_registers`` 3 ps later
     - ``optimistic by 2.98 ps against the flow``

All five cases failed as expected.

What is not covered
-------------------

- The 11 misses above stand. The output paths cannot match a virtual
  clock's timing without reconvergence credit, which no latency figure can
  express.
- The router's figures for the output ports were read in a separate
  session, not by ``make``. The check sees the credit only for ports that
  the flow's report lists, which is five paths a group.
- Paths on the falling edge of a virtual clock take the same latencies as
  the rising edge. No port delay of the project uses ``-clock_fall``.
- TT is not generated.
- The check was run on a package folder of links to the netlists, SPEF and
  partition views that ``make handoff`` copies, with copies of the generated
  files, not on a package that ``make handoff`` made, because the sign-off
  runs and the top's views were not at hand.
- The functional files are compared with the case analysis on ``scan_en``
  removed, as the flow reads them. With it in place they are only loaded,
  not compared.
- The hand-off files have not been read by any timer other than OpenSTA,
  and not at the chip.
