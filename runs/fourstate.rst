Routed netlist in four states: unknown pixel data after reset
=============================================================

The routed netlist of the base revision runs every bench run of ``design.json`` in the
four-state simulator, from X, with the kit's Verilog models of the ASAP7 cells and no timing.
Run from X throughout, every run puts X on ``m_axis_tdata`` in the first output beat after
power-up, not only ``reset_both``. We traced the X to the 60 flops of the direction word above
(``u_direction.above_word``), which nothing loads before the second row after power-up. The
first row adds no
penalty, so the select between ``score`` and ``score + penalty`` has equal inputs there, and the
AND-OR cells of that select turn its unknown select into X. The design is right, and the RTL is
not changed. With those 60 flops started at random two-state values and every other flop from X,
all eleven runs pass.

What was run
------------

The runs of the tables are at commit ``da3a09f``, whose RTL, bench, cases and ``design.json`` are
those of the sign-off run at ``e9610b7``. The netlist is the flow's final netlist of run ``pnr``
(``build/pnr/results/asap7/rmsc/base/6_final.v``, 42,992 standard cells and nine macros). A
netlist written from ``6_final.def`` by ``scripts/def_to_verilog.tcl`` has the same cells, kind
for kind, and adds only fill, decap and tap cells. The SRAMs run on the project's models in
``rtl/models/``.

The kit has Verilog models of its RVT cells only, and the netlist uses LVT and SLVT cells, so the
models are copied under the LVT and SLVT names. The Liberty functions of the 82 cell kinds that
the netlist uses, the clock gate aside, are the same for the three flavours. The clock gates run
on the kit's model, not on the project's, which serves the RTL runs.

The bench was a copy of ``tb/rmsc_tb.sv``, kept in the build folder and not committed, with three
more assertions, each reported as an error through the bench's own error count:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Condition at each edge, once the reset has acted
   * - ``output_data_known``
     - ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` known while ``m_axis_tvalid``
   * - ``tap_data_known``
     - ``pdaf_data`` known while ``pdaf_valid``
   * - ``read_data_known``
     - ``apb_prdata`` and ``apb_pslverr`` known when a read completes

Commit ``27d6ad3`` later added the same kind of assertions to the bench itself (section Bench
with its own X assertions). The netlist runs were started with::

    make fourstate DESIGN_FILE=build/xtrace/design_head.json NETLIST=build/pnr/results/asap7/rmsc/base/6_final.v \
        LEVEL=rmsc OUT=build/xtrace/net_x FOURSTATE_BENCH=build/xtrace/tb/rmsc_tb.sv FOURSTATE_RANDOM_START=
    make fourstate DESIGN_FILE=build/xtrace/design_head.json NETLIST=build/pnr/results/asap7/rmsc/base/6_final.v \
        LEVEL=rmsc OUT=build/xtrace/net_above FOURSTATE_BENCH=build/xtrace/tb/rmsc_tb.sv

``design_head.json`` is ``design.json`` as committed, kept fixed while the working tree changed.
The Makefile did not include the new make include yet, so each ``make`` above was given
``-f Makefile -f tools/fourstate.mk``.
The RTL runs used the same bench copy with the RTL files of ``design.json`` and all of
``rtl/models/``.

Trace
-----

In ``reset_both`` the first X comes in the first output beat of segment 1, the first frame that
reaches an output row after power-up (segment 0 is cut after 33 input beats, before its first
output row). The beat waits with ``m_axis_tready`` low::

    both resets at cycle 434, 33 beats into round 0
    reset cut segment 0 after 0 of 256 output beats
    ERROR 1287.667 ns: X on m_axis while m_axis_tvalid: 100Xx0XXX

We dumped the 46,735 nets of the top level for the first 1,297 ns and walked the fan-in back with
the cells' functions. A gate leads on through those of its X inputs that can decide its output,
and a flop through its D at its last clock edge. Every X bit of the beat ends at
``u_direction.above_word``, whose flops have not seen a clock edge since power-up. The path of
``m_axis_tdata[1]``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Register
     - X at (ns)
     - captured at (ns)
   * - ``u_axis_out.port_pair[1]``
     - 1,287.667
     - 1,286.724
   * - ``u_axis_out.stage[0][1]``
     - 1,286.724
     - 1,285.781
   * - ``u_axis_out.buffer[0][1]``
     - 1,285.781
     - 1,284.838
   * - ``u_interp.out_data[1]``
     - 1,284.838
     - 1,283.895
   * - ``u_direction.best_s6[0][1]``
     - 1,283.895
     - 1,282.952
   * - ``u_direction.best_onehot_s5[0][6]``
     - 1,282.952
     - 1,282.009
   * - ``u_direction.adjusted_s4[0][1][1]``
     - 1,282.009
     - 1,281.066
   * - ``u_direction.above_word[59:0]``
     - from power-up
     - never clocked

At the capture of ``adjusted_s4[0][1][1]`` the pair is on output row 0 (``flags_s3[0]`` is 1),
``slot_s3`` is 0 and no read has returned. The D pin of that flop is driven by one AND-OR cell::

    _27094_=x <- AO32x1_ASAP7_75t_L _52153_.Y A1:_27093_=1 A2:_27081_=x A3:_27081_=x B1:_27085_=1 B2:_27082_=x
      _27082_=x <- INVx1_ASAP7_75t_L _52142_.Y A:_27081_=x
      _27081_=x <- OR3x2_ASAP7_75t_L _52141_.Y A:net3666=x B:_27080_=x C:_27075_=x
        ... OA211x2, OA332x1 and OA22x2 cells on above_word[0], [1], [2], [10], [11], [30], [31], [32], [40], [42]

Here ``Y = A1 A2 A3 + B1 B2`` is a multiplexer: the select ``s`` (``_27081_``, the comparison
of ``above_direction`` with direction 1) and its inverse choose between two data inputs that
are both 1. The kit's model builds the cell from AND and OR gates, and ``s + ~s`` with ``s``
unknown gives X.

Between 1,270 and 1,300 ns the ``adjusted_s4`` flops captured X 347 times. In 233 of them the
select and its inverse meet in the cell that drives D (230 ``AO32x1``, 3 ``OAI22x1``). In the
other 114 they meet two or three gates before D, for example ``OAI21x1`` ``_52243_``, whose
inputs are ``~s`` and ``AO221x1`` ``_52242_`` (``s s``). We evaluated each of the 347 cones 256
times, with the 60 ``above_word`` outputs at random values and every other net at its simulated
value. Each cone gave one known value every time.

Diagnosis
---------

This is the simulator's pessimism in the multiplexer that synthesis built from AND-OR cells
(``AO32x1_ASAP7_75t_L``, ``OAI22x1``, ``OAI21x1`` with ``AO221x1``). Its select is unknown, because
``above_word`` has never been loaded, and its two data inputs are equal. It is no functional
fault, for these reasons.

- The specification (section Direction choice) gives ``adj[k] = score[k]`` on a frame's first
  output row. ``read_request`` leaves out ``win_row`` 0, so a first row reads no direction word,
  and ``above_word`` keeps what it held: X after power-up in simulation, a word of an earlier
  frame otherwise.
- On a first row ``above_conf`` is forced to 0 by ``first_row_s3``, so ``penalty`` is 0. Both
  sides of ``3'(k) == above_direction`` then give ``score[k]``, whatever ``above_word`` holds.
- On every other row the pair uses the word that the row above wrote. The specification
  (section Line buffer, Narrow stripes) orders each read after the write of the same word.

Two more assertions in the RTL runs check both points. ``penalty`` was exactly 0 on every
first-row pair, and ``above_pair`` was known on every pair outside a first row, in all eleven
runs. The first row of the first frame saw an unknown ``above_pair`` on all its pairs (32 to
1,536 pairs per run). So the RTL carries the same unknown word and gives the right output from
it. The gate netlist does the same once the word is known: with the 60 flops at random values it
passes every run, and ``reset_both`` passed with three different random values of the word.

An RTL change that masked ``above_direction`` on a first row would remove the X from gate-level
runs. It is not made, because the RTL is frozen and the design is right without it.

Results
-------

Times are wall-clock seconds of each run, six at a time with two threads each, on a machine busy
with other work. The runs from X stop at the bench's tenth error, within the first frame. The
runs with ``above_word`` at a random start use the simulator's two-state option, which runs at a
plain, slower pace. That set took 11 min 56 s in all (2,376 s of runs).

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 24 24

   * - Run
     - Plusargs
     - RTL, four states
     - Netlist from X
     - Netlist, ``above_word`` random
   * - run00
     - ``+test=workload +seed=1``
     - PASS, 0.4 s
     - FAIL (X), 1.2 s
     - PASS, 422.3 s
   * - run01
     - ``+test=gaps +seed=2``
     - PASS, 0.2 s
     - FAIL (X), 0.8 s
     - PASS, 89.5 s
   * - run02
     - ``+test=framing +seed=3``
     - PASS, 0.4 s
     - FAIL (X), 0.8 s
     - PASS, 714.4 s
   * - run03
     - ``+test=pdsites +seed=4``
     - PASS, 0.2 s
     - FAIL (X), 0.8 s
     - PASS, 45.7 s
   * - run04
     - ``+test=borders +seed=5``
     - PASS, 0.2 s
     - FAIL (X), 0.8 s
     - PASS, 43.3 s
   * - run05
     - ``+test=start_stripes +seed=6``
     - PASS, 0.2 s
     - FAIL (X), 0.8 s
     - PASS, 33.2 s
   * - run06
     - ``+test=config +seed=7``
     - PASS, 0.2 s
     - FAIL (X), 0.7 s
     - PASS, 129.4 s
   * - run07
     - ``+test=reset_core +seed=8``
     - PASS, 0.3 s
     - FAIL (X), 0.7 s
     - PASS, 604.0 s
   * - run08
     - ``+test=reset_apb +seed=9``
     - PASS, 0.3 s
     - FAIL (X), 0.6 s
     - PASS, 189.0 s
   * - run09
     - ``+test=reset_both +seed=10``
     - PASS, 0.2 s
     - FAIL (X), 0.7 s
     - PASS, 45.9 s
   * - run10
     - ``+test=narrow +seed=11``
     - PASS, 0.2 s
     - FAIL (X), 0.6 s
     - PASS, 59.4 s

Each failing run's first error is the first output beat of its first frame, with X in the pixel
bits and ``m_axis_tuser`` known.

The check
---------

``make fourstate NETLIST=... LEVEL=rmsc OUT=...`` runs every bench run of the level's design file
on the netlist, six at a time, each under a 30-minute limit. Each run's log and status are named
by its place in the design file (``run00.log`` and ``run00.status`` for the first).
``checks/fourstate_check.py`` then reads each run's log and exit status and prints one line per
run and ``FOURSTATE PASS`` or ``FOURSTATE FAIL``. ``make fourstate-check`` judges the logs of an
earlier run again. A run fails on any of these:

- a non-zero exit, a time-out, a crash, or no status at all;
- a line that is neither one of the bench's ``$display`` formats (read from the bench source)
  nor one of the simulator's own report, warning and note forms;
- an X report, which is an error that names an unknown value or prints a value with X digits;
- any bench or simulator error, no ``BENCH PASS``, or ``BENCH PASS`` beside an error count;
- no ``case`` line, or ``case`` lines other than the tests that ``+test=`` lists.

A design file without runs, a missing bench source and an unreadable line pattern fail the whole
check. The 60 ``above_word`` flops start at random values by default. ``FOURSTATE_RANDOM_START=``
(empty) runs from X throughout, and on this netlist that run fails, as the table shows.

Bad inputs
----------

A copy of the netlist with the reset of ``u_axis_out.stage_count[0]`` tied off (input C of
``OA211x2`` ``_43131_``, the buffered inverse of the core reset, tied to 1) fails every run.
``m_axis_tvalid`` stays unknown after the reset::

    FAIL  run09     2.5 s  +test=reset_both +seed=10  exit 1; 10 X reports; 10 bench errors, 1 simulator errors; BENCH FAIL
    FOURSTATE FAIL: 0 of 11 runs pass (33 s of runs, build/xtrace/bad/net)

The first error of that run is ``ERROR 8.016 ns: core control output unknown after reset``.

A copy of the passing logs was damaged four ways and judged again with ``make fourstate-check``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Damage
     - Verdict line of the run
   * - X report added to run09, whose bench still ends ``BENCH PASS``
     - ``1 X reports; 1 bench errors, 0 simulator errors; BENCH PASS beside errors``
   * - ``Segmentation fault (core dumped)`` added to run03
     - ``1 unparsed lines, first at line 4``
   * - status of run05 removed
     - ``no status file: the run did not end``
   * - status of run10 set to exit 124
     - ``timed out``

The check then ended ``FOURSTATE FAIL: 7 of 11 runs pass``. Given no design file, it ended
``FOURSTATE FAIL: the runs cannot be judged``.

Bench with its own X assertions
-------------------------------

Commit ``27d6ad3`` gave the bench its own X assertions, runs that chain several tests, the
``reset_sweep`` test and runs at a ``pclk`` of 13 ns, twelve runs in all. We ran them on the same
netlist with ``make fourstate`` and the default random start of ``above_word``. run11 ran over
the 30-minute limit under the slower two-state pace, so it was run again alone with the same
settings and a two-hour limit:

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Plusargs
     - Netlist
     - Time (s)
   * - run00 to run08, run10
     - as in the first table
     - PASS
     - 32.5 to 808.4
   * - run09
     - ``+test=reset_both,reset_sweep +seed=10``
     - FAIL, 1 error
     - 1,366.5
   * - run11
     - ``+test=reset_both,reset_sweep,reset_core,reset_apb,config,framing +pclk_ns=13 +seed=12``
     - FAIL, 5 errors
     - 4,576.0

From X throughout, all twelve fail, and the bench's own assertion on ``m_axis`` data first fires
at 1,287.667 ns in run09, as in the trace. The RTL passes all twelve in four states.

The one error of run09 is ``ERROR 9293.737 ns: s_axis_tready high during the core reset``, at the
start of ``reset_sweep``. When a test follows another, its ``start_up`` lowers ``rst_n`` in the
same time step as the ``clk`` edge that ended the previous test, while every other input of the
bench changes a quarter period after an edge. The bench's reset tracking counts that edge as one
at which ``rst_n`` is low. The netlist's synchronizer took the old value there and the reset one
edge later, which the specification allows (section Resets: the first stage can miss an edge that
comes with the reset's fall). A run of ``+test=narrow,reset_sweep`` with a dump shows it:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Time (ns)
     - At that ``clk`` edge
   * - 8,997.635
     - ``rst_n`` and ``presetn`` fall in the same step
   * - 8,998.578
     - ``u_rst_core.meta`` takes the reset
   * - 8,999.521
     - ``u_rst_core.rst`` is set and ``s_axis_tready`` falls; the bench reports
       ``s_axis_tready high during the core reset``

This is a race in the bench, not a fault of the netlist. The RTL run happens to order the same
step the other way. Moving the first change of ``start_up`` a quarter period past the edge, as
the bench does elsewhere, would remove it. run11 has five errors, all this one, each three
edges after the previous test ended (at the starts of ``reset_sweep``, ``reset_core``,
``reset_apb``, ``config`` and ``framing``), and none elsewhere in its 129,231 checks.

The config case's reset, and one simulation per test
----------------------------------------------------

After ``start_up`` was mended, the 13 ns list (run11) still failed once on both levels, at the
start of the ``config`` case: ``s_axis_tready high during the core reset`` at 603,644.005 ns on
the base and at 603,956.138 ns on the final, two to three ``clk`` edges after ``reset_apb`` ended.
``reset_apb`` ends on a ``pclk`` edge, and ``config`` lowered both resets at once, without the
quarter period after a ``clk`` edge that ``start_up`` keeps, so at 13 ns the fall could meet a
``clk`` edge: the race of the section above, in another task. ``config`` alone passes at seeds 7
and 12 on the base netlist, and the Verilator runs pass. The bench now lowers the resets of
``config`` a quarter period after a ``clk`` edge (``116669b``). With that bench, the 13 ns list
as one simulation on the base's routed netlist ran ``reset_both``, ``reset_sweep``,
``reset_core``, ``reset_apb`` and ``config`` with no error (``config`` ended at cycle 654,164);
that run was stopped in ``framing``. A scratch copy of the bench with
probes at that edge shifted the run's timing (``reset_both`` ended at cycle 13,055 instead of
12,945), so the race was not dumped at the failing edge itself.

The same run ended at the 6,000 s limit on the base in ``framing``, its last test, so run11 as one
simulation cannot finish inside the check's limit while other runs share the machine. The check
now simulates every test of a run's list on its own from power-up (``--split``; run11 becomes
``run11-0`` to ``run11-5``), and starts from the end of the list, where the long 13 ns tests stand.
A test then no longer follows the previous one in the same simulation; the Verilator runs of the
sign-off still run each list in one simulation.

Lines of the included test file
-------------------------------

In the release run of both levels from a clean clone of ``edb1b2b`` (``make signoff CORES=6``),
all 18 runs of the base passed (``FOURSTATE PASS: 18 of 18 runs pass (13397 s of runs)``), and
on the final 25 of 26::

    FAIL  run10-3   170.2 s  +test=final_commits +seed=11  4 unparsed lines, first at line 3: 'commit at 10% of segment 0: fetched after 0 of 256 output beats'
    FOURSTATE FAIL: 25 of 26 runs pass (14688 s of runs, build/final/fourstate)

The run itself ended ``2744 checks, 0 errors`` and ``BENCH PASS``. The four lines that the check
did not know (three commit lines and ``FCS commit burst: 11 wait cycles on COMMIT``) are printed
by the final revision's test file, which the bench includes (`` `include "rmsc_fcs_tests.svh"``);
the check read the formats of the files that the design file lists only. Before the split the
final's run10 had not finished inside a whole make signoff, so this was not seen. The check now
reads every file that a bench file includes, looked for beside it, each once, and an include that
it cannot read makes the runs unjudgeable. Judged again on the same logs with the changed check::

    FOURSTATE PASS: 26 of 26 runs pass (14688 s of runs, build/final/fourstate)
    FOURSTATE PASS: 18 of 18 runs pass (13397 s of runs, build/fourstate)

On the same final logs, a copy of the bench whose include names a missing file ended
``cannot read the bench: [Errno 2] No such file or directory`` and ``FOURSTATE FAIL: the runs
cannot be judged`` (exit 1), and a log copy with a line added to run10-3 ended ``FAIL  run10-3 ...
1 unparsed lines, first at line 4`` and ``FOURSTATE FAIL: 25 of 26 runs pass``.

Not checked
-----------

- The runs have no timing. They show what the cells compute, not whether the routed block meets
  its timing in simulation.
- With ``above_word`` in two states, an X that a later row loaded into those flops from an
  unwritten SRAM word would not show in a netlist run. The RTL assertion on ``above_pair``
  covers that case in the RTL only.
- The cone evaluation covers the ``adjusted_s4`` captures of ``reset_both`` up to 1,297 ns. The
  other runs rest on their pass with ``above_word`` at a random start and on the RTL assertions.
- The fan-in walk and the cone evaluation are scripts of the build folder and are not kept.
- Each run was made with one simulator seed and one random start (seed 1). Seeds 2 and 3 of the
  random start were run for ``reset_both`` only.
- The race was shown with a dump for the start of ``reset_sweep`` only; the starts of the other
  tests were mended by the same rule without a dump of their own.
