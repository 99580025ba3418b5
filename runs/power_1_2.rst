Power breakdown of release 1.2's new level
==========================================

Gigue-RMSC draws 77.01 mW at SS on the workload in the sign-off of level rmsc_final_m1 in
release 1.2's run of ``6a5b933`` (tag ``v1.2``), as in the earlier run of ``f934ec5``. We broke
that figure down by the sign-off's own groups, by unit, by kind of cell, by threshold voltage
and per SRAM, and looked at what the SRAMs' timing views charge. Nothing in the design changed
for this record.

Inputs
------

All figures come from the sign-off's output folder of that level in release 1.2's clone:
``report.json`` (its figures and power check), ``power/instances.tsv`` (internal, switching and
leakage power of each of the 262,800 instances), ``power/power.log``, ``power/clocks.log`` (the
sign-off's clock and sequential groups), ``power/power.tcl`` (the Liberty files it read),
``power/macro0.lib`` and ``power/macro1.lib`` (the SRAM views as the sign-off used them) and
``activity/`` (the activity of the workload test ``test=workload,seed=1`` on the final netlist,
without cell delays, 18,894 cycles of ``clk`` at 0.943 ns). The routed netlist of run
``pnr_final_m1`` gives units to the cells that synthesis and repair left without a hierarchical
name. The fixed SRAM figures (3 mW for each 256x128 SRAM and 2 mW for the 256x64 one) are
``power.macro_mw`` of the level's sign-off configuration.

``scripts/power_breakdown.py`` prints every table below and checks that they add up to the
sign-off's figures. From the root of a release clone:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/rmsc_final_m1 design_final_m1.json \
       --netlist build/pnr_final_m1/results/asap7/rmsc/base/6_final.v

It reads no other data, needs only Python's standard library, and exits non-zero when an input
or a report section is missing, a line of ``instances.tsv`` cannot be read, or a check fails.
The tables were made from the run of ``f934ec5``. The script's output on the release run of
``6a5b933`` is the same, line for line.

Breakdown
---------

The timer's own figures (internal, switching and leakage) add up to 51.01 mW. The sign-off then
adds 26.00 mW for the nine SRAMs and puts it into its macro group, which so reaches 52.95 mW.
The tables are the script's output on this run.

Sign-off power groups
~~~~~~~~~~~~~~~~~~~~~

==============================================  ======
group                                               mW
==============================================  ======
internal                                        40.151
switching                                        8.900
leakage                                          1.958
fixed SRAM figure (total less the three above)  26.000
clock network                                    7.869
sequential                                       9.490
combinational                                    6.699
macro                                           52.952
pad                                              0.000
total                                           77.009
==============================================  ======

Internal, switching and leakage are the timer's own and leave out the fixed SRAM figure, which the macro group holds. The workload ran 17817.5 ns and drew 1372.1 nJ, with activity on 187625 pins.

Power by unit
~~~~~~~~~~~~~

=========================================  ======  ===========  ============  ==========  ========
                                            cells  internal mW  switching mW  leakage mW  total mW
=========================================  ======  ===========  ============  ==========  ========
clock tree (buffers and gates)               3931        3.726         4.044       0.098     7.869
u_gradient                                   9668        2.905         1.545       0.187     4.637
u_window                                     5086        2.732         1.501       0.068     4.300
u_interp                                     3570        1.389         0.399       0.047     1.835
u_direction                                  4984        0.897         0.323       0.081     1.301
u_fcs                                        2445        0.786         0.323       0.031     1.139
u_line_ctrl                                  1037        0.335         0.109       0.014     0.457
u_axis_out                                   1653        0.231         0.090       0.031     0.352
u_axis_in                                    2470        0.242         0.043       0.037     0.322
g_bank[1]                                    1166        0.133         0.068       0.017     0.219
g_bank[0]                                    1033        0.133         0.068       0.016     0.217
u_pd                                          871        0.124         0.072       0.009     0.205
g_bank[3]                                    1141        0.125         0.051       0.017     0.193
g_bank[2]                                    1006        0.123         0.049       0.015     0.187
g_bank[4]                                     884        0.117         0.043       0.014     0.173
g_bank[5]                                     978        0.115         0.039       0.015     0.169
g_bank[6]                                     904        0.110         0.036       0.014     0.160
g_bank[7]                                     977        0.107         0.033       0.015     0.155
spare cells                                   549        0.059         0.000       0.004     0.063
u_regs                                       1591        0.010         0.000       0.029     0.039
u_cdc                                         795        0.022         0.000       0.012     0.034
synthesis and repair cells, no unit found     401        0.000         0.000       0.028     0.028
u_rst_core                                      5        0.003         0.000       0.000     0.003
u_rst_apb                                       5        0.000         0.000       0.000     0.000
fill, tap, decap and tie                   215641        0.000         0.000       0.000     0.000
SRAM macros                                     9       25.727         0.064       1.160    26.952
all instances                              262800       40.151         8.900       1.958    51.009
fixed SRAM figure                               9                                           26.000
total                                                                                       77.009
=========================================  ======  ===========  ============  ==========  ========

Units are the first level of the instance name. SRAMs, clock buffers and gates, spare cells and physical cells are rows of their own whatever their names. Cells that synthesis or repair left without a hierarchical name take the commonest unit of the cells they drive, else of their drivers, in 6_final.v.

Power by kind
~~~~~~~~~~~~~

================================  ======  ===========  ============  ==========  ========
                                   cells  internal mW  switching mW  leakage mW  total mW
================================  ======  ===========  ============  ==========  ========
SRAM macros                            9       25.727         0.064       1.160    26.952
clock tree buffers and inverters    2167        2.555         3.765       0.052     6.373
clock gates                         1764        1.171         0.279       0.046     1.496
flip-flops                         12647        7.896         1.272       0.321     9.490
other logic                        30517        2.802         3.519       0.378     6.699
tie, fill, tap and decap          215696        0.000         0.000       0.000     0.000
all instances                     262800       40.151         8.900       1.958    51.009
fixed SRAM figure                      9                                           26.000
total                                                                              77.009
================================  ======  ===========  ============  ==========  ========

Kinds follow the sign-off's own grouping (power/clocks.log): clock cells drive a clock, flip-flops are its registers less the SRAMs, and all else is logic or physical cells.

Leakage by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ======  ==========  =======
                cells  leakage mW    share
=============  ======  ==========  =======
LVT            256603       0.651   33.3 %
RVT                 0       0.000    0.0 %
SLVT             6188       0.147    7.5 %
SRAM macros         9       1.160   59.3 %
all instances  262800       1.958  100.0 %
=============  ======  ==========  =======

The threshold voltage is the cell name's suffix (_L, _R, _SL).

Power per SRAM
~~~~~~~~~~~~~~

================  ===============  ============  =============  ============  ==========  ========  ========  ===========
                             cell  clock pin mW  other pins mW  read data mW  leakage mW  timer mW  fixed mW  sign-off mW
================  ===============  ============  =============  ============  ==========  ========  ========  ===========
g_bank[0].u_bank  fakeram_256x128         2.853          0.006         0.006       0.129     2.994     3.000        5.994
g_bank[1].u_bank  fakeram_256x128         2.853          0.006         0.006       0.129     2.994     3.000        5.994
g_bank[2].u_bank  fakeram_256x128         2.853          0.006         0.007       0.129     2.994     3.000        5.994
g_bank[3].u_bank  fakeram_256x128         2.853          0.006         0.008       0.129     2.995     3.000        5.995
g_bank[4].u_bank  fakeram_256x128         2.853          0.006         0.006       0.129     2.994     3.000        5.994
g_bank[5].u_bank  fakeram_256x128         2.853          0.006         0.006       0.129     2.993     3.000        5.993
g_bank[6].u_bank  fakeram_256x128         2.853          0.006         0.006       0.129     2.994     3.000        5.994
g_bank[7].u_bank  fakeram_256x128         2.853          0.006         0.007       0.129     2.994     3.000        5.994
u_direction        fakeram_256x64         2.853          0.006         0.013       0.129     3.000     2.000        5.000
all SRAMs                       9        25.673          0.054         0.064       1.160    26.952    26.000       52.952
================  ===============  ============  =============  ============  ==========  ========  ========  ===========

The clock pin column is the Liberty energy of the clock pin times its activity. Other pins is the rest of the timer's internal power, and read data the switching power of the rd_out nets. The fixed column is power.macro_mw, which the sign-off adds on top of the timer's figure.

Other pins against the Liberty energies times activity: control pins only on 9 of 9 SRAMs.
The timer charges ce_in and we_in only. The address and data buses would add 0.0376, 0.0376, 0.0361, 0.0363, 0.0380, 0.0380, 0.0368, 0.0371, 0.0136 mW by their Liberty energies and activity.

SRAM clock-pin energy at 0.943 ns (1.060 GHz)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  ==========  ===========  ============  =======  ======  ===============
cell             count     charged  pJ per edge  pJ per cycle  mW each  mW all  leakage mW each
===============  =====  ==========  ===========  ============  =======  ======  ===============
fakeram_256x128      8  every edge        1.345         2.690    2.853  22.821            0.129
fakeram_256x64       1  every edge        1.345         2.690    2.853   2.853            0.129
===============  =====  ==========  ===========  ============  =======  ======  ===============

All SRAMs' clock pins draw 25.673 mW, 33.3 % of the sign-off total of 77.009 mW and 50.3 % of the timer's 51.009 mW.

SRAM selection on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ======  ======  =======  =========================
                    read   write  neither  cycles read / write / all
================  ======  ======  =======  =========================
g_bank[0].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[1].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[2].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[3].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[4].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[5].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[6].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[7].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
u_direction        9.5 %  10.8 %   79.7 %        1792 / 2048 / 18894
================  ======  ======  =======  =========================

From the duty of ce_in and we_in in the sign-off's own activity run (18894 cycles of clk at 0.943 ns). A cycle with ce_in high is a write when we_in is high and a read otherwise, and we_in is taken to be high only with ce_in.

The check lines of the same run:

.. code-block:: text

   - pass: clock + sequential + combinational + macro + pad = total (77.009 against 77.009)
   - pass: fixed SRAM figure = power.macro_mw x macros (26.000 against 26.000)
   - pass: pins with activity in power.log = annotated pins (187625 against 187625)
   - pass: instances: internal = sign-off internal (40.151 against 40.151)
   - pass: instances: switching = sign-off switching (8.900 against 8.900)
   - pass: instances: leakage = sign-off leakage (1.958 against 1.958)
   - pass: units + fixed SRAM figure = sign-off total (77.009 against 77.009)
   - pass: clock buffers + gates = sign-off clock group (7.869 against 7.869)
   - pass: flip-flops = sign-off sequential group (9.490 against 9.490)
   - pass: other logic + physical cells = sign-off combinational group (6.699 against 6.699)
   - pass: SRAM macros + fixed figure = sign-off macro group (52.952 against 52.952)
   - pass: leakage by threshold voltage = sign-off leakage (1.958 against 1.958)
   - pass: SRAM other pins explained by the Liberty energies (0 against 0)
   - pass: SRAMs + fixed figure = sign-off macro group (52.952 against 52.952)

SRAM clock power
----------------

Both SRAM views give the clock pin one ``internal_power`` group without a ``when``, so the
timer charges it on every rising and every falling edge of ``clk``, whether ``ce_in`` is high or
not. The energy is 1.345 pJ per edge, 2.69 pJ a cycle. At 0.943 ns (1.06 GHz) that is 2.853 mW
for each memory and 25.67 mW for all nine: 33.3 % of the sign-off's 77.01 mW, half of the
timer's 51.01 mW and 95 % of the 26.95 mW that the timer gives the SRAMs. The 256x64 view charges
exactly as much as the 256x128 one, since the two views differ only in their widths and area
(same clock energy, same 128.9 uW leakage). The views are stated at 0.7 V and 25 C, and the
timer takes their energies unscaled at SS.

Everything else an SRAM draws is small. ``ce_in`` and ``we_in`` cost 0.013 pJ per transition,
about 6 uW per memory, and the read data nets about 6 uW to 13 uW. The address and data buses
carry the same 0.013 pJ per transition in Liberty, but the timer charges nothing for them, so
each line SRAM would draw about 0.037 mW more and the direction SRAM 0.014 mW more. We saw this
in two ways. The rest of each SRAM's internal power, after the clock pin, equals the energy of
``ce_in`` and ``we_in`` times their activity on all nine, and in a one-macro probe with the same
view in our own build folder, raising the activity of every non-clock input from 0 to 1e8
transitions per second raised the internal power by 2.6 uW, which is two pins at 0.013 pJ.

The fixed figures come on top of the views' own power. The sign-off's macro group holds the
timer's 26.95 mW plus the 26.00 mW of ``power.macro_mw``, not one instead of the other, so the
SRAMs stand at 52.95 mW, of which 25.67 mW is clock-pin power charged on every edge. The
integration notes (section Supply) say that the sign-off counts the fixed figures instead of the
SRAMs' own power, which does not match what this run did.

Line bank activity on the workload
----------------------------------

Each line bank's macro reads in 3,073 of the 18,894 ``clk`` cycles of the workload (16.3 %),
writes in 512 (2.7 %) and does neither in the other 81.0 %. The direction SRAM reads in 9.5 %
of the cycles, writes in 10.8 % and does neither in 79.7 %. So about four of every five clock
edges that each SRAM is charged for find it deselected. The figures come from the sign-off's own
activity run named above, not from a run of ours. A cycle with ``ce_in`` high is a write when
``we_in`` is high and a read otherwise, and the fractions are the duty of these two pins. Every
bank sees the same pattern, because the rows rotate through the banks.

Failing inputs
--------------

The script was run on three damaged copies of the sign-off folder in our build folder (links to
the real files, one file replaced). With ``instances.tsv`` cut in the middle of a line it stopped
at once with ``instances.tsv:156437: cannot read 'FILLER_476_2202 FILLER_ASAP7_75t_L 0.0 0.0'``
and exit 1. With 1,000 whole lines taken out it printed the tables and then six failed checks,
among them ``FAIL: instances: internal = sign-off internal (38.418 against 40.151)``, and exit 1.
With ``macro_power_mw`` taken out of ``report.json`` it stopped with ``report.json has no figure
macro_power_mw`` and exit 1.

Not checked
-----------

- The per-pin split of the SRAMs' power is computed from the Liberty energies and the activity,
  because ``instances.tsv`` has one row per instance. Only the probe above shows the timer's
  handling of the bus pins, on one macro.
- The joint activity of ``ce_in`` and ``we_in`` was not measured. The read and write fractions
  take ``we_in`` to be high only with ``ce_in``, as the bank's RTL drives them (``macro_ce`` is
  ``read | write`` and ``macro_we`` is ``write``, which is never set in a read cycle).
- Units for the 30,081 cells without a hierarchical name follow the commonest unit of the cells
  they drive, then of their drivers. The 401 cells left without a unit are buffers of
  ``scan_en`` and of the scan inputs (0.028 mW, all leakage).
- No simulation of our own was run. The activity has no glitches (the sign-off notes this), and
  the SRAM figures are estimates, as the sign-off notes for its macro power.
- The fixed figures were read from the configuration in the current tree. They equal the run's,
  since the script's check of the macro group passes.
