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
chooses the same reference register as the flow did. The SDC runs in a Tcl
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

Of the 48 comparisons, 35 passed and 13 failed. Every file loaded without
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
     - 93.72 at ``scan_out[17]``
     - 98.60 at ``u_perf`` counter (flow)
     - fails
   * - top 850
     - SS hold
     - 41.36
     - 40.60 at ``u_perf.accepted[6]`` (flow)
     - fails
   * - top 850
     - FF setup
     - 297.86 at ``scan_out[17]``
     - 300.00 (flow)
     - fails
   * - top 850
     - FF hold
     - 12.26 at ``u_regs.axi_rdata[23]``
     - 10.40 at ``u_perf.accepted[6]`` (flow)
     - fails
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
     - 277.80 at ``scan_out[17]``
     - 302.91 at ``u_channel3/scan_in[0]`` (project)
     - fails
   * - top 880
     - FF hold
     - 20.05
     - 20.10 (flow)
     - passes

Every path inside the block agrees. Eleven of the thirteen misses are output
paths, and the hand-off file is the more pessimistic in each. The flow's
timer counts an output's required time from the reference register's early
arrival and then gives back the reconvergence credit of the clock tree that
the launching register shares with that register (11.8 ps on ``wba_tag[1]``
of the ingress, 3.7 ps on ``dfi_col_bank[2]`` of the channel). A virtual
clock shares no tree with the block, so that credit is lost. It does not
exist at the chip either, where the capturing register sits in another
block. OpenSTA, reading the project's SDC, counts an output's setup from
the reference register's late arrival instead, which is why the comparisons
against the project's constraints at FF differ by 18 to 25 ps.

The two hold misses of the top at 850 MHz have another cause. There, OpenSTA
picks a different reference register from the flow's (early arrival at FF
209.0 ps against the flow's 206.4 ps), so the flow's worst hold path, from
``scan_in[20]``, is 2.6 ps better in the hand-off file. At 880 MHz the
top's figures at the flow's corners match.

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

All four cases failed as expected.

What is not covered
-------------------

- The 13 misses above stand. The output paths cannot match a virtual
  clock's timing without reconvergence credit, which no latency figure can
  express. The reference register at the 850 MHz top has not been made to
  match the flow's.
- Paths on the falling edge of a virtual clock take the same latencies as
  the rising edge. No port delay of the project uses ``-clock_fall``.
- TT is not generated, and the check reads the database files that the
  package copies, not the copies in ``build/handoff/``.
- The functional files are compared with the case analysis on ``scan_en``
  removed, as the flow reads them. With it in place they are only loaded,
  not compared.
- The hand-off files have not been read by any timer other than OpenSTA,
  and not at the chip.
