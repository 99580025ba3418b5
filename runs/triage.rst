Timing triage of the signed-off base
====================================

``scripts/timing_triage.py`` reads path reports of the timer (``report_checks`` text in full
format) and sorts their violations and near paths into groups. A path is near when its slack is
below 5% of its clock period, or of its ``max_delay`` bound where it has one: 47 ps for ``clk``
and the crossings in ``func``, 250 ps for ``pclk`` in ``func`` and 500 ps for both clocks in
``shift``. Each group is one mode, corner, check, class, start unit and end unit, and the script
prints the count of violations and near paths and the worst slack of each group as a list-table
(``--csv`` writes the same rows).

The unit is the first level of the instance name, with the bank's generate scope
(``g_bank[3].u_bank`` is the line bank). Names with no unit prefix, such as the clock gates that
synthesis adds and the router's buffers, count as ``top level``, and a ``u_`` or ``g_`` prefix
that the script's table lacks stops it. Every path takes the first class of this list that fits:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - scan
     - the path runs to a scan-enable or scan-in pin (SE, SI), starts or ends at ``scan_*``, or
       is timed in ``shift``
   * - crossing
     - launch and capture clocks differ
   * - port
     - the path starts or ends at a top-level port
   * - SRAM read
     - the path starts at a macro's clock pin
   * - SRAM address and write
     - the path ends at a macro's input pin
   * - between units
     - start and end lie in different units
   * - inside a unit
     - start and end lie in one unit

The script reads the time unit off each report (the capture edge against the mode's period and
the size of the clock uncertainty), takes the corner from the report's ``Corner`` line (``slow``
is SS and ``fast`` is FF) or from the command line, and keeps one copy of a path that two reports
hold. With ``--signoff`` it walks ``timing/MODE/CORNER/{setup,hold}.rpt`` of a sign-off run.

Runs
----

We ran it on the signed-off base, that is the whole sign-off that ``make signoff`` ran in a clean
clone of ``e72b17d`` (``CLONE`` below, recorded in "make signoff from a clean clone") and run
``pnr``, whose ``6_final.def`` is the same file as the one that sign-off read. The sign-off's reports hold only the worst five paths of
each path group, so we also wrote many-path reports of the routed block with
``flow/triage_paths.tcl``. That script reads the libraries and LEFs as the flow does, the DEF,
the mode's SDC and the sign-off's extraction at SS and FF. Note that the flow's own
``7_eco.spef`` was extracted before the ECO round added its 44 hold buffers, so it does not match
the final DEF.

.. code-block:: sh

   python3 scripts/timing_triage.py --signoff $CLONE/build/signoff/rmsc \
       --keep func/SS/setup --keep func/SS/hold --keep func/FF/hold \
       --keep shift/SS/setup --keep shift/SS/hold --keep shift/FF/hold --csv build/triage/signoff.csv
   python3 scripts/timing_triage.py --mode func build/pnr/reports/asap7/rmsc/base/7_eco_timing.rpt

   flow_var() { make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
       print-$1 | sed "s/^$1: //"; }
   export TECH_LEF=$(flow_var TECH_LEF) SC_LEF=$(flow_var SC_LEF) ADDITIONAL_LEFS="$(flow_var ADDITIONAL_LEFS)"
   export CORNERS="$(flow_var CORNERS)" SLOW_LIB_FILES="$(flow_var SLOW_LIB_FILES)" \
       FAST_LIB_FILES="$(flow_var FAST_LIB_FILES)"
   export DEF=build/pnr/results/asap7/rmsc/base/6_final.def
   export SLOW_SPEF=$CLONE/build/signoff/rmsc/parasitics/SS.spef FAST_SPEF=$CLONE/build/signoff/rmsc/parasitics/FF.spef
   export MODE=func SDC=constraints/func.sdc OUT_DIR=build/triage/paths PATH_COUNT=20000
   openroad -no_init -exit flow/triage_paths.tcl
   python3 scripts/timing_triage.py --mode func build/triage/paths/func_*.rpt --by-class
   python3 scripts/timing_triage.py --mode func build/triage/paths/func_*.rpt --worst 5

Each many-path run took about 70 s on 4 threads, and the triage of its 54,000 paths 8 s.

Sign-off reports
~~~~~~~~~~~~~~~~

Nothing violates. Setup has no near path at SS in either mode (the worst is +57.1 ps against
the 47 ps margin). Every hold path that the sign-off lists is near, and all of them end on a scan
input, so they are the scan links from one flip-flop's output into the next one's SI pin. The
``shift`` hold reports list the same paths as ``func``, because hold does not depend on the
period.

.. list-table:: Paths read
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Distinct paths
     - Worst slack (ps)
     - Violations
     - Near
     - Margin (ps)
   * - func
     - SS
     - setup
     - 15
     - 57.1
     - 0
     - 0
     - 47, 250
   * - func
     - SS
     - hold
     - 10
     - 23.4
     - 0
     - 10
     - 47, 250
   * - func
     - FF
     - hold
     - 10
     - 8.8
     - 0
     - 10
     - 47, 250
   * - shift
     - SS
     - setup
     - 15
     - 6830.9
     - 0
     - 0
     - 500
   * - shift
     - SS
     - hold
     - 10
     - 23.4
     - 0
     - 10
     - 500
   * - shift
     - FF
     - hold
     - 10
     - 8.8
     - 0
     - 10
     - 500

.. list-table:: Violations and near paths
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Class
     - Start unit
     - End unit
     - Violations
     - Near
     - Worst slack (ps)
     - Worst end point
   * - func
     - SS
     - hold
     - scan
     - line bank
     - line bank
     - 0
     - 3
     - 23.4
     - g_bank[2].u_bank.capture[67]$_DFFE_PP_
   * - func
     - SS
     - hold
     - scan
     - line control
     - line control
     - 0
     - 2
     - 24.1
     - u_line_ctrl.back_data[0][94]$_DFFE_PP_
   * - func
     - SS
     - hold
     - scan
     - register bank
     - register bank
     - 0
     - 5
     - 26.4
     - u_regs.work_pd_tile[9]$_DFFE_PP_
   * - func
     - FF
     - hold
     - scan
     - interpolator
     - interpolator
     - 0
     - 1
     - 8.8
     - u_interp.g_pixel[1].g_direction[3].candidate_s[4][9]$_DFFE_PP_
   * - func
     - FF
     - hold
     - scan
     - direction choice
     - direction choice
     - 0
     - 1
     - 9.2
     - u_direction.slot_s3[1]$_DFFE_PP_
   * - func
     - FF
     - hold
     - scan
     - input stage
     - line control
     - 0
     - 1
     - 9.2
     - u_line_ctrl.new_data[0][117]$_DFFE_PP_
   * - func
     - FF
     - hold
     - scan
     - input stage
     - input stage
     - 0
     - 1
     - 9.4
     - u_axis_in.cfg_frame[218]$_DFFE_PP_
   * - func
     - FF
     - hold
     - scan
     - direction choice
     - corrector
     - 0
     - 1
     - 9.4
     - u_pd.tap_word[22]$_DFFE_PP_
   * - func
     - FF
     - hold
     - scan
     - register bank
     - register bank
     - 0
     - 5
     - 9.7
     - u_regs.committed_width[1]$_DFFE_PP_
   * - shift
     - SS
     - hold
     - scan
     - line bank
     - line bank
     - 0
     - 3
     - 23.4
     - g_bank[2].u_bank.capture[67]$_DFFE_PP_
   * - shift
     - SS
     - hold
     - scan
     - line control
     - line control
     - 0
     - 2
     - 24.1
     - u_line_ctrl.back_data[0][94]$_DFFE_PP_
   * - shift
     - SS
     - hold
     - scan
     - register bank
     - register bank
     - 0
     - 5
     - 26.4
     - u_regs.work_pd_tile[9]$_DFFE_PP_
   * - shift
     - FF
     - hold
     - scan
     - interpolator
     - interpolator
     - 0
     - 1
     - 8.8
     - u_interp.g_pixel[1].g_direction[3].candidate_s[4][9]$_DFFE_PP_
   * - shift
     - FF
     - hold
     - scan
     - direction choice
     - direction choice
     - 0
     - 1
     - 9.2
     - u_direction.slot_s3[1]$_DFFE_PP_
   * - shift
     - FF
     - hold
     - scan
     - input stage
     - line control
     - 0
     - 1
     - 9.2
     - u_line_ctrl.new_data[0][117]$_DFFE_PP_
   * - shift
     - FF
     - hold
     - scan
     - input stage
     - input stage
     - 0
     - 1
     - 9.4
     - u_axis_in.cfg_frame[218]$_DFFE_PP_
   * - shift
     - FF
     - hold
     - scan
     - direction choice
     - corrector
     - 0
     - 1
     - 9.4
     - u_pd.tap_word[22]$_DFFE_PP_
   * - shift
     - FF
     - hold
     - scan
     - register bank
     - register bank
     - 0
     - 5
     - 9.7
     - u_regs.committed_width[1]$_DFFE_PP_

The flow's last timing report (``7_eco_timing.rpt``) gives the same picture with one full path
per group: setup +52.1 ps at the slow corner, hold +9.3 ps at the fast one (``u_pd.tap_word[22]``,
a scan link), two near paths in all. Its endpoint tables have no start points, and the script
passes over them.

Many-path reports in ``func``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup reports say ``No paths found.`` at both corners, which the script takes as zero
paths. At hold, 9,192 endpoints are near at SS and 18,388 at FF. Scan links are 78% and 60% of
them. The closest functional paths are register to register at FF, inside the interpolator
(+11.4 ps) and from the input stage into the line control (+11.7 ps), and the SRAM writes
(+15.9 ps into ``g_bank[6]``'s macro). The worst slack of each check agrees with the sign-off's
reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off (ps)
     - ``flow/triage_paths.tcl`` (ps)
   * - setup SS, ``clk`` / ``pclk`` / crossings
     - +57.1 / +1830.9 / +711.0
     - +57.1 / +1829.5 / +711.0
   * - setup FF, ``clk``
     - +328.8
     - +327.8
   * - hold SS
     - +23.4
     - +23.4
   * - hold FF
     - +8.8
     - +8.8

The setup row comes from a one-off ``report_checks -format end`` in the same session, because the
triage reports hold no setup path.

.. list-table:: Paths read
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Distinct paths
     - Worst slack (ps)
     - Violations
     - Near
     - Margin (ps)
   * - func
     - SS
     - hold
     - 9192
     - 23.4
     - 0
     - 9192
     - 47, 250
   * - func
     - FF
     - hold
     - 18388
     - 8.8
     - 0
     - 18388
     - 47, 250

.. list-table:: Violations and near paths
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Class
     - Start unit
     - End unit
     - Violations
     - Near
     - Worst slack (ps)
     - Worst end point
   * - func
     - SS
     - hold
     - scan
     - all
     - all
     - 0
     - 7158
     - 23.4
     - g_bank[2].u_bank.capture[67]$_DFFE_PP_
   * - func
     - SS
     - hold
     - port
     - all
     - all
     - 0
     - 455
     - 31.7
     - u_regs.work_pd_tile[109]$_DFFE_PP_
   * - func
     - SS
     - hold
     - between units
     - all
     - all
     - 0
     - 329
     - 31.9
     - u_pd.lookup_mate[19]$_DFFE_PP_
   * - func
     - SS
     - hold
     - inside a unit
     - all
     - all
     - 0
     - 1250
     - 26.0
     - u_line_ctrl.tag[1][13]$_DFF_P_
   * - func
     - FF
     - hold
     - scan
     - all
     - all
     - 0
     - 10998
     - 8.8
     - u_interp.g_pixel[1].g_direction[3].candidate_s[4][9]$_DFFE_PP_
   * - func
     - FF
     - hold
     - port
     - all
     - all
     - 0
     - 528
     - 15.6
     - u_regs.work_pd_tile[109]$_DFFE_PP_
   * - func
     - FF
     - hold
     - SRAM address and write
     - all
     - all
     - 0
     - 1060
     - 15.9
     - g_bank[6].u_bank.u_sram.u_macro
   * - func
     - FF
     - hold
     - between units
     - all
     - all
     - 0
     - 1780
     - 11.7
     - u_line_ctrl.record[2][43]$_DFF_P_
   * - func
     - FF
     - hold
     - inside a unit
     - all
     - all
     - 0
     - 4022
     - 11.4
     - u_interp.g_pixel[0].g_direction[3].candidate_s[4][1]$_DFFE_PP_

The five worst groups of each corner by unit (205 further groups have more slack):

.. list-table:: Violations and near paths
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Class
     - Start unit
     - End unit
     - Violations
     - Near
     - Worst slack (ps)
     - Worst end point
   * - func
     - SS
     - hold
     - scan
     - line bank
     - line bank
     - 0
     - 1497
     - 23.4
     - g_bank[2].u_bank.capture[67]$_DFFE_PP_
   * - func
     - SS
     - hold
     - scan
     - line control
     - line control
     - 0
     - 545
     - 24.1
     - u_line_ctrl.back_data[0][94]$_DFFE_PP_
   * - func
     - SS
     - hold
     - scan
     - register bank
     - register bank
     - 0
     - 688
     - 26.4
     - u_regs.work_pd_tile[9]$_DFFE_PP_
   * - func
     - SS
     - hold
     - scan
     - interpolator
     - interpolator
     - 0
     - 946
     - 27.5
     - u_interp.g_pixel[1].g_direction[3].candidate_s[4][9]$_DFFE_PP_
   * - func
     - SS
     - hold
     - inside a unit
     - line control
     - line control
     - 0
     - 64
     - 26.0
     - u_line_ctrl.tag[1][13]$_DFF_P_
   * - func
     - FF
     - hold
     - scan
     - interpolator
     - interpolator
     - 0
     - 1112
     - 8.8
     - u_interp.g_pixel[1].g_direction[3].candidate_s[4][9]$_DFFE_PP_
   * - func
     - FF
     - hold
     - scan
     - direction choice
     - direction choice
     - 0
     - 930
     - 9.2
     - u_direction.slot_s3[1]$_DFFE_PP_
   * - func
     - FF
     - hold
     - scan
     - input stage
     - line control
     - 0
     - 35
     - 9.2
     - u_line_ctrl.new_data[0][117]$_DFFE_PP_
   * - func
     - FF
     - hold
     - scan
     - input stage
     - input stage
     - 0
     - 726
     - 9.4
     - u_axis_in.cfg_frame[218]$_DFFE_PP_
   * - func
     - FF
     - hold
     - scan
     - direction choice
     - corrector
     - 0
     - 7
     - 9.4
     - u_pd.tap_word[22]$_DFFE_PP_

Shift mode and the path count
-----------------------------

``flow/triage_paths.tcl`` stops in ``shift`` before writing a report::

   triage: 1517 clock gates pass no rising clock edge in mode shift; no reports written

With ``scan_en`` tied high, the timer takes the conditional arc of the kit's clock gate view
for an open gate, and that arc holds only the falling clock edge. So the timer sees no launch at
any flip-flop behind a clock gate. A first run without this stop gave
3,277 near hold paths at SS in ``shift`` against 9,192 in ``func``, and held only one of the
twenty worst paths that the sign-off lists at SS and FF. The ``shift`` rows above therefore
come from the sign-off's reports alone.

With the default ``PATH_COUNT`` of 2000 the hold passes fill the count at both corners::

   triage: slow hold, clk: 2000 paths
   triage: slow hold, clk reached PATH_COUNT (2000); paths beyond it are not reported

The run above used 20,000, which no pass reached (18,312 at most).

The signed-off final revision
-----------------------------

The same two runs on the final revision, from the release clone of ``57c8003`` (``CLONE``; its
whole sign-off of ``rmsc_final`` and its run ``pnr_final``, recorded in ``release.rst``). The
script first stopped on the final's first hold report::

   timing_triage: build/signoff/rmsc_final/timing/func/FF/hold.rpt:49: u_fcs.green_s[5][4][5]$_DFFE_PP_ is in no unit of the mapping table

The false-color suppression unit (``u_fcs``) was then added to the table. The many-path run used
``flow/final/config.mk`` for the libraries and LEFs, the final's DEF and the sign-off's SS and FF
extraction, with ``PATH_COUNT=20000`` and 4 threads:

.. code-block:: sh

   python3 scripts/timing_triage.py --signoff $CLONE/build/signoff/rmsc_final \
       --keep func/SS/setup --keep func/SS/hold --keep func/FF/hold \
       --keep shift/SS/setup --keep shift/SS/hold --keep shift/FF/hold
   # as above, with DESIGN_CONFIG=$PWD/flow/final/config.mk,
   # DEF=build/pnr_final/results/asap7/rmsc/base/6_final.def and
   # SLOW_SPEF, FAST_SPEF from $CLONE/build/signoff/rmsc_final/parasitics
   openroad -threads 4 -no_init -exit flow/triage_paths.tcl
   python3 scripts/timing_triage.py --mode func build/triage-final/paths/func_*.rpt --by-class

Nothing violates. From the sign-off's reports, the worst setup path in ``func`` at SS has +53.7 ps
(no near path), ``shift`` setup at SS +6,918.7 ps, and hold +22.6 ps at SS and +8.8 ps at FF in
both modes, all ten hold paths of each report near and on scan links, as in the base.

The many-path setup reports say ``No paths found.`` at both corners. At hold the fast pass stopped
at ``PATH_COUNT`` (21,425 paths in all groups, ``every group reached PATH_COUNT``), so the FF
counts are lower bounds:

.. list-table:: Near hold paths by class, final revision, ``func`` (no violations)
   :header-rows: 1

   * - Corner
     - Class
     - Near
     - Worst slack (ps)
     - Worst end point
   * - SS
     - scan
     - 7,734
     - 22.6
     - ``g_bank[2].u_bank.word[0]``
   * - SS
     - inside a unit
     - 1,947
     - 30.2
     - ``g_bank[2].u_bank.macro_wdata[88]``
   * - SS
     - port
     - 493
     - 30.0
     - ``u_regs.work_pd_tile[237]``
   * - SS
     - between units
     - 258
     - 32.0
     - ``u_direction.restart_col[8]``
   * - FF
     - scan
     - 12,579
     - 8.8
     - ``u_interp.g_pixel[0].g_direction[5].candidate_s[3][7]``
   * - FF
     - inside a unit
     - 5,530
     - 11.1
     - ``u_axis_in.cfg_frame[180]``
   * - FF
     - between units
     - 1,789
     - 10.9
     - ``u_axis_in.cfg_pending[242]``
   * - FF
     - SRAM address and write
     - 1,108
     - 15.1
     - ``g_bank[0].u_bank.u_sram.u_macro``
   * - FF
     - port
     - 528
     - 13.1
     - ``u_regs.work_height[12]``

Against the base's many-path run (9,192 near at SS and 18,388 at FF, scan links 78% and 60% of
them), the final has 10,432 near at SS (scan 74%) and at least 21,534 at FF (scan 58%); its
closest functional paths at FF are between the input stage and the line control (+10.9 ps) and
inside the input stage (+11.1 ps), and its SRAM writes have +15.1 ps.

The final revision's layout runs in ``final_flow.rst`` were judged on the flow's slack, hold and
hold-buffer figures; the triage table was made only on the signed-off final above, not on each of
those runs.

Failing example
---------------

We cut a copy of the sign-off's ``func/SS/setup.rpt`` at line 160, in the middle of its sixth path,
and ran the script on a sign-off folder in ``build/triage/bad`` that holds it. It exits with 1::

   timing_triage: build/triage/bad/signoff/timing/func/SS/setup.rpt:128: path block ends without a slack line (the report stops inside it)

Line 128 is the ``Startpoint`` of the cut path. With the whole report in place the same command
exits with 0. An empty copy, a copy that holds only the timer's warning line and one with a
misspelt ``library setup time`` line stop it as well::

   timing_triage: build/triage/bad/setup_empty.rpt:1: empty report
   timing_triage: build/triage/bad/setup_silent.rpt:1: no path blocks, and the report does not say that it has no paths
   timing_triage: build/triage/bad/setup_garbled.rpt:19: unparsed line in a path block: '-0.0274    0.9156   library setup tme'

Not covered
-----------

- ``shift`` has no many-path report, for the reason above. Its near paths are known only as far
  as the sign-off's ten per hold report go.
- Counts from the sign-off's reports are lower bounds, because those reports stop at five paths
  per group.
- A report cut exactly between two path blocks reads as a shorter report, and the script cannot
  tell it from a whole one.
- Clock gates have no unit, so a path to a gate's enable ends in ``top level`` and counts as
  between units (or as a port path).
- The SRAM read class was tried only on a one-off report of three paths from a line SRAM's clock
  pin. No SRAM read path is near in these runs.
- The script has no tests beyond the runs in this record.

The final revision at release 1.1
---------------------------------

Run ``f11_9`` (spares, decap and the channel straps) with its sign-off's SS and FF extraction, by
the same commands as above with the final's settings and DEF. Nothing violates, and no setup path
lies within the margin. Near hold paths by class:

.. list-table::
   :header-rows: 1

   * - Corner
     - Class
     - Near
     - Worst slack (ps)
     - Worst end point
   * - SS
     - scan
     - 7,806
     - 26.0
     - ``g_bank[5].u_bank.assembly[1][14]``
   * - SS
     - port
     - 502
     - 21.4
     - ``u_axis_in.port_valid``
   * - SS
     - inside a unit
     - 1,989
     - 32.2
     - ``u_window.win_sof``
   * - SS
     - between units
     - 198
     - 29.3
     - ``u_direction.flags_s1[5]``
   * - SS
     - SRAM read
     - 6
     - 43.6
     - ``g_bank[2].u_bank.capture[119]``
   * - FF
     - scan
     - 12,594
     - 9.0
     - ``u_direction.assembly[10]``
   * - FF
     - port
     - 526
     - 5.0
     - ``u_axis_in.port_valid``
   * - FF
     - SRAM address and write
     - 1,094
     - 13.7
     - ``u_direction.u_dir_sram.u_macro``
   * - FF
     - between units
     - 1,838
     - 12.0
     - ``u_line_ctrl.record[2][29]``
   * - FF
     - inside a unit
     - 5,482
     - 10.8
     - ``u_line_ctrl.record[3][26]``

Scan links are 74% of the near paths at SS and 58% at FF, as in release 1.0. The worst hold path
at FF is now the ``s_axis_tvalid`` input into ``u_axis_in.port_valid`` (5.0 ps here, 5.4 ps in the
sign-off), which the input's budget sets, not the spares or the decap. The FF pass read 21,534
distinct paths with ``PATH_COUNT`` 20000, so it may have stopped short of every near path.
